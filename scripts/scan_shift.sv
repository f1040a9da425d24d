`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam real FIRST_EDGE = 20.0;

  // inputs change and outputs are read this long after the chain's own edge
  localparam real SETTLE = 1.0;

  // a scan_out that moves later than this after its own edge was clocked by another phase
  localparam real PHASE_WINDOW = 0.5;

  logic [3:0] phase_clock = '0;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef LAS_PART_ONLY
  // the partition alone: its scan clock is phase 0, its core clock stopped
  las_part dut (
    .core_clk(1'b0),
    .core_rst_n(1'b0),
    .scan_clk(phase_clock[0]),
    .part_id(2'd0),
    .wr_valid(1'b0),
    .wr_page(3'd0),
    .wr_slot(5'd0),
    .wr_vertex_group(1'b0),
    .wr_mask(4'd0),
    .wr_data(256'd0),
    .wr_last(1'b0),
    .wr_credit(),
    .wr_complete(),
    .rd_valid(1'b0),
    .rd_page(3'd0),
    .rd_vertex_a(5'd0),
    .rd_vertex_b(5'd0),
    .rd_group(2'd0),
    .rd_resp_valid(),
    .rd_resp_data(),
    .bist_select(1'b0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .scan_mode(scan_mode),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  las_top dut (
    .core_clk(1'b0),
    .core_rst_n(1'b0),
    .wr_valid(1'b0),
    .wr_ready(),
    .wr_handle(6'd0),
    .wr_wave(3'd0),
    .wr_slot(5'd0),
    .wr_vertex_group(1'b0),
    .wr_last(1'b0),
    .wr_mask(16'd0),
    .wr_data(1024'd0),
    .rd_valid(1'b0),
    .rd_ready(),
    .rd_handle(6'd0),
    .rd_wave(3'd0),
    .rd_vertex_a(5'd0),
    .rd_vertex_b(5'd0),
    .rd_group(2'd0),
    .rd_resp_valid(),
    .rd_resp_data(),
    .rd_launch_valid(),
    .rd_launch_ready(1'b0),
    .rd_launch_handle(),
    .rd_launch_tag(),
    .reg_clk(1'b0),
    .reg_rst_n(1'b0),
    .reg_valid(1'b0),
    .reg_ready(),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_rdata_valid(),
    .reg_rdata(),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_trst_n(1'b0),
    .jtag_tdo(),
    .scan_mode(scan_mode),
    .scan_en(1'b1),
    .scan_clk_phase0(phase_clock[0]),
    .scan_clk_phase1(phase_clock[1]),
    .scan_clk_phase2(phase_clock[2]),
    .scan_clk_phase3(phase_clock[3]),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  bit   pattern  [CHAINS][CYCLES + 1];
  logic observed [CHAINS][CYCLES];
  int   off_phase [CHAINS];
  int   phases_done = 0;

  // four phases of one 10 ns shift clock, 2.5 ns apart
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    initial begin
      #(FIRST_EDGE + 2.5 * phase);
      repeat (CYCLES) begin
        phase_clock[phase] = 1'b1;
        #(PERIOD / 2);
        phase_clock[phase] = 1'b0;
        #(PERIOD / 2);
      end
    end

    initial begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(posedge phase_clock[phase]);
        #(SETTLE);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (CHAIN_PHASE[chain] == phase) begin
            observed[chain][cycle] = scan_out[chain];
            scan_in[chain] = pattern[chain][cycle + 1];
          end
        end
      end
      phases_done++;
    end
  end

  // every change of a scan output must follow its own phase's rising edge
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_watch
    always @(scan_out[chain]) begin
      real offset;
      if ($realtime > FIRST_EDGE) begin
        offset = $realtime - FIRST_EDGE - 2.5 * CHAIN_PHASE[chain];
        offset = offset - PERIOD * $floor(offset / PERIOD);
        if (offset > PHASE_WINDOW)
          off_phase[chain]++;
      end
    end
  end

  // no macro may be enabled while scan_mode is high
  logic [MACROS-1:0] macro_enable;
  int macro_enables [MACROS];
  assign macro_enable = `LAS_MACRO_ENABLES;

  // every clock gate passes the clock while shifting: its test enable is high
  logic [GATES-1:0] gate_test_enable;
  int gate_test_lows [GATES];
  assign gate_test_enable = `LAS_GATE_TEST_ENABLES;

  always @(posedge phase_clock[0] or posedge phase_clock[1] or posedge phase_clock[2] or posedge phase_clock[3]) begin
    #(SETTLE);
    if (scan_mode) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_enable[macro] !== 1'b0)
          macro_enables[macro]++;
      end
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_test_enable[gate] !== 1'b1)
          gate_test_lows[gate]++;
      end
    end
  end

  initial begin
    int failed;
    int enabled;
    int open_gates;
    int not_held;
    logic [CHAINS-1:0] held;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = $urandom_range(1);
    // every chain ends the shift with a 1 at its end, which scan_mode low must hide
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain][CYCLES - CHAIN_FLOPS[chain]] = !(CHAIN_FLOPS[chain] % 2);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];

    wait (phases_done == 4);

    // a flop inverts (SI to QN) and a lockup latch does not, so the chain
    // inverts when it holds an odd number of flops
    failed = 0;
    $display("chain           phase  flops  lockups  inverts  compared  mismatches  unknown  off-phase  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverts;
      int compared;
      int mismatches;
      int unknown;
      length = CHAIN_FLOPS[chain];
      inverts = length % 2;
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - length + 1] ^ inverts;
        compared++;
        if ($isunknown(observed[chain][cycle]))
          unknown++;
        if (observed[chain][cycle] !== expected)
          mismatches++;
      end
      if (mismatches != 0 || off_phase[chain] != 0 || length < 1 || length > 250)
        failed++;
      $display("%s  %5d  %5d  %7d  %7d  %8d  %10d  %7d  %9d  %s", CHAIN_NAME[chain], CHAIN_PHASE[chain],
               length, CHAIN_LOCKUPS[chain], inverts, compared, mismatches, unknown, off_phase[chain],
               (mismatches == 0 && off_phase[chain] == 0) ? "pass" : "FAIL");
      if (off_phase[chain] != 0)
        $display("%s  scan_out moved off its phase %0d times", CHAIN_NAME[chain], off_phase[chain]);
      if (mismatches != 0)
        $display("%s  %0d bits mismatched", CHAIN_NAME[chain], mismatches);
    end

    enabled = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_enables[macro] != 0) begin
        $display("macro %s enabled %0d times in shift", MACRO_NAME[macro], macro_enables[macro]);
        enabled++;
      end
    end
    if (enabled != 0)
      failed++;
    $display("macros enabled in shift: %0d of %0d", enabled, MACROS);

    open_gates = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_test_lows[gate] != 0) begin
        $display("clock gate %s test enable not high %0d times in shift", GATE_NAME[gate], gate_test_lows[gate]);
        open_gates++;
      end
    end
    failed += open_gates;
    $display("clock gates with the test enable high in shift: %0d of %0d", GATES - open_gates, GATES);

    // with scan_mode low every scan output is held at 0
    scan_mode = 1'b0;
    #(SETTLE);
    held = scan_out;
    not_held = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (held[chain] !== 1'b0) begin
        $display("%s  scan_out is %b with scan_mode low", CHAIN_NAME[chain], held[chain]);
        not_held++;
      end
    end
    failed += not_held;
    $display("scan outputs at 0 while scan_mode is low: %0d of %0d", CHAINS - not_held, CHAINS);

    if (failed == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL %0d failures (chains, enabled macros, clock gates, scan outputs)", failed);
      $error("%0d failures", failed);
    end
    $finish;
  end

endmodule
