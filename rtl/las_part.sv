module las_part
  import las_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_clk,
  input  logic [1:0]             part_id,

  input  logic                   wr_valid,
  input  logic [2:0]             wr_page,
  input  logic [4:0]             wr_slot,
  input  logic                   wr_vertex_group,
  input  logic [3:0]             wr_mask,
  input  logic [255:0]           wr_data,
  input  logic                   wr_last,
  output logic [2:0]             wr_credit,
  output logic [7:0]             wr_complete,

  input  logic                   rd_valid,
  input  logic [2:0]             rd_page,
  input  logic [4:0]             rd_vertex_a,
  input  logic [4:0]             rd_vertex_b,
  input  logic [1:0]             rd_group,
  output logic                   rd_resp_valid,
  output logic [255:0]           rd_resp_data,

  input  logic                   bist_select,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [7:0]             bist_fail,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // partition clock
  logic part_clk;

  las_clock_mux u_clock_mux (
    .clk_func(core_clk),
    .clk_test(scan_clk),
    .select_test(scan_mode),
    .clk_out(part_clk)
  );

  // reset copy
  logic reset_n;

  always_ff @(posedge part_clk) begin
    reset_n <= core_rst_n;
  end

  // memory test inputs
  logic bist_select_q;
  logic bist_start_q;

  always_ff @(posedge part_clk) begin
    if (!reset_n) begin
      bist_select_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bist_select_q <= bist_select;
      bist_start_q <= bist_start;
    end
  end

  // bank ports
  logic [BANKS-1:0]        read_enable;
  logic [BANKS-1:0]        read_claim;
  logic [BANKS-1:0][7:0]   read_address;
  logic [BANKS-1:0]        write_enable;
  logic [BANKS-1:0][7:0]   write_address;
  logic [BANKS-1:0][63:0]  write_data;
  logic [BANKS-1:0][63:0]  read_data;
  logic [BANKS-1:0]        bank_busy;

  // Staged words also wait while the memory test owns the banks, so that a beat that
  // arrives against the rules is delayed rather than lost.
  assign bank_busy = read_claim | {BANKS{bist_select_q}};

  las_part_write u_write (
    .clk(part_clk),
    .rst_n(reset_n),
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
    .bank_busy(bank_busy),
    .bank_write(write_enable),
    .bank_address(write_address),
    .bank_data(write_data)
  );

  las_part_read u_read (
    .clk(part_clk),
    .rst_n(reset_n),
    .rd_valid(rd_valid),
    .rd_page(rd_page),
    .rd_vertex_a(rd_vertex_a),
    .rd_vertex_b(rd_vertex_b),
    .rd_group(rd_group),
    .rd_resp_valid(rd_resp_valid),
    .rd_resp_data(rd_resp_data),
    .bank_read(read_enable),
    .bank_claim(read_claim),
    .bank_address(read_address),
    .bank_data(read_data)
  );

  // memory test
  logic        bist_enable;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;

  las_mbist_engine #(
    .MACROS(BANKS),
    .WIDTH(64),
    .ADDR_BITS(8),
    .DEPTH(256)
  ) u_mbist (
    .clk(part_clk),
    .rst_n(reset_n),
    .start(bist_start_q),
    .done(bist_done),
    .fail(bist_fail),
    .ram_enable(bist_enable),
    .ram_write(bist_write),
    .ram_address(bist_address),
    .ram_write_data(bist_write_data),
    .ram_read_data(read_data)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    las_part_bank u_bank (
      .clk(part_clk),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .read_enable(read_enable[b]),
      .read_address(read_address[b]),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_data(write_data[b]),
      .bist_select(bist_select_q),
      .bist_enable(bist_enable),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data),
      .read_data(read_data[b])
    );
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
