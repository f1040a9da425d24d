`timescale 1ns/1ps

module las_part_unit_tb;
  import las_pkg::*;

  // run settings
  real   period_ns = 0.943;
  int    seed = 1;
  int    part = 0;
  int    fault_macro = 0;
  int    fault_bank = -1;
  string test = "traffic";

  // The macro model numbers a bank 8 * (partition instance digit) + bank, and a
  // partition bench has no u_part instance, so bank b answers to index b - 8.
  localparam int FAULT_INDEX_OFFSET = -8;

  localparam int DEPTH = STAGING_DEPTH;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int BIST_CYCLES = 10 * 256;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_clock_running = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    forever begin
      #5.0;
      if (scan_clock_running) begin
        scan_clk = !scan_clk;
      end
    end
  end

  // device under test
  logic                   core_rst_n;
  logic [1:0]             part_id;
  logic                   wr_valid;
  logic [2:0]             wr_page;
  logic [4:0]             wr_slot;
  logic                   wr_vertex_group;
  logic [3:0]             wr_mask;
  logic [255:0]           wr_data;
  logic                   wr_last;
  logic [2:0]             wr_credit;
  logic [7:0]             wr_complete;
  logic                   rd_valid;
  logic [2:0]             rd_page;
  logic [4:0]             rd_vertex_a;
  logic [4:0]             rd_vertex_b;
  logic [1:0]             rd_group;
  logic                   rd_resp_valid;
  logic [255:0]           rd_resp_data;
  logic                   bist_select;
  logic                   bist_start;
  logic                   bist_done;
  logic [7:0]             bist_fail;
  logic                   scan_mode;
  logic                   scan_en;
  logic [PART_CHAINS-1:0] scan_in;
  logic [PART_CHAINS-1:0] scan_out;

  las_part dut (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .part_id(part_id),
    .wr_valid(wr_valid),
    .wr_page(wr_page),
    .wr_slot(wr_slot),
    .wr_vertex_group(wr_vertex_group),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .wr_credit(wr_credit),
    .wr_complete(wr_complete),
    .rd_valid(rd_valid),
    .rd_page(rd_page),
    .rd_vertex_a(rd_vertex_a),
    .rd_vertex_b(rd_vertex_b),
    .rd_group(rd_group),
    .rd_resp_valid(rd_resp_valid),
    .rd_resp_data(rd_resp_data),
    .bist_select(bist_select),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors
  int cycle = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // layout reference, written from the specification
  function automatic int group_bank(input int vertex);
    return (vertex / 4 + 4 * (vertex % 2)) % 8;
  endfunction

  function automatic int word_bank(input int word, input int vertex);
    return (word / 4 + vertex / 4 + 4 * (vertex % 2)) % 8;
  endfunction

  function automatic bit pair_conflicts(input int vertex_a, input int vertex_b);
    int distance;
    distance = (group_bank(vertex_a) - group_bank(vertex_b) + 8) % 8;
    return distance == 7 || distance == 0 || distance == 1;
  endfunction

  function automatic int lane_vertex(input int slot, input int group, input int lane);
    return 16 * group + ((part - slot) % 4 + 4) % 4 + 4 * lane;
  endfunction

  // A word is known when it was written since its page was last forgotten.
  logic [63:0] reference [PAGES][32][32];
  int          written_generation [PAGES][32][32];
  int          page_generation [PAGES];

  function automatic bit known(input int page, input int vertex, input int word);
    return written_generation[page][vertex][word] == page_generation[page];
  endfunction

  function automatic logic [63:0] stored_word(input int page, input int vertex, input int word);
    logic [63:0] value;
    value = reference[page][vertex][word];
    // the planted fault reads bit 3 of row 17 as one
    if (fault_bank >= 0 && page * 32 + vertex == 17 && word_bank(word, vertex) == fault_bank) begin
      value[3] = 1'b1;
    end
    return value;
  endfunction

  // traffic items
  typedef struct {
    int           page;
    int           slot;
    int           group;
    logic [3:0]   mask;
    logic [255:0] data;
    bit           last;
  } beat_t;

  typedef struct {
    int page;
    int vertex_a;
    int vertex_b;
    int group;
  } command_t;

  typedef struct {
    int           due;
    logic [255:0] data;
    logic [255:0] care;
    command_t     command;
  } response_t;

  typedef struct {
    logic [PAGES-1:0] pages;
    bit               full;
    int               extra;
    bit               natural;
  } write_request_t;

  typedef struct {
    int page;
    bit natural;
  } read_request_t;

  // the stimulus leaves requests, which the drivers expand into beats and commands
  write_request_t write_requests[$];
  read_request_t  read_requests[$];
  beat_t     write_queue[$];
  command_t  read_queue[$];
  response_t response_queue[$];
  int        last_beat_number[PAGES][$];
  bit        read_on_complete[PAGES];

  // Top-like drivers and monitors act on the rising edge. The stimulus below changes
  // their settings on the falling edge only, so that no race decides a cycle.
  bit scan_test = 1'b0;
  bit traffic_idle = 1'b0;
  bit drivers_on = 1'b0;
  bit in_reset = 1'b1;
  int reset_cycle = 0;
  int write_idle_percent = 0;
  int read_idle_percent = 0;
  int credits = DEPTH;
  int beats_sent = 0;
  int credits_returned = 0;
  bit read_blocked = 1'b0;
  int first_beat_cycle = -1;
  int last_beat_cycle = -1;
  int first_command_cycle = -1;
  int last_command_cycle = -1;
  int completions = 0;

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic apply_beat(input beat_t beat);
    for (int lane = 0; lane < 4; lane++) begin
      if (beat.mask[lane]) begin
        reference[beat.page][lane_vertex(beat.slot, beat.group, lane)][beat.slot] = beat.data[64*lane +: 64];
        written_generation[beat.page][lane_vertex(beat.slot, beat.group, lane)][beat.slot] = page_generation[beat.page];
      end
    end
  endtask

  function automatic response_t expected_response(input command_t command);
    response_t response;
    int vertex[2];
    int low_word;
    response.command = command;
    response.data = '0;
    response.care = '0;
    vertex[0] = command.vertex_a;
    vertex[1] = command.vertex_b;
    for (int i = 0; i < 2; i++) begin
      low_word = 8 * command.group + ((part - vertex[i]) % 4 + 4) % 4;
      response.data[128*i +: 64] = stored_word(command.page, vertex[i], low_word);
      response.data[128*i+64 +: 64] = stored_word(command.page, vertex[i], low_word + 4);
      response.care[128*i +: 64] = {64{known(command.page, vertex[i], low_word)}};
      response.care[128*i+64 +: 64] = {64{known(command.page, vertex[i], low_word + 4)}};
    end
    return response;
  endfunction

  function automatic bit write_idle();
    return ($urandom % 100) < write_idle_percent;
  endfunction

  function automatic bit read_idle();
    return ($urandom % 100) < read_idle_percent;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d beats and %0d commands queued, %0d responses due, %0d credits",
                     write_queue.size(), read_queue.size(), response_queue.size(), credits));
      $display("BENCH FAIL");
      $finish;
    end

    if (scan_out != '0) begin
      fail("scan_out is not zero");
    end

    // control outputs are known from the third edge of the first reset on
    if (cycle >= 3 && !scan_test && $isunknown({wr_credit, wr_complete, rd_resp_valid, bist_done, bist_fail})) begin
      fail("control output unknown");
    end

    if (!scan_test) begin
      drive_and_check();
    end
    traffic_idle = all_idle();
  end

  function automatic bit all_idle();
    for (int page = 0; page < PAGES; page++) begin
      if (last_beat_number[page].size() > 0 || read_on_complete[page]) begin
        return 1'b0;
      end
    end
    return write_requests.size() == 0 && read_requests.size() == 0 && write_queue.size() == 0
           && read_queue.size() == 0 && response_queue.size() == 0 && credits == DEPTH;
  endfunction

  task automatic drive_and_check();
    beat_t      beat;
    command_t   command;
    response_t  response;
    bit         accept;
    write_request_t write_request;
    read_request_t  read_request;

    while (write_requests.size() > 0) begin
      write_request = write_requests.pop_front();
      queue_writes(write_request.pages, write_request.full, write_request.extra, write_request.natural);
    end
    while (read_requests.size() > 0) begin
      read_request = read_requests.pop_front();
      queue_page_reads(read_request.page, read_request.natural);
    end

    // outputs while the partition is in reset
    if (in_reset && cycle >= reset_cycle + 3) begin
      if (wr_credit != 0 || wr_complete != 0 || rd_resp_valid) begin
        fail("output raised in reset");
      end
    end

    // write credit counter
    if (!in_reset) begin
      credits_returned += int'(wr_credit);
      if (credits_returned > beats_sent) begin
        fail($sformatf("%0d credits for %0d beats", credits_returned, beats_sent));
      end
    end
    accept = drivers_on && write_queue.size() > 0 && credits > 0 && !write_idle();
    if (!in_reset) begin
      credits = credits - int'(accept) + int'(wr_credit);
    end
    if (credits > DEPTH) begin
      fail($sformatf("credit counter at %0d", credits));
    end
    if (accept) begin
      beat = write_queue.pop_front();
      wr_valid <= 1'b1;
      wr_page <= 3'(beat.page);
      wr_slot <= 5'(beat.slot);
      wr_vertex_group <= beat.group[0];
      wr_mask <= beat.mask;
      wr_data <= beat.data;
      wr_last <= beat.last;
      apply_beat(beat);
      beats_sent++;
      if (beat.last) begin
        last_beat_number[beat.page].push_back(beats_sent);
      end
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
    end else begin
      wr_valid <= 1'b0;
      wr_page <= 3'($urandom);
      wr_slot <= 5'($urandom);
      wr_vertex_group <= 1'($urandom);
      wr_mask <= 4'($urandom);
      wr_data <= random_bits();
      wr_last <= 1'($urandom);
    end

    // wave completion
    for (int page = 0; page < PAGES; page++) begin
      if (wr_complete[page] && !in_reset) begin
        completions++;
        if (last_beat_number[page].size() == 0) begin
          fail($sformatf("wave complete for page %0d without a last beat", page));
        end else if (credits_returned < last_beat_number[page].pop_front()) begin
          fail($sformatf("wave complete for page %0d before earlier beats were released", page));
        end
        if (read_on_complete[page]) begin
          read_on_complete[page] = 1'b0;
          read_requests.push_back('{page, 1'b0});
        end
      end
    end

    // read commands, idle in the cycle after a conflicting pair
    accept = drivers_on && read_queue.size() > 0 && !read_blocked && !read_idle();
    read_blocked = 1'b0;
    if (accept) begin
      command = read_queue.pop_front();
      rd_valid <= 1'b1;
      rd_page <= 3'(command.page);
      rd_vertex_a <= 5'(command.vertex_a);
      rd_vertex_b <= 5'(command.vertex_b);
      rd_group <= 2'(command.group);
      response = expected_response(command);
      read_blocked = pair_conflicts(command.vertex_a, command.vertex_b);
      response.due = cycle + (read_blocked ? 5 : 4);
      response_queue.push_back(response);
      if (first_command_cycle < 0) begin
        first_command_cycle = cycle;
      end
      last_command_cycle = cycle;
    end else begin
      rd_valid <= 1'b0;
      rd_page <= 3'($urandom);
      rd_vertex_a <= 5'($urandom);
      rd_vertex_b <= 5'($urandom);
      rd_group <= 2'($urandom);
    end

    // responses
    if (rd_resp_valid && !(in_reset && cycle >= reset_cycle + 3)) begin
      if (response_queue.size() == 0) begin
        fail("response without a command");
      end else begin
        response = response_queue.pop_front();
        if (response.due != cycle) begin
          fail($sformatf("response %0d cycles late", cycle - response.due));
        end
        if (((rd_resp_data ^ response.data) & response.care) != '0) begin
          fail($sformatf("page %0d vertices %0d and %0d group %0d: read %h, expected %h",
                         response.command.page, response.command.vertex_a, response.command.vertex_b,
                         response.command.group, rd_resp_data, response.data));
        end
      end
    end
    if (response_queue.size() > 0 && response_queue[0].due < cycle) begin
      fail("response missing");
      void'(response_queue.pop_front());
    end
  endtask

  // stimulus
  task automatic shuffle_beats(ref beat_t list[$]);
    /* verilator no_inline_task */
    beat_t item;
    int    other;
    for (int i = list.size() - 1; i > 0; i--) begin
      other = $urandom % (i + 1);
      item = list[i];
      list[i] = list[other];
      list[other] = item;
    end
  endtask

  task automatic shuffle_commands(ref command_t list[$]);
    /* verilator no_inline_task */
    command_t item;
    int       other;
    for (int i = list.size() - 1; i > 0; i--) begin
      other = $urandom % (i + 1);
      item = list[i];
      list[i] = list[other];
      list[other] = item;
    end
  endtask

  // every word with full masks, then random beats with random masks and repeated words
  task automatic make_page_beats(input int page, input bit full, input int extra, input bit natural,
                                 ref beat_t list[$]);
    beat_t beat;
    beat_t random_part[$];
    if (full) begin
      for (int slot = 0; slot < 32; slot++) begin
        for (int group = 0; group < 2; group++) begin
          beat.page = page;
          beat.slot = slot;
          beat.group = group;
          beat.mask = 4'hf;
          beat.data = random_bits();
          beat.last = 1'b0;
          list.push_back(beat);
        end
      end
      if (!natural) begin
        shuffle_beats(list);
      end
    end
    for (int i = 0; i < extra; i++) begin
      if (i == 0 || $urandom % 4 != 0) begin
        beat.slot = $urandom % 32;
        beat.group = $urandom % 2;
      end
      beat.page = page;
      beat.mask = 4'($urandom);
      beat.data = random_bits();
      beat.last = 1'b0;
      random_part.push_back(beat);
    end
    list = {list, random_part};
    list[list.size() - 1].last = 1'b1;
  endtask

  // merge the pages' beat lists at random, keeping each page's order
  task automatic queue_writes(input logic [PAGES-1:0] pages, input bit full, input int extra, input bit natural);
    beat_t lists[PAGES][$];
    int    active[$];
    int    pick;
    for (int page = 0; page < PAGES; page++) begin
      if (pages[page]) begin
        make_page_beats(page, full, extra, natural, lists[page]);
        active.push_back(page);
      end
    end
    while (active.size() > 0) begin
      pick = natural ? 0 : $urandom % active.size();
      write_queue.push_back(lists[active[pick]].pop_front());
      if (lists[active[pick]].size() == 0) begin
        active.delete(pick);
      end
    end
  endtask

  // every word of the page in this partition, as random pairs or in the consumer's order
  // (vertices 2i and 2i + 1, four word groups each)
  task automatic queue_page_reads(input int page, input bit natural);
    command_t list[$];
    command_t command;
    int       vertices[32];
    int       other;
    int       item;
    command.page = page;
    if (natural) begin
      for (int pair = 0; pair < 16; pair++) begin
        for (int group = 0; group < 4; group++) begin
          command.vertex_a = 2 * pair;
          command.vertex_b = 2 * pair + 1;
          command.group = group;
          list.push_back(command);
        end
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        command.group = group;
        for (int vertex = 0; vertex < 32; vertex++) begin
          vertices[vertex] = vertex;
        end
        for (int i = 31; i > 0; i--) begin
          other = $urandom % (i + 1);
          item = vertices[i];
          vertices[i] = vertices[other];
          vertices[other] = item;
        end
        for (int i = 0; i < 16; i++) begin
          command.vertex_a = vertices[2 * i];
          command.vertex_b = vertices[2 * i + 1];
          list.push_back(command);
        end
        command.vertex_a = $urandom % 32;
        command.vertex_b = command.vertex_a;
        list.push_back(command);
      end
      shuffle_commands(list);
    end
    read_queue = {read_queue, list};
  endtask

  task automatic request_writes(input logic [PAGES-1:0] pages, input bit full, input int extra, input bit natural);
    write_requests.push_back('{pages, full, extra, natural});
  endtask

  task automatic request_reads(input int page, input bit natural);
    read_requests.push_back('{page, natural});
  endtask

  task automatic wait_idle();
    @(negedge clk);
    wait (traffic_idle);
    repeat (4) @(negedge clk);
  endtask

  // The partition registers core_rst_n once, so a beat or command driven in the cycle
  // after the release is the first that it can take.
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    drivers_on = 1'b0;
    in_reset = 1'b1;
    reset_cycle = cycle;
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    clear_traffic();
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    credits = DEPTH;
    beats_sent = 0;
    credits_returned = 0;
    read_blocked = 1'b0;
    drivers_on = 1'b1;
  endtask

  // commands still due before the reset acts keep their responses
  function automatic void clear_traffic();
    write_requests.delete();
    read_requests.delete();
    write_queue.delete();
    read_queue.delete();
    for (int i = response_queue.size() - 1; i >= 0; i--) begin
      if (response_queue[i].due > reset_cycle + 2) begin
        response_queue.delete(i);
      end
    end
    for (int page = 0; page < PAGES; page++) begin
      last_beat_number[page].delete();
      read_on_complete[page] = 1'b0;
    end
  endfunction

  task automatic forget_pages(input logic [PAGES-1:0] pages);
    for (int page = 0; page < PAGES; page++) begin
      if (pages[page]) begin
        page_generation[page]++;
      end
    end
  endtask

  // random traffic in phases: fresh pages read on completion, reads beside writes, rewrites
  task automatic run_traffic();
    write_idle_percent = 20;
    read_idle_percent = 30;
    foreach (read_on_complete[page]) read_on_complete[page] = page < 4;
    request_writes(8'b00001111, 1'b1, 16, 1'b0);
    wait_idle();
    foreach (read_on_complete[page]) read_on_complete[page] = page >= 4;
    request_writes(8'b11110000, 1'b1, 16, 1'b0);
    for (int page = 0; page < 4; page++) begin
      request_reads(page, 1'b0);
    end
    wait_idle();
    write_idle_percent = 0;
    read_idle_percent = 0;
    read_on_complete[0] = 1'b1;
    read_on_complete[2] = 1'b1;
    request_writes(8'b00000101, 1'b0, 48, 1'b0);
    request_reads(1, 1'b0);
    request_reads(3, 1'b0);
    request_reads(5, 1'b0);
    request_reads(7, 1'b0);
    wait_idle();
    for (int page = 0; page < PAGES; page++) begin
      request_reads(page, 1'b0);
    end
    wait_idle();
  endtask

  // full-rate streams: writes alone, reads alone, then both together
  task automatic run_stream();
    int cycles;
    write_idle_percent = 0;
    read_idle_percent = 0;
    first_beat_cycle = -1;
    request_writes(8'b00000001, 1'b1, 0, 1'b1);
    request_writes(8'b00000010, 1'b1, 0, 1'b1);
    wait_idle();
    cycles = last_beat_cycle - first_beat_cycle + 1;
    $display("two waves written in %0d cycles", cycles);
    if (cycles != 128) begin
      fail($sformatf("128 beats took %0d cycles", cycles));
    end

    first_command_cycle = -1;
    request_reads(0, 1'b1);
    wait_idle();
    cycles = last_command_cycle - first_command_cycle + 1;
    $display("one wave read in %0d cycles", cycles);
    if (cycles != 64) begin
      fail($sformatf("64 commands took %0d cycles", cycles));
    end

    first_beat_cycle = -1;
    first_command_cycle = -1;
    request_writes(8'b00000100, 1'b1, 0, 1'b1);
    request_reads(1, 1'b1);
    wait_idle();
    cycles = (last_beat_cycle > last_command_cycle ? last_beat_cycle : last_command_cycle)
             - (first_beat_cycle < first_command_cycle ? first_beat_cycle : first_command_cycle) + 1;
    $display("one wave written and one read together in %0d cycles", cycles);
    if (cycles > 128) begin
      fail($sformatf("pair took %0d cycles", cycles));
    end
    request_reads(2, 1'b1);
    wait_idle();
  endtask

  // reset in mid traffic, then a beat and a command in the first cycle allowed
  task automatic run_reset();
    write_idle_percent = 10;
    read_idle_percent = 10;
    request_writes(8'b11110000, 1'b1, 8, 1'b0);
    wait_idle();
    request_writes(8'b00001111, 1'b1, 8, 1'b0);
    for (int page = 4; page < 8; page++) begin
      request_reads(page, 1'b0);
    end
    repeat (100 + $urandom % 100) @(negedge clk);
    if (credits == DEPTH) begin
      fail("no beats staged when the reset came");
    end
    apply_reset(3);
    forget_pages(8'b00001111);
    write_idle_percent = 0;
    read_idle_percent = 0;
    foreach (read_on_complete[page]) read_on_complete[page] = page < 4;
    request_reads(4, 1'b0);
    request_writes(8'b00001111, 1'b1, 8, 1'b0);
    wait_idle();
    for (int page = 0; page < PAGES; page++) begin
      request_reads(page, 1'b0);
    end
    wait_idle();
  endtask

  // March C- on all banks, twice, then functional traffic after the core reset
  task automatic run_bist();
    logic [7:0] expected;
    int         start_cycle;
    expected = fault_bank >= 0 ? 8'(1 << fault_bank) : 8'h00;
    @(negedge clk);
    drivers_on = 1'b0;
    bist_select = 1'b1;
    repeat (3) @(negedge clk);
    for (int run = 0; run < 2; run++) begin
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
      start_cycle = cycle;
      repeat (6) @(negedge clk);
      if (bist_done || bist_fail != 0) begin
        fail("memory test result not cleared at start");
      end
      while (!bist_done && cycle < start_cycle + BIST_CYCLES + 20) begin
        @(negedge clk);
      end
      $display("memory test run %0d: done after %0d cycles, fail %b", run, cycle - start_cycle, bist_fail);
      if (!bist_done) begin
        fail("memory test not done");
      end
      if (bist_fail != expected) begin
        fail($sformatf("memory test fail flags %b, expected %b", bist_fail, expected));
      end
      repeat (20) @(negedge clk);
      if (!bist_done || bist_fail != expected) begin
        fail("memory test result not held");
      end
    end
    bist_select = 1'b0;
    @(negedge clk);
    apply_reset(2);
    forget_pages(8'b11111111);
    read_on_complete[3] = 1'b1;
    request_writes(8'b00001000, 1'b1, 8, 1'b0);
    wait_idle();
    if (bist_done || bist_fail != 0) begin
      fail("memory test result not cleared by reset");
    end
  endtask

  // Random pins on the shift clock stage beats, start the memory test and read, but the
  // banks must keep their contents. The core reset is applied before scan mode ends, as
  // the top does, so that no staged word is left to drain afterwards.
  task automatic run_scan();
    write_idle_percent = 10;
    read_idle_percent = 10;
    request_writes(8'b11111111, 1'b1, 4, 1'b0);
    wait_idle();
    drivers_on = 1'b0;
    scan_test = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_running = 1'b1;
    repeat (60) begin
      @(negedge scan_clk);
      wr_valid = 1'($urandom);
      wr_mask = 4'($urandom);
      wr_data = random_bits();
      rd_valid = 1'($urandom);
      scan_in = PART_CHAINS'($urandom);
      bist_select = 1'($urandom);
      bist_start = 1'($urandom);
      scan_en = ($urandom % 4) != 0;
    end
    @(negedge scan_clk);
    bist_select = 1'b0;
    bist_start = 1'b0;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    in_reset = 1'b1;
    core_rst_n = 1'b0;
    repeat (3) @(negedge scan_clk);
    scan_clock_running = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    response_queue.delete();
    @(negedge clk);
    reset_cycle = cycle - 3;
    scan_test = 1'b0;
    apply_reset(2);
    for (int page = 0; page < PAGES; page++) begin
      request_reads(page, 1'b0);
    end
    wait_idle();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("las_fault_macro=%d", fault_macro)) begin
      fault_bank = fault_macro - FAULT_INDEX_OFFSET;
    end
    void'($urandom(seed));
    $display("test %s, seed %0d, partition %0d, staging depth %0d, faulty bank %0d",
             test, seed, part, DEPTH, fault_bank);

    part_id = 2'(part);
    core_rst_n = 1'b0;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    bist_select = 1'b0;
    bist_start = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (page_generation[page]) page_generation[page] = 1;
    repeat (4) @(negedge clk);
    apply_reset(1);

    case (test)
      "traffic": run_traffic();
      "stream": run_stream();
      "reset": run_reset();
      "bist": run_bist();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("%0d cycles, %0d wave completions", cycle, completions);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
