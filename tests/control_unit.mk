# unit testbench of the control units: make -f tests/control_unit.mk control-unit (from the project root)

CONTROL_UNIT_DIR ?= build/control_unit
CONTROL_UNIT_SOURCES := rtl/las_pkg.sv rtl/las_sync.sv rtl/las_reset_sync.sv rtl/las_clock_mux.sv \
	rtl/las_clock_gate.sv rtl/las_descriptor_ram.sv rtl/las_page_table_ram.sv rtl/las_mbist_engine.sv \
	rtl/las_alloc.sv rtl/las_scoreboard.sv rtl/las_launch_buffer.sv rtl/las_regport.sv rtl/las_regs.sv \
	rtl/las_tap.sv rtl/las_mbist_sched.sv rtl/las_clock_reset.sv \
	tb/macros/fakeram7_64x28.sv tb/macros/fakeram7_256x32.sv $(sort $(wildcard tb/cells/*.sv)) \
	tests/las_control_unit_tb.sv

CONTROL_UNIT_RUNS := all mbist_page_table mbist_descriptor mbist_partition sched_skew
CONTROL_UNIT_ARGS_all :=
CONTROL_UNIT_ARGS_mbist_page_table := +test=mbist +las_fault_macro=32
CONTROL_UNIT_ARGS_mbist_descriptor := +test=mbist +las_fault_macro=33
CONTROL_UNIT_ARGS_mbist_partition := +test=mbist +part_fault=21
CONTROL_UNIT_ARGS_sched_skew := +test=sched_skew

.PHONY: control-unit

$(CONTROL_UNIT_DIR)/las_control_unit: $(CONTROL_UNIT_SOURCES)
	mkdir -p $(CONTROL_UNIT_DIR)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
		--top-module las_control_unit_tb -Mdir $(CONTROL_UNIT_DIR)/obj -o ../las_control_unit \
		$(CONTROL_UNIT_SOURCES)

$(CONTROL_UNIT_DIR)/%.log: $(CONTROL_UNIT_DIR)/las_control_unit
	$< $(CONTROL_UNIT_ARGS_$*) > $@.tmp 2>&1 || true
	mv $@.tmp $@
	grep "BENCH" $@

control-unit: $(foreach run,$(CONTROL_UNIT_RUNS),$(CONTROL_UNIT_DIR)/$(run).log)
	! grep -q "BENCH FAIL" $^
	for log in $^; do grep -qx "BENCH PASS" $$log || exit 1; done

# one run on its own, with its verdict as the exit status, e.g. make -f tests/control_unit.mk control-unit-run-sched_skew
control-unit-run-%: $(CONTROL_UNIT_DIR)/%.log
	grep -qx "BENCH PASS" $<
