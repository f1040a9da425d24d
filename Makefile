# local attribute store: RTL to GDS, checks and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build
LEVELS := las_part las_top

include tools/tools.mk
include flow/flow.mk
-include model/protocol/model.mk

# fragments with their own variables run as make files of their own
SUBMAKE := $(MAKE) --no-print-directory -f

.PHONY: help test ci bench bench-depth4 unit-benches checks signoff handoff

help:
	@echo "make test      the checks run on every landing (.ci/run)"
	@echo "make bench     the testbench's runs on the RTL"
	@echo "make signoff   both levels to GDS, then every sign-off run and the project's own checks"
	@echo "make handoff   the hand-off views in build/handoff"
	@echo "make model     the protocol models (outside CI)"

# simulation
bench:
	$(SUBMAKE) tb/bench.mk bench

bench-depth4:
	$(SUBMAKE) tb/bench.mk bench-depth4

unit-benches:
	$(SUBMAKE) tests/part_unit.mk part-unit
	$(SUBMAKE) tests/control_unit.mk control-unit
	$(SUBMAKE) tests/top_smoke.mk top-smoke

# checks run on every landing
CI_OUT := $(BUILD)/ci

.PHONY: ci-model ci-units ci-function ci-flow ci-early check-placed-las_part check-placed-las_top

test: ci

ci: ci-model ci-units ci-function ci-flow ci-early
	@echo "ci: all checks passed"

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

ci-units: unit-benches

# lock, design, bench, coverage and mutants of each level, each in its own folder
ci-function:
	signoff run signoff/las_part.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/las_part
	signoff run signoff/las_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/las_top

# the partition through global placement, held to its floorplan, its placed
# netlist proved equal to the RTL with scan held off, and its chains shifted
ci-flow: place-las_part check-placed-las_part check-placed-bad-case check-floorplan-las_part check-floorplan-bad-case
	$(MAKE) --no-print-directory equiv-las_part EQUIV_NETLIST=$(BUILD)/las_part/placed.v \
	  EQUIV_HOLD=scan_en=0 EQUIV_REMOVE=scan_out
	$(SUBMAKE) scripts/checks.mk scan-shift-part scan-shift-part-bad-case CHECK_STAGE=placed

# constraints and taps of both levels before routing
ci-early: place-las_part synth-las_top
	signoff run signoff/las_part.toml --early $(BUILD)/las_part/placed.def
	signoff run signoff/las_top.toml --early $(BUILD)/las_top/synth/las_top.v

check-placed-las_part check-placed-las_top: check-placed-%: $(BUILD)/%/placed.def flow/common/check_placed.tcl
	$($*_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# sign-off: the partition first, since the top reads its run; each load is a
# run of its own, and the project's own checks follow. The partition's shift
# and memory-test loads are whole runs, because the top counts a block's
# power only from a run that passed.
# SIGNOFF_FLAGS go to every run (--record renews runs/signoff.csv), and
# SIGNOFF_WHOLE_FLAGS to the whole runs alone (--release).
SIGNOFF_FLAGS ?=
SIGNOFF_WHOLE_FLAGS ?=

signoff-las_part: final-las_part views-las_part
	signoff run signoff/las_part.toml $(SIGNOFF_FLAGS) $(SIGNOFF_WHOLE_FLAGS)
	signoff run signoff/las_part.toml -D load=-shift $(SIGNOFF_FLAGS) $(SIGNOFF_WHOLE_FLAGS)
	signoff run signoff/las_part.toml -D load=-bist $(SIGNOFF_FLAGS) $(SIGNOFF_WHOLE_FLAGS)

signoff-las_top: signoff-las_part final-las_top
	signoff run signoff/las_top.toml $(SIGNOFF_FLAGS) $(SIGNOFF_WHOLE_FLAGS)
	signoff run signoff/las_top.toml -D load=-shift --only power,ir $(SIGNOFF_FLAGS)
	signoff run signoff/las_top.toml -D load=-bist --only power,ir $(SIGNOFF_FLAGS)

checks: signoff-las_top
	$(SUBMAKE) scripts/checks.mk scan-shift scan-shift-part mbist-netlist reset-xprop flat-timing views-vs-flat metrics pin-tracks

signoff: signoff-las_part signoff-las_top checks

# hand-off views from the final layouts and the sign-off runs
HANDOFF := $(BUILD)/handoff
SIGNOFF_RUNS := $(BUILD)/signoff

# level, net, load suffix, limit in percent
define ir_map
	python3 scripts/ir_map.py $(SIGNOFF_RUNS)/$(1)$(3)/ir/$(2).voltage.csv $(HANDOFF)/$(1)_ir$(or $(3),-func)_$(2).png \
	  --limit-pct $(4) --supply 0.7 $(if $(filter VSS,$(2)),--ground) \
	  --worst-csv $(HANDOFF)/$(1)_ir$(or $(3),-func)_$(2)_worst.csv
endef

handoff: views-las_top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints
	cp $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).gds $(BUILD)/$(level)/final/$(level).v) $(HANDOFF)/
	cp $(BUILD)/las_part/views/las_part.lef $(BUILD)/las_part/views/las_part_*.lib $(HANDOFF)/
	cp $(TOP_VIEWS) $(TOP_MODE_VIEWS) $(HANDOFF)/
	$(foreach level,$(LEVELS),$(foreach corner,SS TT FF,cp $(SIGNOFF_RUNS)/$(level)/parasitics/$(corner).spef $(HANDOFF)/$(level)_$(corner).spef &&)) true
	cp -r constraints/. $(HANDOFF)/constraints/
	$(foreach level,$(LEVELS),python3 scripts/pin_order.py $(BUILD)/$(level)/final/$(level).def $(HANDOFF)/$(level)_pin_order.csv &&) true
	$(foreach level,$(LEVELS),python3 scripts/pin_tracks.py $(BUILD)/$(level)/final/$(level).def > $(HANDOFF)/$(level)_pin_tracks.txt &&) true
	$(foreach level,$(LEVELS),python3 scripts/spare_list.py $(BUILD)/$(level)/final/$(level).def -o $(HANDOFF)/$(level)_spares.csv &&) true
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/scan_chains.txt $(HANDOFF)/$(level)_scan_chains.txt &&) true
	$(call ir_map,las_part,VDD,,0.4)
	$(call ir_map,las_part,VSS,,0.4)
	$(call ir_map,las_part,VDD,-shift,0.4)
	$(call ir_map,las_part,VSS,-shift,0.4)
	$(call ir_map,las_top,VDD,,2.0)
	$(call ir_map,las_top,VSS,,2.0)
	$(call ir_map,las_top,VDD,-shift,2.0)
	$(call ir_map,las_top,VSS,-shift,2.0)
	$(call ir_map,las_part,VDD,-bist,0.4)
	$(call ir_map,las_part,VSS,-bist,0.4)
	$(call ir_map,las_top,VDD,-bist,2.0)
	$(call ir_map,las_top,VSS,-bist,2.0)
	@echo "handoff: views in $(HANDOFF); the drop maps and worst points rest on the typical-only SRAM model and are estimates,"
	@echo "  and pessimistic: each bank counts the locked 3.0 mW on top of its model's own power (about 5.9 mW in all)"

# the placed-level gate on a bad input: a bank moved past the die's edge
.PHONY: check-placed-bad-case
check-placed-bad-case: $(BUILD)/las_part/placed.def
	mkdir -p $(BUILD)/las_part/check_placed_bad
	$(las_part_MAKE) run RUN_SCRIPT=$(CURDIR)/tests/cases/macro_off_die.tcl RUN_LOG_NAME_STEM=macro_off_die \
	  BAD_ODB=$(abspath $(BUILD)/las_part/check_placed_bad/3_place.odb)
	! $(las_part_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_bad \
	  RESULTS_DIR=$(abspath $(BUILD)/las_part/check_placed_bad)
	@echo "check-placed-bad-case: the gate failed on the bad input, as it must"
