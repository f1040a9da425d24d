module las_clock_reset (
  input  logic core_clk,
  input  logic reg_clk,
  input  logic scan_clk_phase0,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic bist_select,

  output logic clk_core,
  output logic clk_reg,
  output logic core_rst_n_int,
  output logic reg_rst_n_int,
  output logic part_rst_n,
  output logic core_up,
  output logic port_block
);

endmodule
