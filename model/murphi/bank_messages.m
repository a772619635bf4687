const
  WORDS: 2;
  LANES: 2;
  ROWS: 3;            -- the last row plays row 239
  DEPTH: 2;
  WRITES: 2;
  PROT_LANE: 1;       -- link A's protected window covers lane 1 of every word
  OUTSIDE: WORDS;     -- a scan read of a word that the model does not hold
  NONE: WORDS + 1;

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
  word_data_t: array [lane_t] of tag_t;

  entry_t: record
    word: word_t;
    mask: mask_t;
    seq: seq_t;
  end;

  -- WRITE QUEUE
  -- The head asks the port until the port answers DONE.
  queue_state_t: enum { QUEUE_IDLE, QUEUE_ASKING };
  queue_t: record
    state: queue_state_t;
    entry: array [slot_t] of entry_t;
    count: count_t;
    issued: seq_t;
    landed: seq_t;
  end;

  -- MERGE UNIT
  -- The merge unit learns of its merge from the tagged read data, and the
  -- merge lasts until it takes the port's answer to the write-back.
  merge_state_t: enum { MERGE_IDLE, MERGE_HOLDING, MERGE_WRITING };

  -- SCAN READER
  scan_state_t: enum { SCAN_BLANK, SCAN_READING, SCAN_ROW_DONE };

  -- MESSAGES
  -- A message waits in its one-place channel until the receiver takes it, in
  -- any order against the other channels.
  scan_message_t: enum { NO_SCAN, LINE_READ, ROW_READ, FRAME_END };
  read_owner_t: enum { TO_MERGE, TO_SCAN };
  merge_message_t: enum { NO_MERGE, WRITE_DONE, WRITE_CANCELLED };

var
  row_of: array [word_t] of row_t;
  sram: array [word_t] of word_data_t;
  prot_active: boolean;

  queue: array [link_t] of queue_t;
  done_to_queue: array [link_t] of boolean;

  merge_state: merge_state_t;
  merge_link: link_t;
  merge_data: word_data_t;
  to_merge: merge_message_t;
  write_back: boolean;

  read_valid: boolean;
  read_owner: read_owner_t;
  read_link: link_t;
  read_data: word_data_t;

  scan_state: scan_state_t;
  scan_row: row_t;
  scan_next: read_t;
  scan_waiting: boolean;
  to_port: scan_message_t;
  to_port_row: row_t;
  to_port_word: read_t;

  port_owner: boolean;
  port_owner_link: link_t;
  port_active: boolean;
  port_row: row_t;
  row_open: boolean;
  open_row: row_t;

  expect_a: array [word_t] of word_data_t;
  expect_b: array [word_t] of word_data_t;

-- HELPERS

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

function effective(l: link_t; m: mask_t): mask_t;
begin
  if l = LINK_B & prot_active & has_lane(m, PROT_LANE) then
    return m - lane_bit(PROT_LANE);
  end;
  return m;
end;

-- The port's guard uses its own copy of the scan row, which changes when it
-- takes the line request's first read.
function write_guarded(r: row_t): boolean;
begin
  if !port_active then return false; end;
  return r = port_row | r = port_row + 1;
end;

function read_guarded(r: row_t): boolean;
begin
  if !port_active then return false; end;
  return r >= port_row & r <= port_row + 2;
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

function head_waits(l: link_t): boolean;
begin
  return queue[l].state = QUEUE_ASKING & !done_to_queue[l]
         & !(port_owner & port_owner_link = l);
end;

-- LANDING CHECKS

procedure land(l: link_t; w: word_t; new: word_data_t);
var e: entry_t;
begin
  e := queue[l].entry[0];
  assert e.seq = queue[l].landed + 1 "writes of one link land out of queue order";
  assert !write_guarded(row_of[w]) "write lands in a guarded row";
  assert !(row_open & row_of[w] = open_row) "scanned row mixes before and after a write";
  for n: lane_t do
    assert new[n] = sram[w][n] | new[n] = tag(l, e.seq) "write-back restores a stale lane";
    assert !(new[n] != sram[w][n] & is_b(new[n]) & prot_active & n = PROT_LANE)
      "link B lands inside link A's active window";
    if has_lane(e.mask, n) & new[n] != tag(l, e.seq) then
      assert l = LINK_B & prot_active & n = PROT_LANE "lane of a write is lost";
    end;
    if l = LINK_B & new[n] != sram[w][n] then
      expect_b[w][n] := new[n];
    end;
  end;
  sram[w] := new;
  assert !done_to_queue[l] "second answer to one queue head";
  done_to_queue[l] := true;
end;

procedure scan_access(w: read_t);
begin
  assert !read_valid "read register overwritten before it was taken";
  read_valid := true;
  read_owner := TO_SCAN;
  undefine read_data;
  if w < OUTSIDE then
    assert row_of[w] = port_row "scan reads a word of another row";
  end;
end;

-- RESET

ruleset next_row: 0..1 do
startstate "reset"
  row_of[0] := 1;
  row_of[1] := 1 + next_row;
  for w: word_t do
    for n: lane_t do
      sram[w][n] := 0;
      expect_a[w][n] := 0;
      expect_b[w][n] := 0;
    end;
  end;
  prot_active := false;
  for l: link_t do
    queue[l].state := QUEUE_IDLE;
    undefine queue[l].entry;
    queue[l].count := 0;
    queue[l].issued := 0;
    queue[l].landed := 0;
    done_to_queue[l] := false;
  end;
  merge_state := MERGE_IDLE;
  undefine merge_link;
  undefine merge_data;
  to_merge := NO_MERGE;
  write_back := false;
  read_valid := false;
  undefine read_owner;
  undefine read_link;
  undefine read_data;
  scan_state := SCAN_BLANK;
  undefine scan_row;
  scan_next := NONE;
  scan_waiting := false;
  to_port := NO_SCAN;
  undefine to_port_row;
  undefine to_port_word;
  port_owner := false;
  undefine port_owner_link;
  port_active := false;
  undefine port_row;
  row_open := false;
  undefine open_row;
end;
end;

-- WINDOW GENERATORS

ruleset l: link_t; w: word_t; m: 1..3 do
rule "link sends a word"
  queue[l].count < DEPTH & queue[l].issued < WRITES
==>
var e: entry_t;
begin
  queue[l].issued := queue[l].issued + 1;
  e.word := w;
  e.mask := m;
  e.seq := queue[l].issued;
  queue[l].entry[queue[l].count] := e;
  queue[l].count := queue[l].count + 1;
  if l = LINK_A then
    for n: lane_t do
      if has_lane(m, n) then expect_a[w][n] := tag(l, e.seq); end;
    end;
  end;
end;
end;

rule "link A's window becomes active"
  !prot_active
==>
begin
  prot_active := true;
end;

-- WRITE QUEUES

ruleset l: link_t do
rule "queue head asks"
  queue[l].state = QUEUE_IDLE & queue[l].count > 0
==>
begin
  queue[l].state := QUEUE_ASKING;
end;

rule "queue takes DONE"
  done_to_queue[l]
==>
begin
  assert queue[l].state = QUEUE_ASKING "DONE reaches a queue that did not ask";
  done_to_queue[l] := false;
  for i: slot_t do
    if i + 1 < queue[l].count then
      queue[l].entry[i] := queue[l].entry[i + 1];
    end;
  end;
  queue[l].count := queue[l].count - 1;
  undefine queue[l].entry[queue[l].count];
  queue[l].landed := queue[l].landed + 1;
  queue[l].state := QUEUE_IDLE;
end;
end;

-- SRAM PORT: HEAD REQUESTS

ruleset l: link_t do
rule "port writes a full head"
  head_waits(l)
  & effective(l, queue[l].entry[0].mask) = 3
  & !write_guarded(row_of[queue[l].entry[0].word])
  & !(port_owner & queue[port_owner_link].entry[0].word = queue[l].entry[0].word)
==>
var new: word_data_t;
begin
  for n: lane_t do
    new[n] := tag(l, queue[l].entry[0].seq);
  end;
  land(l, queue[l].entry[0].word, new);
end;

rule "port retires an empty head"
  head_waits(l)
  & effective(l, queue[l].entry[0].mask) = 0
==>
begin
  for n: lane_t do
    if has_lane(queue[l].entry[0].mask, n) then
      assert l = LINK_B & prot_active & n = PROT_LANE "word retired with a lane to write";
    end;
  end;
  assert queue[l].entry[0].seq = queue[l].landed + 1 "writes of one link retire out of queue order";
  assert !done_to_queue[l] "second answer to one queue head";
  done_to_queue[l] := true;
end;

rule "port starts a merge"
  head_waits(l)
  & effective(l, queue[l].entry[0].mask) != 0
  & effective(l, queue[l].entry[0].mask) != 3
  & !port_owner
  & to_merge = NO_MERGE
  & !read_guarded(row_of[queue[l].entry[0].word])
  & !read_valid
==>
begin
  port_owner := true;
  port_owner_link := l;
  read_valid := true;
  read_owner := TO_MERGE;
  read_link := l;
  read_data := sram[queue[l].entry[0].word];
end;
end;

-- SRAM PORT: WRITE-BACK

rule "port takes the write-back"
  write_back & to_merge = NO_MERGE
==>
var
  l: link_t;
  w: word_t;
  mask: mask_t;
  new: word_data_t;
begin
  assert port_owner "write-back with no merge in flight";
  l := port_owner_link;
  w := queue[l].entry[0].word;
  write_back := false;
  if write_guarded(row_of[w]) then
    to_merge := WRITE_CANCELLED;
  else
    mask := effective(l, queue[l].entry[0].mask);
    for n: lane_t do
      if has_lane(mask, n) then
        new[n] := tag(l, queue[l].entry[0].seq);
      else
        new[n] := merge_data[n];
      end;
    end;
    land(l, w, new);
    to_merge := WRITE_DONE;
  end;
  port_owner := false;
  undefine port_owner_link;
end;

-- SRAM PORT: SCAN READS

rule "port takes a scan request"
  to_port != NO_SCAN & !read_valid
==>
begin
  switch to_port
  case LINE_READ:
    port_active := true;
    port_row := to_port_row;
    scan_access(to_port_word);
    row_open := next_read(to_port_row, to_port_word) != NONE;
    open_row := to_port_row;
  case ROW_READ:
    scan_access(to_port_word);
    row_open := next_read(port_row, to_port_word) != NONE;
  case FRAME_END:
    port_active := false;
    undefine port_row;
  end;
  if !row_open then undefine open_row; end;
  to_port := NO_SCAN;
  undefine to_port_row;
  undefine to_port_word;
end;

-- READ REGISTER

rule "read register answers"
  read_valid
==>
begin
  switch read_owner
  case TO_MERGE:
    assert merge_state = MERGE_IDLE "merge starts while one is in flight";
    merge_link := read_link;
    merge_data := read_data;
    merge_state := MERGE_HOLDING;
  case TO_SCAN:
    assert scan_waiting "scan data reaches a scan reader that did not read";
    scan_waiting := false;
  end;
  read_valid := false;
  undefine read_owner;
  undefine read_link;
  undefine read_data;
end;

-- MERGE UNIT

rule "merge unit takes a message"
  to_merge != NO_MERGE
==>
begin
  assert merge_state = MERGE_WRITING "write-back answer reaches an idle merge unit";
  merge_state := MERGE_IDLE;
  undefine merge_link;
  undefine merge_data;
  to_merge := NO_MERGE;
end;

rule "merge unit sends the write-back"
  merge_state = MERGE_HOLDING & !write_back
==>
begin
  write_back := true;
  merge_state := MERGE_WRITING;
end;

-- SCAN READER

rule "line request"
  to_port = NO_SCAN & !scan_waiting
  & (scan_state = SCAN_BLANK | (scan_state = SCAN_ROW_DONE & scan_row < ROWS - 1))
==>
begin
  if scan_state = SCAN_BLANK then scan_row := 0; else scan_row := scan_row + 1; end;
  to_port := LINE_READ;
  to_port_row := scan_row;
  to_port_word := first_read(scan_row);
  scan_next := next_read(scan_row, to_port_word);
  scan_waiting := true;
  if scan_next = NONE then scan_state := SCAN_ROW_DONE; else scan_state := SCAN_READING; end;
end;

rule "next read of the row"
  scan_state = SCAN_READING & to_port = NO_SCAN & !scan_waiting
==>
begin
  to_port := ROW_READ;
  to_port_word := scan_next;
  scan_next := next_read(scan_row, scan_next);
  scan_waiting := true;
  if scan_next = NONE then scan_state := SCAN_ROW_DONE; end;
end;

rule "end of frame"
  scan_state = SCAN_ROW_DONE & scan_row = ROWS - 1 & to_port = NO_SCAN & !scan_waiting
==>
begin
  to_port := FRAME_END;
  scan_state := SCAN_BLANK;
  undefine scan_row;
end;

-- PROPERTIES

invariant "merge unit and port agree on the owner"
  port_owner = ((read_valid & read_owner = TO_MERGE) | merge_state = MERGE_HOLDING
                | (merge_state = MERGE_WRITING & to_merge = NO_MERGE));

invariant "final word is the merge of each link's writes in queue order"
  (queue[LINK_A].issued = WRITES & queue[LINK_B].issued = WRITES
   & queue[LINK_A].count = 0 & queue[LINK_B].count = 0 & merge_state = MERGE_IDLE)
  -> forall w: word_t do forall n: lane_t do
       (expect_a[w][n] = 0 -> sram[w][n] = expect_b[w][n])
       & (expect_b[w][n] = 0 -> sram[w][n] = expect_a[w][n])
       & (sram[w][n] = expect_a[w][n] | sram[w][n] = expect_b[w][n])
     end end;

liveness "queues drain"
  queue[LINK_A].count = 0 & queue[LINK_B].count = 0 & merge_state = MERGE_IDLE;
