{
  "top": "las_part",
  "files": [
    "rtl/las_pkg.sv",
    "rtl/las_sync.sv",
    "rtl/las_reset_sync.sv",
    "rtl/las_clock_gate.sv",
    "rtl/las_clock_mux.sv",
    "rtl/las_bank_ram.sv",
    "rtl/las_mbist_engine.sv",
    "rtl/las_part_bank.sv",
    "rtl/las_part_write.sv",
    "rtl/las_part_read.sv",
    "rtl/las_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "las_tb",
    "files": [
      "rtl/las_descriptor_ram.sv",
      "rtl/las_page_table_ram.sv",
      "rtl/las_clock_reset.sv",
      "rtl/las_write_port.sv",
      "rtl/las_read_combine.sv",
      "rtl/las_read_port.sv",
      "rtl/las_alloc.sv",
      "rtl/las_scoreboard.sv",
      "rtl/las_launch_buffer.sv",
      "rtl/las_regport.sv",
      "rtl/las_regs.sv",
      "rtl/las_tap.sv",
      "rtl/las_mbist_sched.sv",
      "rtl/las_top.sv",
      "tb/las_tb_pkg.sv",
      "tb/las_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "model": "model/las_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/las_part/config.mk",
    "sdc": [
      "constraints/las_part_func.sdc"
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
