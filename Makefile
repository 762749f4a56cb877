# niltava_me from RTL to GDS and sign-off

DESIGN := niltava_me

# Outline: the released one, or the compact derivative laid out from the same netlist. Each is a level of its own.
OUTLINE ?= released
OUTLINE_LEVELS := released:$(DESIGN) compact:$(DESIGN)_compact
# Speed grade: the released one (base), or the fast one, synthesised and closed with clk at 833 ps in func on the
# released outline. The fast grade is a level of its own too.
GRADE ?= base
LEVEL := $(if $(filter fast,$(GRADE)),$(if $(filter released,$(OUTLINE)),$(DESIGN)_fast),$(if $(filter base,$(GRADE)),$(patsubst \
	$(OUTLINE):%,%,$(filter $(OUTLINE):%,$(OUTLINE_LEVELS)))))
$(if $(LEVEL),,$(error OUTLINE is released or compact and GRADE is base or fast, the fast grade on the released outline only, \
	not OUTLINE=$(OUTLINE) GRADE=$(GRADE)))
BUILD ?= build/$(LEVEL)
export OUTLINE GRADE LEVEL

# The period of clk in func is a level's own setting. The functional SDC takes it from CORE_PERIOD_PS and stays at
# 889 ps without it, so the base grade sets nothing.
CORE_PERIOD_PS_fast := 833
ifneq ($(CORE_PERIOD_PS_$(GRADE)),)
export CORE_PERIOD_PS := $(CORE_PERIOD_PS_$(GRADE))
endif

# Every level keeps the pins of its committed abstract (the fast grade those of the released one), placed from it
FLOORPLAN_PINS := views/$(if $(filter compact,$(OUTLINE)),$(DESIGN)_compact,$(DESIGN)).lef

# Settings by stage, and what the compact outline and the fast grade set differently
SETTINGS_FILES := flow/settings.tcl $(if $(filter compact,$(OUTLINE)),flow/settings_compact.tcl) \
	$(if $(filter fast,$(GRADE)),flow/settings_fast.tcl)

# Platform, with all three thresholds and the slow corner for synthesis and placement
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT := RVT LVT SLVT
CORNER := WC

# The platform appends the other thresholds' views to lists that it also exports. A make called from a recipe
# would take them from the environment and append them again, and every stage's input list would change, so
# each list starts empty here at every depth.
PLATFORM_LISTS := $(shell sed -nE 's/^[^\#]*\<([A-Z0-9_]+)[[:space:]]*\+=.*/\1/p' $(PLATFORM_DIR)/config.mk | sort -u)
$(foreach name,$(PLATFORM_LISTS),$(if $(filter environment,$(origin $(name))),$(eval undefine $(name))))
include $(PLATFORM_DIR)/config.mk

include tools/tools.mk

export DESIGN
export FLOW_BUILD := $(BUILD)
export RTL_FILES ?= rtl/files.f
export SDC_FILE := constraints/$(DESIGN)_func.sdc
export SHIFT_SDC_FILE := constraints/$(DESIGN)_shift.sdc
export SLOW_LIBS := $(WC_NLDM_LIB_FILES)
export FAST_LIBS := $(BC_NLDM_LIB_FILES)
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
export CELL_LEFS := $(SC_LEF) $(ADDITIONAL_LEFS)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
# Both outlines of the base grade start from the one synthesised netlist; the fast grade has a synthesis of its own
SYNTH_BUILD := $(if $(filter fast,$(GRADE)),$(BUILD),build/$(DESIGN))
export SYNTH_NETLIST := $(SYNTH_BUILD)/1_synth.v
export SYNTH_REPORTS := $(SYNTH_BUILD)/reports
export SYNTH_HINTS := $(SYNTH_BUILD)/1_synth_hints

SOURCES := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_FILES))
CONSTRAINTS := $(SDC_FILE) constraints/$(DESIGN)_common.sdc
MODE_CONSTRAINTS := $(CONSTRAINTS) $(SHIFT_SDC_FILE)
LAYOUT_SCRIPTS := flow/common.tcl

# The hooks that each stage sources, so that a change to one reruns only the stages that use it
hooks = $(wildcard $(addprefix $(FLOW_HOOKS)/,$(addsuffix .tcl,$(1))))
KIT_VIEWS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(MACRO_LIBS)

DRAW := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
MERGE_GDS := LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CELL_GDS="$(GDS_FILES)" LAYER_TECH=$(KLAYOUT_TECH_FILE) \
	klayout -zz -r flow/gds_merge.py

.PHONY: all synth floorplan place cts route eco final check_floorplan congestion_map equiv ci model signoff pictures clean
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# The closed layout, its leakage recovery and the hand-off views
all: final recover handoff

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.png
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png

# Each stage reads the database of the stage before it, by date, and the rest of its inputs by content. Its input
# list (project files by hash, kit files and tool versions by name, and its own settings) is written while make
# reads this file, and only when it differs. Its date then tells make whether the stage must run, in make -q and
# make -n too, and a fresh checkout of the same files reruns nothing.
# $(call inputs,LIST,FILES,NAMES,SETTINGS) writes LIST and expands to its name.
# Makes that run side by side each write a file of their own and rename it.
# The fast grade's period is one of every stage's inputs.
LEVEL_SETTINGS := $(if $(CORE_PERIOD_PS),CORE_PERIOD_PS=$(CORE_PERIOD_PS))
inputs = $(if $(shell mkdir -p $(dir $(1)) && { sha256sum $(2) && printf '%s\n' $(KIT_VIEWS) $(LEVEL_SETTINGS) $(3) \
	&& { grep -hE '^set ($(or $(4),-))_' $(SETTINGS_FILES) || true; }; } > $(1).$$$$ \
	&& { cmp -s $(1).$$$$ $(1) && rm $(1).$$$$ || mv $(1).$$$$ $(1); } && echo done),$(1),$(error cannot write $(1)))

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): log in $(BUILD)/logs/$(1).log"
	@$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }
endef

# Synthesis
$(SYNTH_NETLIST): $(call inputs,$(SYNTH_BUILD)/1_synth.inputs,$(RTL_FILES) $(SOURCES) $(CONSTRAINTS) tools/synth.tcl,$(SYNTHESIS_VERSION),synth)
	$(call run_stage,1_synth,$(SYNTHESIZE))

# Floorplan, scan flops and power grid
$(BUILD)/2_1_floorplan.odb: $(SYNTH_NETLIST) \
		$(call inputs,$(BUILD)/2_1_floorplan.inputs,$(CONSTRAINTS) flow/floorplan.tcl flow/pins_from_lef.tcl $(FLOORPLAN_PINS) \
		$(LAYOUT_SCRIPTS),$(LAYOUT_VERSION),floorplan)
	$(call run_stage,2_1_floorplan,$(LAYOUT) flow/floorplan.tcl)

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb \
		$(call inputs,$(BUILD)/2_2_scan.inputs,flow/scan_swap.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION),scan)
	$(call run_stage,2_2_scan,$(LAYOUT) flow/scan_swap.tcl)

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_scan.odb \
		$(call inputs,$(BUILD)/2_3_pdn.inputs,flow/pdn.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION),pdn|floorplan_macro)
	$(call run_stage,2_3_pdn,$(LAYOUT) flow/pdn.tcl)

# Placement
$(BUILD)/3_place.odb: $(BUILD)/2_3_pdn.odb \
		$(call inputs,$(BUILD)/3_place.inputs,$(CONSTRAINTS) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION),place)
	$(call run_stage,3_place,$(LAYOUT) flow/place.tcl)

$(BUILD)/3_place.png: $(BUILD)/3_place.odb $(call inputs,$(BUILD)/3_place_picture.inputs,flow/picture.tcl)
	$(call run_stage,3_place_picture,PICTURE_DEF=$(BUILD)/3_place.def PICTURE=$@ $(DRAW) flow/picture.tcl)

# Clock tree, with repair in both modes at the slow and fast corners
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(call inputs,$(BUILD)/4_cts.inputs,$(MODE_CONSTRAINTS) flow/cts.tcl flow/port_latency.tcl $(LAYOUT_SCRIPTS) \
		$(call hooks,cts_options repair_design_options),$(LAYOUT_VERSION) $(FAST_LIBS),cts|place)
	$(call run_stage,4_cts,$(LAYOUT) flow/cts.tcl)

# Routing and fill
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(call inputs,$(BUILD)/5_route.inputs,$(MODE_CONSTRAINTS) flow/route.tcl $(LAYOUT_SCRIPTS) \
		$(call hooks,route_finish extract_wires),$(LAYOUT_VERSION) $(FAST_LIBS) $(RCX_RULES),route|cts|place|floorplan_signal)
	$(call run_stage,5_route,$(LAYOUT) flow/route.tcl)

# Repair on the routed database, for what routing leaves short of the margins
$(BUILD)/5_3_eco.odb: $(BUILD)/5_route.odb $(call inputs,$(BUILD)/5_3_eco.inputs,$(MODE_CONSTRAINTS) flow/eco.tcl $(LAYOUT_SCRIPTS) \
		$(call hooks,extract_wires route_markers eco_repair route_finish),$(LAYOUT_VERSION) $(FAST_LIBS) $(RCX_RULES),eco|route|cts|place|floorplan_signal)
	$(call run_stage,5_3_eco,$(LAYOUT) flow/eco.tcl)

# Final views: database, DEF, netlist and constraints, then the GDS and a picture from the DEF
$(BUILD)/6_final.def: $(BUILD)/5_3_eco.odb \
		$(call inputs,$(BUILD)/6_final.inputs,$(MODE_CONSTRAINTS) flow/finish.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_VERSION) $(FAST_LIBS),final)
	$(call run_stage,6_final,$(LAYOUT) flow/finish.tcl)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(call inputs,$(BUILD)/6_final_gds.inputs,flow/gds_merge.py,$(GDS_FILES) $(KLAYOUT_TECH_FILE))
	$(call run_stage,6_final_gds,$(MERGE_GDS) -rd def_file=$< -rd gds_file=$@)

$(BUILD)/6_final.png: $(BUILD)/6_final.def $(call inputs,$(BUILD)/6_final_picture.inputs,flow/picture.tcl)
	$(call run_stage,6_final_picture,PICTURE_DEF=$< PICTURE=$@ $(DRAW) flow/picture.tcl)

# Global-route congestion of the clock-tree database, as a map drawn from the router's guides
congestion_map: $(BUILD)/4_cts.odb
	$(call run_stage,congestion,GUIDES=$(BUILD)/4_cts.guide $(LAYOUT) flow/congestion.tcl)
	python3 scripts/congestion_map.py $(BUILD)/4_cts.guide $(BUILD)/3_place.def $(BUILD)/reports/congestion.png \
		> $(BUILD)/reports/congestion.txt
	@grep -E 'Tightest' $(BUILD)/logs/congestion.log
	@grep -E 'densest' $(BUILD)/reports/congestion.txt

# Floorplan targets, held against the floorplan and the placed design
check_floorplan: $(BUILD)/2_3_pdn.odb $(BUILD)/3_place.odb
	@CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/2_3_pdn.odb $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
		|| { tail -n 40 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@CHECK_STAGE=place CHECK_DB=$(BUILD)/3_place.odb $(LAYOUT) scripts/check_floorplan.tcl >> $(BUILD)/logs/check_floorplan.log 2>&1 \
		|| { tail -n 40 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep '^check_floorplan' $(BUILD)/logs/check_floorplan.log

# The placed netlist, scan flops and repairs included, against the RTL
equiv: $(BUILD)/3_place.odb
	$(call run_stage,4_equiv,$(EQUIVALENCE) $(BUILD)/3_place.v)
	@tail -n 1 $(BUILD)/logs/4_equiv.log

# Sign-off of record, for each level family in SIGNOFF_LEVELS (released, compact, fast): the closed layout to GDS, its
# leakage recovery and hand-off views, the sign-off command on both databases, then the project's own checks on both
# layouts; and the formal proof of the RTL. The families' flows run side by side on cores of their own. Each sign-off
# run holds up to 13 GB (seen at 30 minutes into a recovered run), and three side by side with their timing runs
# overran this machine's 47 GB and 16 GB of swap, so SIGNOFF_RUNS sign-off runs go at a time, in the order closed
# then recovered. The project's checks follow, the families side by side. SIGNOFF_ARGS and RECOVERED_SIGNOFF_ARGS pass
# options such as --record or --release to the sign-off command. make signoff SIGNOFF_LEVELS=fast builds and signs
# off the fast grade alone; make signoff_level does the same for the level of OUTLINE and GRADE.
RECOVERED_SIGNOFF_CONFIG := signoff/$(LEVEL)_recovered.toml
SIGNOFF_LEVELS ?= released compact fast
SIGNOFF_RUNS ?= 2
FAMILIES := released compact fast
FAMILY_released := OUTLINE=released GRADE=base
FAMILY_compact := OUTLINE=compact GRADE=base
FAMILY_fast := OUTLINE=released GRADE=fast
FAMILY_CPUS_released := 0-4
FAMILY_CPUS_compact := 5-9
FAMILY_CPUS_fast := 10-14

# The design description of a level whose period differs from the base grade's, written from design.json
LEVEL_DESIGN := $(if $(CORE_PERIOD_PS),$(BUILD)/design.json)
$(BUILD)/design.json: design.json scripts/level_design.py
	@mkdir -p $(dir $@)
	python3 scripts/level_design.py $< clk $(CORE_PERIOD_PS) > $@.new
	@mv $@.new $@

FAMILY_TARGETS := layout closed recovered checks
.PHONY: signoff signoff_level signoff_closed signoff_recovered level_checks design_description \
	$(foreach t,$(FAMILY_TARGETS),$(addprefix $(t)_,$(FAMILIES)))
design_description: $(LEVEL_DESIGN)

signoff:
	$(MAKE) synth
	status=0; \
	$(MAKE) -k -j 3 $(addprefix layout_,$(SIGNOFF_LEVELS)) || status=1; \
	$(MAKE) -k -j $(SIGNOFF_RUNS) $(addprefix closed_,$(SIGNOFF_LEVELS)) $(addprefix recovered_,$(SIGNOFF_LEVELS)) \
		|| status=1; \
	$(MAKE) -k -j 3 $(addprefix checks_,$(SIGNOFF_LEVELS)) || status=1; \
	$(MAKE) formal || status=1; \
	exit $$status

# Static patterns, because make looks for no implicit rule for a phony target
$(addprefix layout_,$(FAMILIES)): layout_%:
	$(MAKE) $(FAMILY_$*) CPUS=$(FAMILY_CPUS_$*) final recover handoff design_description

$(addprefix closed_,$(FAMILIES)): closed_%:
	$(MAKE) $(FAMILY_$*) CPUS=$(FAMILY_CPUS_$*) signoff_closed

$(addprefix recovered_,$(FAMILIES)): recovered_%:
	$(MAKE) $(FAMILY_$*) CPUS=$(FAMILY_CPUS_$*) signoff_recovered

$(addprefix checks_,$(FAMILIES)): checks_%:
	$(MAKE) $(FAMILY_$*) CPUS=$(FAMILY_CPUS_$*) level_checks

signoff_closed: final recover handoff design_description
	signoff run -j 4 $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG)

signoff_recovered: final recover handoff design_description
	signoff run -j 4 $(RECOVERED_SIGNOFF_ARGS) $(RECOVERED_SIGNOFF_CONFIG)

level_checks: final recover handoff
	status=0; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks_recovered || status=1; \
	$(if $(filter fast,$(GRADE)),$(MAKE) lef_compare || status=1;) \
	exit $$status

signoff_level:
	status=0; \
	$(MAKE) signoff_closed || status=1; \
	$(MAKE) signoff_recovered || status=1; \
	$(MAKE) level_checks || status=1; \
	exit $$status

# Static IR drop with the encoder's M8 straps at another phase: make ir_phase IR_FIRST_Y=37. The configuration is
# the level's own (or IR_CONFIG) with the feed points of that phase, written into the build folder.
# The fast grade has the released outline's feed points, and so no feed-point file of its own.
IR_FIRST_Y ?= 20
IR_CONFIG ?= $(SIGNOFF_CONFIG)
IR_NAME = $(basename $(notdir $(IR_CONFIG)))_ir_$(IR_FIRST_Y)
IR_BUILD = build/$(IR_NAME)
IR_FEED := signoff/$(if $(wildcard signoff/$(LEVEL)_power.toml),$(LEVEL),$(DESIGN))_power.toml

.PHONY: ir_phase
ir_phase:
	@mkdir -p $(IR_BUILD)
	python3 scripts/feed_points.py $(BUILD)/6_final.def $(IR_FIRST_Y) "$(LEVEL): feed points with the first M8 strap at y = $(IR_FIRST_Y) um" \
		> $(IR_BUILD)/power.toml
	grep -q '"$(IR_FEED)"' $(IR_CONFIG)
	sed -e 's#"$(IR_FEED)"#"$(IR_BUILD)/power.toml"#' -e '1i name = "$(IR_NAME)"' $(IR_CONFIG) > $(IR_BUILD)/config.toml
	signoff run -j 2 $(IR_BUILD)/config.toml --only power,ir --out build/signoff/$(IR_NAME)

# The README's small pictures of the final layouts (ImageMagick), the compact one at half the released one's scale and the
# fast one at half its width, from the closed layout of each level
PICTURE_niltava_me := doc/images/layout.png
PICTURE_niltava_me_compact := doc/images/layout_compact.png
PICTURE_niltava_me_fast := doc/images/layout_fast.png
PICTURE_WIDTH_niltava_me := 640
PICTURE_WIDTH_niltava_me_compact := 290
PICTURE_WIDTH_niltava_me_fast := 320

pictures: $(BUILD)/6_final.png
	convert $< -resize $(PICTURE_WIDTH_$(LEVEL))x -colors 16 PNG8:$(PICTURE_$(LEVEL))

# Reference model's own tests
model:
	python3 -m unittest discover -s model

# Continuous integration: model, function checks with mutants and coverage, and on each level the flow through
# placement, equivalence and the constraints of the placed design. The function checks and the three levels run side
# by side on their own cores: each level places on four, then runs equivalence and its early sign-off on two each.
# The two outlines of the base grade share one synthesis; the fast grade synthesises on its own cores meanwhile.
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
CI_FUNCTION_CPUS ?= 12-14
CI_PLACE_CPUS_released := 0-3
CI_PLACE_CPUS_compact := 4-7
CI_PLACE_CPUS_fast := 8-11
CI_EQUIV_CPUS_released := 0-1
CI_EQUIV_CPUS_compact := 4-5
CI_EQUIV_CPUS_fast := 8-9
CI_EARLY_CPUS_released := 2-3
CI_EARLY_CPUS_compact := 6-7
CI_EARLY_CPUS_fast := 10-11

.PHONY: ci_function ci_layout ci_base ci_outline ci_early $(addprefix ci_outline_,$(FAMILIES))
ci: model
	$(MAKE) -j 2 ci_function ci_layout

ci_function:
	taskset -c $(CI_FUNCTION_CPUS) signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_function

ci_layout:
	$(MAKE) -k -j 2 ci_base ci_outline_fast

ci_base:
	$(MAKE) synth CPUS=0-7
	$(MAKE) -k -j 2 ci_outline_released ci_outline_compact

$(addprefix ci_outline_,$(FAMILIES)): ci_outline_%:
	$(MAKE) $(FAMILY_$*) ci_outline CPUS=$(CI_PLACE_CPUS_$*) CI_EQUIV_CPUS=$(CI_EQUIV_CPUS_$*) CI_EARLY_CPUS=$(CI_EARLY_CPUS_$*)

ci_outline:
	$(MAKE) synth
	$(MAKE) place check_floorplan THREADS=4
	$(MAKE) -j 2 equiv ci_early CPUS=$(CI_EQUIV_CPUS) THREADS=2

ci_early: $(BUILD)/3_place.odb $(LEVEL_DESIGN)
	taskset -c $(CI_EARLY_CPUS) signoff run $(SIGNOFF_CONFIG) -j 2 --early $(BUILD)/3_place.def --out build/signoff/$(LEVEL)_early

clean:
	rm -rf $(BUILD)
include scripts/checks.mk
include scripts/paths.mk
include scripts/handoff.mk
include eco/eco.mk
include tests/formal/formal.mk
