module las_part
  import las_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_clk,
  input  logic [1:0]             part_id,

  input  logic                   wr_valid,
  input  logic [2:0]             wr_page,
  input  logic [4:0]             wr_slot,
  input  logic                   wr_vertex_group,
  input  logic [3:0]             wr_mask,
  input  logic [255:0]           wr_data,
  input  logic                   wr_last,
  output logic [2:0]             wr_credit,
  output logic [7:0]             wr_complete,

  input  logic                   rd_valid,
  input  logic [2:0]             rd_page,
  input  logic [4:0]             rd_vertex_a,
  input  logic [4:0]             rd_vertex_b,
  input  logic [1:0]             rd_group,
  output logic                   rd_resp_valid,
  output logic [255:0]           rd_resp_data,

  input  logic                   bist_select,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [7:0]             bist_fail,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

endmodule
