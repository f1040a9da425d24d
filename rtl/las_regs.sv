module las_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        req_done,
  output logic [31:0] req_rdata,

  output logic        cmd_valid,
  output logic [31:0] cmd_word,
  input  logic        cmd_done,
  input  logic [15:0] status,

  input  logic        write_dropped,
  input  logic        read_error,

  input  logic [7:0]  free_pages,
  input  logic [7:0]  owner_valid,
  input  logic [63:0] desc_valid,
  input  logic [4:0]  pending_count,
  output logic [5:0]  completion_select,
  input  logic [7:0]  completion_mask
);

endmodule
