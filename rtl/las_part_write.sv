module las_part_write
  import las_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              part_id,

  input  logic                    wr_valid,
  input  logic [2:0]              wr_page,
  input  logic [4:0]              wr_slot,
  input  logic                    wr_vertex_group,
  input  logic [3:0]              wr_mask,
  input  logic [255:0]            wr_data,
  input  logic                    wr_last,
  output logic [2:0]              wr_credit,
  output logic [PAGES-1:0]        wr_complete,

  input  logic [BANKS-1:0]        bank_busy,
  output logic [BANKS-1:0]        bank_write,
  output logic [BANKS-1:0][7:0]   bank_address,
  output logic [BANKS-1:0][63:0]  bank_data
);

  localparam int ENTRIES = STAGING_DEPTH;

  // staging entries
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][BANKS-1:0]    entry_pending;
  logic [ENTRIES-1:0][ENTRIES-1:0]  entry_older;
  logic [ENTRIES-1:0][3:0][63:0]    entry_data;
  logic [ENTRIES-1:0][2:0]          entry_start;
  logic [ENTRIES-1:0][2:0]          entry_page;
  logic [ENTRIES-1:0]               entry_group;
  logic [ENTRIES-1:0][1:0]          entry_offset;
  logic [ENTRIES-1:0]               entry_last;

  // incoming beat
  logic [1:0]          beat_offset;
  logic [2:0]          beat_start;
  logic [2:0]          beat_lane;
  logic [BANKS-1:0]    beat_pending;
  logic [ENTRIES-1:0]  free_entry;
  logic [ENTRIES-1:0]  allocate;

  // The lane offset r and the first bank of the beat are worked out here, so that the
  // bank cycle only rotates by the stored start.
  always_comb begin
    beat_offset = part_id - wr_slot[1:0];
    beat_start = {wr_slot[4] ^ wr_vertex_group ^ beat_offset[0], wr_slot[3:2]};
    for (int b = 0; b < BANKS; b++) begin
      beat_lane = 3'(b) - beat_start;
      beat_pending[b] = !beat_lane[2] && wr_mask[beat_lane[1:0]];
    end
  end

  // lowest free entry
  always_comb begin
    free_entry = ~entry_valid & (entry_valid + ENTRIES'(1));
    allocate = free_entry & {ENTRIES{wr_valid}};
  end

  // oldest pending word per bank
  logic [BANKS-1:0][ENTRIES-1:0]  bank_waiting;
  logic [ENTRIES-1:0][BANKS-1:0]  grant;
  logic [ENTRIES-1:0][BANKS-1:0]  remaining;
  logic [ENTRIES-1:0]             release_entry;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank_waiting[b][e] = entry_pending[e][b];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        grant[e][b] = entry_pending[e][b] && !bank_busy[b] && !(|(bank_waiting[b] & entry_older[e]));
      end
    end
  end

  // An entry holding a last beat is kept until every older entry has gone, so that its
  // release can report the wave complete.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      remaining[e] = entry_pending[e] & ~grant[e];
      release_entry[e] = entry_valid[e] && !(|remaining[e]) && (!entry_last[e] || !(|entry_older[e]));
    end
  end

  // rotator and entry select
  logic [1:0] bank_lane;

  always_comb begin
    bank_write = '0;
    bank_address = '0;
    bank_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank_lane = 2'(b) - entry_start[e][1:0];
        bank_write[b] = bank_write[b] | grant[e][b];
        bank_address[b] = bank_address[b] | ({8{grant[e][b]}} & {entry_page[e], entry_group[e], bank_lane, entry_offset[e]});
        bank_data[b] = bank_data[b] | ({64{grant[e][b]}} & entry_data[e][bank_lane]);
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pending <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e]) begin
          entry_valid[e] <= 1'b1;
          entry_pending[e] <= beat_pending;
        end else begin
          entry_valid[e] <= entry_valid[e] && !release_entry[e];
          entry_pending[e] <= remaining[e];
        end
      end
    end
  end

  // The free entry loads the pins in every cycle, so that wr_valid, which arrives late
  // from the spine, reaches only the valid and pending bits.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (free_entry[e]) begin
        entry_data[e] <= wr_data;
        entry_start[e] <= beat_start;
        entry_page[e] <= wr_page;
        entry_group[e] <= wr_vertex_group;
        entry_offset[e] <= beat_offset;
        entry_last[e] <= wr_last;
        entry_older[e] <= entry_valid & ~release_entry;
      end else begin
        entry_older[e] <= entry_older[e] & ~release_entry;
      end
    end
  end

  // credit and completion
  logic [2:0]        released_count;
  logic [PAGES-1:0]  completed;

  always_comb begin
    released_count = '0;
    completed = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      released_count = released_count + 3'(release_entry[e]);
      for (int page = 0; page < PAGES; page++) begin
        completed[page] = completed[page] | (release_entry[e] && entry_last[e] && entry_page[e] == 3'(page));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit <= '0;
      wr_complete <= '0;
    end else begin
      wr_credit <= released_count;
      wr_complete <= completed;
    end
  end

endmodule
