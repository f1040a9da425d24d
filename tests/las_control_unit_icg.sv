// simulation model of the integrated clock gate: enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA || SE;
  end

  assign GCLK = CLK && enable_latch;

endmodule
