# Leakage recovery on the closed, routed database, its views, and the project's checks on its layout

CLOSED_BUILD ?= $(BUILD)
RECOVERED_BUILD ?= build/$(LEVEL)_recovered
RECOVERED_VIEWS := $(addprefix $(RECOVERED_BUILD)/6_final.,odb def v sdc)

.PHONY: recover checks_recovered leakage_target

recover: $(RECOVERED_VIEWS) $(RECOVERED_BUILD)/6_final.gds $(RECOVERED_BUILD)/6_final.png

define recover_step
	@mkdir -p $(RECOVERED_BUILD)/logs $(RECOVERED_BUILD)/reports
	@echo "$(1): log in $(RECOVERED_BUILD)/logs/$(1).log"
	@$(2) > $(RECOVERED_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(RECOVERED_BUILD)/logs/$(1).log; exit 1; }
endef

RECOVER_SCRIPTS := eco/recover.tcl eco/vt_rules.tcl $(LAYOUT_SCRIPTS) $(call hooks,extract_wires)

# The closed database by date and the rest by content, as in the flow's stages
$(RECOVERED_VIEWS) &: $(CLOSED_BUILD)/6_final.def \
		$(call inputs,$(RECOVERED_BUILD)/recover.inputs,$(MODE_CONSTRAINTS) $(RECOVER_SCRIPTS),$(LAYOUT_VERSION) $(FAST_LIBS) $(RCX_RULES),recover)
	$(call recover_step,recover,CLOSED_BUILD=$(CLOSED_BUILD) FLOW_BUILD=$(RECOVERED_BUILD) $(LAYOUT) eco/recover.tcl)

$(RECOVERED_BUILD)/6_final.gds: $(RECOVERED_BUILD)/6_final.def \
		$(call inputs,$(RECOVERED_BUILD)/6_final_gds.inputs,flow/gds_merge.py,$(GDS_FILES) $(KLAYOUT_TECH_FILE))
	$(call recover_step,recover_gds,$(MERGE_GDS) -rd def_file=$< -rd gds_file=$@)

$(RECOVERED_BUILD)/6_final.png: $(RECOVERED_BUILD)/6_final.def $(call inputs,$(RECOVERED_BUILD)/6_final_picture.inputs,flow/picture.tcl)
	$(call recover_step,recover_picture,PICTURE_DEF=$< PICTURE=$@ $(DRAW) flow/picture.tcl)

# Leakage target of the recovered database's sign-off, from the closed database and sign-off's report on it
LEAKAGE_REFERENCE ?= build/signoff/$(LEVEL)/report.json

leakage_target: $(CLOSED_BUILD)/6_final.def $(LEAKAGE_REFERENCE)
	@mkdir -p $(RECOVERED_BUILD)/logs $(RECOVERED_BUILD)/reports
	$(call recover_step,leakage_target,CLOSED_BUILD=$(CLOSED_BUILD) FLOW_BUILD=$(RECOVERED_BUILD) TT_LIBS="$(TC_NLDM_LIB_FILES)" \
		LEAKAGE_REFERENCE=$(LEAKAGE_REFERENCE) $(LAYOUT) eco/leakage_target.tcl)
	@cat $(RECOVERED_BUILD)/reports/leakage_target.txt

# The project's checks on the recovered layout. Scan chains, floorplan and placement are those of the closed build,
# which the recovery leaves as they were.
checks_recovered: $(RECOVERED_VIEWS)
	$(MAKE) checks CHECKS_BUILD=$(RECOVERED_BUILD) SIGNOFF_RUN=build/signoff/$(LEVEL)_recovered \
		FINAL_NETLIST=$(RECOVERED_BUILD)/6_final.v FINAL_LAYOUT=$(RECOVERED_BUILD)/6_final.def \
		PLACED_LAYOUT=$(CLOSED_BUILD)/3_place.odb FLOORPLAN_LAYOUT=$(CLOSED_BUILD)/2_3_pdn.odb \
		SCAN_REPORT=$(CLOSED_BUILD)/reports/scan_chains.txt
