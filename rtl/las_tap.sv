module las_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  output logic        mbist_select,
  output logic        mbist_run,
  output logic        mbist_all,
  input  logic [35:0] mbist_status
);

endmodule
