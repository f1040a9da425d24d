module las_scoreboard
  import las_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] part_complete,

  input  logic [7:0]  owner_valid,
  input  logic [47:0] owner_handle,
  input  logic [23:0] owner_wave,

  input  logic        clear_valid,
  input  logic [5:0]  clear_handle,
  input  logic [2:0]  clear_wave,
  input  logic        clear_all,
  input  logic        clear_page_valid,
  input  logic [2:0]  clear_page,

  input  logic        enq_valid,
  input  logic [5:0]  enq_handle,
  input  logic [5:0]  enq_tag,
  input  logic [7:0]  enq_need,
  output logic        sb_full,
  output logic [4:0]  pending_count,

  input  logic [5:0]  completion_select,
  output logic [7:0]  completion_mask,

  input  logic        block,
  output logic        launch_valid,
  input  logic        launch_ready,
  output logic [5:0]  launch_handle,
  output logic [5:0]  launch_tag
);

endmodule
