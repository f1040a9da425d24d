{
  "top": "las_top",
  "files": [
    "build/las_top_rev2/src/rtl/las_pkg.sv",
    "build/las_top_rev2/src/rtl/las_sync.sv",
    "build/las_top_rev2/src/rtl/las_reset_sync.sv",
    "build/las_top_rev2/src/rtl/las_clock_gate.sv",
    "build/las_top_rev2/src/rtl/las_clock_mux.sv",
    "build/las_top_rev2/src/rtl/las_bank_ram.sv",
    "build/las_top_rev2/src/rtl/las_mbist_engine.sv",
    "build/las_top_rev2/src/rtl/las_part_bank.sv",
    "build/las_top_rev2/src/rtl/las_part_write.sv",
    "build/las_top_rev2/src/rtl/las_part_read.sv",
    "build/las_top_rev2/src/rtl/las_part.sv",
    "build/las_top_rev2/src/rtl/las_descriptor_ram.sv",
    "build/las_top_rev2/src/rtl/las_page_table_ram.sv",
    "build/las_top_rev2/src/rtl/las_clock_reset.sv",
    "build/las_top_rev2/src/rtl/las_write_port.sv",
    "build/las_top_rev2/src/rtl/las_read_combine.sv",
    "build/las_top_rev2/src/rtl/las_read_port.sv",
    "build/las_top_rev2/src/rtl/las_alloc.sv",
    "build/las_top_rev2/src/rtl/las_scoreboard.sv",
    "build/las_top_rev2/src/rtl/las_launch_buffer.sv",
    "build/las_top_rev2/src/rtl/las_regport.sv",
    "build/las_top_rev2/src/rtl/las_regs.sv",
    "build/las_top_rev2/src/rtl/las_tap.sv",
    "build/las_top_rev2/src/rtl/las_mbist_sched.sv",
    "build/las_top_rev2/src/rtl/las_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_phase0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_phase1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_phase2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_phase3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "las_tb",
    "files": [
      "build/las_top_rev2/src/tb/las_tb_pkg.sv",
      "build/las_top_rev2/src/tb/las_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_stream",
      "+test=conflicts",
      "+test=alloc_retire",
      "+test=scoreboard",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_tap",
      "+test=mbist",
      "+test=mbist_fault +las_fault_macro=21 +las_fault_macro_also=33",
      "+test=bist_traffic",
      "+test=starvation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/las_top_rev2/src/model/las_model.py",
  "macros": [
    "las_part",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/las_top/config.mk",
    "sdc": [
      "constraints/las_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wave_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-power techniques for BIST design for testability"
    ]
  }
}
