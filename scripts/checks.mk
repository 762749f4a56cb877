# The project's own checks of what the sign-off command does not measure, and their tests on bad inputs

# The checks write into CHECKS_BUILD, which is the recovered build for make checks_recovered
CHECKS_BUILD ?= $(BUILD)
FINAL_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/3_place.v)
FINAL_LAYOUT ?= $(firstword $(wildcard $(BUILD)/6_final.def) $(BUILD)/3_place.def)
PLACED_LAYOUT ?= $(BUILD)/3_place.odb
FLOORPLAN_LAYOUT ?= $(BUILD)/2_3_pdn.odb
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.txt
CHECK_TESTS := $(CHECKS_BUILD)/check_tests

CORNER_LIBS := SS_LIBS="$(WC_NLDM_LIB_FILES)" TT_LIBS="$(TC_NLDM_LIB_FILES)" FF_LIBS="$(BC_NLDM_LIB_FILES)"

# The sign-off run of the layout that the checks measure, whose extraction the clock-tree check reads
SIGNOFF_RUN ?= build/signoff/$(LEVEL)
CLOCK_TREE_SPEFS = $(foreach corner,SS TT FF,$(corner)_SPEF=$(SIGNOFF_RUN)/parasitics/$(corner).spef)

.PHONY: checks scan_shift xprop xprop_rtl xprop_netlist clock_tree vt_census utilization
.PHONY: checks_test check_floorplan_test scan_shift_test xprop_test clock_tree_test vt_census_test utilization_test
.PHONY: clock_gates clock_gates_rtl clock_gates_netlist clock_gates_test

# A check keeps its log and prints its table and its summary line. One that ends without a summary fails.
define run_check
	@mkdir -p $(CHECKS_BUILD)/logs
	@FLOW_BUILD=$(CHECKS_BUILD) $(2) > $(CHECKS_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	grep -E '$(3)' $(CHECKS_BUILD)/logs/$(1).log; \
	grep -qE '^[a-z_]+ (PASS|FAIL)' $(CHECKS_BUILD)/logs/$(1).log \
		|| { echo "$(1) FAIL no result, log in $(CHECKS_BUILD)/logs/$(1).log"; exit 1; }; \
	exit $$status
endef

checks: scan_shift xprop clock_gates clock_tree vt_census utilization

scan_shift:
	$(call run_check,scan_shift,SIMULATE="$(SIMULATE)" scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_REPORT),^chain |^scan_shift )

xprop: xprop_rtl xprop_netlist

xprop_rtl:
	$(call run_check,xprop_rtl,SIMULATE="$(SIMULATE)" scripts/xprop.sh rtl,^xprop )

xprop_netlist:
	$(call run_check,xprop_netlist,SIMULATE="$(SIMULATE)" scripts/xprop.sh $(FINAL_NETLIST),^xprop )

clock_gates: clock_gates_rtl clock_gates_netlist

clock_gates_rtl:
	$(call run_check,clock_gates_rtl,SIMULATE="$(SIMULATE)" scripts/clock_gates.sh rtl,^run |^clock_gates )

clock_gates_netlist:
	$(call run_check,clock_gates_netlist,SIMULATE="$(SIMULATE)" scripts/clock_gates.sh $(FINAL_NETLIST),^run |^clock_gates )

clock_tree:
	$(call run_check,clock_tree,LAYOUT="$(LAYOUT)" $(CORNER_LIBS) $(CLOCK_TREE_SPEFS) scripts/clock_tree.sh $(FINAL_LAYOUT),^(SS|TT|FF) |^clock_tree )

vt_census:
	$(call run_check,vt_census,CHECK_DB=$(FINAL_NETLIST) $(LAYOUT) scripts/vt_census.tcl,^(RVT|LVT|SLVT|other) |^unit |^vt_census )

utilization:
	$(call run_check,utilization,LAYOUT="$(LAYOUT)" scripts/utilization.sh $(FLOORPLAN_LAYOUT) $(PLACED_LAYOUT) \
		$(wildcard $(CHECKS_BUILD)/6_final.def),core |^utilization )

# Each check must fail on its bad input, with the words given here
define expect_failure
	@mkdir -p $(CHECK_TESTS)
	@if $(2) > $(CHECK_TESTS)/$(1).log 2>&1; then echo "$(1): passed a bad input, log in $(CHECK_TESTS)/$(1).log"; exit 1; fi
	@grep -qE '$(3)' $(CHECK_TESTS)/$(1).log || { tail -n 20 $(CHECK_TESTS)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1) failed as it should: $$(grep -m 1 -E '$(3)' $(CHECK_TESTS)/$(1).log)"
endef

checks_test: check_floorplan_test scan_shift_test xprop_test clock_gates_test clock_tree_test vt_census_test utilization_test

# The placed database with chain 3 shortened and chain 4 lengthened, chain 7 cut, and chain 15 ending on a synchroniser
check_floorplan_test:
	@mkdir -p $(CHECK_TESTS)
	@for damage in unbalanced cut synchroniser; do \
		CHECK_DB=$(PLACED_LAYOUT) SCAN_DAMAGE=$$damage DAMAGED_DB=$(CHECK_TESTS)/$$damage.odb $(LAYOUT) scripts/scan_damage.tcl \
			> $(CHECK_TESTS)/scan_damage_$$damage.log 2>&1 || { tail $(CHECK_TESTS)/scan_damage_$$damage.log; exit 1; }; \
	done
	$(call expect_failure,check_floorplan_unbalanced,CHECK_STAGE=place CHECK_DB=$(CHECK_TESTS)/unbalanced.odb $(LAYOUT) scripts/check_floorplan.tcl,FAIL clk chains hold)
	$(call expect_failure,check_floorplan_cut,CHECK_STAGE=place CHECK_DB=$(CHECK_TESTS)/cut.odb $(LAYOUT) scripts/check_floorplan.tcl,FAIL chain 7: .* not to scan_in)
	$(call expect_failure,check_floorplan_synchroniser,CHECK_STAGE=place CHECK_DB=$(CHECK_TESTS)/synchroniser.odb $(LAYOUT) scripts/check_floorplan.tcl,FAIL chain 15 ends on synchroniser)

# The netlist with the SI of chain 7's last flop tied low
scan_shift_test:
	@mkdir -p $(CHECK_TESTS)
	@scripts/netlist_fault.sh "$$(awk '$$1 == 7 { print $$7 }' $(SCAN_REPORT))" SI "1'b0" < $(FINAL_NETLIST) > $(CHECK_TESTS)/scan_cut.v
	$(call expect_failure,scan_shift,FLOW_BUILD=$(CHECK_TESTS) SIMULATE="$(SIMULATE)" scripts/scan_shift.sh $(CHECK_TESTS)/scan_cut.v $(SCAN_REPORT),chain  7: the pattern never came out)

# The netlist with the core's synchronised reset unknown
xprop_test:
	@mkdir -p $(CHECK_TESTS)
	@scripts/netlist_fault.sh 'u_rst_sync.rst_n_sync$$_DFF_P_' D "1'bx" < $(FINAL_NETLIST) > $(CHECK_TESTS)/reset_unknown.v
	$(call expect_failure,xprop,FLOW_BUILD=$(CHECK_TESTS) SIMULATE="$(SIMULATE)" scripts/xprop.sh $(CHECK_TESTS)/reset_unknown.v,xprop FAIL control outputs unknown)

# The RTL with the interpolator's clock gate always enabled
clock_gates_test:
	@mkdir -p $(CHECK_TESTS)/interp_always_on
	@sed 's/(interp_enable)/(1'"'"'b1)/' rtl/me_interp.sv > $(CHECK_TESTS)/interp_always_on/me_interp.sv
	@sed 's@^rtl/me_interp.sv@$(CHECK_TESTS)/interp_always_on/me_interp.sv@' $(RTL_FILES) > $(CHECK_TESTS)/interp_always_on/files.f
	$(call expect_failure,clock_gates,FLOW_BUILD=$(CHECK_TESTS) RTL_FILES=$(CHECK_TESTS)/interp_always_on/files.f SIMULATE="$(SIMULATE)" scripts/clock_gates.sh rtl,clock gate u_interp.u_gate.u_icg. ran in clk cycle)

# The placed layout, whose clock nets have no tree yet. Then the final layout with no sign-off extraction at SS, and
# with the extraction of a run whose own layout is the recovered one.
OTHER_RUN := $(CHECK_TESTS)/signoff/$(LEVEL)_recovered
NO_SPEF := $(foreach corner,SS TT FF,$(corner)_SPEF=$(CHECK_TESTS)/signoff/none/$(corner).spef)
OTHER_SPEFS := $(foreach corner,SS TT FF,$(corner)_SPEF=$(OTHER_RUN)/parasitics/$(corner).spef)

clock_tree_test:
	$(call expect_failure,clock_tree,FLOW_BUILD=$(CHECK_TESTS) LAYOUT="$(LAYOUT)" $(CORNER_LIBS) SS_SPEF=none TT_SPEF=none FF_SPEF=none \
		scripts/clock_tree.sh $(BUILD)/3_place.def,clock_tree FAIL .*insertion over at SS)
	$(call expect_failure,clock_tree_no_spef,FLOW_BUILD=$(CHECK_TESTS) LAYOUT="$(LAYOUT)" $(CORNER_LIBS) $(NO_SPEF) \
		scripts/clock_tree.sh $(FINAL_LAYOUT),clock_tree FAIL no sign-off SPEF at SS)
	@mkdir -p $(OTHER_RUN)/parasitics
	@touch $(foreach corner,SS TT FF,$(OTHER_RUN)/parasitics/$(corner).spef)
	@echo '{"name": "$(LEVEL)_recovered", "inputs": {}}' > $(OTHER_RUN)/report.json
	$(call expect_failure,clock_tree_other_layout,FLOW_BUILD=$(CHECK_TESTS) LAYOUT="$(LAYOUT)" $(CORNER_LIBS) $(OTHER_SPEFS) \
		scripts/clock_tree.sh $(BUILD)/6_final.def,clock_tree FAIL .*belongs to run $(LEVEL)_recovered, whose layout is)

# The netlist with every RVT cell made SLVT
vt_census_test:
	@mkdir -p $(CHECK_TESTS)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(FINAL_NETLIST) > $(CHECK_TESTS)/all_slvt.v
	$(call expect_failure,vt_census,CHECK_DB=$(CHECK_TESTS)/all_slvt.v $(LAYOUT) scripts/vt_census.tcl,vt_census FAIL .*SLVT over)

# A floorplan whose rows were cut to 700 sites, which narrows the core
utilization_test:
	@mkdir -p $(CHECK_TESTS)
	@sed -E 's/^(ROW .* DO )[0-9]+( BY 1 )/\1700\2/' $(BUILD)/3_place.def > $(CHECK_TESTS)/narrow.def
	$(call expect_failure,utilization,LAYOUT="$(LAYOUT)" scripts/utilization.sh $(CHECK_TESTS)/narrow.def $(PLACED_LAYOUT),utilization FAIL floorplan utilisation)
