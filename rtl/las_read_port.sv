module las_read_port
  import las_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          rd_valid,
  output logic          rd_ready,
  input  logic [5:0]    rd_handle,
  input  logic [2:0]    rd_wave,
  input  logic [4:0]    rd_vertex_a,
  input  logic [4:0]    rd_vertex_b,
  input  logic [1:0]    rd_group,
  output logic          rd_resp_valid,
  output logic [1023:0] rd_resp_data,

  input  logic [7:0]    owner_valid,
  input  logic [47:0]   owner_handle,
  input  logic [23:0]   owner_wave,
  input  logic [63:0]   desc_valid,
  input  logic          block,
  input  logic          macro_claim,
  input  logic          starve_bubble,

  output logic          desc_enable,
  output logic [5:0]    desc_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]   desc_read_data,
  output logic          pt_enable,
  output logic [7:0]    pt_address,
  input  logic [31:0]   pt_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          part_rd_valid,
  output logic [2:0]    part_rd_page,
  output logic [4:0]    part_rd_vertex_a,
  output logic [4:0]    part_rd_vertex_b,
  output logic [1:0]    part_rd_group,
  // responses are timed by the top's own pipeline, so the partitions' valids are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    part_rd_resp_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1023:0] part_rd_resp_data,

  output logic          read_error
);

  logic        ready;
  logic        bubble_now;
  logic        bubble_due;
  logic        accept;
  logic [2:0]  group_a;
  logic [2:0]  group_b;
  logic [2:0]  group_distance;
  logic        conflict;

  logic        request_valid;
  logic [5:0]  request_handle;
  logic [2:0]  request_wave;
  logic [4:0]  request_vertex_a;
  logic [4:0]  request_vertex_b;
  logic [1:0]  request_group;
  logic        request_conflict;
  logic [7:0]  owner_match;
  logic [2:0]  request_page;
  logic        request_ok;

  logic        translate_valid;
  logic        translate_ok;
  logic [2:0]  translate_wave;
  logic [2:0]  translate_page;
  logic [4:0]  translate_vertex_a;
  logic [4:0]  translate_vertex_b;
  logic [1:0]  translate_group;
  logic        translate_conflict;

  logic        lookup_valid;
  logic        lookup_ok;
  logic [2:0]  lookup_page;
  logic [4:0]  lookup_vertex_a;
  logic [4:0]  lookup_vertex_b;
  logic [1:0]  lookup_group;
  logic        lookup_conflict;

  logic [2:0]  bank_valid;
  logic [2:0]  bank_ok;
  logic [2:0]  bank_conflict;
  logic [5:0]  bank_vertex_a;
  logic [5:0]  bank_vertex_b;

  logic        combine_valid;
  logic [15:0] select_a;
  logic [15:0] select_b;

  // A starvation bubble that falls in the cycle after a conflicting pair would be
  // lost, since that pair's second bank cycle takes the banks; it waits a cycle.
  assign bubble_now = (starve_bubble || bubble_due) && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_due <= 1'b0;
    end else begin
      bubble_due <= (starve_bubble || bubble_due) && !ready;
    end
  end

  // the reset term drops ready in the first cycle of an internal reset
  assign rd_ready = ready && rst_n && !macro_claim && !bubble_now;
  assign accept = rd_valid && rd_ready;

  // bank-group conflict on the pins
  assign group_a = {rd_vertex_a[4] ^ rd_vertex_a[0], rd_vertex_a[3:2]};
  assign group_b = {rd_vertex_b[4] ^ rd_vertex_b[0], rd_vertex_b[3:2]};
  assign group_distance = group_a - group_b;
  assign conflict = group_distance == 3'd7 || group_distance == 3'd0 || group_distance == 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !block && !(accept && conflict);
    end
  end

  // R1 request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    request_handle <= rd_handle;
    request_wave <= rd_wave;
    request_vertex_a <= rd_vertex_a;
    request_vertex_b <= rd_vertex_b;
    request_group <= rd_group;
    request_conflict <= conflict;
  end

  // handle and owner check; the matching owner entry gives the page, since another
  // handle's range of page-table words may overlap this one's (at most one entry matches)
  always_comb begin
    request_page = '0;
    for (int page = 0; page < PAGES; page++) begin
      owner_match[page] = owner_valid[page] && owner_handle[6*page +: 6] == request_handle && owner_wave[3*page +: 3] == request_wave;
      request_page = request_page | ({3{owner_match[page]}} & 3'(page));
    end
  end

  assign request_ok = desc_valid[request_handle] && |owner_match;

  assign desc_enable = request_valid;
  assign desc_address = request_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else begin
      read_error <= request_valid && !request_ok;
    end
  end

  // R2 descriptor read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      translate_valid <= 1'b0;
      translate_ok <= 1'b0;
    end else begin
      translate_valid <= request_valid;
      translate_ok <= request_valid && request_ok;
    end
  end

  always_ff @(posedge clk) begin
    translate_wave <= request_wave;
    translate_page <= request_page;
    translate_vertex_a <= request_vertex_a;
    translate_vertex_b <= request_vertex_b;
    translate_group <= request_group;
    translate_conflict <= request_conflict;
  end

  // the base wraps modulo 256
  assign pt_enable = translate_ok;
  assign pt_address = desc_read_data[7:0] + {5'b00000, translate_wave};

  // R3 page-table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_ok <= 1'b0;
    end else begin
      lookup_valid <= translate_valid;
      lookup_ok <= translate_ok;
    end
  end

  always_ff @(posedge clk) begin
    lookup_page <= translate_page;
    lookup_vertex_a <= translate_vertex_a;
    lookup_vertex_b <= translate_vertex_b;
    lookup_group <= translate_group;
    lookup_conflict <= translate_conflict;
  end

  assign part_rd_valid = lookup_ok;
  assign part_rd_page = lookup_page;
  assign part_rd_vertex_a = lookup_vertex_a;
  assign part_rd_vertex_b = lookup_vertex_b;
  assign part_rd_group = lookup_group;

  // R4 to R6 timing while the partitions read
  // index 0 is edge 4, 1 is edge 5 and 2 is edge 6 (used only by a conflicting pair)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_ok <= '0;
    end else begin
      bank_valid <= {bank_valid[1:0], lookup_valid};
      bank_ok <= {bank_ok[1:0], lookup_ok};
    end
  end

  always_ff @(posedge clk) begin
    bank_conflict <= {bank_conflict[1:0], lookup_conflict};
    bank_vertex_a <= {bank_vertex_a[3:0], lookup_vertex_a[1:0]};
    bank_vertex_b <= {bank_vertex_b[3:0], lookup_vertex_b[1:0]};
  end

  // combine selects
  // a conflicting pair answers one edge later; the cycle after it never holds a request, so its slot is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
      select_a <= '0;
      select_b <= '0;
    end else if (bank_valid[1] && !bank_conflict[1]) begin
      combine_valid <= 1'b1;
      for (int word = 0; word < 4; word++) begin
        for (int part = 0; part < 4; part++) begin
          select_a[4*word + part] <= bank_ok[1] && 2'(word) + bank_vertex_a[3:2] == 2'(part);
          select_b[4*word + part] <= bank_ok[1] && 2'(word) + bank_vertex_b[3:2] == 2'(part);
        end
      end
    end else if (bank_valid[2] && bank_conflict[2]) begin
      combine_valid <= 1'b1;
      for (int word = 0; word < 4; word++) begin
        for (int part = 0; part < 4; part++) begin
          select_a[4*word + part] <= bank_ok[2] && 2'(word) + bank_vertex_a[5:4] == 2'(part);
          select_b[4*word + part] <= bank_ok[2] && 2'(word) + bank_vertex_b[5:4] == 2'(part);
        end
      end
    end else begin
      combine_valid <= 1'b0;
      select_a <= '0;
      select_b <= '0;
    end
  end

  las_read_combine u_combine (
    .clk(clk),
    .rst_n(rst_n),
    .select_valid(combine_valid),
    .select_a(select_a),
    .select_b(select_b),
    .part_rd_resp_data(part_rd_resp_data),
    .rd_resp_valid(rd_resp_valid),
    .rd_resp_data(rd_resp_data)
  );

endmodule
