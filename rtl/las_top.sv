module las_top
  import las_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [5:0]             wr_handle,
  input  logic [2:0]             wr_wave,
  input  logic [4:0]             wr_slot,
  input  logic                   wr_vertex_group,
  input  logic                   wr_last,
  input  logic [15:0]            wr_mask,
  input  logic [1023:0]          wr_data,

  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [5:0]             rd_handle,
  input  logic [2:0]             rd_wave,
  input  logic [4:0]             rd_vertex_a,
  input  logic [4:0]             rd_vertex_b,
  input  logic [1:0]             rd_group,
  output logic                   rd_resp_valid,
  output logic [1023:0]          rd_resp_data,
  output logic                   rd_launch_valid,
  input  logic                   rd_launch_ready,
  output logic [5:0]             rd_launch_handle,
  output logic [5:0]             rd_launch_tag,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_valid,
  output logic                   reg_ready,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_rdata_valid,
  output logic [31:0]            reg_rdata,

  input  logic                   jtag_tck,
  input  logic                   jtag_tms,
  input  logic                   jtag_tdi,
  input  logic                   jtag_trst_n,
  output logic                   jtag_tdo,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic                   scan_clk_phase0,
  input  logic                   scan_clk_phase1,
  input  logic                   scan_clk_phase2,
  input  logic                   scan_clk_phase3,
  // the top's own scan inputs are connected when the flow stitches its chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic            clk_core;
  logic            clk_reg;
  logic            core_rst_n_int;
  logic            reg_rst_n_int;
  logic            part_rst_n;
  logic            launch_valid;
  logic            launch_ready;
  logic [5:0]      launch_handle;
  logic [5:0]      launch_tag;
  logic            core_up;
  logic            port_block;
  logic            bist_select;

  logic [7:0]      owner_valid;
  logic [47:0]     owner_handle;
  logic [23:0]     owner_wave;
  logic [63:0]     desc_valid;
  logic [7:0]      free_pages;

  logic            write_block;
  logic            write_hold;
  logic            credits_full;
  logic            credit_starved;
  logic            write_dropped;
  logic            part_wr_valid;
  logic [2:0]      part_wr_page;
  logic [4:0]      part_wr_slot;
  logic            part_wr_vertex_group;
  logic            part_wr_last;
  logic [15:0]     part_wr_mask;
  logic [1023:0]   part_wr_data;
  logic [11:0]     part_wr_credit;
  logic [31:0]     part_wr_complete;

  logic            macro_claim;
  logic            desc_enable;
  logic [5:0]      desc_address;
  logic [27:0]     desc_read_data;
  logic            pt_enable;
  logic [7:0]      pt_address;
  logic [31:0]     pt_read_data;
  logic            read_error;
  logic            part_rd_valid;
  logic [2:0]      part_rd_page;
  logic [4:0]      part_rd_vertex_a;
  logic [4:0]      part_rd_vertex_b;
  logic [1:0]      part_rd_group;
  logic [3:0]      part_rd_resp_valid;
  logic [1023:0]   part_rd_resp_data;

  logic            req_valid;
  logic            req_write;
  logic [7:0]      req_addr;
  logic [31:0]     req_wdata;
  logic            req_done;
  logic [31:0]     req_rdata;
  logic            cmd_valid;
  logic [31:0]     cmd_word;
  logic            cmd_done;
  logic [15:0]     status;

  logic            enq_valid;
  logic [5:0]      enq_handle;
  logic [5:0]      enq_tag;
  logic [7:0]      enq_need;
  logic            sb_full;
  logic [4:0]      pending_count;
  logic            clear_valid;
  logic [5:0]      clear_handle;
  logic [2:0]      clear_wave;
  logic            clear_all;
  logic            clear_page_valid;
  logic [2:0]      clear_page;
  logic [5:0]      completion_select;
  logic [7:0]      completion_mask;

  logic            mbist_select;
  logic            mbist_run;
  logic            mbist_all;
  logic [35:0]     mbist_status;
  logic [3:0]      part_bist_start;
  logic [3:0]      part_bist_done;
  logic [31:0]     part_bist_fail;
  logic            top_bist_start;
  logic            top_bist_done;
  logic [1:0]      top_bist_fail;

  // clocks and resets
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

  // write port
  assign write_hold = port_block || write_block;

  las_write_port u_write_port (
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_handle(wr_handle),
    .wr_wave(wr_wave),
    .wr_slot(wr_slot),
    .wr_vertex_group(wr_vertex_group),
    .wr_last(wr_last),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .owner_valid(owner_valid),
    .owner_handle(owner_handle),
    .owner_wave(owner_wave),
    .block(write_hold),
    .part_wr_valid(part_wr_valid),
    .part_wr_page(part_wr_page),
    .part_wr_slot(part_wr_slot),
    .part_wr_vertex_group(part_wr_vertex_group),
    .part_wr_last(part_wr_last),
    .part_wr_mask(part_wr_mask),
    .part_wr_data(part_wr_data),
    .part_wr_credit(part_wr_credit),
    .credits_full(credits_full),
    .credit_starved(credit_starved),
    .write_dropped(write_dropped)
  );

  // read port
  las_read_port u_read_port (
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_handle(rd_handle),
    .rd_wave(rd_wave),
    .rd_vertex_a(rd_vertex_a),
    .rd_vertex_b(rd_vertex_b),
    .rd_group(rd_group),
    .rd_resp_valid(rd_resp_valid),
    .rd_resp_data(rd_resp_data),
    .owner_valid(owner_valid),
    .owner_handle(owner_handle),
    .owner_wave(owner_wave),
    .desc_valid(desc_valid),
    .block(port_block),
    .macro_claim(macro_claim),
    .starve_bubble(credit_starved),
    .desc_enable(desc_enable),
    .desc_address(desc_address),
    .desc_read_data(desc_read_data),
    .pt_enable(pt_enable),
    .pt_address(pt_address),
    .pt_read_data(pt_read_data),
    .part_rd_valid(part_rd_valid),
    .part_rd_page(part_rd_page),
    .part_rd_vertex_a(part_rd_vertex_a),
    .part_rd_vertex_b(part_rd_vertex_b),
    .part_rd_group(part_rd_group),
    .part_rd_resp_valid(part_rd_resp_valid),
    .part_rd_resp_data(part_rd_resp_data),
    .read_error(read_error)
  );

  // handle allocator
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

  // launch scoreboard
  las_scoreboard u_scoreboard (
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .scan_en(scan_en),
    .part_complete(part_wr_complete),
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
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_taken(rd_launch_valid && rd_launch_ready),
    .launch_handle(launch_handle),
    .launch_tag(launch_tag)
  );

  // launch port at the east end
  las_launch_buffer u_launch_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n_int),
    .in_valid(launch_valid),
    .in_ready(launch_ready),
    .in_handle(launch_handle),
    .in_tag(launch_tag),
    .out_valid(rd_launch_valid),
    .out_ready(rd_launch_ready),
    .out_handle(rd_launch_handle),
    .out_tag(rd_launch_tag)
  );

  // register port and core-side registers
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

  // test access port and memory test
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

  // partitions
  las_part u_part0 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n),
    .scan_clk(scan_clk_phase0),
    .part_id(2'd0),
    .wr_valid(part_wr_valid),
    .wr_page(part_wr_page),
    .wr_slot(part_wr_slot),
    .wr_vertex_group(part_wr_vertex_group),
    .wr_mask(part_wr_mask[3:0]),
    .wr_data(part_wr_data[255:0]),
    .wr_last(part_wr_last),
    .wr_credit(part_wr_credit[2:0]),
    .wr_complete(part_wr_complete[7:0]),
    .rd_valid(part_rd_valid),
    .rd_page(part_rd_page),
    .rd_vertex_a(part_rd_vertex_a),
    .rd_vertex_b(part_rd_vertex_b),
    .rd_group(part_rd_group),
    .rd_resp_valid(part_rd_resp_valid[0]),
    .rd_resp_data(part_rd_resp_data[255:0]),
    .bist_select(bist_select),
    .bist_start(part_bist_start[0]),
    .bist_done(part_bist_done[0]),
    .bist_fail(part_bist_fail[7:0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS +: PART_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS +: PART_CHAINS])
  );

  las_part u_part1 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n),
    .scan_clk(scan_clk_phase1),
    .part_id(2'd1),
    .wr_valid(part_wr_valid),
    .wr_page(part_wr_page),
    .wr_slot(part_wr_slot),
    .wr_vertex_group(part_wr_vertex_group),
    .wr_mask(part_wr_mask[7:4]),
    .wr_data(part_wr_data[511:256]),
    .wr_last(part_wr_last),
    .wr_credit(part_wr_credit[5:3]),
    .wr_complete(part_wr_complete[15:8]),
    .rd_valid(part_rd_valid),
    .rd_page(part_rd_page),
    .rd_vertex_a(part_rd_vertex_a),
    .rd_vertex_b(part_rd_vertex_b),
    .rd_group(part_rd_group),
    .rd_resp_valid(part_rd_resp_valid[1]),
    .rd_resp_data(part_rd_resp_data[511:256]),
    .bist_select(bist_select),
    .bist_start(part_bist_start[1]),
    .bist_done(part_bist_done[1]),
    .bist_fail(part_bist_fail[15:8]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + PART_CHAINS +: PART_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + PART_CHAINS +: PART_CHAINS])
  );

  las_part u_part2 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n),
    .scan_clk(scan_clk_phase2),
    .part_id(2'd2),
    .wr_valid(part_wr_valid),
    .wr_page(part_wr_page),
    .wr_slot(part_wr_slot),
    .wr_vertex_group(part_wr_vertex_group),
    .wr_mask(part_wr_mask[11:8]),
    .wr_data(part_wr_data[767:512]),
    .wr_last(part_wr_last),
    .wr_credit(part_wr_credit[8:6]),
    .wr_complete(part_wr_complete[23:16]),
    .rd_valid(part_rd_valid),
    .rd_page(part_rd_page),
    .rd_vertex_a(part_rd_vertex_a),
    .rd_vertex_b(part_rd_vertex_b),
    .rd_group(part_rd_group),
    .rd_resp_valid(part_rd_resp_valid[2]),
    .rd_resp_data(part_rd_resp_data[767:512]),
    .bist_select(bist_select),
    .bist_start(part_bist_start[2]),
    .bist_done(part_bist_done[2]),
    .bist_fail(part_bist_fail[23:16]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 2*PART_CHAINS +: PART_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 2*PART_CHAINS +: PART_CHAINS])
  );

  las_part u_part3 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n),
    .scan_clk(scan_clk_phase3),
    .part_id(2'd3),
    .wr_valid(part_wr_valid),
    .wr_page(part_wr_page),
    .wr_slot(part_wr_slot),
    .wr_vertex_group(part_wr_vertex_group),
    .wr_mask(part_wr_mask[15:12]),
    .wr_data(part_wr_data[1023:768]),
    .wr_last(part_wr_last),
    .wr_credit(part_wr_credit[11:9]),
    .wr_complete(part_wr_complete[31:24]),
    .rd_valid(part_rd_valid),
    .rd_page(part_rd_page),
    .rd_vertex_a(part_rd_vertex_a),
    .rd_vertex_b(part_rd_vertex_b),
    .rd_group(part_rd_group),
    .rd_resp_valid(part_rd_resp_valid[3]),
    .rd_resp_data(part_rd_resp_data[1023:768]),
    .bist_select(bist_select),
    .bist_start(part_bist_start[3]),
    .bist_done(part_bist_done[3]),
    .bist_fail(part_bist_fail[31:24]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 3*PART_CHAINS +: PART_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 3*PART_CHAINS +: PART_CHAINS])
  );

  // the top's own chains are stitched by the flow, which also gates each output with scan_mode
  assign scan_out[TOP_CHAINS-1:0] = '0;


endmodule
