# synthesis (gatesyn), layout (laypnr through OpenROAD-flow-scripts), simulation (Poppy)
# and equivalence (eqcheck); the top Makefile includes this file

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy

# the flow's steps run on laypnr, which takes OpenROAD's commands and variables
OPENROAD_EXE ?= $(or $(shell command -v laypnr),laypnr)
export OPENROAD_EXE
PNR_MAKE_VARIABLES = OPENROAD_EXE=$(OPENROAD_EXE)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_THREADS ?= 8
SYNTH_VT ?= RVT LVT
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 1800

# the project's own names for the equivalence check's settings and targets
EQCHECK_NETLIST ?= $(EQUIV_NETLIST)
EQCHECK_HOLD ?= $(EQUIV_HOLD)
EQCHECK_REMOVE ?= $(EQUIV_REMOVE)

LEVELS ?= las_part las_top

.PHONY: FORCE
FORCE:

# slow corner, standard cells before macros, since the first library sets the units
vt_letter = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_letter,$(vt))_1x_220121a.lef)
macro_libs = $(foreach macro,$($(1)_macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_macros),$(PLATFORM_DIR)/lef/$(macro).lef)

# the layout's netlists use every Vt that the flow may pick, synthesis's or not
eqcheck_cell_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

las_part_macros = fakeram_256x64
las_top_macros = fakeram7_256x32 fakeram7_64x28
las_top_blackboxes = las_part

# a revision of a level is synthesized into build/NAME with NAME_top, NAME_macros
# and NAME_blackboxes set to the level's
REVISIONS ?=
SYNTH_DESIGNS = $(LEVELS) $(REVISIONS)
design_top = $(or $($(1)_top),$(1))

# RTL from designs/NAME.json, unless NAME_rtl is given
json_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$(2); print(" ".join(value) if isinstance(value, list) else value)' $(1) 2>/dev/null)
$(foreach level,$(SYNTH_DESIGNS),$(eval $(level)_json ?= designs/$(level).json))
$(foreach level,$(SYNTH_DESIGNS),$(eval $(level)_rtl ?= $(call json_field,$($(level)_json),["files"])))

# synthesis: build/NAME/synth/NAME.v and NAME.sdc, the functional constraints in one file;
# the settings file changes, and synthesis runs again, when the source list or libraries do
define synth_rules
build/$(1)/synth_settings.txt: FORCE
	@mkdir -p build/$(1)
	@echo "$$($(1)_rtl) | $$($(1)_blackboxes) | $$(cell_libs) $$(call macro_libs,$(1))" | cmp -s - $$@ || \
	  echo "$$($(1)_rtl) | $$($(1)_blackboxes) | $$(cell_libs) $$(call macro_libs,$(1))" > $$@

build/$(1)/synth/$(call design_top,$(1)).v build/$(1)/synth/$(call design_top,$(1)).sdc &: build/$(1)/synth_settings.txt tools/synth.tcl tools/tools.mk $$($(1)_rtl) $$(wildcard $$($(1)_json)) constraints/$(call design_top,$(1))_func.sdc $$(wildcard constraints/$(call design_top,$(1))/*.sdc)
	@test -n "$$($(1)_rtl)" || { echo "no RTL for $(1): $$($(1)_json) has no files and $(1)_rtl is not set"; exit 1; }
	rm -rf build/$(1)/synth
	mkdir -p build/$(1)/synth
	SYNTH_DESIGN=$(call design_top,$(1)) SYNTH_DIR=build/$(1)/synth SYNTH_SDC=constraints/$(call design_top,$(1))_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_RTL="$$($(1)_rtl)" SYNTH_BLACKBOXES="$$($(1)_blackboxes)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$$(cell_libs) $$(call macro_libs,$(1))" SYNTH_LEFS="$$(cell_lefs) $$(call macro_lefs,$(1))" \
	$(GATESYN) tools/synth.tcl > build/$(1)/synth/synth.log 2>&1 || { tail -n 30 build/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" build/$(1)/synth/synth.log

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(call design_top,$(1)).v
endef
$(foreach level,$(SYNTH_DESIGNS),$(eval $(call synth_rules,$(level))))

# equivalence of a netlist with the RTL; EQCHECK_NETLIST picks another netlist than synthesis's
# own, EQCHECK_HOLD holds inputs (scan_en=0) and EQCHECK_REMOVE drops outputs (scan_out)
las_part_clocks = core_clk scan_clk
las_top_clocks = core_clk reg_clk jtag_tck scan_clk_phase0 scan_clk_phase1 scan_clk_phase2 scan_clk_phase3

define eqcheck_rules
build/$(1)/eqcheck/passed: tools/eqcheck_job.tcl build/$(1)/synth/$(call design_top,$(1)).v $$($(1)_rtl) $$(EQCHECK_NETLIST)
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck
	EQCHECK_DESIGN=$(call design_top,$(1)) EQCHECK_DIR=$$$$(realpath build/$(1)/eqcheck) \
	EQCHECK_NETLIST=$$(or $$(EQCHECK_NETLIST),build/$(1)/synth/$(call design_top,$(1)).v) EQCHECK_STAGES=build/$(1)/synth/stages \
	EQCHECK_RTL="$$($(1)_rtl)" EQCHECK_BLACKBOXES="$$($(1)_blackboxes)" EQCHECK_CLOCKS="$$($(call design_top,$(1))_clocks)" \
	EQCHECK_LIBS="$$(eqcheck_cell_libs) $$(call macro_libs,$(1))" EQCHECK_HOLD="$$(EQCHECK_HOLD)" EQCHECK_REMOVE="$$(EQCHECK_REMOVE)" \
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) GATESYN=$(GATESYN) \
	tclsh tools/eqcheck_job.tcl
	cd build/$(1)/eqcheck && cd "$$$$(pwd -P)" && start=$$$$(date +%s) && \
	{ $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$$$?; } && \
	echo "$$$$(( $$$$(date +%s) - start )) s, exit $$$$status" > seconds.txt && \
	tail -n 5 eqcheck.log && cat seconds.txt && test $$$$status -eq 0
	touch $$@

.PHONY: eqcheck-$(1)
eqcheck-$(1): build/$(1)/eqcheck/passed
endef
$(foreach level,$(SYNTH_DESIGNS),$(eval $(call eqcheck_rules,$(level))))

# RTL simulation of the bench in designs/NAME.json, one run for each plusargs entry
SIM_MODELS ?= $(wildcard tb/macros/*.sv tb/cells/*.sv)
SIM_SEED ?= 1

# the bench has no timescale of its own, and its clocks need steps below 1 ns
SIM_TIMESCALE ?= 1ns/1ps

define sim_rules
.PHONY: sim-$(1)
sim-$(1):
	@test -n "$$(call json_field,$$($(1)_json),["bench"]["top"])" || { echo "$$($(1)_json) names no bench"; exit 1; }
	mkdir -p build/$(1)/sim
	python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] or [""]]' $$($(1)_json) > build/$(1)/sim/runs.txt
	while read -r run; do \
	  log=build/$(1)/sim/run_$$$$(echo "$$$$run" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  echo "$$$$run"; \
	  $(POPPY) sim --top $$(call json_field,$$($(1)_json),["bench"]["top"]) --seed $(SIM_SEED) --timescale $(SIM_TIMESCALE) \
	    $$($(1)_rtl) $$(SIM_MODELS) $$(call json_field,$$($(1)_json),["bench"]["files"]) $$$$run > $$$$log 2>&1 \
	    && tail -n 1 $$$$log | grep -qx "BENCH PASS" || { tail -n 20 $$$$log; exit 1; }; \
	done < build/$(1)/sim/runs.txt
endef
$(foreach level,$(SYNTH_DESIGNS),$(eval $(call sim_rules,$(level))))

.PHONY: $(foreach level,$(SYNTH_DESIGNS),equiv-$(level))
$(foreach level,$(SYNTH_DESIGNS),$(eval equiv-$(level): eqcheck-$(level)))
