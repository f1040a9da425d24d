module las_read_combine (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          select_valid,
  input  logic [15:0]   select_a,
  input  logic [15:0]   select_b,
  input  logic [1023:0] part_rd_resp_data,

  output logic          rd_resp_valid,
  output logic [1023:0] rd_resp_data
);

  logic          combine_valid;
  logic          output_valid;
  logic [1023:0] combine_data;
  logic [1023:0] combine_next;

  // four-way combine
  // word i of a vertex comes from partition (i + v) mod 4, its low word for i < 4 and its high word above;
  // the selects are all zero outside a response and for a read answered with zeros
  always_comb begin
    combine_next = '0;
    for (int word = 0; word < 8; word++) begin
      for (int part = 0; part < 4; part++) begin
        if (select_a[4*(word % 4) + part]) begin
          combine_next[64*word +: 64] = combine_next[64*word +: 64] | part_rd_resp_data[256*part + 64*(word / 4) +: 64];
        end
        if (select_b[4*(word % 4) + part]) begin
          combine_next[512 + 64*word +: 64] = combine_next[512 + 64*word +: 64] | part_rd_resp_data[256*part + 128 + 64*(word / 4) +: 64];
        end
      end
    end
  end

  // R7 combine and R8 output registers
  // both load every cycle, so the data is zero between responses and needs no enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      combine_valid <= select_valid;
      output_valid <= combine_valid;
    end
  end

  // After shift mode the registers hold scan fill until the reset acts, so
  // the reset flop also masks the valid output.
  assign rd_resp_valid = output_valid && rst_n;

  always_ff @(posedge clk) begin
    combine_data <= combine_next;
    rd_resp_data <= combine_data;
  end

endmodule
