# smoke test of the assembled top: make -f tests/top_smoke.mk top-smoke (from the project root)

TOP_SMOKE_DIR ?= build/top_smoke
TOP_SMOKE_SOURCES := rtl/las_pkg.sv $(filter-out rtl/las_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv)) tests/las_top_smoke_tb.sv

.PHONY: top-smoke

$(TOP_SMOKE_DIR)/las_top_smoke: $(TOP_SMOKE_SOURCES)
	mkdir -p $(TOP_SMOKE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
		--top-module las_top_smoke_tb -Mdir $(TOP_SMOKE_DIR)/obj -o ../las_top_smoke $(TOP_SMOKE_SOURCES)

top-smoke: $(TOP_SMOKE_DIR)/las_top_smoke
	$(TOP_SMOKE_DIR)/las_top_smoke | tee $(TOP_SMOKE_DIR)/run.log
	! grep -q "BENCH FAIL" $(TOP_SMOKE_DIR)/run.log
	grep -qx "BENCH PASS" $(TOP_SMOKE_DIR)/run.log
