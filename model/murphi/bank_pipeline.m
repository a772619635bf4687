const
  WORDS: 2;
  LANES: 2;
  ROWS: 3;            -- the last row plays row 239
  DEPTH: 2;           -- entries per write queue
  WRITES: 2;          -- words sent by each link
  PROT_LANE: 1;       -- link A's protected window covers lane 1 of every word
  OUTSIDE: WORDS;     -- a scan read of a word that the model does not hold
  NONE: WORDS + 1;
  WAIT_LIMIT: 5;      -- cycles a head may wait while no guard holds it

type
  word_t: 0..WORDS-1;
  read_t: 0..WORDS+1;
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  link_t: enum { LINK_A, LINK_B };
  mask_t: 0..3;
  seq_t: 0..WRITES;
  tag_t: 0..2*WRITES;  -- 0 before any write, then A1, A2, B1, B2
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  wait_t: 0..WAIT_LIMIT;
  input_t: 0..6;      -- 0 no word, else word and mask
  stage_t: enum { MERGE_IDLE, MERGE_WAIT, MERGE_DUE };
  scan_step_t: enum { SCAN_HOLD, SCAN_LINE, SCAN_READ, SCAN_FRAME_END };
  word_data_t: array [lane_t] of tag_t;

  entry_t: record
    word: word_t;
    mask: mask_t;
    seq: seq_t;
  end;

  queue_t: record
    entry: array [slot_t] of entry_t;
    count: count_t;
    full: boolean;
    issued: seq_t;
    landed: seq_t;
  end;

var
  row_of: array [word_t] of row_t;
  queue: array [link_t] of queue_t;
  turn: link_t;
  merge_stage: stage_t;
  merge_link: link_t;
  dout: word_data_t;
  read_data: word_data_t;
  sram: array [word_t] of word_data_t;
  prot_active: boolean;
  scan_active: boolean;
  scan_row: row_t;
  scan_req: boolean;
  scan_word: read_t;
  scan_pending: boolean;
  pending_word: read_t;
  scan_next: read_t;
  row_open: boolean;
  expect_a: array [word_t] of word_data_t;
  expect_b: array [word_t] of word_data_t;
  wait: array [link_t] of wait_t;

-- SPECIFICATION HELPERS

function other(l: link_t): link_t;
begin
  if l = LINK_A then return LINK_B; else return LINK_A; end;
end;

function tag(l: link_t; s: seq_t): tag_t;
begin
  if l = LINK_A then return s; else return WRITES + s; end;
end;

function is_b(t: tag_t): boolean;
begin
  return t > WRITES;
end;

function lane_bit(n: lane_t): mask_t;
begin
  if n = 0 then return 1; else return 2; end;
end;

function has_lane(m: mask_t; n: lane_t): boolean;
begin
  return (m / lane_bit(n)) % 2 = 1;
end;

-- The landing checks use the interface's own wording of the guard, so that a
-- change to the bank's compare below is caught.
function spec_guarded(r: row_t): boolean;
begin
  if !scan_active then return false; end;
  if scan_row = ROWS - 1 then return r = scan_row; end;
  return r = scan_row | r = scan_row + 1;
end;

-- TEAR GUARD COMPARE

function write_guarded(r: row_t): boolean;
begin
  if !scan_active then return false; end;
  return r = scan_row | r = scan_row + 1;
end;

function read_guarded(r: row_t): boolean;
begin
  if !scan_active then return false; end;
  return r >= scan_row & r <= scan_row + 2;
end;

function first_read(r: row_t): read_t;
begin
  for w: word_t do
    if row_of[w] = r then return w; end;
  end;
  return OUTSIDE;
end;

function next_read(r: row_t; after: read_t): read_t;
begin
  for w: word_t do
    if after < OUTSIDE & w > after & row_of[w] = r then return w; end;
  end;
  return NONE;
end;

function row_done(): boolean;
begin
  return !scan_req & !scan_pending & scan_next = NONE;
end;

function input_ok(l: link_t; v: input_t): boolean;
begin
  return v = 0 | (!queue[l].full & queue[l].issued < WRITES);
end;

function scan_ok(s: scan_step_t): boolean;
begin
  switch s
  case SCAN_HOLD:
    return true;
  case SCAN_LINE:
    return !scan_active | (row_done() & scan_row < ROWS - 1);
  case SCAN_READ:
    return scan_active & !scan_req & scan_next != NONE;
  case SCAN_FRAME_END:
    return scan_active & scan_row = ROWS - 1 & row_done();
  end;
end;

-- EFFECTIVE MASK AFTER THE LINK B DROP

function drop(l: link_t; m: mask_t): mask_t;
begin
  if l = LINK_B & prot_active & has_lane(m, PROT_LANE) then
    return m - lane_bit(PROT_LANE);
  end;
  return m;
end;

-- LANDING CHECKS

procedure check_landing(l: link_t; e: entry_t; w: word_t; old: word_data_t; new: word_data_t);
begin
  assert e.seq = queue[l].landed + 1 "writes of one link land out of queue order";
  assert !spec_guarded(row_of[w]) "write lands in a guarded row";
  assert !(row_open & row_of[w] = scan_row) "scanned row mixes before and after a write";
  for n: lane_t do
    assert new[n] = old[n] | new[n] = tag(l, e.seq) "write-back restores a stale lane";
    assert !(new[n] != old[n] & is_b(new[n]) & prot_active & n = PROT_LANE)
      "link B lands inside link A's active window";
    if has_lane(e.mask, n) & new[n] != tag(l, e.seq) then
      assert l = LINK_B & prot_active & n = PROT_LANE "lane of a write is lost";
    end;
  end;
end;

procedure check_retire(l: link_t; e: entry_t);
begin
  assert e.seq = queue[l].landed + 1 "writes of one link retire out of queue order";
  for n: lane_t do
    if has_lane(e.mask, n) then
      assert l = LINK_B & prot_active & n = PROT_LANE "word retired with a lane to write";
    end;
  end;
end;

procedure pop(l: link_t);
begin
  for i: slot_t do
    if i + 1 < queue[l].count then
      queue[l].entry[i] := queue[l].entry[i + 1];
    end;
  end;
  queue[l].count := queue[l].count - 1;
  undefine queue[l].entry[queue[l].count];
  queue[l].landed := queue[l].landed + 1;
end;

procedure push(l: link_t; v: input_t);
var e: entry_t;
begin
  assert queue[l].count < DEPTH "write queue overflows";
  e.word := (v - 1) / 3;
  e.mask := (v - 1) % 3 + 1;
  queue[l].issued := queue[l].issued + 1;
  e.seq := queue[l].issued;
  queue[l].entry[queue[l].count] := e;
  queue[l].count := queue[l].count + 1;
  if l = LINK_A then
    for n: lane_t do
      if has_lane(e.mask, n) then
        expect_a[e.word][n] := tag(l, e.seq);
      end;
    end;
  end;
end;

-- RESET

-- Both words in one row, or in adjacent rows.
ruleset next_row: 0..1 do
startstate "reset"
  row_of[0] := 1;
  row_of[1] := 1 + next_row;
  for l: link_t do
    undefine queue[l].entry;
    queue[l].count := 0;
    queue[l].full := false;
    queue[l].issued := 0;
    queue[l].landed := 0;
  end;
  turn := LINK_A;
  merge_stage := MERGE_IDLE;
  undefine merge_link;
  undefine dout;
  undefine read_data;
  for w: word_t do
    for n: lane_t do
      sram[w][n] := 0;
      expect_a[w][n] := 0;
      expect_b[w][n] := 0;
    end;
  end;
  prot_active := false;
  scan_active := false;
  undefine scan_row;
  scan_req := false;
  undefine scan_word;
  scan_pending := false;
  undefine pending_word;
  scan_next := NONE;
  row_open := false;
  for l: link_t do
    wait[l] := 0;
  end;
end;
end;

-- ONE CLOCK CYCLE
-- The parameters are what the window generators and the scan-out present in
-- the cycle, and the body is the bank's logic up to the next edge.

ruleset a_in: input_t; b_in: input_t; scan_step: scan_step_t; prot_rise: 0..1 do
rule "cycle"
  input_ok(LINK_A, a_in) & input_ok(LINK_B, b_in) & scan_ok(scan_step)
  & (prot_rise = 0 | !prot_active)
==>
var
  has_head: array [link_t] of boolean;
  head: array [link_t] of entry_t;
  effective: array [link_t] of mask_t;
  in_merge: array [link_t] of boolean;
  want_merge: array [link_t] of boolean;
  want_write: array [link_t] of boolean;
  retire: array [link_t] of boolean;
  merge_go: array [link_t] of boolean;
  write_go: array [link_t] of boolean;
  wb_due: boolean;
  wb_go: boolean;
  scan_go: boolean;
  scan_wait: boolean;
  read_word: read_t;
  reads_left: boolean;
  granted: link_t;
  chosen: boolean;
  new: word_data_t;
  next_dout: word_data_t;
  dout_loaded: boolean;
  next_stage: stage_t;
begin
  -- QUEUE HEADS
  for l: link_t do
    has_head[l] := queue[l].count > 0;
    in_merge[l] := merge_stage != MERGE_IDLE & merge_link = l;
    want_merge[l] := false;
    want_write[l] := false;
    retire[l] := false;
    merge_go[l] := false;
    write_go[l] := false;
    if has_head[l] then
      head[l] := queue[l].entry[0];
      effective[l] := drop(l, head[l].mask);
    else
      undefine head[l];
      undefine effective[l];
    end;
  end;

  -- WRITE-BACK
  wb_due := merge_stage = MERGE_DUE;
  wb_go := false;
  if wb_due then
    assert has_head[merge_link] "write-back without its queue head";
    wb_go := !write_guarded(row_of[head[merge_link].word]);
  end;

  -- SCAN READ
  scan_go := false;
  scan_wait := false;
  undefine read_word;
  assert !(scan_pending & scan_req) "scan request meets a waiting one";
  if scan_pending then
    assert !wb_go "scan read waits more than one cycle";
    scan_go := true;
    read_word := pending_word;
  elsif scan_req then
    if wb_go then
      scan_wait := true;
    else
      scan_go := true;
      read_word := scan_word;
    end;
  end;

  -- HEAD REQUESTS
  for l: link_t do
    if has_head[l] & !in_merge[l] then
      if effective[l] = 0 then
        retire[l] := true;
      elsif effective[l] = 3 then
        want_write[l] := !write_guarded(row_of[head[l].word]);
        if merge_stage != MERGE_IDLE then
          if head[merge_link].word = head[l].word then
            want_write[l] := false;
          end;
        end;
      else
        want_merge[l] := merge_stage = MERGE_IDLE & !read_guarded(row_of[head[l].word]);
      end;
    end;
  end;

  -- PRIORITY: WRITE-BACK, SCAN, THEN THE HEADS IN TURN
  chosen := false;
  undefine granted;
  if !wb_go & !scan_go then
    for l: link_t do
      if want_merge[l] | want_write[l] then
        if !chosen | l = turn then
          granted := l;
          chosen := true;
        end;
      end;
    end;
    if chosen then
      merge_go[granted] := want_merge[granted];
      write_go[granted] := want_write[granted];
    end;
  end;

  -- SRAM ACCESS AT THE EDGE
  dout_loaded := false;
  undefine next_dout;
  next_stage := merge_stage;
  if merge_stage = MERGE_WAIT then
    next_stage := MERGE_DUE;
  end;
  if wb_due then
    next_stage := MERGE_IDLE;
  end;

  if wb_go then
    for n: lane_t do
      assert !isundefined(read_data[n]) "write-back without merge read data";
      if has_lane(effective[merge_link], n) then
        new[n] := tag(merge_link, head[merge_link].seq);
      else
        new[n] := read_data[n];
      end;
    end;
    check_landing(merge_link, head[merge_link], head[merge_link].word, sram[head[merge_link].word], new);
    sram[head[merge_link].word] := new;
    if merge_link = LINK_B then
      for n: lane_t do
        if has_lane(effective[LINK_B], n) then expect_b[head[LINK_B].word][n] := new[n]; end;
      end;
    end;
    pop(merge_link);
  end;

  if scan_go then
    dout_loaded := true;
    reads_left := scan_next != NONE;
    if read_word < OUTSIDE then
      assert row_of[read_word] = scan_row "scan reads a word of another row";
    end;
    row_open := reads_left;
  end;

  for l: link_t do
    if merge_go[l] then
      dout_loaded := true;
      next_dout := sram[head[l].word];
      next_stage := MERGE_WAIT;
      merge_link := l;
    end;
    if write_go[l] then
      for n: lane_t do
        new[n] := tag(l, head[l].seq);
      end;
      check_landing(l, head[l], head[l].word, sram[head[l].word], new);
      sram[head[l].word] := new;
      if l = LINK_B then
        expect_b[head[l].word] := new;
      end;
      pop(l);
    end;
  end;

  for l: link_t do
    if retire[l] then
      check_retire(l, head[l]);
      pop(l);
    end;
  end;

  if chosen then
    turn := other(granted);
  end;

  -- STARVATION
  for l: link_t do
    if has_head[l] & !merge_go[l] & !write_go[l] & !retire[l] & !in_merge[l]
       & !(effective[l] = 3 & write_guarded(row_of[head[l].word]))
       & !(effective[l] != 3 & read_guarded(row_of[head[l].word])) then
      assert wait[l] < WAIT_LIMIT "queue head starves";
      wait[l] := wait[l] + 1;
    else
      wait[l] := 0;
    end;
  end;

  -- READ REGISTER AND MERGE UNIT
  if next_stage = MERGE_DUE then
    read_data := dout;
  else
    undefine read_data;
  end;
  if dout_loaded then
    dout := next_dout;
  end;
  if next_stage = MERGE_IDLE then
    undefine dout;
    undefine merge_link;
  end;
  merge_stage := next_stage;

  -- QUEUE INPUTS
  if a_in != 0 then push(LINK_A, a_in); end;
  if b_in != 0 then push(LINK_B, b_in); end;
  for l: link_t do
    queue[l].full := queue[l].count = DEPTH;
  end;

  -- SCAN-OUT REGISTERS
  scan_pending := scan_wait;
  if scan_wait then pending_word := scan_word; else undefine pending_word; end;
  scan_req := false;
  undefine scan_word;
  switch scan_step
  case SCAN_LINE:
    if scan_active then scan_row := scan_row + 1; else scan_row := 0; end;
    scan_active := true;
    row_open := false;
    scan_req := true;
    scan_word := first_read(scan_row);
    scan_next := next_read(scan_row, scan_word);
  case SCAN_READ:
    scan_req := true;
    scan_word := scan_next;
    scan_next := next_read(scan_row, scan_next);
  case SCAN_FRAME_END:
    scan_active := false;
    undefine scan_row;
  else
  end;

  if prot_rise = 1 then prot_active := true; end;
end;
end;

-- PROPERTIES

invariant "one merge in flight, owned by a queue head"
  merge_stage = MERGE_IDLE | queue[merge_link].count > 0;

invariant "final word is the merge of each link's writes in queue order"
  (queue[LINK_A].issued = WRITES & queue[LINK_B].issued = WRITES
   & queue[LINK_A].count = 0 & queue[LINK_B].count = 0 & merge_stage = MERGE_IDLE)
  -> forall w: word_t do forall n: lane_t do
       (expect_a[w][n] = 0 -> sram[w][n] = expect_b[w][n])
       & (expect_b[w][n] = 0 -> sram[w][n] = expect_a[w][n])
       & (sram[w][n] = expect_a[w][n] | sram[w][n] = expect_b[w][n])
     end end;
