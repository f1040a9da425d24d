# the project's own checks beside sign-off, from the project root:
#   make -f scripts/checks.mk scan-shift scan-shift-part mbist-netlist reset-xprop flat-timing views-vs-flat metrics pin-tracks
# CHECK_STAGE=placed runs them on the placed netlists in place of the final ones, and
# REVISION=NAME on a revision of the top built in build/NAME, with its own design file and sign-off run

include tools/checks.mk

.PHONY: scan-shift scan-shift-bad-case scan-shift-part scan-shift-part-bad-case mbist-netlist mbist-netlist-bad-case reset-xprop reset-xprop-rtl \
	reset-xprop-netlist reset-xprop-bad-case flat-timing flat-timing-estimated flat-timing-bad-case metrics \
	metrics-bad-case

REVISION ?=
TOP_BUILD := $(or $(REVISION),las_top)
TOP_SIGNOFF ?= $(TOP_BUILD)
TOP_JSON ?= designs/$(TOP_BUILD).json
CHECKS_DIR ?= build/$(if $(REVISION),$(REVISION)/)checks
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= build/signoff
CHECK_SEED ?= 1

# inputs of a stage: final, or placed while the layout is not finished
CHECK_STAGE ?= final
stage_file = $(if $(filter final,$(CHECK_STAGE)),build/$(2)/final/$(1).$(3),build/$(2)/$(CHECK_STAGE).$(3))
TOP_NETLIST ?= $(call stage_file,las_top,$(TOP_BUILD),v)
PART_NETLIST ?= $(call stage_file,las_part,las_part,v)
TOP_DEF ?= $(call stage_file,las_top,$(TOP_BUILD),def)
PART_DEF ?= $(call stage_file,las_part,las_part,def)
TOP_CHAINS ?= build/las_top/scan_chains.txt
PART_CHAINS ?= build/las_part/scan_chains.txt
PART_LEF ?= $(if $(filter final,$(CHECK_STAGE)),build/las_part/views/las_part.lef,build/las_part/abstract/las_part.lef)
STAGE_DIR = $(CHECKS_DIR)/$(CHECK_STAGE)

MACRO_MODELS := $(sort $(wildcard tb/macros/*.sv))
CELL_MODELS := $(sort $(wildcard tb/cells/*.sv))
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
TOP_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TOP_JSON))

# standard-cell Liberty of every threshold voltage at one corner (TT, SS or FF)
cell_libs = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))
cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
macro_names := fakeram_256x64 fakeram7_256x32 fakeram7_64x28

# fails with the reason when an input is missing or empty; arguments: files, what is missing
define require
	@for file in $(1); do \
	  test -s $$file || { echo "FAIL $@: $$file is missing ($(2))"; exit 1; }; \
	done
endef

# simulation models of the cells in both netlists; argument: directory
define cell_models
	mkdir -p $(1)
	python3 scripts/cell_models.py --liberty $(call cell_libs,TT) --netlist $(TOP_NETLIST) $(PART_NETLIST) \
	  -o $(1)/cells.v
endef

# a run passes when the simulator exits 0 and the last line of the bench is its pass line;
# arguments: log, pass line
define verdict
	status=$$?; last=$$(grep -v '^- ' $(1) | grep -v '^ *$$' | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$last" | grep -q '^$(2)'; then verdict=pass; else verdict=FAIL; fi
endef

# scan shift through every chain with all four phases

SCAN_SHIFT_CASE := tests/cases/scan_shift_broken_link.txt

# arguments: directory, further arguments of the preparation
define scan_shift
	$(call require,$(TOP_NETLIST) $(PART_NETLIST) $(TOP_CHAINS) $(PART_CHAINS),netlists and chain lists of the $(CHECK_STAGE) stage)
	rm -rf $(1)
	$(call cell_models,$(1))
	python3 scripts/scan_shift.py --level las_top --top-netlist $(TOP_NETLIST) --part-netlist $(PART_NETLIST) \
	  --top-chains $(TOP_CHAINS) --part-chains $(PART_CHAINS) --models $(1)/cells.v $(MACRO_MODELS) \
	  --bench scripts/scan_shift.sv --out $(1) $(2)
	$(call simulate,scan_shift_tb,$(CHECK_SEED),$(1)/files.f,+seed=$(CHECK_SEED)) > $(1)/sim.log 2>&1; \
	  echo $$? > $(1)/exit_code
	@sed -n '/^chain /,/^SCAN SHIFT/p' $(1)/sim.log
	@echo "netlists: $(TOP_NETLIST) with $(PART_NETLIST) in u_part0 to u_part3; chains: $(TOP_CHAINS), $(PART_CHAINS)"
endef

scan-shift:
	$(call scan_shift,$(STAGE_DIR)/scan_shift,)
	@test "$$(cat $(STAGE_DIR)/scan_shift/exit_code)" = 0 && grep -q '^SCAN SHIFT PASS' $(STAGE_DIR)/scan_shift/sim.log \
	  || { echo "FAIL scan-shift: see $(STAGE_DIR)/scan_shift/sim.log"; exit 1; }

# a run with a broken link must fail, and so must every chain through it; argument: directory
define broken_link_failed
	@test "$$(cat $(1)/exit_code)" != 0 || { echo "FAIL $@: the simulation passed with a broken link"; exit 1; }
	@while read -r row; do \
	  grep -q "^$$row .* FAIL$$" $(1)/sim.log || { echo "FAIL $@: chain $$row passed with a broken link"; exit 1; }; \
	done < $(1)/broken_rows.txt
	@echo "$@: the broken chains failed, as they must ($$(tr '\n' ',' < $(1)/broken_rows.txt))"
endef

# the link named in the case is broken in a copy of the netlist, and the chain through it must fail
scan-shift-bad-case:
	$(call scan_shift,$(STAGE_DIR)/scan_shift_bad_case,--break-link $(SCAN_SHIFT_CASE))
	$(call broken_link_failed,$(STAGE_DIR)/scan_shift_bad_case)

# scan shift of the partition alone: its 12 chains on its own scan clock, its eight
# macros' chip enables and its gated scan outputs, from the partition's build only

SCAN_SHIFT_PART_CASE := tests/cases/scan_shift_part_broken_link.txt

# arguments: directory, further arguments of the preparation
define scan_shift_part
	$(call require,$(PART_NETLIST) $(PART_CHAINS),netlist and chain list of the partition's $(CHECK_STAGE) stage)
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/cell_models.py --liberty $(call cell_libs,TT) --netlist $(PART_NETLIST) -o $(1)/cells.v
	python3 scripts/scan_shift.py --level las_part --part-netlist $(PART_NETLIST) --part-chains $(PART_CHAINS) \
	  --models $(1)/cells.v $(MACRO_MODELS) --bench scripts/scan_shift.sv --out $(1) $(2)
	$(call simulate,scan_shift_tb,$(CHECK_SEED),$(1)/files.f,+seed=$(CHECK_SEED)) > $(1)/sim.log 2>&1; \
	  echo $$? > $(1)/exit_code
	@sed -n '/^chain /,/^SCAN SHIFT/p' $(1)/sim.log
	@echo "netlist: $(PART_NETLIST) alone; chains: $(PART_CHAINS)"
endef

scan-shift-part:
	$(call scan_shift_part,$(STAGE_DIR)/scan_shift_part,)
	@test "$$(cat $(STAGE_DIR)/scan_shift_part/exit_code)" = 0 && grep -q '^SCAN SHIFT PASS' $(STAGE_DIR)/scan_shift_part/sim.log \
	  || { echo "FAIL scan-shift-part: see $(STAGE_DIR)/scan_shift_part/sim.log"; exit 1; }

# the link named in the case is broken in a copy of the partition's netlist, and its chain must fail
scan-shift-part-bad-case:
	$(call scan_shift_part,$(STAGE_DIR)/scan_shift_part_bad_case,--break-link $(SCAN_SHIFT_PART_CASE))
	$(call broken_link_failed,$(STAGE_DIR)/scan_shift_part_bad_case)

# memory test of the bench on the netlist of the whole top

MBIST_RUNS := mbist mbist_fault+las_fault_macro=21
MBIST_BAD_CASE := tests/cases/mbist_netlist_fault.txt

# arguments: directory, runs (a '+' inside a run word separates further plusargs)
define mbist_netlist
	$(call require,$(TOP_NETLIST) $(PART_NETLIST),netlists of the $(CHECK_STAGE) stage)
	$(call cell_models,$(1))
	printf '%s\n' rtl/las_pkg.sv $(1)/cells.v $(MACRO_MODELS) $(PART_NETLIST) $(TOP_NETLIST) \
	  $(TOP_BENCH) > $(1)/files.f
	@rm -f $(1)/results.txt
	@for run in $(2); do \
	  args="+test=$$(echo $$run | sed 's/+/ +/g')"; \
	  log=$(1)/$$(echo $$run | tr '+=' '__').log; \
	  $(call simulate,las_tb,$(CHECK_SEED),$(1)/files.f,$$args) > $$log 2>&1; \
	  $(call verdict,$$log,BENCH PASS); \
	  echo "$$verdict  $$args  ($$log)" | tee -a $(1)/results.txt; \
	done
	@echo "netlists: $(TOP_NETLIST) with $(PART_NETLIST) in u_part0 to u_part3"
endef

mbist-netlist:
	$(call mbist_netlist,$(STAGE_DIR)/mbist_netlist,$(MBIST_RUNS))
	@! grep -q '^FAIL' $(STAGE_DIR)/mbist_netlist/results.txt || { echo "FAIL mbist-netlist"; exit 1; }

# a fault planted in a macro that the run does not expect must fail it
mbist-netlist-bad-case:
	$(call mbist_netlist,$(STAGE_DIR)/mbist_netlist_bad_case,$(shell grep -v '^#' $(MBIST_BAD_CASE)))
	@grep -q '^FAIL' $(STAGE_DIR)/mbist_netlist_bad_case/results.txt \
	  || { echo "FAIL mbist-netlist-bad-case: the bench passed with an unexpected fault"; exit 1; }
	@grep -h 'BENCH FAIL' $(STAGE_DIR)/mbist_netlist_bad_case/*.log | head -n 3
	@echo "mbist-netlist-bad-case: the run failed, as it must"

# four-state reset simulation

XPROP_SEEDS ?= 1 2 3
XPROP_CASE := tests/cases/reset_xprop_regport_quiet_count.patch

# arguments: directory, sources, label
define reset_xprop
	mkdir -p $(1)
	printf '%s\n' $(2) scripts/reset_xprop.sv > $(1)/files.f
	@rm -f $(1)/results.txt
	@for seed in $(XPROP_SEEDS); do \
	  log=$(1)/seed_$$seed.log; \
	  $(call simulate,reset_xprop_tb,$$seed,$(1)/files.f,+seed=$$seed) > $$log 2>&1; \
	  $(call verdict,$$log,RESET XPROP PASS); \
	  echo "$$verdict  $(3), seed $$seed  ($$log)" | tee -a $(1)/results.txt; \
	  grep '^unknown' $$log | head -n 5; \
	done
endef

reset-xprop: reset-xprop-rtl reset-xprop-netlist

reset-xprop-rtl:
	$(call reset_xprop,$(CHECKS_DIR)/rtl/reset_xprop,$(TOP_RTL) $(CELL_MODELS) $(MACRO_MODELS),RTL)
	@! grep -q '^FAIL' $(CHECKS_DIR)/rtl/reset_xprop/results.txt || { echo "FAIL reset-xprop-rtl"; exit 1; }

reset-xprop-netlist:
	$(call require,$(TOP_NETLIST) $(PART_NETLIST),netlists of the $(CHECK_STAGE) stage)
	$(call cell_models,$(STAGE_DIR)/reset_xprop)
	$(call reset_xprop,$(STAGE_DIR)/reset_xprop,rtl/las_pkg.sv $(STAGE_DIR)/reset_xprop/cells.v $(MACRO_MODELS) \
	  $(PART_NETLIST) $(TOP_NETLIST),$(CHECK_STAGE) netlist)
	@! grep -q '^FAIL' $(STAGE_DIR)/reset_xprop/results.txt || { echo "FAIL reset-xprop-netlist"; exit 1; }

# the RTL with one reset taken out by the patch in the case must fail
reset-xprop-bad-case:
	rm -rf $(CHECKS_DIR)/rtl/reset_xprop_bad_case
	mkdir -p $(CHECKS_DIR)/rtl/reset_xprop_bad_case
	cp -r rtl $(CHECKS_DIR)/rtl/reset_xprop_bad_case/
	patch -p0 -d $(CHECKS_DIR)/rtl/reset_xprop_bad_case < $(XPROP_CASE)
	$(call reset_xprop,$(CHECKS_DIR)/rtl/reset_xprop_bad_case,$(addprefix $(CHECKS_DIR)/rtl/reset_xprop_bad_case/,$(TOP_RTL)) \
	  $(CELL_MODELS) $(MACRO_MODELS),RTL with $(XPROP_CASE))
	@! grep -q '^pass' $(CHECKS_DIR)/rtl/reset_xprop_bad_case/results.txt \
	  || { echo "FAIL reset-xprop-bad-case: a run passed with the reset taken out"; exit 1; }
	@echo "reset-xprop-bad-case: every run failed, as it must"

# flat timing of the top with its four partition copies, one session per mode and corner

FLAT_MODES := func shift capture bist
FLAT_CORNERS := SS FF
FLAT_TIMEOUT := 1200
FLAT_CASE := tests/cases/flat_timing_hold_uncertainty.sdc

# sign-off's parasitics of a level at a corner, or those estimated from the placement
FLAT_PARASITICS ?= signoff
estimated_spef = $(STAGE_DIR)/estimated_parasitics/$(1).spef
signoff_spef = $(SIGNOFF_DIR)/$(1)/parasitics/$(2).spef
flat_spef = $(if $(filter estimated,$(FLAT_PARASITICS)),$(estimated_spef),$(signoff_spef))
flat_missing = parasitics of a sign-off run of each level; flat timing cannot run without them
flat_clocks = $(if $(filter estimated,$(FLAT_PARASITICS)),ideal,propagated)

# The clock gates' arcs lose their 'when' in a copy of the libraries, because an
# enable held at 1 by case analysis would otherwise pass no clock edge.
flat_libs = $(addprefix $(1)/liberty/,$(notdir $(filter %SEQ_%,$(call cell_libs,$(2))))) \
	$(filter-out %SEQ_%,$(call cell_libs,$(2))) $(foreach macro,$(macro_names),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# one session; arguments: directory, mode, corner, further constraints
define flat_session
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(1)/$(2)_$(3) FLAT_LIBS="$(call flat_libs,$(1),$(3))" \
	FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_PART_NETLIST=$(PART_NETLIST) \
	FLAT_TOP_SPEF=$(call flat_spef,$(TOP_SIGNOFF),$(3)) FLAT_PART_SPEF=$(call flat_spef,las_part,$(3)) \
	FLAT_SDC=constraints/las_top_$(2).sdc FLAT_PART_DERATES=constraints/las_part/derates.sdc \
	FLAT_CLOCKS=$(flat_clocks) FLAT_EXTRA_SDC=$(4) \
	timeout $(FLAT_TIMEOUT) $(call timing_session,scripts/flat_timing.tcl) > $(1)/$(2)_$(3).log 2>&1; \
	cat $(1)/$(2)_$(3)/summary.txt >> $(1)/summary.txt 2>/dev/null; \
	grep -q '^$(2) $(3) done' $(1)/$(2)_$(3)/summary.txt 2>/dev/null \
	  || echo "$(2) $(3) unread: the session ended early, see $(1)/$(2)_$(3).log" >> $(1)/summary.txt;
endef

# arguments: directory, modes, corners, further constraints
define flat_timing
	$(call require,$(TOP_NETLIST) $(PART_NETLIST),netlists of the $(CHECK_STAGE) stage)
	$(call require,$(foreach corner,$(3),$(call flat_spef,$(TOP_SIGNOFF),$(corner)) $(call flat_spef,las_part,$(corner))),$(flat_missing))
	rm -rf $(1)
	mkdir -p $(1)/liberty
	@for lib in $(foreach corner,$(3),$(filter %SEQ_%,$(call cell_libs,$(corner)))); do \
	  sed 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/' $$lib > $(1)/liberty/$$(basename $$lib); \
	done
	@$(foreach corner,$(3),$(foreach mode,$(2),$(call flat_session,$(1),$(mode),$(corner),$(4)))) true
	@grep -v ' done$$' $(1)/summary.txt
	@echo "netlists: $(TOP_NETLIST) with $(PART_NETLIST) in u_part0 to u_part3"
	@echo "parasitics ($(FLAT_PARASITICS)): $(sort $(foreach corner,$(3),$(call flat_spef,$(TOP_SIGNOFF),$(corner)) $(call flat_spef,las_part,$(corner)))); clocks $(flat_clocks)"
endef

# a session passes with every slack at or above zero and every loaded net annotated
flat_failures = grep -E ' unread|worst (-|unreadable)|loaded_unannotated [1-9]' $(1)/summary.txt

flat-timing:
	$(call flat_timing,$(STAGE_DIR)/flat_timing,$(FLAT_MODES),$(FLAT_CORNERS),)
	@! $(call flat_failures,$(STAGE_DIR)/flat_timing) > /dev/null || { echo "FAIL flat-timing"; exit 1; }

# a trial on the placed netlists with parasitics estimated from the placement and
# ideal clocks; its figures are estimates, not sign-off figures
flat-timing-estimated:
	$(call require,build/las_top/placed.def build/las_part/placed.def $(PART_LEF),placed levels)
	mkdir -p $(CHECKS_DIR)/placed/estimated_parasitics
	ESTIMATE_LEFS="$(cell_lefs) $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	ESTIMATE_LIBS="$(call cell_libs,SS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib" \
	ESTIMATE_DEF=build/las_part/placed.def ESTIMATE_SPEF=$(CHECKS_DIR)/placed/estimated_parasitics/las_part.spef \
	PLATFORM_DIR=$(PLATFORM_DIR) $(call timing_session,scripts/flat_timing_estimate.tcl) \
	  > $(CHECKS_DIR)/placed/estimated_parasitics/las_part.log 2>&1
	ESTIMATE_LEFS="$(cell_lefs) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef build/las_part/abstract/las_part.lef" \
	ESTIMATE_LIBS="$(call cell_libs,SS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
	  build/las_part/abstract/las_part_slow.lib" \
	ESTIMATE_DEF=build/las_top/placed.def ESTIMATE_SPEF=$(CHECKS_DIR)/placed/estimated_parasitics/las_top.spef \
	PLATFORM_DIR=$(PLATFORM_DIR) $(call timing_session,scripts/flat_timing_estimate.tcl) \
	  > $(CHECKS_DIR)/placed/estimated_parasitics/las_top.log 2>&1
	@echo "ESTIMATE: placed netlists, parasitics estimated from the placement, ideal clocks; not sign-off figures"
	$(MAKE) -f scripts/checks.mk flat-timing CHECK_STAGE=placed FLAT_PARASITICS=estimated --no-print-directory \
	  || { echo "FAIL flat-timing-estimated (an estimate)"; exit 1; }

# a hold uncertainty far beyond the specification's must make hold fail in the
# functional mode at the fast corner, where it passes without the case
flat-timing-bad-case:
	$(call flat_timing,$(STAGE_DIR)/flat_timing_bad_case,func,FF,$(FLAT_CASE))
	@grep -q '^func FF hold worst -' $(STAGE_DIR)/flat_timing_bad_case/summary.txt \
	  || { echo "FAIL flat-timing-bad-case: hold did not fail with $(FLAT_CASE)"; exit 1; }
	@echo "flat-timing-bad-case: hold failed, as it must"

# the partition's timing views against the same pins timed flat, functional mode

VIEWS_CORNERS := SS FF
# The views may not add slack beyond the flat check's own resolution, and may take
# some, since they lump the wires inside at the pins.
VIEWS_OPTIMISTIC_PS := 10
VIEWS_PESSIMISTIC_PS := 25
# Paths bounded by a maximum delay without clock latency: the views end the scan
# inputs' bound at their pins, and count the partition's clock insertion into the
# memory-test fail outputs' arcs, which then read it as data delay. The scan outputs
# are held at 0 by scan_mode inside, which the views, with the arcs of every mode,
# cannot see.
VIEWS_EXCLUDE := scan_in* scan_out* bist_fail*
VIEWS_CASE_LIB := build/las_part/views/las_part_fast.lib
view_lib = build/las_part/views/las_part_$(if $(filter SS,$(1)),slow,fast).lib

# one session; arguments: directory, kind (views or flat), corner, view Liberty
define views_session
	VIEWS_KIND=$(2) VIEWS_OUT=$(1)/$(2)_$(3).tsv VIEWS_LIBS="$(call flat_libs,$(1),$(3)) $(if $(filter views,$(2)),$(4))" \
	VIEWS_TOP_NETLIST=$(TOP_NETLIST) VIEWS_PART_NETLIST=$(PART_NETLIST) \
	VIEWS_TOP_SPEF=$(call signoff_spef,$(TOP_SIGNOFF),$(3)) VIEWS_PART_SPEF=$(call signoff_spef,las_part,$(3)) \
	VIEWS_SDC=constraints/las_top_func.sdc VIEWS_PART_DERATES=constraints/las_part/derates.sdc \
	timeout $(FLAT_TIMEOUT) $(call timing_session,scripts/views_timing.tcl) > $(1)/$(2)_$(3).log 2>&1 \
	  || { echo "FAIL $@: the $(2) session at $(3) ended early, see $(1)/$(2)_$(3).log"; exit 1; };
endef

# arguments: directory, view Liberty for each corner (a function of the corner)
define views_vs_flat
	$(call require,$(TOP_NETLIST) $(PART_NETLIST) $(foreach corner,$(VIEWS_CORNERS),$(call $(2),$(corner)) \
	  $(call signoff_spef,$(TOP_SIGNOFF),$(corner)) $(call signoff_spef,las_part,$(corner))),netlists, views and sign-off parasitics)
	rm -rf $(1)
	mkdir -p $(1)/liberty
	@for lib in $(foreach corner,$(VIEWS_CORNERS),$(filter %SEQ_%,$(call cell_libs,$(corner)))); do \
	  sed 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/' $$lib > $(1)/liberty/$$(basename $$lib); \
	done
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(1),views,$(corner),$(call $(2),$(corner))) \
	  $(call views_session,$(1),flat,$(corner),)) true
	python3 scripts/views_compare.py --optimistic-ps $(VIEWS_OPTIMISTIC_PS) --pessimistic-ps $(VIEWS_PESSIMISTIC_PS) \
	  $(foreach pattern,$(VIEWS_EXCLUDE),--exclude '$(pattern)') \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(1)/views_$(corner).tsv $(1)/flat_$(corner).tsv) \
	  > $(1)/summary.txt; status=$$?; cat $(1)/summary.txt; exit $$status
endef

views-vs-flat:
	$(call views_vs_flat,$(STAGE_DIR)/views_vs_flat,view_lib)

# the fast view read at the slow corner must miss the limit
case_view_lib = $(VIEWS_CASE_LIB)
views-vs-flat-bad-case:
	! $(MAKE) -f scripts/checks.mk views-vs-flat-case --no-print-directory
	@echo "views-vs-flat-bad-case: the fast view at the slow corner failed, as it must"

.PHONY: views-vs-flat views-vs-flat-bad-case views-vs-flat-case
views-vs-flat-case:
	$(call views_vs_flat,$(STAGE_DIR)/views_vs_flat_bad_case,case_view_lib)

# targets that sign-off does not measure

METRICS_CASE := tests/cases/metrics_slvt_swap.sed

# arguments: partition netlist, label
define metrics
	$(call require,$(TOP_DEF) $(PART_DEF) $(TOP_NETLIST) $(PART_NETLIST) $(PART_LEF),layouts and netlists of the $(CHECK_STAGE) stage)
	python3 scripts/metrics.py --part-def $(PART_DEF) --top-def $(TOP_DEF) --part-netlist $(1) \
	  --top-netlist $(TOP_NETLIST) --lef $(cell_lefs) $(foreach macro,$(macro_names),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(PART_LEF) --part-report $(SIGNOFF_DIR)/las_part/report.json --top-report $(SIGNOFF_DIR)/$(TOP_SIGNOFF)/report.json \
	  --label "$(2)"
endef

metrics:
	$(call metrics,$(PART_NETLIST),$(CHECK_STAGE))

# a copy of the partition netlist with many cells moved to SLVT must fail the SLVT share
metrics-bad-case:
	mkdir -p $(STAGE_DIR)/metrics_bad_case
	sed -f $(METRICS_CASE) $(PART_NETLIST) > $(STAGE_DIR)/metrics_bad_case/las_part.v
	-$(call metrics,$(STAGE_DIR)/metrics_bad_case/las_part.v,$(CHECK_STAGE) with $(METRICS_CASE)) \
	  > $(STAGE_DIR)/metrics_bad_case/metrics.txt 2>&1
	@cat $(STAGE_DIR)/metrics_bad_case/metrics.txt
	@grep -q '^SLVT share .* las_part .* FAIL$$' $(STAGE_DIR)/metrics_bad_case/metrics.txt \
	  || { echo "FAIL metrics-bad-case: the SLVT share passed"; exit 1; }
	@echo "metrics-bad-case: the SLVT share failed, as it must"

# pins of both levels on their routing tracks, and the origins that keep them on the chip's

PIN_TRACKS_CASE := tests/cases/pin_tracks_shifted_pin.sed

pin-tracks:
	$(call require,$(TOP_DEF) $(PART_DEF),DEF files of the $(CHECK_STAGE) stage)
	mkdir -p $(STAGE_DIR)/pin_tracks
	python3 scripts/pin_tracks.py $(PART_DEF) | tee $(STAGE_DIR)/pin_tracks/las_part.txt
	python3 scripts/pin_tracks.py $(TOP_DEF) | tee $(STAGE_DIR)/pin_tracks/las_top.txt

# a copy of the top's DEF with one pin moved 8 nm along its edge must fail
pin-tracks-bad-case:
	$(call require,$(TOP_DEF),DEF file of the $(CHECK_STAGE) stage)
	mkdir -p $(STAGE_DIR)/pin_tracks_bad_case
	sed -f $(PIN_TRACKS_CASE) $(TOP_DEF) > $(STAGE_DIR)/pin_tracks_bad_case/las_top.def
	@! cmp -s $(TOP_DEF) $(STAGE_DIR)/pin_tracks_bad_case/las_top.def \
	  || { echo "FAIL pin-tracks-bad-case: $(PIN_TRACKS_CASE) changed nothing"; exit 1; }
	-python3 scripts/pin_tracks.py $(STAGE_DIR)/pin_tracks_bad_case/las_top.def > $(STAGE_DIR)/pin_tracks_bad_case/las_top.txt 2>&1
	@cat $(STAGE_DIR)/pin_tracks_bad_case/las_top.txt
	@grep -q '^PIN TRACKS FAIL 1 ' $(STAGE_DIR)/pin_tracks_bad_case/las_top.txt \
	  || { echo "FAIL pin-tracks-bad-case: the moved pin was not found"; exit 1; }
	@echo "pin-tracks-bad-case: the moved pin failed, as it must"

.PHONY: pin-tracks pin-tracks-bad-case
