module las_alloc
  import las_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cmd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cmd_done,
  output logic [15:0] status,

  output logic [7:0]  owner_valid,
  output logic [47:0] owner_handle,
  output logic [23:0] owner_wave,
  output logic [63:0] desc_valid,
  output logic [7:0]  free_pages,

  output logic        macro_claim,
  input  logic        desc_enable,
  input  logic [5:0]  desc_address,
  output logic [27:0] desc_read_data,
  input  logic        pt_enable,
  input  logic [7:0]  pt_address,
  output logic [31:0] pt_read_data,

  input  logic        credits_full,
  output logic        write_block,

  output logic        enq_valid,
  output logic [5:0]  enq_handle,
  output logic [5:0]  enq_tag,
  output logic [7:0]  enq_need,
  input  logic        sb_full,

  output logic        clear_valid,
  output logic [5:0]  clear_handle,
  output logic [2:0]  clear_wave,
  output logic        clear_all,
  output logic        clear_page_valid,
  output logic [2:0]  clear_page,

  input  logic        bist_select,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail
);

  localparam logic [3:0] OPCODE_ALLOC   = 4'd1;
  localparam logic [3:0] OPCODE_FREE    = 4'd2;
  localparam logic [3:0] OPCODE_OPEN    = 4'd3;
  localparam logic [3:0] OPCODE_RETIRE  = 4'd4;
  localparam logic [3:0] OPCODE_ENQUEUE = 4'd5;

  localparam logic [2:0] RESULT_OK         = 3'd0;
  localparam logic [2:0] RESULT_NO_HANDLE  = 3'd1;
  localparam logic [2:0] RESULT_NO_PAGE    = 3'd2;
  localparam logic [2:0] RESULT_BAD_HANDLE = 3'd3;
  localparam logic [2:0] RESULT_BAD_WAVE   = 3'd4;
  localparam logic [2:0] RESULT_FULL       = 3'd5;
  localparam logic [2:0] RESULT_ILLEGAL    = 3'd6;

  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    CLAIM,
    CLAIMED,
    SLOT_DESCRIPTOR,
    SLOT_PAGE_TABLE,
    APPLY,
    DRAIN,
    FINISH
  } command_state_t;

  command_state_t state;

  // command fields
  logic [3:0] opcode;
  logic [5:0] handle;
  logic [2:0] wave;

  assign opcode = cmd_word[31:28];
  assign handle = cmd_word[5:0];
  assign wave = cmd_word[8:6];

  // lookups on the flags
  logic       handle_valid;
  logic [7:0] handle_match;
  logic [7:0] wave_match;
  logic       wave_open;
  logic [2:0] open_page;
  logic       handle_free;
  logic [5:0] lowest_handle;
  logic       page_free;
  logic [2:0] lowest_page;

  assign handle_valid = desc_valid[handle];

  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      handle_match[page] = owner_valid[page] && owner_handle[6 * page +: 6] == handle;
      wave_match[page] = handle_match[page] && owner_wave[3 * page +: 3] == wave;
    end
  end

  assign wave_open = |wave_match;

  always_comb begin
    open_page = '0;
    for (int page = PAGES - 1; page >= 0; page--) begin
      if (wave_match[page])
        open_page = 3'(page);
    end
  end

  always_comb begin
    handle_free = 1'b0;
    lowest_handle = '0;
    for (int index = HANDLES - 1; index >= 0; index--) begin
      if (!desc_valid[index]) begin
        handle_free = 1'b1;
        lowest_handle = 6'(index);
      end
    end
  end

  always_comb begin
    page_free = 1'b0;
    lowest_page = '0;
    for (int page = PAGES - 1; page >= 0; page--) begin
      if (free_pages[page]) begin
        page_free = 1'b1;
        lowest_page = 3'(page);
      end
    end
  end

  // command engine
  logic [2:0] result_code;
  logic [5:0] result_handle;
  logic [2:0] result_page;
  logic       no_page;
  logic       open_allowed;
  logic [3:0] drain_count;
  logic       retire_clear;
  logic       open_write;
  logic       wave_in_range;
  logic       table_write;

  // the descriptor comes straight from the macro in the page-table slot
  assign wave_in_range = wave <= desc_read_data[10:8];
  assign table_write = state == SLOT_PAGE_TABLE && opcode == OPCODE_OPEN && wave_in_range && !no_page;

  assign retire_clear = state == CHECK && opcode == OPCODE_RETIRE && handle_valid && wave_open;
  assign open_write = state == FINISH && opcode == OPCODE_OPEN && open_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      macro_claim <= 1'b0;
      write_block <= 1'b0;
      cmd_done <= 1'b0;
      enq_valid <= 1'b0;
      clear_valid <= 1'b0;
      clear_page_valid <= 1'b0;
      status <= '0;
      open_allowed <= 1'b0;
      drain_count <= '0;
    end else begin
      macro_claim <= 1'b0;
      cmd_done <= 1'b0;
      enq_valid <= 1'b0;
      clear_valid <= 1'b0;
      clear_page_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_valid)
            state <= CHECK;
        end

        CHECK: begin
          result_code <= RESULT_OK;
          result_handle <= handle;
          result_page <= '0;
          no_page <= !page_free;
          open_allowed <= 1'b0;
          drain_count <= '0;
          state <= FINISH;
          case (opcode)
            OPCODE_ALLOC: begin
              result_handle <= lowest_handle;
              if (!handle_free)
                result_code <= RESULT_NO_HANDLE;
              else
                state <= CLAIM;
            end
            OPCODE_FREE: begin
              if (!handle_valid)
                result_code <= RESULT_BAD_HANDLE;
              else if (|handle_match)
                result_code <= RESULT_BAD_WAVE;
            end
            OPCODE_OPEN: begin
              if (!handle_valid)
                result_code <= RESULT_BAD_HANDLE;
              else if (wave_open)
                result_code <= RESULT_BAD_WAVE;
              else
                state <= CLAIM;
            end
            OPCODE_RETIRE: begin
              if (!handle_valid) begin
                result_code <= RESULT_BAD_HANDLE;
              end else if (!wave_open) begin
                result_code <= RESULT_BAD_WAVE;
              end else begin
                clear_valid <= 1'b1;
                write_block <= 1'b1;
                state <= DRAIN;
              end
            end
            OPCODE_ENQUEUE: begin
              if (!handle_valid) begin
                result_code <= RESULT_BAD_HANDLE;
              end else if (sb_full) begin
                result_code <= RESULT_FULL;
              end else begin
                enq_valid <= 1'b1;
              end
            end
            default: begin
              result_code <= RESULT_ILLEGAL;
            end
          endcase
        end

        // a command waits for the macros while they belong to the memory test
        CLAIM: begin
          if (!bist_select) begin
            macro_claim <= 1'b1;
            state <= CLAIMED;
          end
        end

        // the read port leaves the descriptor macro free in the cycle after the claim
        CLAIMED: begin
          state <= SLOT_DESCRIPTOR;
        end

        SLOT_DESCRIPTOR: begin
          state <= opcode == OPCODE_OPEN ? SLOT_PAGE_TABLE : APPLY;
        end

        SLOT_PAGE_TABLE: begin
          result_page <= lowest_page;
          open_allowed <= wave_in_range && !no_page;
          if (!wave_in_range)
            result_code <= RESULT_BAD_WAVE;
          else if (no_page)
            result_code <= RESULT_NO_PAGE;
          state <= APPLY;
        end

        // the scoreboard clears the page's reports one cycle before the owner entry appears
        APPLY: begin
          if (open_allowed) begin
            clear_valid <= 1'b1;
            clear_page_valid <= 1'b1;
          end
          if (opcode == OPCODE_ALLOC)
            clear_valid <= 1'b1;
          state <= FINISH;
        end

        DRAIN: begin
          if (drain_count != 4'(DRAIN_CYCLES))
            drain_count <= drain_count + 4'd1;
          else if (credits_full) begin
            write_block <= 1'b0;
            state <= FINISH;
          end
        end

        default: begin
          status <= {opcode, result_page, result_handle, result_code};
          cmd_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      enq_handle <= handle;
      enq_tag <= cmd_word[11:6];
      enq_need <= cmd_word[19:12];
      clear_handle <= opcode == OPCODE_ALLOC ? lowest_handle : handle;
      clear_wave <= wave;
      clear_all <= opcode == OPCODE_ALLOC;
      clear_page <= opcode == OPCODE_RETIRE ? open_page : lowest_page;
    end
  end

  // descriptor-valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= '0;
    end else if (state == FINISH && result_code == RESULT_OK) begin
      if (opcode == OPCODE_ALLOC)
        desc_valid[result_handle] <= 1'b1;
      if (opcode == OPCODE_FREE)
        desc_valid[result_handle] <= 1'b0;
    end
  end

  // free-page list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pages <= '1;
    end else begin
      if (open_write)
        free_pages[result_page] <= 1'b0;
      if (state == DRAIN && drain_count == 4'(DRAIN_CYCLES) && credits_full)
        free_pages[clear_page] <= 1'b1;
    end
  end

  // owner table, one clock gate per page
  for (genvar page = 0; page < PAGES; page++) begin : g_owner
    logic owner_write;
    logic owner_clock;

    assign owner_write = !rst_n
                      || (open_write && result_page == 3'(page))
                      || (retire_clear && open_page == 3'(page));

    las_clock_gate u_owner_gate (
      .clk(clk),
      .enable(owner_write),
      .test_enable(scan_en),
      .gated_clk(owner_clock)
    );

    logic       entry_valid;
    logic [5:0] entry_handle;
    logic [2:0] entry_wave;

    always_ff @(posedge owner_clock) begin
      if (!rst_n)
        entry_valid <= 1'b0;
      else
        entry_valid <= open_write && result_page == 3'(page);
    end

    always_ff @(posedge owner_clock) begin
      if (open_write && result_page == 3'(page)) begin
        entry_handle <= handle;
        entry_wave <= wave;
      end
    end

    assign owner_valid[page] = entry_valid;
    assign owner_handle[6 * page +: 6] = entry_handle;
    assign owner_wave[3 * page +: 3] = entry_wave;
  end

  // macro slots
  logic        descriptor_slot;
  logic        page_table_slot;
  logic        descriptor_chip_enable;
  logic        descriptor_write;
  logic [5:0]  descriptor_address;
  logic [27:0] descriptor_write_data;
  logic        page_table_chip_enable;
  logic        page_table_write;
  logic [7:0]  page_table_address;
  logic [31:0] page_table_write_data;

  assign descriptor_slot = state == SLOT_DESCRIPTOR;
  assign page_table_slot = state == SLOT_PAGE_TABLE;

  // memory test engines
  logic        descriptor_test_enable;
  logic        descriptor_test_write;
  logic [5:0]  descriptor_test_address;
  logic [27:0] descriptor_test_data;
  logic        descriptor_test_done;
  logic        descriptor_test_fail;
  logic        page_table_test_enable;
  logic        page_table_test_write;
  logic [7:0]  page_table_test_address;
  logic [31:0] page_table_test_data;
  logic        page_table_test_done;
  logic        page_table_test_fail;

  las_mbist_engine #(
    .MACROS(1),
    .WIDTH(28),
    .ADDR_BITS(6),
    .DEPTH(64)
  ) u_descriptor_test (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .done(descriptor_test_done),
    .fail(descriptor_test_fail),
    .ram_enable(descriptor_test_enable),
    .ram_write(descriptor_test_write),
    .ram_address(descriptor_test_address),
    .ram_write_data(descriptor_test_data),
    .ram_read_data(desc_read_data)
  );

  las_mbist_engine #(
    .MACROS(1),
    .WIDTH(32),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_page_table_test (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .done(page_table_test_done),
    .fail(page_table_test_fail),
    .ram_enable(page_table_test_enable),
    .ram_write(page_table_test_write),
    .ram_address(page_table_test_address),
    .ram_write_data(page_table_test_data),
    .ram_read_data(pt_read_data)
  );

  assign bist_done = descriptor_test_done && page_table_test_done;
  assign bist_fail = {descriptor_test_fail, page_table_test_fail};

  // The command slot takes the macro pins first, then the memory test, then the
  // read pipeline. Chip enables are held off in scan mode.
  always_comb begin
    if (descriptor_slot) begin
      descriptor_chip_enable = 1'b1;
      descriptor_write = opcode == OPCODE_ALLOC;
      descriptor_address = result_handle;
      descriptor_write_data = {9'b0, cmd_word[18:0]};
    end else if (bist_select) begin
      descriptor_chip_enable = descriptor_test_enable;
      descriptor_write = descriptor_test_write;
      descriptor_address = descriptor_test_address;
      descriptor_write_data = descriptor_test_data;
    end else begin
      descriptor_chip_enable = desc_enable;
      descriptor_write = 1'b0;
      descriptor_address = desc_address;
      descriptor_write_data = {9'b0, cmd_word[18:0]};
    end
  end

  always_comb begin
    if (page_table_slot) begin
      page_table_chip_enable = table_write;
      page_table_write = 1'b1;
      page_table_address = desc_read_data[7:0] + {5'b0, wave};
      page_table_write_data = {28'b0, 1'b1, lowest_page};
    end else if (bist_select) begin
      page_table_chip_enable = page_table_test_enable;
      page_table_write = page_table_test_write;
      page_table_address = page_table_test_address;
      page_table_write_data = page_table_test_data;
    end else begin
      page_table_chip_enable = pt_enable;
      page_table_write = 1'b0;
      page_table_address = pt_address;
      page_table_write_data = {28'b0, 1'b1, lowest_page};
    end
  end

  las_descriptor_ram u_descriptor (
    .clk(clk),
    .chip_enable(descriptor_chip_enable && !scan_mode),
    .write_enable(descriptor_write),
    .address(descriptor_address),
    .write_data(descriptor_write_data),
    .read_data(desc_read_data)
  );

  las_page_table_ram u_page_table (
    .clk(clk),
    .chip_enable(page_table_chip_enable && !scan_mode),
    .write_enable(page_table_write),
    .address(page_table_address),
    .write_data(page_table_write_data),
    .read_data(pt_read_data)
  );

endmodule
