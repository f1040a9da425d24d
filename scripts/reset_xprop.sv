`timescale 1ns/1ps

module reset_xprop_tb;
  import las_pkg::*;

  localparam real CORE_PERIOD = 0.943;
  localparam real REG_PERIOD = 5.0;

  // A reset passes a two-flop synchronizer (edges 1 and 2) and the internal
  // reset register (edge 3), and the output registers behind it reset at edge 4.
  localparam int CHECK_EDGE = 4;

  localparam int RESET_CYCLES = 12;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // power-up: every input known, the test clock stopped, every reset asserted
  logic core_rst_n;
  logic reg_rst_n;
  logic jtag_trst_n;

  logic                   wr_ready;
  logic                   rd_ready;
  logic                   rd_resp_valid;
  logic [1023:0]          rd_resp_data;
  logic                   rd_launch_valid;
  logic [5:0]             rd_launch_handle;
  logic [5:0]             rd_launch_tag;
  logic                   reg_ready;
  logic                   reg_rdata_valid;
  logic [31:0]            reg_rdata;
  logic                   jtag_tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  las_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .wr_valid(1'b0),
    .wr_ready(wr_ready),
    .wr_handle(6'd0),
    .wr_wave(3'd0),
    .wr_slot(5'd0),
    .wr_vertex_group(1'b0),
    .wr_last(1'b0),
    .wr_mask(16'd0),
    .wr_data(1024'd0),
    .rd_valid(1'b0),
    .rd_ready(rd_ready),
    .rd_handle(6'd0),
    .rd_wave(3'd0),
    .rd_vertex_a(5'd0),
    .rd_vertex_b(5'd0),
    .rd_group(2'd0),
    .rd_resp_valid(rd_resp_valid),
    .rd_resp_data(rd_resp_data),
    .rd_launch_valid(rd_launch_valid),
    .rd_launch_ready(1'b1),
    .rd_launch_handle(rd_launch_handle),
    .rd_launch_tag(rd_launch_tag),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_valid(1'b0),
    .reg_ready(reg_ready),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_rdata_valid(reg_rdata_valid),
    .reg_rdata(reg_rdata),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk_phase0(1'b0),
    .scan_clk_phase1(1'b0),
    .scan_clk_phase2(1'b0),
    .scan_clk_phase3(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // control outputs by the reset that makes them known
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  bit tap_armed = 1'b0;
  bit scan_armed = 1'b0;
  int failures = 0;
  string stage = "power-up";

  function automatic void judge(string name, logic [SCAN_CHAINS-1:0] value, bit armed);
    if (armed && $isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("unknown %s = %0b at %0.3f ns (%s)", name, value, $realtime, stage);
    end
  endfunction

  task automatic judge_all();
    judge("wr_ready", wr_ready, core_armed);
    judge("rd_ready", rd_ready, core_armed);
    judge("rd_resp_valid", rd_resp_valid, core_armed);
    judge("rd_launch_valid", rd_launch_valid, core_armed);
    judge("reg_ready", reg_ready, reg_armed);
    judge("reg_rdata_valid", reg_rdata_valid, reg_armed);
    judge("jtag_tdo", jtag_tdo, tap_armed);
    judge("scan_out", scan_out, scan_armed);
  endtask

  always @(wr_ready or rd_ready or rd_resp_valid or rd_launch_valid or reg_ready or reg_rdata_valid
           or jtag_tdo or scan_out)
    judge_all();

  always @(posedge core_clk) begin
    #0.1;
    judge_all();
  end

  always @(posedge reg_clk) begin
    #0.1;
    judge_all();
  end

  // first time each output is known, for the report
  real known_at [8];
  initial foreach (known_at[index]) known_at[index] = -1.0;

  always @(wr_ready or rd_ready or rd_resp_valid or rd_launch_valid or reg_ready or reg_rdata_valid
           or jtag_tdo or scan_out) begin
    logic [7:0] known;
    known = {!$isunknown(scan_out), !$isunknown(jtag_tdo), !$isunknown(reg_rdata_valid), !$isunknown(reg_ready),
             !$isunknown(rd_launch_valid), !$isunknown(rd_resp_valid), !$isunknown(rd_ready), !$isunknown(wr_ready)};
    foreach (known_at[index])
      if (known[index] && known_at[index] < 0.0)
        known_at[index] = $realtime;
  end

  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD * 0.3);
    reg_rst_n = 1'b1;
  endtask

  task automatic tap_reset();
    jtag_trst_n = 1'b0;
    #20.0;
    jtag_trst_n = 1'b1;
  endtask

  initial begin
    string names [8];
    int seed;
    real skew;
    names = '{"wr_ready", "rd_ready", "rd_resp_valid", "rd_launch_valid", "reg_ready", "reg_rdata_valid",
              "jtag_tdo", "scan_out"};
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The resets start unknown and fall 100 ps in, so the TAP's asynchronous
    // reset sees an edge, as it would while the supply comes up.
    #0.1;
    jtag_trst_n = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.1;
    scan_armed = 1'b1;
    tap_armed = 1'b1;

    fork
      begin
        repeat (CHECK_EDGE) @(posedge core_clk);
        #0.05;
        core_armed = 1'b1;
      end
      begin
        repeat (CHECK_EDGE) @(posedge reg_clk);
        #0.05;
        reg_armed = 1'b1;
      end
    join
    judge_all();

    // release in a random order and at random phases of the clocks
    skew = $urandom_range(0, 9000) / 1000.0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(skew);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #(9.0 - skew);
        reg_rst_n = 1'b1;
      end
      begin
        #(40.0 + skew);
        jtag_trst_n = 1'b1;
      end
    join
    #100.0;

    // each reset alone, asserted at a random phase of its clock
    stage = "core reset alone";
    #($urandom_range(0, 943) / 1000.0);
    core_reset();
    #100.0;
    stage = "register reset alone";
    #($urandom_range(0, 5000) / 1000.0);
    reg_reset();
    #100.0;
    stage = "TAP reset alone";
    tap_reset();
    #100.0;
    judge_all();

    $display("output            first known (ns)");
    foreach (names[index])
      $display("%16s  %8.3f", names[index], known_at[index]);
    $display("core outputs judged from core_clk edge %0d of the first reset, register outputs from reg_clk edge %0d",
             CHECK_EDGE, CHECK_EDGE);
    if (failures == 0) begin
      $display("RESET XPROP PASS");
    end else begin
      $display("RESET XPROP FAIL %0d unknown samples", failures);
      $error("%0d unknown samples of control outputs", failures);
    end
    $finish;
  end

endmodule
