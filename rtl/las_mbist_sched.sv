module las_mbist_sched (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_select,
  input  logic        mbist_run,
  input  logic        mbist_all,

  output logic        bist_select,
  output logic [3:0]  part_bist_start,
  input  logic [3:0]  part_bist_done,
  input  logic [31:0] part_bist_fail,
  output logic        top_bist_start,
  input  logic        top_bist_done,
  input  logic [1:0]  top_bist_fail,

  output logic [35:0] mbist_status
);

endmodule
