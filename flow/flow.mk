FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
PYTHON ?= python3

# every run of the flow takes this many threads
FLOW_THREADS ?= 8

# Make variables that choose the place-and-route program for the flow's
# steps (OPENROAD_EXE and the like). The tool settings in tools/ give them;
# left empty, the flow runs on the openroad found on PATH.
PNR_MAKE_VARIABLES ?=

# the open viewer that draws the layout pictures
LAYOUT_VIEWER ?= openroad

las_part_NETLIST ?= $(BUILD_DIR)/las_part/synth/las_part.v
las_top_NETLIST ?= $(BUILD_DIR)/las_top/synth/las_top.v

# The layout's constraints leave scan_en free (constraints/NAME_flow.sdc). The
# flow reads them through a one-line file in its results, so that the files
# they source are found beside them.
las_part_SDC ?= $(PROJECT_DIR)/constraints/las_part_flow.sdc
las_top_SDC ?= $(PROJECT_DIR)/constraints/las_top_flow.sdc
las_part_SDC_PARTS = $(wildcard $(PROJECT_DIR)/constraints/las_part/*.sdc)
las_top_SDC_PARTS = $(wildcard $(PROJECT_DIR)/constraints/las_top/*.sdc)

PART_ABSTRACT_DIR = $(BUILD_DIR)/las_part/abstract
PART_ABSTRACT = $(PART_ABSTRACT_DIR)/las_part.lef $(PART_ABSTRACT_DIR)/las_part_slow.lib \
  $(PART_ABSTRACT_DIR)/las_part_fast.lib

# views of the routed partition, which the top and sign-off read
PART_VIEWS_DIR = $(BUILD_DIR)/las_part/views
PART_VIEWS = $(PART_VIEWS_DIR)/las_part.lef $(PART_VIEWS_DIR)/las_part_slow.lib \
  $(PART_VIEWS_DIR)/las_part_fast.lib $(PART_VIEWS_DIR)/las_part_typical.lib
PART_GDS = $(BUILD_DIR)/las_part/final/las_part.gds

# The top reads the routed partition's views, or with PART_IMPORT=abstract
# the placed partition's abstract while the partition is still being routed.
PART_IMPORT ?= views
PART_IMPORT_DIR = $(if $(filter abstract,$(PART_IMPORT)),$(PART_ABSTRACT_DIR),$(PART_VIEWS_DIR))

# step, the step before it, the stage whose settings it reads (spaces written
# as underscores), and the copies that the flow makes after it
STEP_CHAIN = \
  2_1_floorplan:1_synth:floorplan: \
  2_2_floorplan_macro:2_1_floorplan:floorplan: \
  2_3_floorplan_tapcell:2_2_floorplan_macro:floorplan: \
  2_4_floorplan_pdn:2_3_floorplan_tapcell:floorplan:do-2_floorplan,do-2_floorplan.sdc \
  3_1_place_gp_skip_io:2_4_floorplan_pdn:placement: \
  3_2_place_iop:3_1_place_gp_skip_io:placement: \
  3_3_place_gp:3_2_place_iop:placement: \
  3_4_place_resized:3_3_place_gp:placement: \
  3_5_place_dp:3_4_place_resized:placement:do-3_place,do-3_place.sdc \
  4_1_cts:3_5_place_dp:clock_tree:do-4_cts \
  5_1_grt:4_1_cts:routing: \
  5_2_route:5_1_grt:routing: \
  5_3_fillcell:5_2_route:routing:do-5_route.sdc \
  6_1_fill:5_4_eco:final_report:do-6_1_fill.sdc,do-6_final.sdc

# scripts read by each step besides the configuration
las_part_2_1_floorplan_SCRIPTS = las_part/pins.tcl common/pin_util.tcl common/scan_swap.tcl
las_part_2_2_floorplan_macro_SCRIPTS = las_part/banks.tcl
las_part_2_3_floorplan_tapcell_SCRIPTS = common/taps.tcl
las_part_2_4_floorplan_pdn_SCRIPTS = las_part/pdn.tcl las_part/supply_pins.tcl common/supplies.tcl
las_part_3_1_place_gp_skip_io_SCRIPTS = common/scan_stitch.tcl common/scan_enable_tree.tcl common/supplies.tcl
las_part_3_3_place_gp_SCRIPTS = common/spares.tcl common/supplies.tcl
las_top_2_1_floorplan_SCRIPTS = las_top/pins.tcl common/pin_util.tcl common/scan_swap.tcl
las_top_2_2_floorplan_macro_SCRIPTS = las_top/macros.tcl
las_top_2_3_floorplan_tapcell_SCRIPTS = common/taps.tcl
las_top_2_4_floorplan_pdn_SCRIPTS = las_top/pdn.tcl common/supplies.tcl
las_top_3_1_place_gp_skip_io_SCRIPTS = las_top/scan.tcl common/scan_stitch.tcl common/scan_enable_tree.tcl \
  common/supplies.tcl
las_top_3_3_place_gp_SCRIPTS = las_top/place_guides.tcl common/spares.tcl common/supplies.tcl
las_part_4_1_cts_SCRIPTS = common/post_cts.tcl
las_top_4_1_cts_SCRIPTS = common/post_cts.tcl las_top/macro_clocks.tcl
las_top_5_1_grt_SCRIPTS = las_top/hold_cells.tcl

# ECO scripts on the routed database, in name order: those of every level,
# then the level's own
eco_scripts = $(sort $(wildcard $(FLOW_DIR)/common/eco_*.tcl)) $(sort $(wildcard $(FLOW_DIR)/$(1)/eco_*.tcl))

las_top_IMPORT_FILES = $(PART_IMPORT_DIR)/las_part.lef $(PART_IMPORT_DIR)/las_part_slow.lib \
  $(PART_IMPORT_DIR)/las_part_fast.lib

# section of a level's configuration: the lines before the first stage
# heading, or those under one stage heading
config_section = awk -v want='$(2)' \
  '/^\# (floorplan|placement|clock tree|routing|eco|final report)$$/ { section = substr($$0, 3); next } \
   section == want' $(FLOW_DIR)/$(1)/config.mk

# Rewrite a stamp only when the content behind it changed, so that a step
# runs again when its inputs differ, not when they are merely newer.
define write_stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.files
	@{ cut -c1-32 $@.files; $(2); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

.PHONY: flow_always
flow_always:

define level_rules
$(1)_RESULTS = $(abspath $(BUILD_DIR)/$(1)/pnr)/results/asap7/$(1)/base
$(1)_MAKE = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk FLOW_DIR=$(FLOW_DIR) \
  WORK_HOME=$(abspath $(BUILD_DIR)/$(1)/pnr) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  LAS_SCAN_CHAIN_FILE=$(abspath $(BUILD_DIR)/$(1)/scan_chains.txt) \
  PART_ABSTRACT_DIR=$(abspath $(PART_IMPORT_DIR)) PART_GDS=$(abspath $(PART_GDS)) \
  $$($(1)_PNR_MAKE_VARIABLES) $$(PNR_MAKE_VARIABLES)

$(BUILD_DIR)/$(1)/stamps/1_synth: $$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_SDC_PARTS) $$($(1)_IMPORT_FILES) \
    $(FLOW_DIR)/common/wire_rc.tcl flow_always
	$$(call write_stamp,$$(filter-out flow_always,$$^),$$(call config_section,$(1),))

$(BUILD_DIR)/$(1)/steps/1_synth.def: $(BUILD_DIR)/$(1)/stamps/1_synth
	@mkdir -p $$($(1)_RESULTS) $$(dir $$@)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $$(abspath $$($(1)_SDC))" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_MAKE) do-1_synth
	$$($(1)_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=write_def_1_synth \
	  ODB_FILE=$$($(1)_RESULTS)/1_synth.odb DEF_FILE=$$(abspath $$@)
endef

# One step of the flow. Its stamp covers the layout of the step before, its
# own scripts, the views that the level imports (which time every step but
# leave the DEF as it was) and the settings of its stage; its DEF is kept.
define step_rules
$(BUILD_DIR)/$(1)/stamps/$(2): $(BUILD_DIR)/$(1)/steps/$(3).def \
    $(addprefix $(FLOW_DIR)/,$($(1)_$(2)_SCRIPTS)) $$($(1)_IMPORT_FILES) flow_always
	$$(call write_stamp,$$(filter-out flow_always,$$^),$$(call config_section,$(1),); \
	  $$(call config_section,$(1),$(subst _, ,$(4))); $$(call config_section,$(1),routing))

$(BUILD_DIR)/$(1)/steps/$(2).def: $(BUILD_DIR)/$(1)/stamps/$(2)
	@mkdir -p $$(dir $$@)
	$$($(1)_MAKE) do-$(2) $(subst $(comma), ,$(5))
	$$($(1)_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=write_def_$(2) \
	  ODB_FILE=$$($(1)_RESULTS)/$(2).odb DEF_FILE=$$(abspath $$@)
endef

# The ECO stage runs the ECO scripts on the routed and filled database and
# stands in for it (5_route.odb) from then on; with no script it is a copy.
define eco_rules
$(BUILD_DIR)/$(1)/stamps/5_4_eco: $(BUILD_DIR)/$(1)/steps/5_3_fillcell.def $(FLOW_DIR)/common/eco.tcl \
    $(call eco_scripts,$(1)) $$($(1)_IMPORT_FILES) flow_always
	$$(call write_stamp,$$(filter-out flow_always,$$^),$$(call config_section,$(1),); \
	  $$(call config_section,$(1),eco); $$(call config_section,$(1),routing))

$(BUILD_DIR)/$(1)/steps/5_4_eco.def: $(BUILD_DIR)/$(1)/stamps/5_4_eco
	$$($(1)_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SCRIPTS="$(call eco_scripts,$(1))"
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/5_route.odb
	$$($(1)_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=write_def_5_4_eco \
	  ODB_FILE=$$($(1)_RESULTS)/5_4_eco.odb DEF_FILE=$$(abspath $$@)

# final database, DEF and netlist, with the flow's own report of each corner
$(BUILD_DIR)/$(1)/stamps/6_report: $(BUILD_DIR)/$(1)/steps/6_1_fill.def \
    $(FLOW_DIR)/common/layer_rc.tcl flow_always
	$$(call write_stamp,$$(filter-out flow_always,$$^),$$(call config_section,$(1),); \
	  $$(call config_section,$(1),final report))

$(BUILD_DIR)/$(1)/steps/6_report.def: $(BUILD_DIR)/$(1)/stamps/6_report
	$$($(1)_MAKE) do-6_report
	cp $$($(1)_RESULTS)/6_final.def $$@
endef

comma = ,
$(foreach level,las_part las_top,$(eval $(call level_rules,$(level))))
$(foreach level,las_part las_top,$(foreach link,$(STEP_CHAIN),$(eval $(call step_rules,$(level),$(word 1,$(subst :, ,$(link))),$(word 2,$(subst :, ,$(link))),$(word 3,$(subst :, ,$(link))),$(word 4,$(subst :, ,$(link)))))))
$(foreach level,las_part las_top,$(eval $(call eco_rules,$(level))))

# level targets
define level_targets
.PHONY: floorplan-$(1) place-$(1) report-$(1) picture-$(1)
floorplan-$(1): $(BUILD_DIR)/$(1)/floorplan.def

$(BUILD_DIR)/$(1)/floorplan.def: $(BUILD_DIR)/$(1)/steps/2_4_floorplan_pdn.def
	cp $$< $$@

place-$(1): $(BUILD_DIR)/$(1)/placed.def $(BUILD_DIR)/$(1)/placed.v \
  $(BUILD_DIR)/$(1)/placed.png $(BUILD_DIR)/$(1)/placed.rpt

$(BUILD_DIR)/$(1)/placed.def: $(BUILD_DIR)/$(1)/steps/3_5_place_dp.def
	cp $$< $$@

$(BUILD_DIR)/$(1)/placed.v: $(BUILD_DIR)/$(1)/steps/3_5_place_dp.def
	$$($(1)_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
	  ODB_FILE=$$($(1)_RESULTS)/3_place.odb VERILOG_FILE=$$(abspath $$@)

report-$(1): $(BUILD_DIR)/$(1)/placed.rpt

$(BUILD_DIR)/$(1)/placed.rpt: $(BUILD_DIR)/$(1)/steps/3_5_place_dp.def $(FLOW_DIR)/common/report_placed.tcl
	$$($(1)_MAKE) run CORNERS=slow RUN_SCRIPT=$(FLOW_DIR)/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed_slow REPORT_FILE=$$(abspath $$@).slow
	$$($(1)_MAKE) run CORNERS=fast RUN_SCRIPT=$(FLOW_DIR)/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed_fast REPORT_FILE=$$(abspath $$@).fast
	cat $$@.slow $$@.fast > $$@

picture-$(1): $(BUILD_DIR)/$(1)/placed.png

$(BUILD_DIR)/$(1)/placed.png: $(BUILD_DIR)/$(1)/placed.def $(FLOW_DIR)/common/picture.tcl
	$$($(1)_MAKE) run OPENROAD_EXE=$$(shell command -v $(LAYOUT_VIEWER)) \
	  RUN_SCRIPT=$(FLOW_DIR)/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  DEF_FILE=$$(abspath $$<) IMAGE_FILE=$$(abspath $$@) QT_QPA_PLATFORM=offscreen
endef

# Routed levels. Each target rebuilds only what its inputs changed: the
# stages before it, then its own step.
define routed_targets
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) gds-$(1) final-$(1)
cts-$(1): $(BUILD_DIR)/$(1)/steps/4_1_cts.def
grt-$(1): $(BUILD_DIR)/$(1)/steps/5_1_grt.def
route-$(1): $(BUILD_DIR)/$(1)/steps/5_3_fillcell.def
eco-$(1): $(BUILD_DIR)/$(1)/steps/5_4_eco.def
gds-$(1): $(BUILD_DIR)/$(1)/final/$(1).gds
final-$(1): $(BUILD_DIR)/$(1)/final/$(1).def $(BUILD_DIR)/$(1)/final/$(1).gds \
  $(BUILD_DIR)/$(1)/final/$(1).v $(BUILD_DIR)/$(1)/final/$(1).rpt $(BUILD_DIR)/$(1)/final/$(1).png

$(BUILD_DIR)/$(1)/final/$(1).def: $(BUILD_DIR)/$(1)/steps/6_report.def
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(BUILD_DIR)/$(1)/final/$(1).v: $(BUILD_DIR)/$(1)/steps/6_report.def
	@mkdir -p $$(dir $$@)
	cp $$($(1)_RESULTS)/6_final.v $$@

# The GDS is streamed from the final DEF with the cells' and the partition's
# layouts. The platform's layer map already puts pin shapes on the pin
# datatype that the decks read, so they need no copy.
$(BUILD_DIR)/$(1)/final/$(1).gds: $(BUILD_DIR)/$(1)/steps/6_report.def $$($(1)_GDS_IMPORTS)
	@mkdir -p $$(dir $$@)
	rm -f $$($(1)_RESULTS)/6_1_merged.gds $$($(1)_RESULTS)/6_final.gds
	$$($(1)_MAKE) do-gds
	cp $$($(1)_RESULTS)/6_final.gds $$@

$(BUILD_DIR)/$(1)/final/$(1).rpt: $(BUILD_DIR)/$(1)/steps/6_report.def $(FLOW_DIR)/common/report_final.tcl
	@mkdir -p $$(dir $$@)
	$$($(1)_MAKE) run CORNERS=slow RUN_SCRIPT=$(FLOW_DIR)/common/report_final.tcl \
	  RUN_LOG_NAME_STEM=report_final_slow REPORT_FILE=$$(abspath $$@).slow
	$$($(1)_MAKE) run CORNERS=fast RUN_SCRIPT=$(FLOW_DIR)/common/report_final.tcl \
	  RUN_LOG_NAME_STEM=report_final_fast REPORT_FILE=$$(abspath $$@).fast
	cat $$@.slow $$@.fast > $$@

$(BUILD_DIR)/$(1)/final/$(1).png: $(BUILD_DIR)/$(1)/final/$(1).def $(FLOW_DIR)/common/picture.tcl
	$$($(1)_MAKE) run OPENROAD_EXE=$$(shell command -v $(LAYOUT_VIEWER)) \
	  RUN_SCRIPT=$(FLOW_DIR)/common/picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  DEF_FILE=$$(abspath $$<) IMAGE_FILE=$$(abspath $$@) QT_QPA_PLATFORM=offscreen
endef

# The gcells that global routing leaves over capacity, after its repairs,
# drawn over the level's macros.
define congestion_targets
.PHONY: congestion-$(1)
congestion-$(1): $(BUILD_DIR)/$(1)/congestion.png

$(BUILD_DIR)/$(1)/congestion.png: $(BUILD_DIR)/$(1)/steps/5_1_grt.def $(PROJECT_DIR)/scripts/congestion_map.py
	klayout -zz -r $(PROJECT_DIR)/scripts/congestion_map.py -rd def_file=$$< \
	  -rd report=$(abspath $(BUILD_DIR)/$(1)/pnr)/reports/asap7/$(1)/base/congestion_post_recover_power.rpt \
	  -rd lef="$$($(1)_MACRO_LEFS)" -rd out=$$@
endef

las_part_MACRO_LEFS = $(PLATFORM_LEF_DIR)/fakeram_256x64.lef
las_top_MACRO_LEFS = $(PLATFORM_LEF_DIR)/fakeram7_256x32.lef $(PLATFORM_LEF_DIR)/fakeram7_64x28.lef \
  $(PART_IMPORT_DIR)/las_part.lef

# the top's GDS merges the partition's; set before the rules that read it
las_top_GDS_IMPORTS = $(PART_GDS)

$(foreach level,las_part las_top,$(eval $(call level_targets,$(level))))
$(foreach level,las_part las_top,$(eval $(call routed_targets,$(level))))
$(foreach level,las_part las_top,$(eval $(call congestion_targets,$(level))))

# Worst paths by class and clock arrivals of a level after global routing,
# with the estimates of the global routes, one corner a session.
define classes_targets
.PHONY: classes-$(1)
classes-$(1): $(BUILD_DIR)/$(1)/classes.rpt

$(BUILD_DIR)/$(1)/classes.rpt: $(BUILD_DIR)/$(1)/steps/5_1_grt.def $(FLOW_DIR)/common/report_classes.tcl \
    $(PROJECT_DIR)/scripts/timing_classes.tcl
	$$($(1)_MAKE) run CORNERS=slow RUN_SCRIPT=$(FLOW_DIR)/common/report_classes.tcl RUN_LOG_NAME_STEM=classes_slow \
	  PROJECT_DIR=$(PROJECT_DIR) REPORT_FILE=$$(abspath $$@).slow
	$$($(1)_MAKE) run CORNERS=fast RUN_SCRIPT=$(FLOW_DIR)/common/report_classes.tcl RUN_LOG_NAME_STEM=classes_fast \
	  PROJECT_DIR=$(PROJECT_DIR) REPORT_FILE=$$(abspath $$@).fast
	cat $$@.slow $$@.fast > $$@
endef

$(foreach level,las_part las_top,$(eval $(call classes_targets,$(level))))

# Views of the routed partition for the top and sign-off: the LEF abstract
# and one Liberty model a corner, each corner in its own session, from
# constraints with both clocks live and no driving cells.
.PHONY: views-las_part
views-las_part: $(PART_VIEWS)

$(PART_VIEWS) &: $(BUILD_DIR)/las_part/steps/6_report.def $(FLOW_DIR)/common/views.tcl \
    $(PROJECT_DIR)/constraints/las_part_views.sdc $(las_part_SDC_PARTS)
	@mkdir -p $(PART_VIEWS_DIR)
	$(las_part_MAKE) run CORNERS=slow RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEWS_DIR=$(abspath $(PART_VIEWS_DIR)) VIEWS_SDC=$(PROJECT_DIR)/constraints/las_part_views.sdc VIEWS_LEF=1
	$(las_part_MAKE) run CORNERS=fast RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEWS_DIR=$(abspath $(PART_VIEWS_DIR)) VIEWS_SDC=$(PROJECT_DIR)/constraints/las_part_views.sdc VIEWS_LEF=0
	$(las_part_MAKE) run CORNERS=typical RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEWS_DIR=$(abspath $(PART_VIEWS_DIR)) VIEWS_SDC=$(PROJECT_DIR)/constraints/las_part_views.sdc VIEWS_LEF=0

# Views of the routed top for chip integration: the LEF abstract and one
# Liberty model a mode and a corner, each in its own session. The functional
# mode's models have no mode in their names and also time memory test, whose
# constraints are the functional ones.
TOP_VIEWS_DIR = $(BUILD_DIR)/las_top/views
TOP_TEST_MODES = shift capture
top_views = $(1)/las_top.lef $(1)/las_top_slow.lib $(1)/las_top_fast.lib
top_mode_views = $(foreach mode,$(TOP_TEST_MODES),$(foreach corner,slow fast,$(1)/las_top_$(mode)_$(corner).lib))
TOP_VIEWS = $(call top_views,$(TOP_VIEWS_DIR))
TOP_MODE_VIEWS = $(call top_mode_views,$(TOP_VIEWS_DIR))

.PHONY: views-las_top
views-las_top: $(TOP_VIEWS) $(TOP_MODE_VIEWS)

# views of a routed top; arguments: folder, final DEF, further settings of the flow (a variant)
define top_view_rules
$(call top_views,$(1)) &: $(2) $(FLOW_DIR)/common/views.tcl \
    $(PROJECT_DIR)/constraints/las_top_views.sdc $(las_top_SDC_PARTS)
	@mkdir -p $(1)
	$(las_top_MAKE) $(3) run CORNERS=slow RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEWS_DIR=$(abspath $(1)) VIEWS_SDC=$(PROJECT_DIR)/constraints/las_top_views.sdc VIEWS_LEF=1
	$(las_top_MAKE) $(3) run CORNERS=fast RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEWS_DIR=$(abspath $(1)) VIEWS_SDC=$(PROJECT_DIR)/constraints/las_top_views.sdc VIEWS_LEF=0

$(foreach mode,$(TOP_TEST_MODES),$(foreach corner,slow fast,$(eval $(call top_mode_view,$(mode),$(corner),$(1),$(2),$(3)))))
endef

# test modes: the script names the model after the design and the corner
# alone, so each session writes into a folder of its own and the model is
# renamed from there
define top_mode_view
$(3)/las_top_$(1)_$(2).lib: $(4) $(FLOW_DIR)/common/views.tcl \
    $(PROJECT_DIR)/constraints/las_top_views_$(1).sdc $(las_top_SDC_PARTS)
	rm -rf $(3)/$(1)_$(2)
	mkdir -p $(3)/$(1)_$(2)
	$(las_top_MAKE) $(5) run CORNERS=$(2) RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_$(1)_$(2) \
	  VIEWS_DIR=$(abspath $(3)/$(1)_$(2)) VIEWS_SDC=$(PROJECT_DIR)/constraints/las_top_views_$(1).sdc VIEWS_LEF=0
	mv $(3)/$(1)_$(2)/las_top_$(2).lib $$@
	rm -r $(3)/$(1)_$(2)
	@$$(call check_top_view,$$@,$(1))
endef

$(eval $(call top_view_rules,$(TOP_VIEWS_DIR),$(BUILD_DIR)/las_top/steps/6_report.def,))

# A test mode's view must load in the timer and have clocked arcs against the
# mode's clocks alone. In shift and capture each of the 68 scan inputs and 68
# scan outputs must be timed against its own chain's phase alone: chains 0 to
# 31 on phase 0, then twelve a phase, as in the shift-port constraints.
top_view_clocks_shift = jtag_tck scan_clk_phase0 scan_clk_phase1 scan_clk_phase2 scan_clk_phase3
top_view_clocks_capture = $(top_view_clocks_shift)
top_view_phased_shift = 136
top_view_phased_capture = 136

top_view_arcs = awk '/^ *pin\(/ { port = $$0; gsub(/^ *pin\("|"\).*$$/, "", port) } \
  /related_pin :/ { clock = $$3; gsub(/[";]/, "", clock) } \
  /timing_type : (setup_|hold_|rising_edge|falling_edge)/ { \
    print "clock", clock; \
    if (port ~ /^scan_(in|out)\[/) { \
      split(port, part, /[][]/); chain = part[2] + 0; \
      if (clock == "scan_clk_phase" (chain < 32 ? 0 : int((chain - 20) / 12))) own[port] = 1; else other[port] = 1 } } \
  END { for (port in own) if (!(port in other)) phased++; print "phased", phased + 0 }' $(1)

check_top_view = echo "read_liberty $(1); puts loaded" | $(OPENROAD_EXE) -no_splash 2>&1 | grep -qx loaded \
    || { echo "FAIL $(1): the timer does not load it"; exit 1; }; \
  arcs="$$($(call top_view_arcs,$(1)))"; \
  clocks="$$(echo "$$arcs" | sed -n 's/^clock //p' | LC_ALL=C sort -u | xargs)"; \
  phased="$$(echo "$$arcs" | sed -n 's/^phased //p')"; \
  echo "$(notdir $(1)): clocks $$clocks; $$phased scan ports on their own phase alone"; \
  test "$$clocks" = "$(sort $(top_view_clocks_$(2)))" -a "$$phased" = "$(top_view_phased_$(2))" \
    || { echo "FAIL $(1): $(2) mode wants clocks $(sort $(top_view_clocks_$(2))) and $(top_view_phased_$(2)) scan ports on their own phase alone"; exit 1; }

# The check must fail on the functional view taken for the shift view, and on
# the shift view with one scan input moved to the next phase.
.PHONY: check-views-las_top-bad-case
check-views-las_top-bad-case: $(TOP_VIEWS) $(TOP_VIEWS_DIR)/las_top_shift_slow.lib
	@mkdir -p $(BUILD_DIR)/flow
	awk '/pin\("scan_in\[40\]"\)/ { found = 1 } found && sub(/scan_clk_phase1/, "scan_clk_phase2") { found = 0 } 1' \
	  $(TOP_VIEWS_DIR)/las_top_shift_slow.lib > $(BUILD_DIR)/flow/las_top_shift_moved.lib
	for lib in $(TOP_VIEWS_DIR)/las_top_slow.lib $(BUILD_DIR)/flow/las_top_shift_moved.lib; do \
	  if ( $(call check_top_view,$$lib,shift) ); then echo "no failure on $$lib"; exit 1; fi; \
	done
	@echo "check-views-las_top-bad-case: both failed, as they must"

# Views of the placed partition for the top, one corner a session, from
# the SDC without its driving cells: with several corners loaded every view
# gets the slow corner's clock-to-output, and the driving cell of the clock
# port would be counted into every arc.
$(PART_ABSTRACT) &: $(BUILD_DIR)/las_part/steps/3_5_place_dp.def $(FLOW_DIR)/common/abstract.tcl
	@mkdir -p $(PART_ABSTRACT_DIR)
	grep -v '^set_driving_cell' $(las_part_RESULTS)/3_place.sdc > $(las_part_RESULTS)/3_place_views.sdc
	$(las_part_MAKE) run CORNERS=slow RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_DIR=$(abspath $(PART_ABSTRACT_DIR)) ABSTRACT_LEF=1
	$(las_part_MAKE) run CORNERS=fast RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_DIR=$(abspath $(PART_ABSTRACT_DIR)) ABSTRACT_LEF=0

.PHONY: abstract-las_part
abstract-las_part: $(PART_ABSTRACT)

# Supply drop estimates on the placed levels, before the grid is frozen.
# Macros draw the power of the locked limits, a partition at the top what
# its own estimate gave.
macro_power = $(shell $(PYTHON) -c 'import sys, tomllib; \
  power = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]; \
  print(" ".join(f"{name} {mw}" for name, mw in power.items()))' $(PROJECT_DIR)/signoff/$(1).limits.toml)

.PHONY: ir-las_part ir-las_top bumps-las_top
ir-las_part: $(BUILD_DIR)/las_part/ir/ir.rpt
ir-las_top: $(BUILD_DIR)/las_top/ir/ir.rpt

$(BUILD_DIR)/las_part/ir/ir.rpt: $(BUILD_DIR)/las_part/placed.def $(FLOW_DIR)/common/ir_estimate.tcl \
    $(PROJECT_DIR)/scripts/power_sources.py
	$(PYTHON) $(PROJECT_DIR)/scripts/power_sources.py pins $< --vsrc-dir $(dir $@)sources
	$(las_part_MAKE) run CORNERS=typ RUN_SCRIPT=$(FLOW_DIR)/common/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  IR_DIR=$(abspath $(dir $@)) IR_SOURCES=$(abspath $(dir $@)sources) IR_MACRO_MW="$(call macro_power,las_part)"
	cat $@

$(BUILD_DIR)/las_top/ir/ir.rpt: $(BUILD_DIR)/las_top/placed.def $(BUILD_DIR)/las_part/ir/ir.rpt \
    $(FLOW_DIR)/common/ir_estimate.tcl $(PROJECT_DIR)/scripts/power_sources.py
	$(PYTHON) $(PROJECT_DIR)/scripts/power_sources.py bumps $< --vsrc-dir $(dir $@)sources
	$(las_top_MAKE) run CORNERS=typ RUN_SCRIPT=$(FLOW_DIR)/common/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  IR_DIR=$(abspath $(dir $@)) IR_SOURCES=$(abspath $(dir $@)sources) \
	  IR_MACRO_MW="$(call macro_power,las_top) las_part $$(awk '/^power_mw/ { print $$2 }' $(BUILD_DIR)/las_part/ir/ir.rpt)" \
	  IR_SPREAD=las_part
	cat $@

# the top's bumps as sign-off sources, generated into a committed file
bumps-las_top: $(BUILD_DIR)/las_top/floorplan.def
	$(PYTHON) $(PROJECT_DIR)/scripts/power_sources.py bumps $< \
	  --toml $(PROJECT_DIR)/signoff/las_top.bumps.toml --source-name "the floorplan of las_top"

# the placed level held to the floorplan and the scan plan
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
las_part_CHECK_LEFS = $(CELL_LEFS) $(PLATFORM_LEF_DIR)/fakeram_256x64.lef
las_top_CHECK_LEFS = $(CELL_LEFS) $(PLATFORM_LEF_DIR)/fakeram7_256x32.lef $(PLATFORM_LEF_DIR)/fakeram7_64x28.lef \
  $(PART_ABSTRACT_DIR)/las_part.lef
check_floorplan = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py $(1) $(2) \
  --config $(FLOW_DIR)/$(1)/config.mk --limits $(PROJECT_DIR)/signoff/$(1).limits.toml --lef $($(1)_CHECK_LEFS)

.PHONY: check-floorplan check-floorplan-las_part check-floorplan-las_top check-floorplan-bad-case
check-floorplan: check-floorplan-las_part check-floorplan-las_top

check-floorplan-las_part: $(BUILD_DIR)/las_part/placed.def
	$(call check_floorplan,las_part,$<)

check-floorplan-las_top: $(BUILD_DIR)/las_top/placed.def $(PART_ABSTRACT)
	$(call check_floorplan,las_top,$<)

# The check must fail on this partition, for the faults that it holds.
BAD_FLOORPLAN = $(PROJECT_DIR)/tests/cases/floorplan_bad_las_part.def
check-floorplan-bad-case:
	@mkdir -p $(BUILD_DIR)/flow
	$(call check_floorplan,las_part,$(BAD_FLOORPLAN)) > $(BUILD_DIR)/flow/bad_case.txt; \
	  status=$$?; cat $(BUILD_DIR)/flow/bad_case.txt; test $$status -eq 1
	for check in "keep-outs" "bank orientation" "bank row" "pin side" "chain count"; do \
	  grep -q "^FAIL $$check:" $(BUILD_DIR)/flow/bad_case.txt || { echo "no failure on $$check"; exit 1; }; \
	done
	$(call spare_bad_case,spare_cluster_removed,"spare count" "spare spread")
	$(call spare_bad_case,spare_input_untied,"spare ties")

# Copies of the placed partition with its spares broken by a sed file of tests/cases.
# The placed DEF is read as it stands and is not a prerequisite, so that this target
# never starts a placement; a missing one fails. Arguments: case, checks that must fail.
define spare_bad_case
	@test -s $(BUILD_DIR)/las_part/placed.def || { echo "no $(BUILD_DIR)/las_part/placed.def for the spare cases"; exit 1; }
	sed -f $(PROJECT_DIR)/tests/cases/floorplan_$(1).sed $(BUILD_DIR)/las_part/placed.def > $(BUILD_DIR)/flow/$(1).def
	@! cmp -s $(BUILD_DIR)/las_part/placed.def $(BUILD_DIR)/flow/$(1).def || { echo "floorplan_$(1).sed changed nothing"; exit 1; }
	$(call check_floorplan,las_part,$(BUILD_DIR)/flow/$(1).def) > $(BUILD_DIR)/flow/$(1).txt; \
	  status=$$?; grep "^FAIL\|spare" $(BUILD_DIR)/flow/$(1).txt; test $$status -eq 1
	for check in $(2); do \
	  grep -q "^FAIL $$check:" $(BUILD_DIR)/flow/$(1).txt || { echo "no failure on $$check in $(1)"; exit 1; }; \
	done
endef
