`timescale 1ps / 1ps

module las_control_unit_tb;

  localparam int CORE_HIGH = 471;
  localparam int CORE_LOW = 472;
  localparam int REG_HALF = 2500;
  localparam int TCK_HALF = 5000;

  localparam logic [7:0] ID_ADDRESS         = 8'h00;
  localparam logic [7:0] COMMAND_ADDRESS    = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS     = 8'h08;
  localparam logic [7:0] ERRORS_ADDRESS     = 8'h0C;
  localparam logic [7:0] PAGES_ADDRESS      = 8'h10;
  localparam logic [7:0] HANDLES_LO_ADDRESS = 8'h14;
  localparam logic [7:0] HANDLES_HI_ADDRESS = 8'h18;
  localparam logic [7:0] SCOREBOARD_ADDRESS = 8'h1C;
  localparam logic [7:0] SELECT_ADDRESS     = 8'h20;
  localparam logic [7:0] COMPLETION_ADDRESS = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h4C41_5302;
  localparam logic [31:0] IDCODE_VALUE = 32'h24C4_1001;

  localparam logic [2:0] OK         = 3'd0;
  localparam logic [2:0] NO_HANDLE  = 3'd1;
  localparam logic [2:0] NO_PAGE    = 3'd2;
  localparam logic [2:0] BAD_HANDLE = 3'd3;
  localparam logic [2:0] BAD_WAVE   = 3'd4;
  localparam logic [2:0] FULL       = 3'd5;
  localparam logic [2:0] ILLEGAL    = 3'd6;

  // pins of the control units
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic scan_clk_phase0 = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  logic        reg_valid = 1'b0;
  logic        reg_ready;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_rdata_valid;
  logic [31:0] reg_rdata;

  // stand-ins for the ports and partitions
  logic        desc_enable = 1'b0;
  logic [5:0]  desc_address = '0;
  logic        pt_enable = 1'b0;
  logic [7:0]  pt_address = '0;
  logic        credits_full = 1'b1;
  logic        write_dropped = 1'b0;
  logic        read_error = 1'b0;
  logic [31:0] part_complete = '0;
  logic        launch_ready = 1'b0;
  logic [3:0]  part_bist_done = '0;
  logic [31:0] part_bist_fail = '0;

  // internal nets
  logic        clk_core;
  logic        clk_reg;
  logic        core_rst_n_int;
  logic        reg_rst_n_int;
  logic        part_rst_n;
  logic        core_up;
  logic        port_block;
  logic        bist_select;
  logic [7:0]  owner_valid;
  logic [47:0] owner_handle;
  logic [23:0] owner_wave;
  logic [63:0] desc_valid;
  logic [7:0]  free_pages;
  logic        write_block;
  logic        macro_claim;
  logic [27:0] desc_read_data;
  logic [31:0] pt_read_data;
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_done;
  logic [31:0] req_rdata;
  logic        cmd_valid;
  logic [31:0] cmd_word;
  logic        cmd_done;
  logic [15:0] status;
  logic        enq_valid;
  logic [5:0]  enq_handle;
  logic [5:0]  enq_tag;
  logic [7:0]  enq_need;
  logic        sb_full;
  logic [4:0]  pending_count;
  logic        clear_valid;
  logic [5:0]  clear_handle;
  logic [2:0]  clear_wave;
  logic        clear_all;
  logic        clear_page_valid;
  logic [2:0]  clear_page;
  logic [5:0]  completion_select;
  logic [7:0]  completion_mask;
  logic        sb_launch_valid;
  logic        sb_launch_ready;
  logic [5:0]  sb_launch_handle;
  logic [5:0]  sb_launch_tag;
  logic        launch_valid;
  logic [5:0]  launch_handle;
  logic [5:0]  launch_tag;
  logic        mbist_select;
  logic        mbist_run;
  logic        mbist_all;
  logic [35:0] mbist_status;
  logic [3:0]  part_bist_start;
  logic        top_bist_start;
  logic        top_bist_done;
  logic [1:0]  top_bist_fail;

  las_clock_reset u_clock_reset (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .scan_clk_phase0(scan_clk_phase0),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .bist_select(bist_select),
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .core_rst_n_int(core_rst_n_int),
    .reg_rst_n_int(reg_rst_n_int),
    .part_rst_n(part_rst_n),
    .core_up(core_up),
    .port_block(port_block)
  );

  las_regport u_regport (
    .reg_clk(clk_reg),
    .reg_rst_n(reg_rst_n_int),
    .reg_valid(reg_valid),
    .reg_ready(reg_ready),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata_valid(reg_rdata_valid),
    .reg_rdata(reg_rdata),
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_done(req_done),
    .req_rdata(req_rdata),
    .bist_select_core(bist_select),
    .core_up(core_up)
  );

  las_regs u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_done(req_done),
    .req_rdata(req_rdata),
    .cmd_valid(cmd_valid),
    .cmd_word(cmd_word),
    .cmd_done(cmd_done),
    .status(status),
    .write_dropped(write_dropped),
    .read_error(read_error),
    .free_pages(free_pages),
    .owner_valid(owner_valid),
    .desc_valid(desc_valid),
    .pending_count(pending_count),
    .completion_select(completion_select),
    .completion_mask(completion_mask)
  );

  las_alloc u_alloc (
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_word(cmd_word),
    .cmd_done(cmd_done),
    .status(status),
    .owner_valid(owner_valid),
    .owner_handle(owner_handle),
    .owner_wave(owner_wave),
    .desc_valid(desc_valid),
    .free_pages(free_pages),
    .macro_claim(macro_claim),
    .desc_enable(desc_enable),
    .desc_address(desc_address),
    .desc_read_data(desc_read_data),
    .pt_enable(pt_enable),
    .pt_address(pt_address),
    .pt_read_data(pt_read_data),
    .credits_full(credits_full),
    .write_block(write_block),
    .enq_valid(enq_valid),
    .enq_handle(enq_handle),
    .enq_tag(enq_tag),
    .enq_need(enq_need),
    .sb_full(sb_full),
    .clear_valid(clear_valid),
    .clear_handle(clear_handle),
    .clear_wave(clear_wave),
    .clear_all(clear_all),
    .clear_page_valid(clear_page_valid),
    .clear_page(clear_page),
    .bist_select(bist_select),
    .bist_start(top_bist_start),
    .bist_done(top_bist_done),
    .bist_fail(top_bist_fail)
  );

  las_scoreboard u_scoreboard (
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .scan_en(scan_en),
    .part_complete(part_complete),
    .owner_valid(owner_valid),
    .owner_handle(owner_handle),
    .owner_wave(owner_wave),
    .clear_valid(clear_valid),
    .clear_handle(clear_handle),
    .clear_wave(clear_wave),
    .clear_all(clear_all),
    .clear_page_valid(clear_page_valid),
    .clear_page(clear_page),
    .enq_valid(enq_valid),
    .enq_handle(enq_handle),
    .enq_tag(enq_tag),
    .enq_need(enq_need),
    .sb_full(sb_full),
    .pending_count(pending_count),
    .completion_select(completion_select),
    .completion_mask(completion_mask),
    .block(port_block),
    .launch_valid(sb_launch_valid),
    .launch_ready(sb_launch_ready),
    .launch_taken(launch_valid && launch_ready),
    .launch_handle(sb_launch_handle),
    .launch_tag(sb_launch_tag)
  );

  // launch port as the top has it, so that SCOREBOARD counts the buffer's entries
  las_launch_buffer u_launch_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .in_valid(sb_launch_valid),
    .in_ready(sb_launch_ready),
    .in_handle(sb_launch_handle),
    .in_tag(sb_launch_tag),
    .out_valid(launch_valid),
    .out_ready(launch_ready),
    .out_handle(launch_handle),
    .out_tag(launch_tag)
  );

  las_tap u_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .mbist_select(mbist_select),
    .mbist_run(mbist_run),
    .mbist_all(mbist_all),
    .mbist_status(mbist_status)
  );

  las_mbist_sched u_mbist_sched (
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .mbist_select(mbist_select),
    .mbist_run(mbist_run),
    .mbist_all(mbist_all),
    .bist_select(bist_select),
    .part_bist_start(part_bist_start),
    .part_bist_done(part_bist_done),
    .part_bist_fail(part_bist_fail),
    .top_bist_start(top_bist_start),
    .top_bist_done(top_bist_done),
    .top_bist_fail(top_bist_fail),
    .mbist_status(mbist_status)
  );

  // clocks
  bit core_clock_on = 1'b1;
  bit tck_on = 1'b1;
  bit scan_clock_on = 1'b0;

  always begin
    #CORE_LOW;
    if (core_clock_on)
      core_clk = 1'b1;
    #CORE_HIGH;
    core_clk = 1'b0;
  end

  always begin
    #REG_HALF;
    reg_clk = !reg_clk;
  end

  // the test clock is offset from the others so that no edges coincide
  initial begin
    #1234;
    forever begin
      #TCK_HALF;
      if (tck_on || jtag_tck)
        jtag_tck = !jtag_tck;
    end
  end

  always begin
    #TCK_HALF;
    if (scan_clock_on || scan_clk_phase0)
      scan_clk_phase0 = !scan_clk_phase0;
  end

  // bookkeeping
  int errors = 0;
  int core_cycle = 0;
  string test_name;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t ps: %s", test_name, $time, text);
  endtask

  task automatic expect_value(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is %h, expected %h", what, seen, wanted));
  endtask

  // partition memory-test stand-ins: done a few hundred cycles after start, with
  // optional planted fail bits
  int part_test_cycles [4] = '{300, 340, 280, 320};
  logic [31:0] part_fault = '0;
  int part_countdown [4];
  int macros_running;
  int macros_running_peak = 0;

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (!part_rst_n) begin
        part_bist_done[p] <= 1'b0;
        part_bist_fail[8 * p +: 8] <= '0;
        part_countdown[p] <= 0;
      end else if (part_bist_start[p]) begin
        part_bist_done[p] <= 1'b0;
        part_bist_fail[8 * p +: 8] <= '0;
        part_countdown[p] <= part_test_cycles[p];
      end else if (part_countdown[p] == 1) begin
        part_bist_done[p] <= 1'b1;
        part_bist_fail[8 * p +: 8] <= part_fault[8 * p +: 8];
        part_countdown[p] <= 0;
      end else if (part_countdown[p] > 1) begin
        part_countdown[p] <= part_countdown[p] - 1;
      end
    end
  end

  always_comb begin
    macros_running = 0;
    for (int p = 0; p < 4; p++) begin
      if (part_countdown[p] != 0)
        macros_running += 8;
    end
    if (u_alloc.u_page_table_test.running)
      macros_running += 1;
    if (u_alloc.u_descriptor_test.running)
      macros_running += 1;
  end

  always @(posedge clk_core) begin
    if (macros_running > macros_running_peak)
      macros_running_peak <= macros_running;
  end

  // the command slot must follow a one-cycle claim, when the read pipeline leaves the macros free
  logic claim_previous = 1'b0;
  logic claim_before_previous = 1'b0;

  always @(posedge clk_core) begin
    claim_previous <= macro_claim;
    claim_before_previous <= claim_previous;
    if (macro_claim && claim_previous)
      fail("macro_claim held for more than one cycle");
    if (u_alloc.descriptor_slot && !claim_previous)
      fail("descriptor slot without a claim in the cycle before");
    if (u_alloc.page_table_slot && !claim_before_previous)
      fail("page-table slot without a claim two cycles before");
    if (u_alloc.descriptor_slot && desc_enable)
      fail("descriptor slot met a read-port access");
  end

  // launch interface: valid holds its entry until it is taken
  logic       launch_held = 1'b0;
  logic [5:0] launch_held_handle;
  logic [5:0] launch_held_tag;
  int         launch_count = 0;
  logic [11:0] launch_log [64];

  always @(posedge clk_core) begin
    if (launch_held && !launch_valid && core_rst_n_int)
      fail("launch valid dropped before it was taken");
    if (launch_held && launch_valid && {launch_handle, launch_tag} != {launch_held_handle, launch_held_tag})
      fail("launch fields changed while waiting");
    launch_held <= launch_valid && !launch_ready;
    launch_held_handle <= launch_handle;
    launch_held_tag <= launch_tag;
    if (launch_valid && launch_ready) begin
      launch_log[launch_count % 64] <= {launch_handle, launch_tag};
      launch_count <= launch_count + 1;
    end
  end

  // memory-test scheduler with skewed control (test sched_skew): a second scheduler on
  // the bench's core clock, with its own reset, whose three control bits ({all, run,
  // select}) the bench drives directly on falling edges, so that one bit reaches the
  // scheduler's synchronizers one sampling edge before another
  logic        skew_rst_n = 1'b0;
  logic [2:0]  skew_control = '0;
  logic        skew_bist_select;
  logic [3:0]  skew_part_start;
  logic        skew_top_start;
  logic [35:0] skew_status;

  // engine stand-ins, 0 to 3 the partitions and 4 the top macros: done stays high for
  // SKEW_DONE_LAG cycles after a start is seen (left from the previous run), then falls,
  // and rises again skew_busy cycles later. They are not reset between cases, so every
  // run after the first starts on engines whose done is still high.
  localparam int SKEW_DONE_LAG = 2;
  int          skew_busy [5] = '{30, 34, 28, 32, 24};
  int          skew_count [5] = '{default: 0};
  logic [4:0]  skew_engine_done = '0;
  logic [4:0]  skew_engine_start;

  assign skew_engine_start = {skew_top_start, skew_part_start};

  las_mbist_sched u_sched_skew (
    .clk(core_clk),
    .rst_n(skew_rst_n),
    .mbist_select(skew_control[0]),
    .mbist_run(skew_control[1]),
    .mbist_all(skew_control[2]),
    .bist_select(skew_bist_select),
    .part_bist_start(skew_part_start),
    .part_bist_done(skew_engine_done[3:0]),
    .part_bist_fail(32'b0),
    .top_bist_start(skew_top_start),
    .top_bist_done(skew_engine_done[4]),
    .top_bist_fail(2'b0),
    .mbist_status(skew_status)
  );

  always @(posedge core_clk) begin
    for (int e = 0; e < 5; e++) begin
      if (skew_engine_start[e]) begin
        skew_count[e] <= SKEW_DONE_LAG + skew_busy[e];
      end else if (skew_count[e] != 0) begin
        skew_count[e] <= skew_count[e] - 1;
        if (skew_count[e] == skew_busy[e] + 1)
          skew_engine_done[e] <= 1'b0;
        if (skew_count[e] == 1)
          skew_engine_done[e] <= 1'b1;
      end
    end
  end

  // monitor, sampled on falling edges: skew_edge counts the rising edges so far; skew_rise
  // holds the edge of the first rise of the synchronized select, run and all-at-once and
  // of running (-1 before it); every start is logged with its edge
  int          skew_edge = 0;
  int          skew_rise [4] = '{default: -1};
  logic [3:0]  skew_level_previous = '0;
  int          skew_start_count = 0;
  int          skew_start_edge [4];
  logic [4:0]  skew_start_value [4];
  logic [4:0]  skew_started = '0;
  logic        skew_done_previous = 1'b0;

  always @(posedge core_clk)
    skew_edge <= skew_edge + 1;

  always @(negedge core_clk) begin
    logic [3:0] level;
    level = {skew_status[35], u_sched_skew.all_level, u_sched_skew.run_level, skew_bist_select};
    for (int i = 0; i < 4; i++) begin
      if (level[i] && !skew_level_previous[i] && skew_rise[i] < 0)
        skew_rise[i] = skew_edge;
    end
    skew_level_previous = level;
    if (skew_engine_start != '0) begin
      if (skew_start_count < 4) begin
        skew_start_edge[skew_start_count] = skew_edge;
        skew_start_value[skew_start_count] = skew_engine_start;
      end
      skew_start_count++;
      skew_started |= skew_engine_start;
      if (skew_engine_start == 5'b11100 && (skew_engine_done[1:0] != 2'b11 || skew_count[0] != 0 || skew_count[1] != 0))
        fail("second group started before partitions 0 and 1 were done");
    end
    if (skew_status[34] && !skew_done_previous) begin
      for (int e = 0; e < 5; e++) begin
        if (skew_started[e] && (skew_count[e] != 0 || !skew_engine_done[e]))
          fail($sformatf("done set while engine %0d (4 = top) was still running", e));
      end
    end
    skew_done_previous = skew_status[34];
  end

  // register port
  // one handshake on the register port, without waiting for the answer
  task automatic reg_offer(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    #1;
    while (!reg_ready) begin
      @(negedge reg_clk);
      #1;
      waited++;
      if (waited > 20000) begin
        fail($sformatf("reg_ready never rose for address %h", address));
        break;
      end
    end
    @(negedge reg_clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    int waited;
    read_value = 'x;
    reg_offer(write, address, data);
    if (!write) begin
      waited = 0;
      while (!reg_rdata_valid) begin
        @(negedge reg_clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("no read data for address %h", address));
          return;
        end
      end
      read_value = reg_rdata;
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    reg_read(address, value);
    expect_value($sformatf("register %h", address), 64'(value), 64'(wanted));
  endtask

  // commands and their results
  function automatic logic [31:0] alloc_word(input logic [7:0] base, input logic [2:0] last_wave,
                                             input logic [7:0] stages);
    return {4'd1, 9'b0, stages, last_wave, base};
  endfunction

  function automatic logic [31:0] handle_word(input logic [3:0] opcode, input logic [5:0] handle,
                                              input logic [2:0] wave);
    return {opcode, 19'b0, wave, handle};
  endfunction

  function automatic logic [31:0] enqueue_word(input logic [5:0] handle, input logic [5:0] tag,
                                               input logic [7:0] need);
    return {4'd5, 8'b0, need, tag, handle};
  endfunction

  task automatic command(input logic [31:0] word, input logic [2:0] code, input logic [5:0] handle,
                         input logic [2:0] page);
    logic [31:0] value;
    reg_write_word(COMMAND_ADDRESS, word);
    reg_read(STATUS_ADDRESS, value);
    expect_value($sformatf("status of command %h", word), 64'(value),
                 64'({16'b0, word[31:28], page, handle, code}));
  endtask

  // read-port stand-in reads of the macros, between commands
  task automatic read_descriptor(input logic [5:0] handle, output logic [27:0] value);
    @(negedge clk_core);
    desc_enable = 1'b1;
    desc_address = handle;
    @(negedge clk_core);
    desc_enable = 1'b0;
    value = desc_read_data;
  endtask

  task automatic read_page_table(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk_core);
    pt_enable = 1'b1;
    pt_address = address;
    @(negedge clk_core);
    pt_enable = 1'b0;
    value = pt_read_data;
  endtask

  task automatic complete_page(input int page);
    for (int p = 0; p < 4; p++) begin
      @(negedge clk_core);
      part_complete[8 * p + page] = 1'b1;
      @(negedge clk_core);
      part_complete = '0;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // test access port
  task automatic tck_step(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
    @(negedge jtag_tck);
  endtask

  task automatic tap_idle_from_reset();
    logic unused;
    @(negedge jtag_tck);
    for (int i = 0; i < 5; i++)
      tck_step(1'b1, 1'b0, unused);
    tck_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    @(negedge jtag_tck);
    tck_step(1'b1, 1'b0, unused);
    tck_step(1'b1, 1'b0, unused);
    tck_step(1'b0, 1'b0, unused);
    tck_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tck_step(i == 3, value[i], captured[i]);
    tck_step(1'b1, 1'b0, unused);
    tck_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    @(negedge jtag_tck);
    tck_step(1'b1, 1'b0, unused);
    tck_step(1'b0, 1'b0, unused);
    tck_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tck_step(i == length - 1, value[i], captured[i]);
    tck_step(1'b1, 1'b0, unused);
    tck_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
    expect_value("instruction capture", 64'(captured), 64'h5);
  endtask

  task automatic write_control(input logic select, input logic run, input logic all);
    logic [63:0] unused;
    tap_instruction(4'b1000);
    shift_dr(3, 64'({all, run, select}), unused);
  endtask

  task automatic read_status(output logic [35:0] value);
    logic [63:0] captured;
    tap_instruction(4'b1001);
    shift_dr(36, '0, captured);
    value = captured[35:0];
  endtask

  task automatic count_errors(input int dropped, input int zero_reads);
    @(negedge clk_core);
    for (int cycle = 0; cycle < dropped + zero_reads; cycle++) begin
      write_dropped = cycle < dropped;
      read_error = cycle >= dropped;
      @(negedge clk_core);
    end
    write_dropped = 1'b0;
    read_error = 1'b0;
  endtask

  // resets
  task automatic reset_all();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    core_cycles(20);
    jtag_trst_n = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (reg_ready);
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] value;
    test_name = "registers";
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(STATUS_ADDRESS, 32'h0);
    expect_register(PAGES_ADDRESS, 32'h0000_00FF);
    expect_register(HANDLES_LO_ADDRESS, 32'h0);
    expect_register(HANDLES_HI_ADDRESS, 32'h0);
    expect_register(SCOREBOARD_ADDRESS, 32'h0);
    expect_register(COMMAND_ADDRESS, 32'h0);
    expect_register(8'h28, 32'h0);
    expect_register(8'h01, 32'h0);
    expect_register(8'hFC, 32'h0);
    reg_write_word(SELECT_ADDRESS, 32'hFFFF_FFEA);
    expect_register(SELECT_ADDRESS, 32'h2A);
    reg_write_word(ID_ADDRESS, 32'h1234_5678);
    expect_register(ID_ADDRESS, ID_VALUE);
    reg_write_word(SELECT_ADDRESS, 32'h0);

    // error counters count, clear by field and saturate
    count_errors(3, 5);
    expect_register(ERRORS_ADDRESS, 32'h0005_0003);
    reg_write_word(ERRORS_ADDRESS, 32'hFFFE_FFFE);
    expect_register(ERRORS_ADDRESS, 32'h0005_0003);
    reg_write_word(ERRORS_ADDRESS, 32'h0000_0001);
    expect_register(ERRORS_ADDRESS, 32'h0005_0000);
    count_errors(2, 0);
    reg_write_word(ERRORS_ADDRESS, 32'h0001_0000);
    expect_register(ERRORS_ADDRESS, 32'h0000_0002);
    count_errors(0, 4);
    reg_write_word(ERRORS_ADDRESS, 32'h0001_0001);
    expect_register(ERRORS_ADDRESS, 32'h0);
    @(negedge clk_core);
    write_dropped = 1'b1;
    core_cycles(65540);
    write_dropped = 1'b0;
    expect_register(ERRORS_ADDRESS, 32'h0000_FFFF);
    reg_write_word(ERRORS_ADDRESS, 32'h1);
    reg_read(ERRORS_ADDRESS, value);
    expect_value("errors after clear", 64'(value), 64'h0);

    // events in the clearing cycle
    fork
      reg_write_word(ERRORS_ADDRESS, 32'h0001_0001);
      begin
        int waited;
        for (waited = 0; waited < 400; waited++) begin
          @(negedge clk_core);
          if (req_valid && req_write && req_addr == ERRORS_ADDRESS)
            break;
        end
        if (waited == 400)
          fail("clearing write of ERRORS not seen in the core domain");
        write_dropped = 1'b1;
        read_error = 1'b1;
        @(negedge clk_core);
        write_dropped = 1'b0;
        read_error = 1'b0;
      end
    join
    reg_read(ERRORS_ADDRESS, value);
    expect_value("errors after an event in the clearing cycle", 64'(value), 64'h0001_0001);
  endtask

  task automatic test_alloc_free();
    logic [27:0] descriptor;
    test_name = "alloc_free";
    command(alloc_word(8'h10, 3'd3, 8'hA5), OK, 6'd0, 3'd0);
    read_descriptor(6'd0, descriptor);
    expect_value("descriptor 0", 64'(descriptor), 64'({9'b0, 8'hA5, 3'd3, 8'h10}));
    command(alloc_word(8'h20, 3'd7, 8'h3C), OK, 6'd1, 3'd0);
    read_descriptor(6'd1, descriptor);
    expect_value("descriptor 1", 64'(descriptor), 64'({9'b0, 8'h3C, 3'd7, 8'h20}));
    expect_register(HANDLES_LO_ADDRESS, 32'h3);

    // free and reuse of the lowest handle
    command(handle_word(4'd2, 6'd0, 3'd0), OK, 6'd0, 3'd0);
    expect_register(HANDLES_LO_ADDRESS, 32'h2);
    command(handle_word(4'd2, 6'd0, 3'd0), BAD_HANDLE, 6'd0, 3'd0);
    command(handle_word(4'd2, 6'd40, 3'd0), BAD_HANDLE, 6'd40, 3'd0);
    command(alloc_word(8'h30, 3'd0, 8'h11), OK, 6'd0, 3'd0);

    // exhaustion
    for (int handle = 2; handle < 64; handle++)
      command(alloc_word(8'(4 * handle), 3'd1, 8'(handle)), OK, 6'(handle), 3'd0);
    expect_register(HANDLES_LO_ADDRESS, 32'hFFFF_FFFF);
    expect_register(HANDLES_HI_ADDRESS, 32'hFFFF_FFFF);
    command(alloc_word(8'h00, 3'd0, 8'h00), NO_HANDLE, 6'd0, 3'd0);
    read_descriptor(6'd63, descriptor);
    expect_value("descriptor 63", 64'(descriptor), 64'({9'b0, 8'd63, 3'd1, 8'd252}));
    command(handle_word(4'd2, 6'd37, 3'd0), OK, 6'd37, 3'd0);
    command(alloc_word(8'h44, 3'd2, 8'h01), OK, 6'd37, 3'd0);

    // illegal opcodes
    command(32'h0000_0005, ILLEGAL, 6'd5, 3'd0);
    command(32'h6000_0011, ILLEGAL, 6'd17, 3'd0);
    command(32'hF123_4567, ILLEGAL, 6'h27, 3'd0);
  endtask

  task automatic test_open_retire();
    logic [31:0] entry;
    logic [31:0] value;
    int start_cycle;
    test_name = "open_retire";

    // handle 0 has base 0x30 and one wave, handle 1 base 0x20 and eight waves
    command(handle_word(4'd3, 6'd0, 3'd1), BAD_WAVE, 6'd0, 3'd0);
    command(handle_word(4'd3, 6'd0, 3'd0), OK, 6'd0, 3'd0);
    read_page_table(8'h30, entry);
    expect_value("page-table entry 0x30", 64'(entry), 64'h8);
    command(handle_word(4'd3, 6'd0, 3'd0), BAD_WAVE, 6'd0, 3'd0);
    command(handle_word(4'd2, 6'd0, 3'd0), BAD_WAVE, 6'd0, 3'd0);
    for (int wave = 0; wave < 7; wave++) begin
      command(handle_word(4'd3, 6'd1, 3'(wave)), OK, 6'd1, 3'(wave + 1));
      read_page_table(8'(8'h20 + wave), entry);
      expect_value("page-table entry", 64'(entry), 64'(8 + wave + 1));
    end
    expect_register(PAGES_ADDRESS, 32'h0000_FF00);
    command(handle_word(4'd3, 6'd1, 3'd7), NO_PAGE, 6'd1, 3'd0);
    command(handle_word(4'd3, 6'd63, 3'd2), BAD_WAVE, 6'd63, 3'd0);
    command(handle_word(4'd3, 6'd63, 3'd1), NO_PAGE, 6'd63, 3'd0);

    // retire errors
    command(handle_word(4'd4, 6'd1, 3'd7), BAD_WAVE, 6'd1, 3'd0);
    command(handle_word(4'd2, 6'd37, 3'd0), OK, 6'd37, 3'd0);
    command(handle_word(4'd4, 6'd37, 3'd0), BAD_HANDLE, 6'd37, 3'd0);

    // retire with the drain: the write port is held until credits are back and 8 cycles have passed
    @(negedge clk_core);
    credits_full = 1'b0;
    fork
      command(handle_word(4'd4, 6'd1, 3'd3), OK, 6'd1, 3'd0);
      begin
        wait (write_block);
        start_cycle = core_cycle;
        core_cycles(2);
        if (owner_valid[4])
          fail("owner entry of the retired wave still valid");
        if (!write_block)
          fail("write_block dropped while credits were short");
        core_cycles(30);
        if (free_pages[4])
          fail("page freed before the drain ended");
        credits_full = 1'b1;
        wait (!write_block);
        if (core_cycle - start_cycle < 8)
          fail("drain shorter than 8 cycles");
      end
    join
    expect_register(PAGES_ADDRESS, 32'h0000_EF10);

    // a short drain still lasts 8 cycles
    fork
      command(handle_word(4'd4, 6'd1, 3'd0), OK, 6'd1, 3'd0);
      begin
        wait (write_block);
        start_cycle = core_cycle;
        wait (!write_block);
        if (core_cycle - start_cycle < 8)
          fail($sformatf("drain of %0d cycles", core_cycle - start_cycle));
      end
    join
    expect_register(PAGES_ADDRESS, 32'h0000_ED12);

    // reopen takes the lowest free page, and a retire leaves the page table to the next open
    command(handle_word(4'd3, 6'd1, 3'd7), OK, 6'd1, 3'd1);
    read_page_table(8'h27, entry);
    expect_value("page-table entry 0x27", 64'(entry), 64'h9);
    command(handle_word(4'd3, 6'd1, 3'd3), OK, 6'd1, 3'd4);
    reg_read(PAGES_ADDRESS, value);
    expect_value("pages after reopen", 64'(value), 64'h0000_FF00);

    // free with waves open
    command(handle_word(4'd2, 6'd1, 3'd0), BAD_WAVE, 6'd1, 3'd0);
  endtask

  task automatic test_scoreboard();
    logic [31:0] value;
    int first;
    test_name = "scoreboard";
    launch_ready = 1'b1;

    // handle 1 waves 1..7 are open on pages 2..7 and 1 (wave 7), wave 3 on page 4
    command(enqueue_word(6'd37, 6'd1, 8'h01), BAD_HANDLE, 6'd37, 3'd0);
    first = launch_count;
    command(enqueue_word(6'd1, 6'd5, 8'h02), OK, 6'd1, 3'd0);
    command(enqueue_word(6'd1, 6'd6, 8'h06), OK, 6'd1, 3'd0);
    command(enqueue_word(6'd1, 6'd7, 8'h04), OK, 6'd1, 3'd0);
    command(enqueue_word(6'd1, 6'd8, 8'h00), OK, 6'd1, 3'd0);
    core_cycles(4);
    expect_value("launches of an empty need", 64'(launch_count - first), 64'd1);
    expect_register(SCOREBOARD_ADDRESS, 32'd3);

    // wave 2 is on page 3: the entry needing only wave 2 goes first
    complete_page(3);
    core_cycles(4);
    expect_value("launches after wave 2", 64'(launch_count - first), 64'd2);
    expect_value("launch after wave 2", 64'(launch_log[(first + 1) % 64]), 64'({6'd1, 6'd7}));
    reg_write_word(SELECT_ADDRESS, 32'd1);
    expect_register(COMPLETION_ADDRESS, 32'h04);

    // wave 1 on page 2 releases the two older entries in age order
    // the second launch leaves the buffer five cycles after the last report
    complete_page(2);
    core_cycles(5);
    expect_value("launches after wave 1", 64'(launch_count - first), 64'd4);
    expect_value("third launch", 64'(launch_log[(first + 2) % 64]), 64'({6'd1, 6'd5}));
    expect_value("fourth launch", 64'(launch_log[(first + 3) % 64]), 64'({6'd1, 6'd6}));
    expect_register(COMPLETION_ADDRESS, 32'h06);
    expect_register(SCOREBOARD_ADDRESS, 32'd0);

    // a held launch stays put
    launch_ready = 1'b0;
    command(enqueue_word(6'd1, 6'd9, 8'h02), OK, 6'd1, 3'd0);
    core_cycles(10);
    if (!launch_valid || launch_tag != 6'd9)
      fail("held launch not presented");
    expect_register(SCOREBOARD_ADDRESS, 32'd1);
    launch_ready = 1'b1;
    core_cycles(3);
    expect_register(SCOREBOARD_ADDRESS, 32'd0);

    // behind a held port, waves in the launch buffer and launch register still count
    launch_ready = 1'b0;
    first = launch_count;
    for (int tag = 0; tag < 16; tag++)
      command(enqueue_word(6'd1, 6'(tag + 48), 8'h00), OK, 6'd1, 3'd0);
    if (!(u_launch_buffer.head_valid && u_launch_buffer.tail_valid && sb_launch_valid))
      fail("launch buffer and launch register not both full behind the held port");
    expect_register(SCOREBOARD_ADDRESS, 32'd16);
    command(enqueue_word(6'd1, 6'd11, 8'h00), FULL, 6'd1, 3'd0);
    launch_ready = 1'b1;
    core_cycles(30);
    expect_value("launches behind the held port", 64'(launch_count - first), 64'd16);
    for (int tag = 0; tag < 16; tag++)
      expect_value("launch order behind the held port", 64'(launch_log[(first + tag) % 64]), 64'({6'd1, 6'(tag + 48)}));
    expect_register(SCOREBOARD_ADDRESS, 32'd0);

    // retire and reopen of wave 1 clears its bit, and a consumer waits for the new wave
    command(handle_word(4'd4, 6'd1, 3'd1), OK, 6'd1, 3'd0);
    expect_register(COMPLETION_ADDRESS, 32'h04);
    first = launch_count;
    command(enqueue_word(6'd1, 6'd10, 8'h02), OK, 6'd1, 3'd0);
    command(handle_word(4'd3, 6'd1, 3'd1), OK, 6'd1, 3'd2);
    core_cycles(10);
    expect_value("launch before the reopened wave completed", 64'(launch_count - first), 64'd0);
    expect_register(COMPLETION_ADDRESS, 32'h04);
    complete_page(2);
    core_cycles(4);
    expect_value("launch after the reopened wave", 64'(launch_count - first), 64'd1);
    expect_register(COMPLETION_ADDRESS, 32'h06);

    // a younger entry in a lower slot launches after the older ones
    first = launch_count;
    command(enqueue_word(6'd1, 6'd20, 8'h08), OK, 6'd1, 3'd0);
    command(enqueue_word(6'd1, 6'd21, 8'h10), OK, 6'd1, 3'd0);
    command(enqueue_word(6'd1, 6'd22, 8'h10), OK, 6'd1, 3'd0);
    complete_page(4);
    core_cycles(4);
    command(enqueue_word(6'd1, 6'd23, 8'h10), OK, 6'd1, 3'd0);
    complete_page(5);
    core_cycles(8);
    expect_value("age-order launches", 64'(launch_count - first), 64'd4);
    for (int index = 0; index < 4; index++)
      expect_value("age order", 64'(launch_log[(first + index) % 64]), 64'({6'd1, 6'(20 + index)}));

    // sixteen pending entries fill the scoreboard
    for (int tag = 0; tag < 16; tag++)
      command(enqueue_word(6'd1, 6'(tag + 32), 8'h01), OK, 6'd1, 3'd0);
    expect_register(SCOREBOARD_ADDRESS, 32'd16);
    command(enqueue_word(6'd1, 6'd63, 8'h01), FULL, 6'd1, 3'd0);
    first = launch_count;
    command(handle_word(4'd4, 6'd0, 3'd0), OK, 6'd0, 3'd0);
    command(handle_word(4'd3, 6'd1, 3'd0), OK, 6'd1, 3'd0);
    complete_page(0);
    core_cycles(30);
    expect_value("launches of the full scoreboard", 64'(launch_count - first), 64'd16);
    for (int tag = 0; tag < 16; tag++)
      expect_value("launch order", 64'(launch_log[(first + tag) % 64]), 64'({6'd1, 6'(tag + 32)}));
    expect_register(SCOREBOARD_ADDRESS, 32'd0);
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    int responses;
    test_name = "reg_reset";

    // reg reset while the core drains a retire: the port stays closed until the core
    // has finished, and the command runs once
    @(negedge clk_core);
    credits_full = 1'b0;
    reg_offer(1'b1, COMMAND_ADDRESS, handle_word(4'd4, 6'd1, 3'd6));
    wait (write_block);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (40) begin
      @(negedge reg_clk);
      if (reg_ready)
        fail("reg_ready while the core still runs the dropped command");
    end
    credits_full = 1'b1;
    wait (reg_ready);
    expect_register(STATUS_ADDRESS, {16'b0, 4'd4, 3'd0, 6'd1, OK});
    expect_register(PAGES_ADDRESS, 32'h0000_7F80);

    // reg reset during a read: at most the one answer, and the next access works at once
    reg_offer(1'b0, ID_ADDRESS, '0);
    reg_rst_n = 1'b0;
    responses = 0;
    repeat (6) begin
      @(negedge reg_clk);
      if (reg_rdata_valid) begin
        responses++;
        if (reg_rdata != ID_VALUE)
          fail("wrong answer across a reg reset");
      end
    end
    if (responses > 1)
      fail("read answered twice");
    reg_rst_n = 1'b1;
    @(posedge reg_ready);
    expect_register(ID_ADDRESS, ID_VALUE);
    reg_read(HANDLES_LO_ADDRESS, value);
    expect_value("handles after reg reset", 64'(value), 64'hFFFF_FFFF);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    test_name = "core_reset";

    // a retire stuck in its drain is answered after a core reset, which clears the allocator
    @(negedge clk_core);
    credits_full = 1'b0;
    fork
      reg_write_word(COMMAND_ADDRESS, handle_word(4'd4, 6'd1, 3'd5));
      begin
        wait (write_block);
        core_cycles(20);
        core_rst_n = 1'b0;
        core_cycles(3);
        core_rst_n = 1'b1;
        credits_full = 1'b1;
      end
    join
    if (reg_ready !== 1'b1)
      wait (reg_ready);
    expect_register(HANDLES_LO_ADDRESS, 32'h0);
    expect_register(HANDLES_HI_ADDRESS, 32'h0);
    expect_register(PAGES_ADDRESS, 32'h0000_00FF);
    expect_register(STATUS_ADDRESS, 32'h0);
    expect_register(SCOREBOARD_ADDRESS, 32'h0);

    // a command raised just before a core reset runs at most once
    reg_offer(1'b1, COMMAND_ADDRESS, alloc_word(8'h50, 3'd0, 8'h00));
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    wait (reg_ready);
    reg_read(HANDLES_LO_ADDRESS, value);
    if (value > 32'h1)
      fail($sformatf("handles after core reset %h", value));

    // the core-side ports stay blocked four cycles past the internal reset
    core_rst_n = 1'b0;
    wait (!core_rst_n_int);
    core_rst_n = 1'b1;
    wait (core_rst_n_int);
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk_core);
      if (!port_block)
        fail("port_block low within four cycles of the internal reset");
      if (!part_rst_n && cycle > 1)
        fail("partition reset still asserted");
    end
    core_cycles(3);
    if (port_block)
      fail("port_block still high after reset");
    if (launch_valid)
      fail("launch valid after reset");
    wait (reg_ready);
    command(alloc_word(8'h60, 3'd1, 8'h00), OK, 6'd0, 3'd0);

    // a command offered as a core reset starts, before the reg side can see it, is
    // executed once after the reset
    wait (reg_ready);
    @(negedge reg_clk);
    core_rst_n = 1'b0;
    fork
      begin
        core_cycles(14);
        core_rst_n = 1'b1;
      end
      begin
        reg_offer(1'b1, COMMAND_ADDRESS, alloc_word(8'h70, 3'd1, 8'h00));
        if (core_up)
          fail("the offer did not meet the core reset");
      end
    join
    expect_register(STATUS_ADDRESS, {16'b0, 4'd1, 3'd0, 6'd0, OK});
    expect_register(HANDLES_LO_ADDRESS, 32'h1);
  endtask

  task automatic test_tap();
    logic [63:0] captured;
    logic [3:0] instruction;
    test_name = "tap";

    // IDCODE straight after a TAP reset, with tck stopped during the reset
    @(negedge jtag_tck);
    tck_on = 1'b0;
    jtag_trst_n = 1'b0;
    #20000;
    if (jtag_tdo !== 1'b0 || mbist_select !== 1'b0)
      fail("TAP outputs not reset with tck stopped");
    jtag_trst_n = 1'b1;
    tck_on = 1'b1;
    @(negedge jtag_tck);
    jtag_tms = 1'b0;
    @(negedge jtag_tck);
    shift_dr(32, 64'h0, captured);
    expect_value("IDCODE after reset", captured[31:0], 64'(IDCODE_VALUE));

    // instruction capture and IDCODE through the instruction register
    shift_ir(4'b0001, instruction);
    expect_value("instruction capture", 64'(instruction), 64'h5);
    shift_dr(40, 64'hAB_CDEF_0123, captured);
    expect_value("IDCODE then tdi", captured[39:0], {32'h23, IDCODE_VALUE});

    // bypass, for the bypass code and an unassigned one
    for (int code = 0; code < 2; code++) begin
      tap_instruction(code == 0 ? 4'b1111 : 4'b0110);
      shift_dr(16, 64'hA55A, captured);
      expect_value("bypass", captured[15:0], 64'h4AB4);
    end

    // control register reads back
    write_control(1'b0, 1'b1, 1'b1);
    tap_instruction(4'b1000);
    shift_dr(3, 64'h6, captured);
    expect_value("control readback", captured[2:0], 64'h6);
    expect_value("control outputs", 64'({mbist_all, mbist_run, mbist_select}), 64'h6);
    if (jtag_tdo !== 1'b0)
      fail("tdo high outside a shift state");

    // a TAP reset clears the control register
    jtag_trst_n = 1'b0;
    #100;
    jtag_trst_n = 1'b1;
    tap_idle_from_reset();
    tap_instruction(4'b1000);
    shift_dr(3, 64'h0, captured);
    expect_value("control after TAP reset", captured[2:0], 64'h0);
  endtask

  task automatic test_memory_test(input logic [35:0] expected_fail);
    logic [35:0] value;
    logic [31:0] register_value;
    int polls;
    int reset_cycles;
    test_name = "memory_test";

    // select: ports blocked, commands refused, other registers answer
    reg_write_word(COMMAND_ADDRESS, alloc_word(8'h70, 3'd0, 8'h00));
    reg_read(HANDLES_LO_ADDRESS, register_value);
    if (register_value == 32'h0)
      fail("no handle before the memory test");
    write_control(1'b1, 1'b0, 1'b0);
    core_cycles(10);
    if (!bist_select || !port_block)
      fail("memory test selection did not block the ports");
    @(negedge reg_clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = COMMAND_ADDRESS;
    reg_wdata = alloc_word(8'h00, 3'd0, 8'h00);
    repeat (20) begin
      #1;
      if (reg_ready)
        fail("command accepted while the memory test is selected");
      @(negedge reg_clk);
    end
    reg_valid = 1'b0;
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(HANDLES_LO_ADDRESS, register_value);

    // default schedule: never more than 18 macros at once
    macros_running_peak = 0;
    write_control(1'b1, 1'b1, 1'b0);
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (!value[34] && polls < 200);
    expect_value("status after the run", 64'(value), 64'({1'b0, 1'b1, expected_fail[33:0]}));
    if (macros_running_peak > 18)
      fail($sformatf("%0d macros ran at once", macros_running_peak));
    if (macros_running_peak < 17)
      fail($sformatf("only %0d macros ran at once", macros_running_peak));

    // all at once, after run is lowered
    write_control(1'b1, 1'b0, 1'b1);
    macros_running_peak = 0;
    write_control(1'b1, 1'b1, 1'b1);
    read_status(value);
    expect_value("running during the run", 64'(value[35:34]), 64'b10);
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (!value[34] && polls < 200);
    expect_value("status after all at once", 64'(value), 64'({1'b0, 1'b1, expected_fail[33:0]}));
    expect_value("macros at once", 64'(macros_running_peak), 64'd34);

    // deselect applies the core reset
    reset_cycles = 0;
    fork
      write_control(1'b0, 1'b0, 1'b0);
      begin
        wait (!core_rst_n_int);
        while (!core_rst_n_int) begin
          @(negedge clk_core);
          reset_cycles++;
        end
      end
    join
    if (reset_cycles < 4)
      fail($sformatf("deselect reset lasted %0d cycles", reset_cycles));
    wait (reg_ready);
    reg_read(HANDLES_LO_ADDRESS, register_value);
    expect_value("handles after memory test", 64'(register_value), 64'h0);
    command(alloc_word(8'h70, 3'd0, 8'h00), OK, 6'd0, 3'd0);

    // a TAP reset while selected deselects, which resets the core as well
    write_control(1'b1, 1'b0, 1'b0);
    core_cycles(20);
    if (!bist_select)
      fail("memory test not selected");
    reset_cycles = 0;
    fork
      begin
        @(negedge jtag_tck);
        jtag_trst_n = 1'b0;
        #100;
        jtag_trst_n = 1'b1;
      end
      begin
        repeat (40) begin
          @(negedge clk_core);
          if (!core_rst_n_int)
            reset_cycles++;
        end
      end
    join
    if (reset_cycles < 4)
      fail($sformatf("TAP reset while selected held the core reset %0d cycles", reset_cycles));
    wait (reg_ready);
    expect_register(HANDLES_LO_ADDRESS, 32'h0);
    tap_idle_from_reset();
  endtask

  task automatic test_scan_exit();
    int core_reset_cycles;
    int reg_reset_cycles;
    test_name = "scan_exit";
    reg_write_word(COMMAND_ADDRESS, alloc_word(8'h10, 3'd0, 8'h00));
    @(negedge reg_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_on = 1'b1;
    #200000;
    if (!port_block)
      fail("ports not blocked in shift");
    scan_en = 1'b0;
    scan_clock_on = 1'b0;
    #20000;
    core_reset_cycles = 0;
    reg_reset_cycles = 0;
    scan_mode = 1'b0;
    fork
      begin
        wait (!core_rst_n_int);
        while (!core_rst_n_int) begin
          @(negedge clk_core);
          core_reset_cycles++;
        end
      end
      begin
        wait (!reg_rst_n_int);
        while (!reg_rst_n_int) begin
          @(negedge clk_reg);
          reg_reset_cycles++;
        end
      end
    join
    if (core_reset_cycles < 4 || reg_reset_cycles < 4)
      fail($sformatf("reset after shift: core %0d, reg %0d cycles", core_reset_cycles, reg_reset_cycles));
    wait (reg_ready);
    expect_register(HANDLES_LO_ADDRESS, 32'h0);
    command(alloc_word(8'h10, 3'd0, 8'h00), OK, 6'd0, 3'd0);
    command(alloc_word(8'h20, 3'd0, 8'h00), OK, 6'd1, 3'd0);
    command(alloc_word(8'h30, 3'd0, 8'h00), OK, 6'd2, 3'd0);
  endtask

  // One update of the control register from `from` to `to`, with the bits set in `late`
  // changed one falling edge after the others, so that the scheduler's synchronizers
  // see them one rising edge later. The schedule expected is the one written: all at
  // once if to[2], else the default one.
  task automatic sched_skew_case(input string name, input logic [2:0] from, input logic [2:0] to,
                                 input logic [2:0] late);
    int errors_before;
    int both_seen;
    int first_changed;
    int waited;
    int expected_count;
    logic [4:0] expected [2];
    string starts;
    string schedule;
    errors_before = errors;
    test_name = {"sched_skew ", name};
    if (to[2]) begin
      schedule = "all-at-once";
      expected_count = 1;
      expected[0] = 5'b11111;
    end else begin
      schedule = "default";
      expected_count = 2;
      expected[0] = 5'b00011;
      expected[1] = 5'b11100;
    end

    // reset the scheduler with the old value applied, and let the old value settle
    @(negedge core_clk);
    skew_rst_n = 1'b0;
    skew_control = from;
    repeat (4) @(negedge core_clk);
    skew_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    if (skew_status[35:34] !== 2'b00)
      fail($sformatf("running, done are %b before the run, expected 00", skew_status[35:34]));
    skew_rise = '{default: -1};
    skew_start_count = 0;
    skew_started = '0;

    // the update, over one or two falling edges
    for (int step = 0; step < 2; step++) begin
      @(negedge core_clk);
      for (int i = 0; i < 3; i++) begin
        if (from[i] != to[i] && late[i] == step[0])
          skew_control[i] = to[i];
      end
    end

    // the run, with a generous limit, then some quiet cycles
    waited = 0;
    while (!(skew_status[34] && !skew_status[35]) && waited < 600) begin
      @(negedge core_clk);
      waited++;
    end
    repeat (20) @(negedge core_clk);

    // the skew that the scheduler saw is the one intended
    first_changed = -1;
    for (int i = 0; i < 3; i++) begin
      if (from[i] != to[i] && skew_rise[i] < 0)
        fail($sformatf("synchronized control bit %0d never rose", i));
      else if (from[i] != to[i] && late[i] == 1'b0)
        first_changed = skew_rise[i];
    end
    for (int i = 0; i < 3; i++) begin
      if (from[i] != to[i] && late[i] && skew_rise[i] != first_changed + 1)
        fail($sformatf("synchronized control bit %0d rose at edge %0d, not one edge after edge %0d",
                       i, skew_rise[i], first_changed));
    end

    // running rises once select and run are both seen
    both_seen = skew_rise[0] > skew_rise[1] ? skew_rise[0] : skew_rise[1];
    if (skew_rise[3] < 0)
      fail($sformatf("running never rose: the run was not started (select and run both seen at edge %0d)",
                     both_seen));
    else if (skew_rise[3] <= both_seen || skew_rise[3] > both_seen + 2)
      fail($sformatf("running rose at edge %0d, expected within two edges after select and run were both seen at edge %0d",
                     skew_rise[3], both_seen));

    // the schedule written, after the guard
    starts = "";
    for (int s = 0; s < skew_start_count && s < 4; s++)
      starts = {starts, $sformatf(" [edge %0d: part %b top %b]", skew_start_edge[s], skew_start_value[s][3:0],
                                  skew_start_value[s][4])};
    if (skew_start_count == 0)
      starts = " none";
    if (skew_start_count != expected_count)
      fail($sformatf("%0d starts, expected %0d (%s schedule); starts seen:%s", skew_start_count, expected_count,
                     schedule, starts));
    for (int s = 0; s < expected_count && s < skew_start_count; s++) begin
      if (skew_start_value[s] != expected[s])
        fail($sformatf("start %0d is part %b top %b, expected part %b top %b (%s schedule)", s + 1,
                       skew_start_value[s][3:0], skew_start_value[s][4], expected[s][3:0], expected[s][4],
                       schedule));
    end
    if (skew_start_count > 0 && skew_rise[3] >= 0 && skew_start_edge[0] - skew_rise[3] < 64)
      fail($sformatf("first start %0d edges after running rose, expected at least 64", skew_start_edge[0] - skew_rise[3]));

    // the run finished
    if (skew_status[35:34] !== 2'b01)
      fail($sformatf("running, done are %b %0d cycles after the update, expected 01", skew_status[35:34], waited + 20));

    $display("sched_skew case %s: %s; synchronized select, run, all rose at edges %0d, %0d, %0d (-1: no rise), running at %0d; starts:%s",
             name, errors == errors_before ? "passed" : $sformatf("FAILED (%0d errors)", errors - errors_before),
             skew_rise[0], skew_rise[1], skew_rise[2], skew_rise[3], starts);
  endtask

  task automatic test_sched_skew();
    // 000 -> 011: default schedule, whichever of select and run arrives first
    sched_skew_case("000->011 together", 3'b000, 3'b011, 3'b000);
    sched_skew_case("000->011 select one edge before run", 3'b000, 3'b011, 3'b010);
    sched_skew_case("000->011 run one edge before select (a)", 3'b000, 3'b011, 3'b001);
    // 001 -> 111: all at once, whichever of run and all-at-once arrives first
    sched_skew_case("001->111 together", 3'b001, 3'b111, 3'b000);
    sched_skew_case("001->111 all-at-once one edge before run", 3'b001, 3'b111, 3'b010);
    sched_skew_case("001->111 all-at-once one edge after run (b)", 3'b001, 3'b111, 3'b100);
    test_name = "sched_skew";
    skew_control = '0;
  endtask

  // macros' chip enables stay off in shift
  always @(posedge clk_core) begin
    if (scan_mode && (u_alloc.u_descriptor.chip_enable || u_alloc.u_page_table.chip_enable))
      fail("macro enabled in scan mode");
  end

  initial begin
    int fault_macro;
    string test;
    logic [35:0] expected_fail;
    expected_fail = '0;
    if ($value$plusargs("las_fault_macro=%d", fault_macro))
      expected_fail[fault_macro] = 1'b1;
    if ($value$plusargs("part_fault=%d", fault_macro)) begin
      part_fault[fault_macro] = 1'b1;
      expected_fail[fault_macro] = 1'b1;
    end
    if (!$value$plusargs("test=%s", test))
      test = "all";

    test_name = "reset";
    reset_all();
    if (test == "sched_skew") begin
      test_sched_skew();
    end else begin
      if (test == "all") begin
        test_registers();
        test_alloc_free();
        test_open_retire();
        test_scoreboard();
        test_reg_reset();
        test_core_reset();
        test_tap();
        test_scan_exit();
        test_sched_skew();
      end
      tap_idle_from_reset();
      test_memory_test(expected_fail);
    end
    core_cycles(10);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("BENCH FAIL watchdog at %0t ps in %s", $time, test_name);
    $finish;
  end

endmodule
