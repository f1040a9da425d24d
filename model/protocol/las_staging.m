-- one firing of the edge rule is one core_clk edge
const
  PARTITIONS: 2;
  BANKS: 4;
  LANES: 2;
  STAGING_DEPTH: 2;
  PAGES: 2;
  ADDRESSES: 2;
  BEATS: 2;
  READ_DELAY: 4;
  STALL_LIMIT: 8;
  RETIRE_WAIT: 8;
  -- longest wait of the oldest entry, in edges
  WAIT_BOUND: 26;

  -- false: pages are opened, written, retired and reused, and any pair of
  -- banks may be read at any edge
  -- true: one page takes beats without end, and reads pass the read pipeline
  -- with conflicting pairs and the bubble
  STARVATION_RUN: false;

  -- fault switches, all false in the checked model
  FAULT_NO_READ_BUBBLE: false;
  FAULT_BUBBLE_ON_CREDITS_ONLY: false;
  FAULT_BUBBLE_MERGES_WITH_CONFLICT: false;
  FAULT_LAST_FREED_EARLY: false;
  FAULT_YOUNGEST_FIRST: false;
  FAULT_SHORT_RETIRE_WAIT: false;

  WRITE_CHOICES: (STARVATION_RUN ? 2 * ADDRESSES : 2 * PAGES * ADDRESSES);
  PATTERNS: BANKS;
  COMMANDS: (STARVATION_RUN ? 0 : 2 * PAGES);

type
  partition_t: 0..PARTITIONS-1;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  page_t: 0..PAGES-1;
  address_t: 0..ADDRESSES-1;
  entry_index_t: 0..STAGING_DEPTH-1;
  credit_t: 0..STAGING_DEPTH;
  schedule_index_t: 1..READ_DELAY+1;
  wait_t: 0..WAIT_BOUND+1;

  page_state_t: enum { page_free, page_open, page_draining };

  entry_t: record
    valid: boolean;
    page: page_t;
    address: address_t;
    last: boolean;
    stale: boolean;
    pending: array [lane_t] of boolean;
    youngest: array [lane_t] of boolean;
  end;

  beat_t: record
    valid: boolean;
    page: page_t;
    address: address_t;
    last: boolean;
    stale: boolean;
    enable: array [partition_t] of array [lane_t] of boolean;
  end;

var
  -- top write port
  credits: array [partition_t] of credit_t;
  wr_ready: boolean;
  port: beat_t;

  -- top allocator and completion
  page_state: array [page_t] of page_state_t;
  beats_sent: array [page_t] of 0..BEATS;
  report: array [page_t] of array [partition_t] of boolean;
  retiring: boolean;
  retire_page: page_t;
  retire_timer: 0..RETIRE_WAIT;
  old_read_edges: 0..READ_DELAY+1;

  -- top read port
  rd_ready: boolean;
  schedule: array [schedule_index_t] of boolean;
  stall_count: array [partition_t] of 0..STALL_LIMIT;
  bubble_pending: boolean;

  -- partitions
  staging: array [partition_t] of array [entry_index_t] of entry_t;
  credit_out: array [partition_t] of credit_t;
  report_out: array [partition_t] of array [page_t] of boolean;

  -- reference: edges that partition 0's oldest entry has waited as the oldest
  oldest_wait: wait_t;

function bank_of(p: partition_t; address: address_t; lane: lane_t): bank_t;
begin
  return (address + lane + 2 * p) % BANKS;
end;

-- a read holds two neighbouring banks, half of them as at full size
function pattern_covers(pattern: 0..PATTERNS; b: bank_t): boolean;
begin
  return pattern > 0 & (b = pattern - 1 | b = pattern % BANKS);
end;

function has_pending(e: entry_t): boolean;
begin
  return e.valid & exists l: lane_t do e.pending[l] end;
end;

function entries(p: partition_t): credit_t;
var count: credit_t;
begin
  count := 0;
  for i: entry_index_t do
    if staging[p][i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

function page_landed(page: page_t): boolean;
begin
  return (!port.valid | port.page != page)
       & forall p: partition_t do
           forall i: entry_index_t do
             !(has_pending(staging[p][i]) & staging[p][i].page = page)
           end
         end;
end;

-- a younger write of the same word is still on its way to the bank
function younger_pending(p: partition_t; i: entry_index_t; l: lane_t): boolean;
begin
  return (port.valid & port.enable[p][l]
          & port.page = staging[p][i].page & port.address = staging[p][i].address)
       | exists j: entry_index_t do
           j > i & staging[p][j].valid & staging[p][j].pending[l]
           & staging[p][j].page = staging[p][i].page
           & staging[p][j].address = staging[p][i].address
         end;
end;

startstate "reset"
begin
  for p: partition_t do
    credits[p] := STAGING_DEPTH;
    credit_out[p] := 0;
    stall_count[p] := 0;
    for i: entry_index_t do
      clear_entry(staging[p][i]);
    end;
    for page: page_t do
      report_out[p][page] := false;
    end;
  end;
  wr_ready := true;
  clear_beat(port);

  for page: page_t do
    page_state[page] := page_free;
    beats_sent[page] := 0;
    for p: partition_t do
      report[page][p] := false;
    end;
  end;
  if STARVATION_RUN then
    page_state[0] := page_open;
  end;
  retiring := false;
  undefine retire_page;
  retire_timer := 0;
  old_read_edges := 0;

  rd_ready := true;
  for s: schedule_index_t do
    schedule[s] := false;
  end;
  bubble_pending := false;
  oldest_wait := 0;
end;

-- write: 0 idle, else the page, address and, in the protocol run, whether
-- partition 1 has all lanes masked, or, in the starvation run, the last flag
-- read: 0 idle, 1 pair without conflict, 2 conflicting pair (starvation run)
-- pattern: the banks that this edge's bank read occupies, 0 for none
-- command: 0 none, else retire or open of one page (protocol run)
ruleset write: 0..WRITE_CHOICES; read: 0..2; pattern: 0..PATTERNS; command: 0..COMMANDS do
  rule "core_clk edge"
    (write = 0
     | (wr_ready
        & (STARVATION_RUN
           | (page_state[(write - 1) % PAGES] = page_open
              & beats_sent[(write - 1) % PAGES] < BEATS))))
    & (read = 0 | (STARVATION_RUN & rd_ready))
    & (!STARVATION_RUN | (schedule[1] = (pattern > 0)))
    & (command = 0
       | (!retiring
          & (command <= PAGES -> page_state[command - 1] = page_open)
          & (command > PAGES -> page_state[command - PAGES - 1] = page_free)))
  ==>
  var done: array [bank_t] of boolean;
  var freed: credit_t;
  var freed_count: array [partition_t] of credit_t;
  var older_left: boolean;
  var keep: array [entry_index_t] of boolean;
  var next: array [entry_index_t] of entry_t;
  var count: credit_t;
  var next_report_out: array [partition_t] of array [page_t] of boolean;
  var beat: beat_t;
  var retire_now: boolean;
  var trigger: boolean;
  var effective: boolean;
  var starved: boolean;
  var taken: boolean;
  begin
    for p: partition_t do
      for page: page_t do
        next_report_out[p][page] := false;
      end;

      -- drain, one word per bank that no read holds, oldest entry first
      for b: bank_t do
        done[b] := pattern_covers(pattern, b);
      end;
      for k: entry_index_t do
        alias i: (FAULT_YOUNGEST_FIRST ? STAGING_DEPTH - 1 - k : k) do
        alias e: staging[p][i] do
          if e.valid then
            for l: lane_t do
              if e.pending[l] & !done[bank_of(p, e.address, l)] then
                done[bank_of(p, e.address, l)] := true;
                e.pending[l] := false;
                if page_state[e.page] = page_free then
                  error "staged word written into a free page";
                end;
                if page_state[e.page] = page_open & e.stale then
                  error "beat of a retired wave written into a reopened page";
                end;
                if !STARVATION_RUN & !e.youngest[l] & !younger_pending(p, i, l) then
                  error "older write landed after a younger write of the same word";
                end;
              end;
            end;
          end;
        end;
        end;
      end;

      -- free entries whose words are all written; an entry holding a last
      -- beat waits for every older entry
      freed := 0;
      older_left := false;
      for i: entry_index_t do
        alias e: staging[p][i] do
          keep[i] := e.valid;
          if e.valid & !has_pending(e) then
            if FAULT_LAST_FREED_EARLY | !e.last | !older_left then
              keep[i] := false;
              freed := freed + 1;
              if e.last & !STARVATION_RUN then
                if next_report_out[p][e.page] then
                  error "two completion reports for one page in one cycle";
                end;
                next_report_out[p][e.page] := true;
              end;
            end;
          end;
          if keep[i] then
            older_left := true;
          end;
        end;
      end;

      count := 0;
      for i: entry_index_t do
        clear_entry(next[i]);
      end;
      for i: entry_index_t do
        if keep[i] then
          next[count] := staging[p][i];
          count := count + 1;
        end;
      end;

      -- entry from the port register
      if port.valid then
        if count = STAGING_DEPTH then
          error "beat arrived without a free staging entry";
        end;
        next[count].valid := true;
        next[count].page := port.page;
        next[count].address := port.address;
        next[count].last := port.last;
        next[count].stale := port.stale;
        for l: lane_t do
          next[count].pending[l] := port.enable[p][l];
          next[count].youngest[l] := port.enable[p][l] & !STARVATION_RUN;
        end;
      end;
      if p = 0 & STARVATION_RUN then
        if keep[0] & has_pending(next[0]) then
          if oldest_wait <= WAIT_BOUND then
            oldest_wait := oldest_wait + 1;
          end;
        else
          oldest_wait := 0;
        end;
      end;
      staging[p] := next;
      freed_count[p] := freed;
    end;

    -- completion reports registered at the last edge
    for p: partition_t do
      for page: page_t do
        if report_out[p][page] then
          switch page_state[page]
          case page_free:
            error "completion report for a free page";
          case page_draining:
          case page_open:
            if beats_sent[page] < BEATS then
              error "completion report before the wave's last beat";
            end;
            report[page][p] := true;
            if forall q: partition_t do report[page][q] end & !page_landed(page) then
              error "completion set before the wave's data landed";
            end;
          end;
        end;
      end;
    end;
    report_out := next_report_out;

    -- retire wait, then the page returns to the free list
    if old_read_edges > 0 then
      old_read_edges := old_read_edges - 1;
    end;
    if retiring
       & retire_timer >= (FAULT_SHORT_RETIRE_WAIT ? 4 : RETIRE_WAIT)
       & forall p: partition_t do credits[p] = STAGING_DEPTH end then
      if old_read_edges > 0 then
        error "page freed before a read accepted ahead of its retire reached the banks";
      end;
      page_state[retire_page] := page_free;
      retiring := false;
      undefine retire_page;
      retire_timer := 0;
    elsif retiring & retire_timer < RETIRE_WAIT then
      retire_timer := retire_timer + 1;
    end;

    -- write port: the beat taken at this edge reaches the partitions at the next
    taken := write > 0;
    if taken then
      beat.valid := true;
      beat.stale := false;
      if STARVATION_RUN then
        beat.page := 0;
        beat.address := (write - 1) % ADDRESSES;
        beat.last := write > ADDRESSES;
      else
        beat.page := (write - 1) % PAGES;
        beat.address := ((write - 1) / PAGES) % ADDRESSES;
        beat.last := beats_sent[beat.page] = BEATS - 1;
        beats_sent[beat.page] := beats_sent[beat.page] + 1;
      end;
      for p: partition_t do
        for l: lane_t do
          beat.enable[p][l] := STARVATION_RUN | p = 0 | write <= PAGES * ADDRESSES;
          if beat.enable[p][l] & !STARVATION_RUN then
            for i: entry_index_t do
              alias e: staging[p][i] do
                if e.valid & e.page = beat.page & e.address = beat.address then
                  e.youngest[l] := false;
                end;
              end;
            end;
          end;
        end;
      end;
      port := beat;
    else
      clear_beat(port);
    end;

    -- register port command
    retire_now := false;
    if command > 0 & command <= PAGES then
      alias page: command - 1 do
        retire_now := true;
        page_state[page] := page_draining;
        retiring := true;
        retire_page := page;
        retire_timer := 1;
        beats_sent[page] := 0;
        for p: partition_t do
          report[page][p] := false;
          for i: entry_index_t do
            if staging[p][i].valid & staging[p][i].page = page then
              staging[p][i].stale := true;
            end;
          end;
        end;
        if port.valid & port.page = page then
          port.stale := true;
        end;
        -- a conflicting pair taken at this edge reads the banks last
        old_read_edges := READ_DELAY + 1;
      end;
    elsif command > PAGES then
      alias page: command - PAGES - 1 do
        page_state[page] := page_open;
        beats_sent[page] := 0;
        for p: partition_t do
          report[page][p] := false;
          if next_report_out[p][page] then
            error "completion report in flight at the open of its page";
          end;
        end;
      end;
    end;

    -- credits and stall counts
    trigger := false;
    for p: partition_t do
      if FAULT_BUBBLE_ON_CREDITS_ONLY then
        starved := p = 0 & exists q: partition_t do credits[q] = 0 end;
      else
        starved := credits[p] < STAGING_DEPTH & credit_out[p] = 0;
      end;
      if !STARVATION_RUN | !starved then
        stall_count[p] := 0;
      elsif stall_count[p] = STALL_LIMIT - 1 then
        stall_count[p] := 0;
        trigger := !FAULT_NO_READ_BUBBLE;
      else
        stall_count[p] := stall_count[p] + 1;
      end;
      credits[p] := credits[p] + credit_out[p] - (taken ? 1 : 0);
      credit_out[p] := freed_count[p];
    end;

    -- read port
    if STARVATION_RUN then
      effective := bubble_pending & !rd_ready & !schedule[READ_DELAY + 1];
      for s: schedule_index_t do
        if s <= READ_DELAY then
          schedule[s] := schedule[s + 1];
        else
          schedule[s] := false;
        end;
      end;
      if read > 0 then
        if schedule[READ_DELAY] then
          error "read taken while the banks of its cycle are held";
        end;
        schedule[READ_DELAY] := true;
        schedule[READ_DELAY + 1] := read = 2;
      end;

      -- the bubble must be a cycle whose bank slot is empty
      if FAULT_BUBBLE_MERGES_WITH_CONFLICT then
        rd_ready := read != 2 & !trigger;
      else
        bubble_pending := (bubble_pending & !effective) | trigger;
        rd_ready := read != 2 & !bubble_pending;
      end;
    end;

    wr_ready := !retiring & forall p: partition_t do credits[p] > 0 end;
  end;
end;

-- properties

invariant "credits match staged entries"
  forall p: partition_t do
    credits[p] + entries(p) + credit_out[p] + (port.valid ? 1 : 0) = STAGING_DEPTH
  end;

invariant "the oldest staged entry reaches its banks within the bound"
  oldest_wait <= WAIT_BOUND;

invariant "a complete open page holds its youngest writes"
  forall page: page_t do
    (page_state[page] = page_open & forall p: partition_t do report[page][p] end)
    -> page_landed(page)
  end;
