const
  PARTITIONS: 2;
  PAGES: 2;
  HANDLES: 1;
  WAVES: 2;
  WORDS: 2;
  BEATS: 2;
  STAGING_DEPTH: 2;
  SCOREBOARD_DEPTH: 2;
  READS_IN_FLIGHT: 1;

  -- false in the run with two handles, which would not finish in time
  CHECK_PROGRESS: true;

  -- fault switches, all false in the checked model
  FAULT_KEEP_COMPLETE_ON_RETIRE: false;
  FAULT_RETIRE_WITHOUT_DRAIN: false;
  FAULT_RETIRE_IGNORES_READS: false;
  FAULT_RETIRE_IGNORES_REPORTS: false;
  FAULT_OPEN_KEEPS_REPORTS: false;
  FAULT_RETIRE_WITH_PENDING_CONSUMER: false;
  FAULT_NO_PAGE_RESERVE: false;

type
  partition_t: scalarset(PARTITIONS);
  page_t: scalarset(PAGES);
  handle_t: scalarset(HANDLES);
  wave_t: 0..WAVES-1;
  word_t: 0..WORDS-1;
  beat_t: 0..BEATS-1;
  sent_t: 0..BEATS;
  mask_t: 1..(1 << WAVES) - 1;
  entry_index_t: 0..STAGING_DEPTH-1;
  credit_t: 0..STAGING_DEPTH;
  read_index_t: 0..READS_IN_FLIGHT-1;
  scoreboard_index_t: 0..SCOREBOARD_DEPTH-1;

  page_state_t: enum { page_free, page_open, page_draining };

  -- stale marks data of an earlier open of the same wave
  tag_t: record
    handle: handle_t;
    wave: wave_t;
    beat: beat_t;
    stale: boolean;
  end;

  cell_t: record
    beat: beat_t;
    stale: boolean;
  end;

  owner_t: record
    handle: handle_t;
    wave: wave_t;
  end;

  entry_t: record
    valid: boolean;
    page: page_t;
    word: word_t;
    last: boolean;
    written: boolean;
    tag: tag_t;
  end;

  read_t: record
    valid: boolean;
    page: page_t;
    word: word_t;
    expect: cell_t;
  end;

  consumer_t: record
    valid: boolean;
    handle: handle_t;
    need: array [wave_t] of boolean;
  end;

var
  -- handle allocator
  allocated: array [handle_t] of boolean;
  page_state: array [page_t] of page_state_t;
  owner: array [page_t] of owner_t;
  wave_open: array [handle_t] of array [wave_t] of boolean;
  wave_page: array [handle_t] of array [wave_t] of page_t;
  retiring: boolean;
  retire_page: page_t;

  -- write port and completion
  credits: array [partition_t] of credit_t;
  report: array [page_t] of array [partition_t] of boolean;
  complete: array [handle_t] of array [wave_t] of boolean;

  -- partitions
  staging: array [partition_t] of array [entry_index_t] of entry_t;
  report_return: array [partition_t] of array [page_t] of boolean;
  bank: array [partition_t] of array [page_t] of array [word_t] of cell_t;

  -- read port and launch scoreboard
  reads: array [read_index_t] of read_t;
  scoreboard: array [scoreboard_index_t] of consumer_t;
  launch: consumer_t;
  reader: consumer_t;

  -- producer and reference
  sent: array [handle_t] of array [wave_t] of sent_t;
  youngest: array [handle_t] of array [wave_t] of array [word_t] of beat_t;

function mask_has(mask: mask_t; w: wave_t): boolean;
begin
  return ((mask >> w) & 1) = 1;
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

-- every beat of the current open has left the staging buffers
function landed(h: handle_t; w: wave_t): boolean;
begin
  if sent[h][w] != BEATS then
    return false;
  end;
  return forall p: partition_t do
    forall i: entry_index_t do
      !(staging[p][i].valid
        & !staging[p][i].written
        & staging[p][i].tag.handle = h
        & staging[p][i].tag.wave = w
        & !staging[p][i].tag.stale)
    end
  end;
end;

-- each written word holds the youngest write of the current open
function data_ok(h: handle_t; w: wave_t): boolean;
var page: page_t;
begin
  page := wave_page[h][w];
  return forall p: partition_t do
    forall word: word_t do
      isundefined(youngest[h][w][word])
      | (!isundefined(bank[p][page][word].beat)
         & !bank[p][page][word].stale
         & bank[p][page][word].beat = youngest[h][w][word])
    end
  end;
end;

function wave_ready(h: handle_t; w: wave_t): boolean;
begin
  return wave_open[h][w] & landed(h, w) & data_ok(h, w);
end;

function consumer_needs(c: consumer_t; h: handle_t; w: wave_t): boolean;
begin
  return c.valid & c.handle = h & c.need[w];
end;

function wave_in_use(h: handle_t; w: wave_t): boolean;
begin
  return consumer_needs(launch, h, w)
       | consumer_needs(reader, h, w)
       | exists i: scoreboard_index_t do consumer_needs(scoreboard[i], h, w) end;
end;

function handle_in_use(h: handle_t): boolean;
begin
  return (launch.valid & launch.handle = h)
       | (reader.valid & reader.handle = h)
       | exists i: scoreboard_index_t do scoreboard[i].valid & scoreboard[i].handle = h end;
end;

-- waves that consumers still need but that are not open
function demand(extra_handle: handle_t; extra_mask: 0..(1 << WAVES) - 1): 0..HANDLES * WAVES;
var count: 0..HANDLES * WAVES;
begin
  count := 0;
  for h: handle_t do
    for w: wave_t do
      if !wave_open[h][w]
         & (wave_in_use(h, w) | (h = extra_handle & ((extra_mask >> w) & 1) = 1)) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function free_pages(): 0..PAGES;
var count: 0..PAGES;
begin
  count := 0;
  for page: page_t do
    if page_state[page] = page_free then
      count := count + 1;
    end;
  end;
  return count;
end;

function reads_to(page: page_t): boolean;
begin
  return exists i: read_index_t do reads[i].valid & reads[i].page = page end;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_consumer(var c: consumer_t);
begin
  undefine c;
  c.valid := false;
end;

procedure remove_entry(p: partition_t; index: entry_index_t);
begin
  for i: entry_index_t do
    if i >= index & i < STAGING_DEPTH - 1 then
      staging[p][i] := staging[p][i + 1];
    end;
  end;
  clear_entry(staging[p][STAGING_DEPTH - 1]);
  credits[p] := credits[p] + 1;
end;

procedure forget_page(page: page_t);
begin
  for p: partition_t do
    undefine bank[p][page];
  end;
end;

startstate "reset"
begin
  for h: handle_t do
    allocated[h] := false;
    for w: wave_t do
      wave_open[h][w] := false;
      undefine wave_page[h][w];
      complete[h][w] := false;
      sent[h][w] := BEATS;
      undefine youngest[h][w];
    end;
  end;

  for page: page_t do
    page_state[page] := page_free;
    undefine owner[page];
    for p: partition_t do
      report[page][p] := false;
    end;
  end;
  retiring := false;
  undefine retire_page;

  for p: partition_t do
    credits[p] := STAGING_DEPTH;
    for i: entry_index_t do
      clear_entry(staging[p][i]);
    end;
    for page: page_t do
      report_return[p][page] := false;
    end;
  end;
  undefine bank;

  for i: read_index_t do
    undefine reads[i];
    reads[i].valid := false;
  end;
  for i: scoreboard_index_t do
    clear_consumer(scoreboard[i]);
  end;
  clear_consumer(launch);
  clear_consumer(reader);
end;

-- register port commands

ruleset h: handle_t do
  rule "alloc"
    !allocated[h] & !retiring
  ==>
  begin
    allocated[h] := true;
    for w: wave_t do
      complete[h][w] := false;
    end;
  end;

  -- software frees a handle only when nothing of it is open or pending
  rule "free"
    allocated[h] & !retiring & !handle_in_use(h)
    & forall w: wave_t do !wave_open[h][w] end
  ==>
  begin
    allocated[h] := false;
    for w: wave_t do
      sent[h][w] := BEATS;
    end;
  end;
end;

-- software keeps a free page for every wave that a pending consumer needs
ruleset h: handle_t; w: wave_t; page: page_t do
  rule "open"
    allocated[h] & !wave_open[h][w] & !retiring & page_state[page] = page_free
    & (FAULT_NO_PAGE_RESERVE | wave_in_use(h, w) | free_pages() > demand(h, 0))
  ==>
  begin
    page_state[page] := page_open;
    owner[page].handle := h;
    owner[page].wave := w;
    wave_open[h][w] := true;
    wave_page[h][w] := page;
    if !FAULT_OPEN_KEEPS_REPORTS then
      for p: partition_t do
        report[page][p] := false;
      end;
    end;
    complete[h][w] := false;
    sent[h][w] := 0;
    undefine youngest[h][w];
    forget_page(page);
  end;
end;

-- software retires a wave only when no consumer still needs it
ruleset h: handle_t; w: wave_t do
  rule "retire"
    wave_open[h][w] & !retiring
    & (FAULT_RETIRE_WITH_PENDING_CONSUMER | !wave_in_use(h, w))
  ==>
  var page: page_t;
  begin
    page := wave_page[h][w];
    page_state[page] := page_draining;
    undefine owner[page];
    wave_open[h][w] := false;
    undefine wave_page[h][w];
    if !FAULT_KEEP_COMPLETE_ON_RETIRE then
      complete[h][w] := false;
    end;
    retiring := true;
    retire_page := page;
    undefine youngest[h][w];

    -- reference only: tell the retired wave's data from a later open
    for p: partition_t do
      for i: entry_index_t do
        if staging[p][i].valid & staging[p][i].tag.handle = h & staging[p][i].tag.wave = w then
          staging[p][i].tag.stale := true;
        end;
      end;
      for word: word_t do
        if !isundefined(bank[p][page][word].beat) then
          bank[p][page][word].stale := true;
        end;
      end;
    end;
    for i: read_index_t do
      if reads[i].valid & reads[i].page = page & !isundefined(reads[i].expect.beat) then
        reads[i].expect.stale := true;
      end;
    end;
  end;
end;

-- the wait for reads and reports stands for the eight cycles of the retire
rule "retire done"
  retiring
  & (FAULT_RETIRE_WITHOUT_DRAIN
     | ((forall p: partition_t do credits[p] = STAGING_DEPTH end)
        & (FAULT_RETIRE_IGNORES_READS | !reads_to(retire_page))
        & (FAULT_RETIRE_IGNORES_REPORTS
           | forall p: partition_t do !report_return[p][retire_page] end)))
==>
begin
  page_state[retire_page] := page_free;
  forget_page(retire_page);
  retiring := false;
  undefine retire_page;
end;

ruleset h: handle_t; mask: mask_t do
  rule "enqueue"
    allocated[h] & !scoreboard[SCOREBOARD_DEPTH - 1].valid
    & (FAULT_NO_PAGE_RESERVE | demand(h, mask) <= free_pages())
  ==>
  var slot: scoreboard_index_t;
  begin
    slot := 0;
    for i: scoreboard_index_t do
      if scoreboard[i].valid then
        slot := i + 1;
      end;
    end;
    scoreboard[slot].valid := true;
    scoreboard[slot].handle := h;
    for w: wave_t do
      scoreboard[slot].need[w] := mask_has(mask, w);
    end;
  end;
end;

-- producer beats

ruleset h: handle_t; w: wave_t; word: word_t do
  rule "write beat"
    sent[h][w] < BEATS & !retiring
    & forall p: partition_t do credits[p] > 0 end
  ==>
  var page: page_t;
  var beat: beat_t;
  var last: boolean;
  begin
    beat := sent[h][w];
    last := sent[h][w] = BEATS - 1;
    sent[h][w] := sent[h][w] + 1;

    -- a beat of a wave that is not open is dropped at the port
    if wave_open[h][w] then
      page := wave_page[h][w];
      youngest[h][w][word] := beat;
      for p: partition_t do
        alias e: staging[p][entries(p)] do
          e.valid := true;
          e.page := page;
          e.word := word;
          e.last := last;
          e.written := false;
          e.tag.handle := h;
          e.tag.wave := w;
          e.tag.beat := beat;
          e.tag.stale := false;
        end;
        credits[p] := credits[p] - 1;
      end;
    end;
  end;
end;

-- staging drain, one bank per word

ruleset p: partition_t; i: entry_index_t do
  rule "bank write"
    staging[p][i].valid & !staging[p][i].written
    & forall j: entry_index_t do
        j >= i
        | !staging[p][j].valid
        | staging[p][j].written
        | staging[p][j].word != staging[p][i].word
      end
  ==>
  begin
    alias e: staging[p][i] do
    alias cell: bank[p][e.page][e.word] do
      if page_state[e.page] = page_open
         & (owner[e.page].handle != e.tag.handle
            | owner[e.page].wave != e.tag.wave
            | e.tag.stale) then
        error "beat of a retired wave written into a reopened page";
      end;
      if !isundefined(cell.beat)
         & cell.stale = e.tag.stale & cell.beat > e.tag.beat then
        error "older write landed over a younger write of the same word";
      end;
      cell.beat := e.tag.beat;
      cell.stale := e.tag.stale;
      e.written := true;
    end;
    end;

    -- an entry holding a last beat stays until every older entry is freed
    if !staging[p][i].last then
      remove_entry(p, i);
    end;
  end;
end;

ruleset p: partition_t do
  rule "free last entry"
    staging[p][0].valid & staging[p][0].written & staging[p][0].last
  ==>
  var page: page_t;
  begin
    page := staging[p][0].page;
    if report_return[p][page] then
      error "second completion report in flight for one page";
    end;
    report_return[p][page] := true;
    remove_entry(p, 0);
  end;
end;

-- completion reports at the top

ruleset p: partition_t; page: page_t do
  rule "completion report"
    report_return[p][page]
  ==>
  var h: handle_t;
  var w: wave_t;
  begin
    report_return[p][page] := false;
    switch page_state[page]
    case page_free:
      error "completion report for a free page";
    case page_draining:
      -- report of the wave being retired, ignored
    case page_open:
      h := owner[page].handle;
      w := owner[page].wave;
      if sent[h][w] < BEATS then
        error "completion report before the wave's last beat";
      end;
      report[page][p] := true;
      if forall q: partition_t do report[page][q] end then
        if !(landed(h, w) & data_ok(h, w)) then
          error "completion bit set before the wave's data landed";
        end;
        complete[h][w] := true;
      end;
    end;
  end;
end;

-- launch scoreboard, oldest ready entry first

rule "launch select"
  !launch.valid
  & exists i: scoreboard_index_t do
      scoreboard[i].valid
      & forall w: wave_t do !scoreboard[i].need[w] | complete[scoreboard[i].handle][w] end
    end
==>
var chosen: scoreboard_index_t;
var found: boolean;
begin
  found := false;
  chosen := 0;
  for i: scoreboard_index_t do
    if !found & scoreboard[i].valid
       & forall w: wave_t do !scoreboard[i].need[w] | complete[scoreboard[i].handle][w] end then
      found := true;
      chosen := i;
    end;
  end;
  launch := scoreboard[chosen];
  for i: scoreboard_index_t do
    if i >= chosen & i < SCOREBOARD_DEPTH - 1 then
      scoreboard[i] := scoreboard[i + 1];
    end;
  end;
  clear_consumer(scoreboard[SCOREBOARD_DEPTH - 1]);
end;

rule "launch accept"
  launch.valid & !reader.valid
==>
begin
  for w: wave_t do
    if launch.need[w] & !wave_ready(launch.handle, w) then
      error "consumer launched before its producer wave completed";
    end;
  end;
  reader := launch;
  clear_consumer(launch);
end;

-- consumer reads, one per needed wave

ruleset w: wave_t; word: word_t do
  rule "read request"
    reader.valid & reader.need[w] & !reads[READS_IN_FLIGHT - 1].valid
  ==>
  var h: handle_t;
  var slot: read_index_t;
  begin
    h := reader.handle;
    if wave_open[h][w] then
      slot := 0;
      for i: read_index_t do
        if reads[i].valid then
          slot := i + 1;
        end;
      end;
      reads[slot].valid := true;
      reads[slot].page := wave_page[h][w];
      reads[slot].word := word;
      if isundefined(youngest[h][w][word]) then
        undefine reads[slot].expect;
      else
        reads[slot].expect.beat := youngest[h][w][word];
        reads[slot].expect.stale := false;
      end;
    end;
    reader.need[w] := false;
    if forall v: wave_t do !reader.need[v] end then
      clear_consumer(reader);
    end;
  end;
end;

rule "bank read"
  reads[0].valid
==>
begin
  alias r: reads[0] do
    if !isundefined(r.expect.beat) then
      for p: partition_t do
        if isundefined(bank[p][r.page][r.word].beat) | bank[p][r.page][r.word] != r.expect then
          error "read returned other data than the wave's youngest write";
        end;
      end;
    end;
  end;
  for i: read_index_t do
    if i < READS_IN_FLIGHT - 1 then
      reads[i] := reads[i + 1];
    end;
  end;
  undefine reads[READS_IN_FLIGHT - 1];
  reads[READS_IN_FLIGHT - 1].valid := false;
end;

-- ownership

invariant "an open wave owns exactly its own page"
  forall h: handle_t do
    forall w: wave_t do
      wave_open[h][w]
      -> (page_state[wave_page[h][w]] = page_open
          & owner[wave_page[h][w]].handle = h
          & owner[wave_page[h][w]].wave = w)
    end
  end;

invariant "an open page belongs to one open wave"
  forall page: page_t do
    page_state[page] = page_open
    -> (wave_open[owner[page].handle][owner[page].wave]
        & wave_page[owner[page].handle][owner[page].wave] = page)
  end;

invariant "only the retiring page drains"
  forall page: page_t do
    page_state[page] = page_draining -> (retiring & retire_page = page)
  end;

-- data

invariant "a complete open wave holds its youngest writes"
  forall h: handle_t do
    forall w: wave_t do
      (complete[h][w] & wave_open[h][w]) -> (landed(h, w) & data_ok(h, w))
    end
  end;

invariant "credits match staged entries"
  forall p: partition_t do
    credits[p] + entries(p) = STAGING_DEPTH
  end;

-- progress

liveness "the staging buffers can drain"
  !CHECK_PROGRESS | forall p: partition_t do credits[p] = STAGING_DEPTH end;

liveness "every pending consumer can launch"
  !CHECK_PROGRESS | (!launch.valid & forall i: scoreboard_index_t do !scoreboard[i].valid end);
