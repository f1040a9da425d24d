`timescale 1ps/1ps

module las_top_smoke_tb;

  import las_pkg::*;

  localparam int CORE_HALF_LOW = 471;
  localparam int CORE_HALF_HIGH = 472;
  localparam int REG_HALF = 2500;
  localparam int TCK_HALF = 5000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ERRORS = 8'h0C;
  localparam logic [7:0] ADDR_PAGES = 8'h10;
  localparam logic [7:0] ADDR_HANDLES_LO = 8'h14;
  localparam logic [7:0] ADDR_SCOREBOARD = 8'h1C;
  localparam logic [7:0] ADDR_COMPLETION_SELECT = 8'h20;
  localparam logic [7:0] ADDR_COMPLETION = 8'h24;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   wr_valid = 1'b0;
  logic                   wr_ready;
  logic [5:0]             wr_handle = '0;
  logic [2:0]             wr_wave = '0;
  logic [4:0]             wr_slot = '0;
  logic                   wr_vertex_group = 1'b0;
  logic                   wr_last = 1'b0;
  logic [15:0]            wr_mask = '0;
  logic [1023:0]          wr_data = '0;
  logic                   rd_valid = 1'b0;
  logic                   rd_ready;
  logic [5:0]             rd_handle = '0;
  logic [2:0]             rd_wave = '0;
  logic [4:0]             rd_vertex_a = '0;
  logic [4:0]             rd_vertex_b = '0;
  logic [1:0]             rd_group = '0;
  logic                   rd_resp_valid;
  logic [1023:0]          rd_resp_data;
  logic                   rd_launch_valid;
  logic                   rd_launch_ready = 1'b1;
  logic [5:0]             rd_launch_handle;
  logic [5:0]             rd_launch_tag;
  logic                   reg_clk = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   reg_valid = 1'b0;
  logic                   reg_ready;
  logic                   reg_write = 1'b0;
  logic [7:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_rdata_valid;
  logic [31:0]            reg_rdata;
  logic                   jtag_tck = 1'b0;
  logic                   jtag_tms = 1'b1;
  logic                   jtag_tdi = 1'b0;
  logic                   jtag_trst_n = 1'b0;
  logic                   jtag_tdo;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   scan_clk_phase0 = 1'b0;
  logic                   scan_clk_phase1 = 1'b0;
  logic                   scan_clk_phase2 = 1'b0;
  logic                   scan_clk_phase3 = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  las_top dut (.*);

  // clocks
  always begin
    #CORE_HALF_LOW core_clk = 1'b1;
    #CORE_HALF_HIGH core_clk = 1'b0;
  end

  always #REG_HALF reg_clk = !reg_clk;
  always #TCK_HALF jtag_tck = !jtag_tck;

  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #200_000_000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
  endtask

  // reference contents
  function automatic logic [63:0] pattern(input int handle, input int wave, input int vertex, input int word);
    return {8'hA5, 8'(handle), 8'(wave), 8'(vertex), 8'(word), 24'(vertex * 40503 + word * 977 + wave * 31 + handle * 7)};
  endfunction

  logic [63:0] memory [64][8][32][32];

  function automatic logic [1023:0] expected_pair(input int handle, input int wave, input int vertex_a, input int vertex_b, input int group);
    logic [1023:0] data;
    data = '0;
    for (int i = 0; i < 8; i++) begin
      data[64*i +: 64] = memory[handle][wave][vertex_a][8*group + i];
      data[512 + 64*i +: 64] = memory[handle][wave][vertex_b][8*group + i];
    end
    return data;
  endfunction

  function automatic bit pair_conflict(input int vertex_a, input int vertex_b);
    logic [4:0] a;
    logic [4:0] b;
    logic [2:0] distance;
    a = 5'(vertex_a);
    b = 5'(vertex_b);
    distance = {a[4] ^ a[0], a[3:2]} - {b[4] ^ b[0], b[3:2]};
    return distance == 3'd7 || distance == 3'd0 || distance == 3'd1;
  endfunction

  // register port
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] write_data, output logic [31:0] read_data);
    int wait_cycles;
    read_data = '0;
    @(negedge reg_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write_data;
    wait_cycles = 0;
    while (!reg_ready) begin
      @(negedge reg_clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail($sformatf("reg_ready stuck low at address %02h", address));
        reg_valid = 1'b0;
        return;
      end
    end
    @(negedge reg_clk);
    reg_valid = 1'b0;
    wait_cycles = 0;
    if (write) begin
      while (!reg_ready) begin
        @(negedge reg_clk);
        wait_cycles++;
        if (wait_cycles > 2000) begin
          fail($sformatf("write to %02h never completed", address));
          return;
        end
      end
    end else begin
      while (!reg_rdata_valid) begin
        @(negedge reg_clk);
        wait_cycles++;
        if (wait_cycles > 2000) begin
          fail($sformatf("read of %02h never answered", address));
          return;
        end
      end
      read_data = reg_rdata;
    end
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] write_data);
    logic [31:0] unused;
    reg_access(1'b1, address, write_data, unused);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h read %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  task automatic command(input logic [31:0] word, input logic [2:0] code, input string what, output logic [31:0] status);
    reg_write_word(ADDR_COMMAND, word);
    reg_access(1'b0, ADDR_STATUS, '0, status);
    if (status[2:0] !== code || status[15:12] !== word[31:28]) begin
      fail($sformatf("%s: STATUS %04h, expected code %0d and opcode %0d", what, status[15:0], code, word[31:28]));
    end
  endtask

  // write stream
  int write_first;
  int write_last;
  bit write_done;

  task automatic write_wave(input int handle, input int wave, input int open_wave);
    int beat;
    beat = 0;
    write_first = -1;
    write_done = 1'b0;
    while (beat < 64) begin
      @(negedge core_clk);
      wr_valid = 1'b1;
      wr_handle = 6'(handle);
      wr_wave = 3'(wave);
      wr_slot = 5'(beat / 2);
      wr_vertex_group = beat[0];
      wr_last = beat == 63;
      wr_mask = 16'hFFFF;
      for (int lane = 0; lane < 16; lane++) begin
        wr_data[64*lane +: 64] = pattern(handle, wave, 16 * (beat % 2) + lane, beat / 2);
      end
      if (wr_ready) begin
        if (write_first < 0) begin
          write_first = cycle;
        end
        write_last = cycle;
        if (count_after_reset) begin
          writes_after_reset++;
        end
        if (open_wave != 0) begin
          for (int lane = 0; lane < 16; lane++) begin
            memory[handle][wave][16 * (beat % 2) + lane][beat / 2] = wr_data[64*lane +: 64];
          end
        end
        beat++;
      end
    end
    @(negedge core_clk);
    wr_valid = 1'b0;
    wr_last = 1'b0;
    write_done = 1'b1;
  endtask

  task automatic write_single(input int handle, input int wave, input int slot);
    @(negedge core_clk);
    wr_valid = 1'b1;
    wr_handle = 6'(handle);
    wr_wave = 3'(wave);
    wr_slot = 5'(slot);
    wr_vertex_group = 1'b0;
    wr_last = 1'b0;
    wr_mask = 16'hFFFF;
    wr_data = {16{64'hDEAD_0000_0000_0000}};
    while (!wr_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    wr_valid = 1'b0;
  endtask

  // read stream and response checker
  typedef struct {
    int            accepted;
    bit            conflict;
    logic [1023:0] data;
    string         name;
  } read_record_t;

  read_record_t pending_reads[$];
  bit flush = 1'b0;
  bit reads_zero = 1'b0;
  bit count_after_reset = 1'b0;
  int writes_after_reset = 0;
  int reads_after_reset = 0;
  int read_first;
  int read_last;
  int read_count;
  int responses = 0;
  int max_latency = 0;
  int conflict_checks = 0;

  task automatic read_one(input int handle, input int wave, input int vertex_a, input int vertex_b, input int group, input bit expect_zero);
    read_record_t record;
    @(negedge core_clk);
    rd_valid = 1'b1;
    rd_handle = 6'(handle);
    rd_wave = 3'(wave);
    rd_vertex_a = 5'(vertex_a);
    rd_vertex_b = 5'(vertex_b);
    rd_group = 2'(group);
    while (!rd_ready) begin
      @(negedge core_clk);
    end
    record.accepted = cycle;
    record.conflict = pair_conflict(vertex_a, vertex_b);
    record.data = expect_zero || reads_zero ? '0 : expected_pair(handle, wave, vertex_a, vertex_b, group);
    if (count_after_reset) begin
      reads_after_reset++;
    end
    record.name = $sformatf("read h%0d w%0d A%0d B%0d k%0d", handle, wave, vertex_a, vertex_b, group);
    pending_reads.push_back(record);
    if (read_first < 0) begin
      read_first = cycle;
    end
    read_last = cycle;
    read_count++;
  endtask

  task automatic read_end();
    @(negedge core_clk);
    rd_valid = 1'b0;
  endtask

  task automatic read_sweep(input int handle, input int wave);
    read_first = -1;
    read_count = 0;
    for (int group = 0; group < 4; group++) begin
      for (int pair = 0; pair < 16; pair++) begin
        read_one(handle, wave, 2 * pair, 2 * pair + 1, group, 1'b0);
      end
    end
    read_end();
  endtask

  // vertices 0 and 1 of group 0 use banks 0, 1, 4 and 5 of every partition, and every beat needs two of them
  task automatic read_hammer(input int handle, input int wave);
    read_first = -1;
    read_count = 0;
    while (!write_done) begin
      read_one(handle, wave, 0, 1, 0, 1'b0);
    end
    read_end();
  endtask

  int ready_low_cycles = 0;

  always @(negedge core_clk) begin
    if (rd_valid && !rd_ready) begin
      ready_low_cycles++;
    end
  end

  bit previous_conflict_accept = 1'b0;

  always @(negedge core_clk) begin
    read_record_t record;
    int latency;

    // the cycle after an accepted conflicting pair must not accept
    if (previous_conflict_accept && rd_ready) begin
      fail("rd_ready high in the cycle after a conflicting pair");
    end
    if (previous_conflict_accept) begin
      conflict_checks++;
    end
    previous_conflict_accept = rd_valid && rd_ready && pair_conflict(int'(rd_vertex_a), int'(rd_vertex_b));

    if (flush) begin
      if (rd_resp_valid && pending_reads.size() != 0) begin
        void'(pending_reads.pop_front());
      end
    end else if (rd_resp_valid) begin
      if (pending_reads.size() == 0) begin
        fail("response without a request");
      end else begin
        record = pending_reads.pop_front();
        latency = cycle - record.accepted;
        if (latency > max_latency && !record.conflict) begin
          max_latency = latency;
        end
        if (latency != (record.conflict ? 9 : 8)) begin
          fail($sformatf("%s: latency %0d", record.name, latency));
        end
        if (rd_resp_data !== record.data) begin
          fail($sformatf("%s: data mismatch", record.name));
          for (int i = 0; i < 16; i++) begin
            if (rd_resp_data[64*i +: 64] !== record.data[64*i +: 64]) begin
              $display("  word %0d got %016h expected %016h", i, rd_resp_data[64*i +: 64], record.data[64*i +: 64]);
            end
          end
        end
        responses++;
      end
    end else if (pending_reads.size() != 0 && cycle - pending_reads[0].accepted > 9) begin
      fail($sformatf("%s: no response", pending_reads[0].name));
      void'(pending_reads.pop_front());
    end
  end

  // launches
  int launch_count = 0;
  logic [5:0] launch_handle_seen;
  logic [5:0] launch_tag_seen;

  always @(negedge core_clk) begin
    if (rd_launch_valid && rd_launch_ready) begin
      launch_count++;
      launch_handle_seen = rd_launch_handle;
      launch_tag_seen = rd_launch_tag;
    end
  end

  task automatic wait_complete(input int handle, input int wave);
    logic [31:0] value;
    int polls;
    reg_write_word(ADDR_COMPLETION_SELECT, 32'(handle));
    polls = 0;
    value = '0;
    while (!value[wave]) begin
      reg_access(1'b0, ADDR_COMPLETION, '0, value);
      polls++;
      if (polls > 50) begin
        fail($sformatf("handle %0d wave %0d never completed", handle, wave));
        return;
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // test sequence
  logic [31:0] status;
  int handle;
  int page;
  int reset_checks = 0;
  int hammer_reads = 0;
  int second_handle;

  initial begin
    // reset
    repeat (20) begin
      @(negedge core_clk);
      if (cycle > 4) begin
        reset_checks++;
        if (wr_ready || rd_ready || rd_launch_valid) begin
          fail("port ready during reset");
        end
      end
    end
    jtag_trst_n = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int i = 0; i < 6; i++) begin
      @(negedge core_clk);
      if (wr_ready || rd_ready) begin
        fail($sformatf("port ready %0d cycles after the reset pin rose", i + 1));
      end
    end
    wait_core(20);
    if (!wr_ready || !rd_ready) begin
      fail("ports not ready after reset");
    end
    $display("smoke: reset released, ports ready at cycle %0d", cycle);

    reg_expect(ADDR_ID, 32'h4C41_5302, '1, "ID");
    reg_expect(ADDR_PAGES, 32'h0000_00FF, 32'h0000_FFFF, "PAGES after reset");

    // allocate a handle with two waves and open wave 0
    command({4'd1, 9'd0, 8'h21, 3'd1, 8'h10}, 3'd0, "ALLOC", status);
    handle = int'(status[8:3]);
    if (handle != 0) begin
      fail($sformatf("ALLOC gave handle %0d", handle));
    end
    reg_expect(ADDR_HANDLES_LO, 32'h0000_0001, '1, "HANDLES_LO");
    command({4'd3, 19'd0, 3'd0, 6'(handle)}, 3'd0, "OPEN wave 0", status);
    page = int'(status[11:9]);
    $display("smoke: handle %0d wave 0 open on page %0d", handle, page);
    reg_expect(ADDR_PAGES, 32'h0000_01FE, 32'h0000_FFFF, "PAGES after OPEN");

    // a beat for a wave that is not open is dropped
    write_single(handle, 1, 3);

    // one wave at the peak rate
    write_wave(handle, 0, 1);
    $display("smoke: wave write cycles %0d", write_last - write_first + 1);
    if (write_last - write_first + 1 != 64) begin
      fail($sformatf("wave took %0d cycles to write", write_last - write_first + 1));
    end
    wait_complete(handle, 0);

    // consumer launch
    command({4'd5, 8'd0, 8'h01, 6'd5, 6'(handle)}, 3'd0, "ENQUEUE", status);
    wait_core(20);
    if (launch_count != 1 || launch_handle_seen !== 6'(handle) || launch_tag_seen !== 6'd5) begin
      fail($sformatf("launch count %0d handle %0d tag %0d", launch_count, launch_handle_seen, launch_tag_seen));
    end
    reg_expect(ADDR_SCOREBOARD, 32'h0, '1, "SCOREBOARD after the launch");

    // a launch held on the port still counts
    @(negedge core_clk);
    rd_launch_ready = 1'b0;
    command({4'd5, 8'd0, 8'h01, 6'd6, 6'(handle)}, 3'd0, "ENQUEUE behind a held port", status);
    wait_core(20);
    if (!rd_launch_valid || rd_launch_tag !== 6'd6) begin
      fail("launch not offered while the port is held");
    end
    reg_expect(ADDR_SCOREBOARD, 32'h1, '1, "SCOREBOARD with the launch held");
    @(negedge core_clk);
    rd_launch_ready = 1'b1;
    wait_core(4);
    if (launch_count != 2 || launch_tag_seen !== 6'd6) begin
      fail($sformatf("launch count %0d tag %0d after the port was released", launch_count, launch_tag_seen));
    end
    reg_expect(ADDR_SCOREBOARD, 32'h0, '1, "SCOREBOARD after the held launch");

    // directed pairs, back to back, with conflicting ones among them
    read_first = -1;
    read_one(handle, 0, 0, 1, 0, 1'b0);
    read_one(handle, 0, 0, 2, 1, 1'b0);
    read_one(handle, 0, 5, 30, 3, 1'b0);
    read_one(handle, 0, 31, 31, 2, 1'b0);
    read_one(handle, 0, 0, 4, 3, 1'b0);
    read_one(handle, 0, 17, 3, 1, 1'b0);
    read_one(7, 0, 1, 2, 0, 1'b1);
    read_one(handle, 1, 1, 2, 0, 1'b1);
    read_one(handle, 0, 12, 27, 2, 1'b0);
    read_end();
    wait_core(12);

    // a whole wave read back
    read_sweep(handle, 0);
    $display("smoke: wave read cycles %0d", read_last - read_first + 1);
    if (read_last - read_first + 1 != 64) begin
      fail($sformatf("wave took %0d cycles to read", read_last - read_first + 1));
    end
    wait_core(12);

    // both streams at once: write wave 1 while wave 0 is read back
    command({4'd3, 19'd0, 3'd1, 6'(handle)}, 3'd0, "OPEN wave 1", status);
    fork
      write_wave(handle, 1, 1);
      read_sweep(handle, 0);
    join
    $display("smoke: pair cycles %0d", (write_last > read_last ? write_last : read_last) - (write_first < read_first ? write_first : read_first) + 1);
    wait_complete(handle, 1);
    read_sweep(handle, 1);
    wait_core(12);

    // writes keep moving under reads that always hit the banks they need
    command({4'd1, 9'd0, 8'h43, 3'd0, 8'h40}, 3'd0, "ALLOC second handle", status);
    second_handle = int'(status[8:3]);
    command({4'd3, 19'd0, 3'd0, 6'(second_handle)}, 3'd0, "OPEN second handle", status);
    ready_low_cycles = 0;
    fork
      write_wave(second_handle, 0, 1);
      read_hammer(handle, 0);
    join
    $display("smoke: wave written in %0d cycles under %0d bank-hogging reads, rd_ready held low %0d cycles",
             write_last - write_first + 1, read_count, ready_low_cycles);
    hammer_reads = read_count;
    if (write_last - write_first + 1 > 1024) begin
      fail("writes starved by reads");
    end
    wait_core(12);

    // ERRORS clears by field
    reg_expect(ADDR_ERRORS, 32'h0002_0001, '1, "ERRORS");
    reg_write_word(ADDR_ERRORS, 32'hFFFE_FFFE);
    reg_expect(ADDR_ERRORS, 32'h0002_0001, '1, "ERRORS after a write without bits 0 and 16");
    reg_write_word(ADDR_ERRORS, 32'h0001_0000);
    reg_expect(ADDR_ERRORS, 32'h0000_0001, '1, "ERRORS after a write of bit 16");
    reg_write_word(ADDR_ERRORS, 32'h0000_0001);
    reg_expect(ADDR_ERRORS, 32'h0000_0000, '1, "ERRORS after a write of bit 0");

    // retire both waves and free the handle
    command({4'd4, 19'd0, 3'd0, 6'(handle)}, 3'd0, "RETIRE wave 0", status);
    command({4'd4, 19'd0, 3'd1, 6'(handle)}, 3'd0, "RETIRE wave 1", status);
    reg_expect(ADDR_PAGES, 32'h0000_04FB, 32'h0000_FFFF, "PAGES after RETIRE");
    read_one(handle, 0, 0, 1, 0, 1'b1);
    read_end();
    wait_core(12);
    command({4'd2, 22'd0, 6'(handle)}, 3'd0, "FREE", status);
    reg_expect(ADDR_HANDLES_LO, 32'h0000_0002, '1, "HANDLES_LO after FREE");

    // core reset alone in mid-traffic; the beats and reads held on the pins are accepted in the first ready cycle
    fork
      write_wave(second_handle, 0, 0);
      read_hammer(second_handle, 0);
      begin
        wait_core(30);
        flush = 1'b1;
        core_rst_n = 1'b0;
        wait_core(8);
        if (wr_ready || rd_ready) begin
          fail("port ready during a core reset");
        end
        pending_reads.delete();
        reads_zero = 1'b1;
        count_after_reset = 1'b1;
        core_rst_n = 1'b1;
        flush = 1'b0;
      end
    join
    wait_core(12);
    $display("smoke: after the core reset %0d beats and %0d reads were accepted", writes_after_reset, reads_after_reset);
    reg_expect(ADDR_ERRORS, {16'(reads_after_reset), 16'(writes_after_reset)}, '1, "ERRORS after core reset");
    reg_write_word(ADDR_ERRORS, 32'h0001_0001);
    reg_expect(ADDR_ERRORS, 32'h0000_0000, '1, "ERRORS after a write of bits 0 and 16");
    reg_expect(ADDR_PAGES, 32'h0000_00FF, 32'h0000_FFFF, "PAGES after core reset");
    reg_expect(ADDR_HANDLES_LO, 32'h0000_0000, '1, "HANDLES_LO after core reset");
    command({4'd1, 9'd0, 8'h21, 3'd0, 8'h00}, 3'd0, "ALLOC after core reset", status);
    if (status[8:3] != 6'd0) begin
      fail("ALLOC after core reset did not give handle 0");
    end

    $display("smoke: %0d responses checked, largest latency without conflict %0d, %0d conflict bubbles, %0d reset checks",
             responses, max_latency, conflict_checks, reset_checks);
    if (responses < 9 + 64 * 3 + hammer_reads + 1 || pending_reads.size() != 0) begin
      fail($sformatf("%0d responses, %0d outstanding", responses, pending_reads.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
