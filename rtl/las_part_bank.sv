module las_part_bank (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data,

  output logic [63:0] read_data
);

  // memory test mux
  logic        access;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;

  always_comb begin
    if (bist_select) begin
      access = bist_enable;
      ram_write = bist_write;
      ram_address = bist_address;
      ram_write_data = bist_write_data;
    end else begin
      access = read_enable || write_enable;
      ram_write = write_enable;
      ram_address = read_enable ? read_address : write_address;
      ram_write_data = write_data;
    end
  end

  // Chip enable is held off in scan mode, so shifting neither writes the macro nor draws
  // its power.
  logic chip_enable;
  logic ram_clk;

  assign chip_enable = access && !scan_mode;

  las_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  las_bank_ram u_ram (
    .clk(ram_clk),
    .chip_enable(chip_enable),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(read_data)
  );

endmodule
