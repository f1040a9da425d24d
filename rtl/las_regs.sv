module las_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        req_done,
  output logic [31:0] req_rdata,

  output logic        cmd_valid,
  output logic [31:0] cmd_word,
  input  logic        cmd_done,
  input  logic [15:0] status,

  input  logic        write_dropped,
  input  logic        read_error,

  input  logic [7:0]  free_pages,
  input  logic [7:0]  owner_valid,
  input  logic [63:0] desc_valid,
  input  logic [4:0]  pending_count,
  output logic [5:0]  completion_select,
  input  logic [7:0]  completion_mask
);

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

  logic        command_pending;
  logic        clear_errors;
  logic        clear_dropped;
  logic        clear_zero_reads;
  logic [15:0] dropped_count;
  logic [15:0] zero_read_count;
  logic [31:0] read_value;

  assign clear_errors = req_valid && req_write && req_addr == ERRORS_ADDRESS;
  // write one to clear, by field: data bit 0 clears [15:0], bit 16 clears [31:16]
  assign clear_dropped = clear_errors && req_wdata[0];
  assign clear_zero_reads = clear_errors && req_wdata[16];

  // read mux
  always_comb begin
    case (req_addr)
      ID_ADDRESS:         read_value = ID_VALUE;
      STATUS_ADDRESS:     read_value = {16'b0, status};
      ERRORS_ADDRESS:     read_value = {zero_read_count, dropped_count};
      PAGES_ADDRESS:      read_value = {16'b0, owner_valid, free_pages};
      HANDLES_LO_ADDRESS: read_value = desc_valid[31:0];
      HANDLES_HI_ADDRESS: read_value = desc_valid[63:32];
      SCOREBOARD_ADDRESS: read_value = {27'b0, pending_count};
      SELECT_ADDRESS:     read_value = {26'b0, completion_select};
      COMPLETION_ADDRESS: read_value = {24'b0, completion_mask};
      default:            read_value = '0;
    endcase
  end

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_done <= 1'b0;
      cmd_valid <= 1'b0;
      command_pending <= 1'b0;
    end else begin
      req_done <= 1'b0;
      cmd_valid <= 1'b0;
      if (req_valid && req_write && req_addr == COMMAND_ADDRESS) begin
        cmd_valid <= 1'b1;
        command_pending <= 1'b1;
      end else if (req_valid) begin
        req_done <= 1'b1;
      end
      if (command_pending && cmd_done) begin
        command_pending <= 1'b0;
        req_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_write && req_addr == COMMAND_ADDRESS)
      cmd_word <= req_wdata;
  end

  always_ff @(posedge clk) begin
    if (req_valid)
      req_rdata <= req_write ? 32'b0 : read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      completion_select <= '0;
    else if (req_valid && req_write && req_addr == SELECT_ADDRESS)
      completion_select <= req_wdata[5:0];
  end

  // error counters saturate, and an event in the clearing cycle is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (clear_dropped) begin
      dropped_count <= {15'b0, write_dropped};
    end else if (write_dropped && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_read_count <= '0;
    end else if (clear_zero_reads) begin
      zero_read_count <= {15'b0, read_error};
    end else if (read_error && zero_read_count != 16'hFFFF) begin
      zero_read_count <= zero_read_count + 16'd1;
    end
  end

endmodule
