module las_part_read
  import las_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    rd_valid,
  input  logic [2:0]              rd_page,
  input  logic [4:0]              rd_vertex_a,
  input  logic [4:0]              rd_vertex_b,
  input  logic [1:0]              rd_group,
  output logic                    rd_resp_valid,
  output logic [255:0]            rd_resp_data,

  output logic [BANKS-1:0]        bank_read,
  output logic [BANKS-1:0]        bank_claim,
  output logic [BANKS-1:0][7:0]   bank_address,
  input  logic [BANKS-1:0][63:0]  bank_data
);

  // command register
  logic        command_valid;
  logic [2:0]  command_page;
  logic [4:0]  command_vertex_a;
  logic [4:0]  command_vertex_b;
  logic [1:0]  command_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      command_page <= rd_page;
      command_vertex_a <= rd_vertex_a;
      command_vertex_b <= rd_vertex_b;
      command_group <= rd_group;
    end
  end

  // lower banks of both vertices
  logic [2:0]        group_a;
  logic [2:0]        group_b;
  logic [2:0]        group_distance;
  logic              conflict;
  logic [2:0]        bank_a;
  logic [2:0]        bank_b;
  logic [BANKS-1:0]  select_a_low;
  logic [BANKS-1:0]  select_a_high;
  logic [BANKS-1:0]  select_b_low;
  logic [BANKS-1:0]  select_b_high;
  logic [BANKS-1:0]  banks_a;
  logic [BANKS-1:0]  banks_b;

  always_comb begin
    group_a = {command_vertex_a[4] ^ command_vertex_a[0], command_vertex_a[3:2]};
    group_b = {command_vertex_b[4] ^ command_vertex_b[0], command_vertex_b[3:2]};
    group_distance = group_a - group_b;
    conflict = group_distance == 3'd7 || group_distance == 3'd0 || group_distance == 3'd1;
    bank_a = group_a + {command_group, 1'b0};
    bank_b = group_b + {command_group, 1'b0};
    select_a_low = BANKS'(1) << bank_a;
    select_a_high = BANKS'(1) << (bank_a + 3'd1);
    select_b_low = BANKS'(1) << bank_b;
    select_b_high = BANKS'(1) << (bank_b + 3'd1);
    banks_a = select_a_low | select_a_high;
    banks_b = select_b_low | select_b_high;
  end

  // second bank cycle of a conflicting pair
  logic              second_valid;
  logic [BANKS-1:0]  second_banks;
  logic [7:0]        second_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= command_valid && conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      second_banks <= banks_b;
      second_row <= {command_page, command_vertex_b};
    end
  end

  // The write path is kept off both vertices' banks in the first cycle of a conflicting
  // pair, which costs at most one bank for a cycle but takes the conflict check out of
  // the staged-write grant.
  always_comb begin
    bank_claim = ({BANKS{command_valid}} & (banks_a | banks_b)) | ({BANKS{second_valid}} & second_banks);
  end

  // bank addresses
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (second_valid) begin
        bank_read[b] = second_banks[b];
        bank_address[b] = second_row;
      end else begin
        bank_read[b] = command_valid && (banks_a[b] || (banks_b[b] && !conflict));
        bank_address[b] = banks_a[b] ? {command_page, command_vertex_a} : {command_page, command_vertex_b};
      end
    end
  end

  // The B selects are loaded with every command and held through the second bank cycle
  // of a conflicting pair, which never carries a new command.
  logic              capture_a;
  logic              capture_b;
  logic [BANKS-1:0]  pick_a_low;
  logic [BANKS-1:0]  pick_a_high;
  logic [BANKS-1:0]  pick_b_low;
  logic [BANKS-1:0]  pick_b_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_a <= 1'b0;
      capture_b <= 1'b0;
    end else begin
      capture_a <= command_valid;
      capture_b <= (command_valid && !conflict) || second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      pick_a_low <= select_a_low;
      pick_a_high <= select_a_high;
      pick_b_low <= select_b_low;
      pick_b_high <= select_b_high;
    end
  end

  // unrotator
  logic [63:0] word_a_low;
  logic [63:0] word_a_high;
  logic [63:0] word_b_low;
  logic [63:0] word_b_high;

  always_comb begin
    word_a_low = '0;
    word_a_high = '0;
    word_b_low = '0;
    word_b_high = '0;
    for (int b = 0; b < BANKS; b++) begin
      word_a_low = word_a_low | ({64{pick_a_low[b]}} & bank_data[b]);
      word_a_high = word_a_high | ({64{pick_a_high[b]}} & bank_data[b]);
      word_b_low = word_b_low | ({64{pick_b_low[b]}} & bank_data[b]);
      word_b_high = word_b_high | ({64{pick_b_high[b]}} & bank_data[b]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_resp_valid <= 1'b0;
    end else begin
      rd_resp_valid <= capture_b;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_a) begin
      rd_resp_data[127:0] <= {word_a_high, word_a_low};
    end
    if (capture_b) begin
      rd_resp_data[255:128] <= {word_b_high, word_b_low};
    end
  end

endmodule
