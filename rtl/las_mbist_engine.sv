module las_mbist_engine #(
  parameter int MACROS = 8,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 8,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     done,
  output logic [MACROS-1:0]        fail,
  output logic                     ram_enable,
  output logic                     ram_write,
  output logic [ADDR_BITS-1:0]     ram_address,
  output logic [WIDTH-1:0]         ram_write_data,
  input  logic [MACROS*WIDTH-1:0]  ram_read_data
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = ADDR_BITS'(DEPTH - 1);

  // March C- elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                  running;
  logic [2:0]            element;
  logic                  second;
  logic                  operation_value;

  // sequencer
  logic                  single;
  logic                  descending;
  logic                  address_end;
  logic                  step;
  logic                  finish;
  logic [2:0]            next_element;
  logic                  next_second;
  logic [ADDR_BITS-1:0]  next_address;

  always_comb begin
    single = element == 3'd0 || element == LAST_ELEMENT;
    descending = element == 3'd3 || element == 3'd4;
    address_end = descending ? ram_address == '0 : ram_address == LAST_ADDRESS;
    step = single || second;
    finish = step && address_end && element == LAST_ELEMENT;
    next_element = element;
    next_second = 1'b0;
    next_address = ram_address;
    if (!step) begin
      next_second = 1'b1;
    end else if (!address_end) begin
      next_address = descending ? ram_address - 1'b1 : ram_address + 1'b1;
    end else begin
      next_element = element + 3'd1;
      next_address = (next_element == 3'd3 || next_element == 3'd4) ? LAST_ADDRESS : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start || (running && !finish);
    end
  end

  // Each operation is held in registers that drive the macros directly, and its kind is
  // derived from the next element and phase one cycle ahead.
  always_ff @(posedge clk) begin
    if (start) begin
      element <= '0;
      second <= 1'b0;
      ram_address <= '0;
      ram_write <= 1'b1;
      operation_value <= 1'b0;
    end else if (running) begin
      element <= next_element;
      second <= next_second;
      ram_address <= next_address;
      ram_write <= next_element == 3'd0 || next_second;
      operation_value <= (next_element == 3'd2 || next_element == 3'd4) ^ next_second;
    end
  end

  assign ram_enable = running;
  assign ram_write_data = {WIDTH{operation_value}};

  // compare one cycle after each read
  logic check_valid;
  logic check_value;
  logic check_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_valid <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_valid <= running && !ram_write;
      check_last <= running && finish;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= operation_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (check_last) begin
        done <= 1'b1;
      end
      for (int m = 0; m < MACROS; m++) begin
        if (check_valid && ram_read_data[m*WIDTH +: WIDTH] != {WIDTH{check_value}}) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

endmodule
