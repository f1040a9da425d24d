module las_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // scan flops have no asynchronous reset, so the raw reset is sampled as data
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_async;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n_sync = sync_stage2;

endmodule
