module las_write_port
  import las_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          wr_valid,
  output logic          wr_ready,
  input  logic [5:0]    wr_handle,
  input  logic [2:0]    wr_wave,
  input  logic [4:0]    wr_slot,
  input  logic          wr_vertex_group,
  input  logic          wr_last,
  input  logic [15:0]   wr_mask,
  input  logic [1023:0] wr_data,

  input  logic [7:0]    owner_valid,
  input  logic [47:0]   owner_handle,
  input  logic [23:0]   owner_wave,
  input  logic          block,

  output logic          part_wr_valid,
  output logic [2:0]    part_wr_page,
  output logic [4:0]    part_wr_slot,
  output logic          part_wr_vertex_group,
  output logic          part_wr_last,
  output logic [15:0]   part_wr_mask,
  output logic [1023:0] part_wr_data,
  input  logic [11:0]   part_wr_credit,

  output logic          credits_full,
  output logic          credit_starved,
  output logic          write_dropped
);

  localparam logic [2:0] DEPTH = 3'(STAGING_DEPTH);

  logic            ready;
  logic            accept;
  logic [7:0]      local_valid;
  logic [47:0]     local_handle;
  logic [23:0]     local_wave;
  logic [7:0]      page_match;
  logic            page_hit;
  logic [2:0]      page_found;

  logic            beat_valid;
  logic [2:0]      beat_page;
  logic [4:0]      beat_slot;
  logic [3:0]      beat_rotation;
  logic            beat_vertex_group;
  logic            beat_last;
  logic [15:0]     beat_mask;
  logic [1023:0]   beat_data;

  logic [3:0][2:0] credit_count;
  logic [3:0][2:0] credit_next;
  logic [3:0]      one_credit;
  logic [3:0]      two_credits;
  logic            credit_ok;
  logic [3:0]      drain_wait;
  logic [3:0][2:0] starve_count;

  // the reset term drops ready in the first cycle of an internal reset
  assign wr_ready = ready && rst_n;
  assign accept = wr_valid && wr_ready;

  // The owner table lives at the spine centre. A copy at the west end, one cycle
  // behind, keeps the compare beside the pins; an open or retire completes many
  // cycles later on the register port, and a retire drains the staged beats anyway.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= '0;
    end else begin
      local_valid <= owner_valid;
    end
  end

  always_ff @(posedge clk) begin
    local_handle <= owner_handle;
    local_wave <= owner_wave;
  end

  // owner table lookup on the pins
  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      page_match[page] = local_valid[page] && local_handle[6*page +: 6] == wr_handle && local_wave[3*page +: 3] == wr_wave;
    end
  end

  assign page_hit = |page_match;

  always_comb begin
    page_found = '0;
    for (int page = 0; page < PAGES; page++) begin
      if (page_match[page]) begin
        page_found = page_found | 3'(page);
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      beat_valid <= accept && page_hit;
      write_dropped <= accept && !page_hit;
    end
  end

  // header and lanes load every cycle and need no enable, because beat_valid qualifies them
  always_ff @(posedge clk) begin
    beat_page <= page_found;
    beat_slot <= wr_slot;
    beat_rotation <= 4'b0001 << wr_slot[1:0];
    beat_vertex_group <= wr_vertex_group;
    beat_last <= wr_last;
    beat_mask <= wr_mask;
    beat_data <= wr_data;
  end

  assign part_wr_valid = beat_valid;
  assign part_wr_page = beat_page;
  assign part_wr_slot = beat_slot;
  assign part_wr_vertex_group = beat_vertex_group;
  assign part_wr_last = beat_last;

  // lane steering
  // partition p takes lanes r, r+4, r+8, r+12 with r = (p - w) mod 4, so lane r is chosen when w mod 4 = (p - r) mod 4
  always_comb begin
    part_wr_data = '0;
    part_wr_mask = '0;
    for (int part = 0; part < 4; part++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int offset = 0; offset < 4; offset++) begin
          if (beat_rotation[(part - offset + 4) % 4]) begin
            part_wr_data[256*part + 64*lane +: 64] = part_wr_data[256*part + 64*lane +: 64] | beat_data[64*(4*lane + offset) +: 64];
            part_wr_mask[4*part + lane] = part_wr_mask[4*part + lane] | beat_mask[4*lane + offset];
          end
        end
      end
    end
  end

  // credit counters
  // the internal reset lasts at least five cycles, so the partitions, whose registered resets lag the
  // top's, have stopped returning credits before these counters leave reset
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      credit_next[part] = credit_count[part] - {2'b00, beat_valid} + part_wr_credit[3*part +: 3];
      one_credit[part] = credit_next[part] != 3'd0;
      two_credits[part] = credit_next[part] > 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < 4; part++) begin
        credit_count[part] <= DEPTH;
      end
    end else begin
      credit_count <= credit_next;
    end
  end

  always_comb begin
    credits_full = !beat_valid;
    for (int part = 0; part < 4; part++) begin
      credits_full = credits_full && credit_count[part] == DEPTH;
    end
  end

  // ready for the next cycle
  // A beat accepted now is counted as taking a credit even when it is dropped, so
  // the owner compare stays off this path; a dropped beat costs at most one cycle.
  assign credit_ok = (&two_credits) || ((&one_credit) && !accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= credit_ok && !block;
    end
  end

  // read-starvation bound
  // Counted per partition over the cycles in which it holds staged beats and
  // returns no credit, whatever the port does: a last beat whose banks reads keep
  // taking must drain even when no further beat is offered, and so must the
  // beats that a retire waits for.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      drain_wait[part] = credit_count[part] != DEPTH && part_wr_credit[3*part +: 3] == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || credit_starved) begin
      starve_count <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (drain_wait[part])
          starve_count[part] <= starve_count[part] + 3'd1;
        else
          starve_count[part] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_starved <= 1'b0;
    end else begin
      credit_starved <= 1'b0;
      for (int part = 0; part < 4; part++) begin
        if (drain_wait[part] && starve_count[part] == 3'd7 && !credit_starved)
          credit_starved <= 1'b1;
      end
    end
  end

endmodule
