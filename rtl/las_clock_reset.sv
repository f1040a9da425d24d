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

  // clock muxes
  las_clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_test(scan_clk_phase0),
    .select_test(scan_mode),
    .clk_out(clk_core)
  );

  las_clock_mux u_reg_clock_mux (
    .clk_func(reg_clk),
    .clk_test(scan_clk_phase0),
    .select_test(scan_mode),
    .clk_out(clk_reg)
  );

  // core domain reset
  logic core_rst_n_sync;
  logic core_scan_mode;
  logic core_bist_previous;
  logic core_reset_request;
  logic [2:0] core_hold_count;
  logic core_reset_done;
  logic [2:0] core_up_count;

  las_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n_async(core_rst_n),
    .rst_n_sync(core_rst_n_sync)
  );

  las_sync #(.WIDTH(1)) u_core_scan_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .data_in(scan_mode),
    .data_out(core_scan_mode)
  );

  always_ff @(posedge clk_core) begin
    core_bist_previous <= bist_select;
  end

  // Shift mode holds both domains in reset, so that leaving it resets them. The
  // synchronized copy ends the reset after the clock has returned to functional.
  assign core_reset_request = !core_rst_n_sync
                            || core_scan_mode
                            || (core_bist_previous && !bist_select);

  // hold the internal reset for at least four cycles after the last request
  always_ff @(posedge clk_core) begin
    if (core_reset_request) begin
      core_hold_count <= '0;
      core_reset_done <= 1'b0;
    end else begin
      if (core_hold_count != 3'd4)
        core_hold_count <= core_hold_count + 3'd1;
      core_reset_done <= (core_hold_count == 3'd4);
    end
  end

  // After shift mode every flop but the scan-mode synchronizers holds scan fill,
  // this one included, until the first edge; the synchronizer, known at once,
  // holds the reset from the moment shift mode ends.
  assign core_rst_n_int = core_reset_done && !core_scan_mode;

  always_ff @(posedge clk_core) begin
    part_rst_n <= core_rst_n_int;
  end

  // ports wait until the partitions have left reset too
  always_ff @(posedge clk_core) begin
    if (!core_rst_n_int) begin
      core_up_count <= '0;
      core_up <= 1'b0;
    end else begin
      if (core_up_count != 3'd4)
        core_up_count <= core_up_count + 3'd1;
      core_up <= (core_up_count == 3'd4);
    end
  end

  always_ff @(posedge clk_core) begin
    port_block <= !core_up || bist_select || core_scan_mode || scan_mode;
  end

  // register domain reset
  logic reg_rst_n_sync;
  logic reg_scan_mode;
  logic reg_reset_request;
  logic [2:0] reg_hold_count;
  logic reg_reset_done;

  las_reset_sync u_reg_reset_sync (
    .clk(clk_reg),
    .rst_n_async(reg_rst_n),
    .rst_n_sync(reg_rst_n_sync)
  );

  las_sync #(.WIDTH(1)) u_reg_scan_sync (
    .clk(clk_reg),
    .rst_n(1'b1),
    .data_in(scan_mode),
    .data_out(reg_scan_mode)
  );

  assign reg_reset_request = !reg_rst_n_sync || reg_scan_mode;

  always_ff @(posedge clk_reg) begin
    if (reg_reset_request) begin
      reg_hold_count <= '0;
      reg_reset_done <= 1'b0;
    end else begin
      if (reg_hold_count != 3'd4)
        reg_hold_count <= reg_hold_count + 3'd1;
      reg_reset_done <= (reg_hold_count == 3'd4);
    end
  end

  assign reg_rst_n_int = reg_reset_done && !reg_scan_mode;

endmodule
