module las_scoreboard
  import las_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] part_complete,

  input  logic [7:0]  owner_valid,
  input  logic [47:0] owner_handle,
  input  logic [23:0] owner_wave,

  // Completion is kept per page and read through the owner table, so a wave's bit
  // disappears with its owner entry and needs no separate wave or handle clear.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clear_valid,
  input  logic [5:0]  clear_handle,
  input  logic [2:0]  clear_wave,
  input  logic        clear_all,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        clear_page_valid,
  input  logic [2:0]  clear_page,

  input  logic        enq_valid,
  input  logic [5:0]  enq_handle,
  input  logic [5:0]  enq_tag,
  input  logic [7:0]  enq_need,
  output logic        sb_full,
  output logic [4:0]  pending_count,

  input  logic [5:0]  completion_select,
  output logic [7:0]  completion_mask,

  input  logic        block,
  output logic        launch_valid,
  input  logic        launch_ready,
  input  logic        launch_taken,
  output logic [5:0]  launch_handle,
  output logic [5:0]  launch_tag
);

  localparam int SLOTS = 16;

  // partition reports per page
  logic [7:0] page_complete;

  for (genvar page = 0; page < PAGES; page++) begin : g_page
    logic       report_clear;
    logic [3:0] report_pulse;
    logic       report_clock;

    assign report_clear = clear_page_valid && clear_page == 3'(page);

    for (genvar part = 0; part < 4; part++) begin : g_part
      assign report_pulse[part] = part_complete[8 * part + page];
    end

    las_clock_gate u_report_gate (
      .clk(clk),
      .enable(!rst_n || report_clear || |report_pulse),
      .test_enable(scan_en),
      .gated_clk(report_clock)
    );

    // an open clears the reports of its page before any beat of the new wave can drain
    logic [3:0] report;

    always_ff @(posedge report_clock) begin
      if (!rst_n || report_clear)
        report <= '0;
      else
        report <= report | report_pulse;
    end

    assign page_complete[page] = &report;
  end

  // completed waves by page
  logic [7:0] page_done [PAGES];

  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      for (int index = 0; index < WAVES; index++) begin
        page_done[page][index] = owner_valid[page]
                              && page_complete[page]
                              && owner_wave[3 * page +: 3] == 3'(index);
      end
    end
  end

  // completion mask of the selected handle
  always_comb begin
    completion_mask = '0;
    for (int page = 0; page < PAGES; page++) begin
      if (owner_handle[6 * page +: 6] == completion_select)
        completion_mask = completion_mask | page_done[page];
    end
  end

  // pending entries
  logic             entry_valid [SLOTS];
  logic [5:0]       entry_handle [SLOTS];
  logic [5:0]       entry_tag [SLOTS];
  logic [SLOTS-1:0] entry_ready;
  logic [SLOTS-1:0] ready_registered;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] entry_pick;
  logic [SLOTS-1:0] entry_free;
  logic [SLOTS-1:0] enqueue_slot;
  logic             launch_load;
  logic [PAGES-1:0] enqueue_owns;

  // lowest free slot
  always_comb begin
    enqueue_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      entry_free[slot] = !entry_valid[slot];
    end
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (entry_free[slot]) begin
        enqueue_slot = '0;
        enqueue_slot[slot] = enq_valid;
      end
    end
  end

  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      if (clear_page_valid && clear_page == 3'(page))
        enqueue_owns[page] = enq_handle == clear_handle;
      else
        enqueue_owns[page] = enq_handle == owner_handle[6 * page +: 6];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic             slot_write;
    logic             slot_clock;
    logic             fields_clock;
    logic [7:0]       slot_completion;
    logic [PAGES-1:0] slot_column;

    assign slot_write = !rst_n || enqueue_slot[slot] || (launch_load && entry_pick[slot]) || clear_page_valid;

    las_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    logic             valid;
    logic [5:0]       handle;
    logic [5:0]       tag;
    logic [7:0]       need;
    logic [PAGES-1:0] owns;

    always_ff @(posedge slot_clock) begin
      if (!rst_n)
        valid <= 1'b0;
      else if (enqueue_slot[slot])
        valid <= 1'b1;
      else if (launch_load && entry_pick[slot])
        valid <= 1'b0;
    end

    // the entry's fields are written only on enqueue, through their own gate
    las_clock_gate u_fields_gate (
      .clk(clk),
      .enable(enqueue_slot[slot]),
      .test_enable(scan_en),
      .gated_clk(fields_clock)
    );

    always_ff @(posedge fields_clock) begin
      handle <= enq_handle;
      tag <= enq_tag;
      need <= enq_need;
    end

    // ownership of each page by the entry's handle, refreshed when a page is opened
    always_comb begin
      slot_column = owns;
      for (int page = 0; page < PAGES; page++) begin
        if (clear_page_valid && clear_page == 3'(page))
          slot_column[page] = handle == clear_handle;
      end
    end

    always_ff @(posedge slot_clock) begin
      if (enqueue_slot[slot])
        owns <= enqueue_owns;
      else
        owns <= slot_column;
    end

    always_comb begin
      slot_completion = '0;
      for (int page = 0; page < PAGES; page++) begin
        if (owns[page])
          slot_completion = slot_completion | page_done[page];
      end
    end

    assign entry_valid[slot] = valid;
    assign entry_handle[slot] = handle;
    assign entry_tag[slot] = tag;
    assign entry_ready[slot] = valid && (need & ~slot_completion) == 8'b0;
  end

  // older_than[i][j], for i < j, is set when slot i was filled before slot j
  logic [SLOTS-1:0] older_than [SLOTS];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (enqueue_slot[slot]) begin
        for (int other = 0; other < SLOTS; other++) begin
          if (other < slot)
            older_than[other][slot] <= 1'b1;
          if (other > slot)
            older_than[slot][other] <= 1'b0;
        end
      end
    end
  end

  // Readiness is registered to split the completion check from the age selection. An
  // entry leaves the candidates with its valid bit, so it cannot be picked twice.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_registered <= '0;
    else
      ready_registered <= entry_ready;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      candidate[slot] = ready_registered[slot] && entry_valid[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry_pick[slot] = candidate[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot && candidate[other] && older_than[other][slot])
          entry_pick[slot] = 1'b0;
        if (other > slot && candidate[other] && !older_than[slot][other])
          entry_pick[slot] = 1'b0;
      end
    end
  end

  // launch register
  assign launch_load = !block && |candidate && (!launch_valid || launch_ready);

  always_ff @(posedge clk) begin
    if (!rst_n)
      launch_valid <= 1'b0;
    else if (launch_load)
      launch_valid <= 1'b1;
    else if (launch_ready)
      launch_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (launch_load) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (entry_pick[slot]) begin
          launch_handle <= entry_handle[slot];
          launch_tag <= entry_tag[slot];
        end
      end
    end
  end

  // pending waves, counted until the launch port takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else if (enq_valid && !launch_taken) begin
      pending_count <= pending_count + 5'd1;
    end else if (!enq_valid && launch_taken) begin
      pending_count <= pending_count - 5'd1;
    end
  end

  assign sb_full = pending_count == 5'd16;

endmodule
