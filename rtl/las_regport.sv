module las_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rdata_valid,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_done,
  input  logic [31:0] req_rdata,

  input  logic        bist_select_core,
  input  logic        core_up
);

endmodule
