module las_top
  import las_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [5:0]             wr_handle,
  input  logic [2:0]             wr_wave,
  input  logic [4:0]             wr_slot,
  input  logic                   wr_vertex_group,
  input  logic                   wr_last,
  input  logic [15:0]            wr_mask,
  input  logic [1023:0]          wr_data,

  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [5:0]             rd_handle,
  input  logic [2:0]             rd_wave,
  input  logic [4:0]             rd_vertex_a,
  input  logic [4:0]             rd_vertex_b,
  input  logic [1:0]             rd_group,
  output logic                   rd_resp_valid,
  output logic [1023:0]          rd_resp_data,
  output logic                   rd_launch_valid,
  input  logic                   rd_launch_ready,
  output logic [5:0]             rd_launch_handle,
  output logic [5:0]             rd_launch_tag,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_valid,
  output logic                   reg_ready,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_rdata_valid,
  output logic [31:0]            reg_rdata,

  input  logic                   jtag_tck,
  input  logic                   jtag_tms,
  input  logic                   jtag_tdi,
  input  logic                   jtag_trst_n,
  output logic                   jtag_tdo,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic                   scan_clk_phase0,
  input  logic                   scan_clk_phase1,
  input  logic                   scan_clk_phase2,
  input  logic                   scan_clk_phase3,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
