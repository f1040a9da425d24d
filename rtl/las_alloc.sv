module las_alloc
  import las_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_word,
  output logic        cmd_done,
  output logic [15:0] status,

  output logic [7:0]  owner_valid,
  output logic [47:0] owner_handle,
  output logic [23:0] owner_wave,
  output logic [63:0] desc_valid,
  output logic [7:0]  free_pages,

  output logic        macro_claim,
  input  logic        desc_enable,
  input  logic [5:0]  desc_address,
  output logic [27:0] desc_read_data,
  input  logic        pt_enable,
  input  logic [7:0]  pt_address,
  output logic [31:0] pt_read_data,

  input  logic        credits_full,
  output logic        write_block,

  output logic        enq_valid,
  output logic [5:0]  enq_handle,
  output logic [5:0]  enq_tag,
  output logic [7:0]  enq_need,
  input  logic        sb_full,

  output logic        clear_valid,
  output logic [5:0]  clear_handle,
  output logic [2:0]  clear_wave,
  output logic        clear_all,
  output logic        clear_page_valid,
  output logic [2:0]  clear_page,

  input  logic        bist_select,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail
);

endmodule
