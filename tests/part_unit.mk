# Unit bench of the partition, run from the project root:
#   make -f tests/part_unit.mk part-unit
# part-unit-depths repeats the traffic and stream runs at staging depths 4, 5 and 7
# with a copy of the package in the build folder.

PART_UNIT_BUILD ?= build/part_unit
PART_UNIT_JOBS ?= 4

PART_UNIT_RTL := \
  rtl/las_clock_mux.sv \
  rtl/las_clock_gate.sv \
  rtl/las_bank_ram.sv \
  rtl/las_part_bank.sv \
  rtl/las_part_write.sv \
  rtl/las_part_read.sv \
  rtl/las_mbist_engine.sv \
  rtl/las_part.sv

PART_UNIT_MODELS := \
  tb/macros/fakeram_256x64.sv \
  $(sort $(wildcard tb/cells/*.sv))

PART_UNIT_BENCH := tests/las_part_unit_tb.sv

# the fault index is bank - 8, since a partition bench has no u_part instance
PART_UNIT_RUNS := \
  test=traffic,seed=1,part=0 \
  test=traffic,seed=2,part=1 \
  test=traffic,seed=3,part=2 \
  test=traffic,seed=4,part=3 \
  test=stream,part=1 \
  test=reset,seed=5,part=2 \
  test=scan,seed=6,part=3 \
  test=bist \
  test=bist,las_fault_macro=-5 \
  test=traffic,seed=7,part=1,las_fault_macro=-2

PART_UNIT_DEPTH_RUNS := \
  test=traffic,seed=8,part=0 \
  test=stream,part=2

PART_UNIT_VERILATOR := verilator --binary --timing -j $(PART_UNIT_JOBS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module las_part_unit_tb

.PHONY: part-unit part-unit-depths

# build once, run every case, then fail if any run did not end in BENCH PASS
part-unit:
	mkdir -p $(PART_UNIT_BUILD)
	$(PART_UNIT_VERILATOR) --Mdir $(PART_UNIT_BUILD)/obj rtl/las_pkg.sv $(PART_UNIT_RTL) \
	  $(PART_UNIT_MODELS) $(PART_UNIT_BENCH) > $(PART_UNIT_BUILD)/build.log 2>&1 \
	  || { tail -20 $(PART_UNIT_BUILD)/build.log; exit 1; }
	@failed=0; \
	for run in $(PART_UNIT_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(PART_UNIT_BUILD)/$$run.log; \
	  timeout 60 $(PART_UNIT_BUILD)/obj/Vlas_part_unit_tb $$args > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

part-unit-depths:
	@failed=0; \
	for depth in 4 5 7; do \
	  dir=$(PART_UNIT_BUILD)/depth$$depth; \
	  mkdir -p $$dir; \
	  sed "s/STAGING_DEPTH = [0-9]*/STAGING_DEPTH = $$depth/" rtl/las_pkg.sv > $$dir/las_pkg.sv; \
	  $(PART_UNIT_VERILATOR) --Mdir $$dir/obj $$dir/las_pkg.sv $(PART_UNIT_RTL) \
	    $(PART_UNIT_MODELS) $(PART_UNIT_BENCH) > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  for run in $(PART_UNIT_DEPTH_RUNS); do \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    log=$$dir/$$run.log; \
	    timeout 60 $$dir/obj/Vlas_part_unit_tb $$args > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	      echo "pass  depth $$depth $$run"; \
	    else \
	      echo "FAIL  depth $$depth $$run (see $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
