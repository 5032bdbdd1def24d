-- Stripe protocol, message level

const
  BANKS: 3;
  ROWS: 2;
  SUBPORTS: 2;
  OPEN_STRIPES: 1;
  CONTEXTS: OPEN_STRIPES + 2;
  WORDS: 2;

type
  bank_t: 0..BANKS-1;
  row_t: scalarset(ROWS);
  subport_t: scalarset(SUBPORTS);
  context_t: scalarset(CONTEXTS);
  slot_t: 0..OPEN_STRIPES-1;
  word_t: 0..WORDS-1;
  beats_t: 1..WORDS;
  count_t: 0..BANKS + CONTEXTS;
  bit_t: 0..1;

  context_state_t: enum { CONTEXT_FREE, CONTEXT_OPEN, CONTEXT_FLUSHING };
  row_state_t: enum { ROW_FREE, ROW_OPEN, ROW_FLUSHING, ROW_FLUSHED };
  operation_t: enum { OP_READ, OP_READ_RELEASE, OP_RELEASE };
  failure_t: enum { FAIL_NONE, FAIL_PENDING, FAIL_WAITING, FAIL_DONE };

  context_r: record
    state: context_state_t;
    subport: subport_t;
    row: row_t;
    parity: bank_t;
    slot: slot_t;
    started: array [word_t] of boolean;
  end;

  row_r: record
    state: row_state_t;
    members: array [bank_t] of boolean;
    live: count_t;
  end;

  map_r: record
    valid: boolean;
    beats: beats_t;
  end;

  flush_r: record
    active: boolean;
    context: context_t;
    row: row_t;
    slot: slot_t;
    word: word_t;
    reading: boolean;
    started: array [word_t] of boolean;
    register: bit_t;
  end;

  writer_r: record
    busy: boolean;
    context: context_t;
    bank: bank_t;
    beats: beats_t;
    beat: word_t;
  end;

  page_r: record
    live: boolean;
    reported: boolean;
    beats: beats_t;
    data: array [word_t] of bit_t;
  end;

var
  -- top: allocator, row table, configuration
  contexts: array [context_t] of context_r;
  rows: array [row_t] of row_r;
  slot_busy: array [bank_t] of array [slot_t] of boolean;
  previous_parity: array [subport_t] of bank_t;
  writer: writer_r;
  failure: failure_t;
  failed_bank: bank_t;
  fail_wait: array [row_t] of boolean;

  -- partitions
  memory: array [bank_t] of array [row_t] of array [word_t] of bit_t;
  map: array [bank_t] of array [row_t] of map_r;
  accumulator: array [bank_t] of array [slot_t] of array [word_t] of bit_t;
  flush: array [bank_t] of flush_r;

  -- reference state, never read by the design
  pages: array [bank_t] of array [row_t] of page_r;
  parity_due: array [row_t] of boolean;
  expected: array [row_t] of array [word_t] of bit_t;

-- allocator state

function marked(b: bank_t): boolean;
begin
  return (failure = FAIL_WAITING | failure = FAIL_DONE) & failed_bank = b;
end;

function free_contexts(): count_t;
var n: count_t;
begin
  n := 0;
  for c: context_t do
    if contexts[c].state = CONTEXT_FREE then n := n + 1; end;
  end;
  return n;
end;

function open_stripe_of(s: subport_t): boolean;
begin
  return exists c: context_t do
    contexts[c].state = CONTEXT_OPEN & contexts[c].subport = s
  end;
end;

function any_open_stripe(): boolean;
begin
  return exists c: context_t do contexts[c].state = CONTEXT_OPEN end;
end;

function slot_free(b: bank_t): boolean;
begin
  return exists k: slot_t do !slot_busy[b][k] end;
end;

function lowest_free_slot(b: bank_t): slot_t;
begin
  for k: slot_t do
    if !slot_busy[b][k] then return k; end;
  end;
  error "no free slot";
end;

-- Take a bank whose lowest free slot is lowest, the first such after the
-- previous parity bank in rotation order. The previous bank itself is never
-- taken, so the search can fail.
function parity_found(s: subport_t): boolean;
var b: bank_t;
begin
  b := previous_parity[s];
  for i: 1..BANKS-1 do
    b := (b + 1) % BANKS;
    if !marked(b) & slot_free(b) then return true; end;
  end;
  return false;
end;

function parity_choice(s: subport_t): bank_t;
var b: bank_t;
var best: bank_t;
var found: boolean;
begin
  found := false;
  b := previous_parity[s];
  for i: 1..BANKS-1 do
    b := (b + 1) % BANKS;
    if !marked(b) & slot_free(b) then
      if !found then
        best := b;
        found := true;
      elsif lowest_free_slot(b) < lowest_free_slot(best) then
        best := b;
      end;
    end;
  end;
  if !found then error "no parity bank"; end;
  return best;
end;

function data_bank_free(c: context_t; b: bank_t): boolean;
begin
  return b != contexts[c].parity & !marked(b) & !rows[contexts[c].row].members[b];
end;

function stripe_full(c: context_t): boolean;
begin
  return forall b: bank_t do !data_bank_free(c, b) end;
end;

function live_pages(r: row_t): count_t;
var n: count_t;
begin
  n := 0;
  for b: bank_t do
    if pages[b][r].live then n := n + 1; end;
  end;
  return n;
end;

function writing(c: context_t): boolean;
begin
  return writer.busy & writer.context = c;
end;

function held(): boolean;
begin
  return writer.busy | failure = FAIL_PENDING | failure = FAIL_WAITING;
end;

-- Data is one marked word. A beat may write 1 only while no defined word
-- holds 1, because the reads and the parity are XORs and a wrong XOR shows
-- in the run that marks one of the words it gets wrong.
function unmarked(): boolean;
begin
  for b: bank_t do
    for r: row_t do
      for w: word_t do
        if !isundefined(memory[b][r][w]) then
          if memory[b][r][w] = 1 then return false; end;
        end;
      end;
    end;
    for k: slot_t do
      for w: word_t do
        if !isundefined(accumulator[b][k][w]) then
          if accumulator[b][k][w] = 1 then return false; end;
        end;
      end;
    end;
    if !isundefined(flush[b].register) then
      if flush[b].register = 1 then return false; end;
    end;
  end;
  return true;
end;

-- idle fields

procedure clear_context(c: context_t);
begin
  undefine contexts[c];
  contexts[c].state := CONTEXT_FREE;
end;

procedure clear_flush(p: bank_t);
begin
  undefine flush[p];
  flush[p].active := false;
end;

procedure clear_page(b: bank_t; r: row_t);
begin
  undefine pages[b][r];
  pages[b][r].live := false;
  pages[b][r].reported := false;
end;

procedure clear_writer();
begin
  undefine writer;
  writer.busy := false;
end;

procedure clear_row(r: row_t);
begin
  undefine rows[r];
  rows[r].state := ROW_FREE;
  rows[r].live := 0;
  undefine expected[r];
  for b: bank_t do
    undefine memory[b][r];
    undefine map[b][r];
    map[b][r].valid := false;
  end;
end;

-- row table

procedure try_free_row(r: row_t);
begin
  if rows[r].state = ROW_FLUSHED & rows[r].live = 0 then
    for b: bank_t do
      assert !pages[b][r].live "row freed under a live page";
    end;
    clear_row(r);
  end;
end;

procedure close_stripe(c: context_t);
begin
  assert contexts[c].state = CONTEXT_OPEN "close of a stripe that is not open";
  assert !writing(c) "stripe closed with a page in progress";
  contexts[c].state := CONTEXT_FLUSHING;
  rows[contexts[c].row].state := ROW_FLUSHING;
end;

procedure apply_release(b: bank_t; r: row_t);
begin
  assert pages[b][r].live & pages[b][r].reported "release of a page that is not live";
  clear_page(b, r);
  rows[r].live := rows[r].live - 1;
  try_free_row(r);
end;

procedure start_page(c: context_t; b: bank_t; n: beats_t);
var r: row_t;
begin
  r := contexts[c].row;
  assert !pages[b][r].live "page placed over a live page";
  rows[r].members[b] := true;
  rows[r].live := rows[r].live + 1;
  pages[b][r].live := true;
  pages[b][r].beats := n;
  writer.busy := true;
  writer.context := c;
  writer.bank := b;
  writer.beats := n;
  writer.beat := 0;
end;

procedure open_stripe(s: subport_t; c: context_t; r: row_t);
var p: bank_t;
var k: slot_t;
begin
  p := parity_choice(s);
  k := lowest_free_slot(p);

  -- check the new owner
  assert !parity_due[r] "row reused before its parity was written";
  for m: bank_t do
    assert !pages[m][r].live "row reused under a live page";
    assert !(flush[m].active & flush[m].row = r) "row reused during a flush";
  end;
  for w: word_t do
    assert isundefined(accumulator[p][k][w]) "slot reused before its flush read";
  end;

  slot_busy[p][k] := true;
  previous_parity[s] := p;
  contexts[c].state := CONTEXT_OPEN;
  contexts[c].subport := s;
  contexts[c].row := r;
  contexts[c].parity := p;
  contexts[c].slot := k;
  for w: word_t do contexts[c].started[w] := false; end;
  rows[r].state := ROW_OPEN;
  for m: bank_t do rows[r].members[m] := false; end;
  rows[r].members[p] := true;
  parity_due[r] := true;
  for w: word_t do expected[r][w] := 0; end;
end;

-- partition messages

procedure bank_data_write(b: bank_t; r: row_t; w: word_t; d: bit_t; last: boolean; beats: beats_t);
begin
  assert rows[r].state = ROW_OPEN "data write to a row that is not open";
  assert rows[r].members[b] "data write outside the stripe";
  assert pages[b][r].live & !pages[b][r].reported "data write over a reported page";
  memory[b][r][w] := d;
  if last then
    map[b][r].valid := true;
    map[b][r].beats := beats;
  end;
end;

procedure bank_update(p: bank_t; k: slot_t; w: word_t; d: bit_t; first: boolean);
begin
  assert slot_busy[p][k] "update of a free slot";
  if first then
    assert isundefined(accumulator[p][k][w]) "first update of a word that holds a value";
    accumulator[p][k][w] := d;
  else
    assert !isundefined(accumulator[p][k][w]) "update of a word never started";
    accumulator[p][k][w] := accumulator[p][k][w] ^ d;
  end;
end;

procedure bank_flush_read(p: bank_t);
var w: word_t;
begin
  assert flush[p].active & flush[p].reading "flush read out of sequence";
  assert isundefined(flush[p].register) "flush register overwritten";
  w := flush[p].word;
  if flush[p].started[w] then
    flush[p].register := accumulator[p][flush[p].slot][w];
  else
    assert isundefined(accumulator[p][flush[p].slot][w]) "unstarted word holds a value";
    flush[p].register := 0;
  end;
  flush[p].reading := false;

  -- free the context and slot at the last flush read
  if w = WORDS-1 then
    undefine accumulator[p][flush[p].slot];
    slot_busy[p][flush[p].slot] := false;
    clear_context(flush[p].context);
    undefine flush[p].context;
  end;
end;

procedure bank_flush_write(p: bank_t);
var r: row_t;
var w: word_t;
begin
  assert flush[p].active & !flush[p].reading "flush write out of sequence";
  assert !isundefined(flush[p].register) "flush write of an empty register";
  r := flush[p].row;
  w := flush[p].word;
  assert !pages[p][r].live "flush write over a live data page";
  assert flush[p].register = expected[r][w] "parity word is not the XOR of its pages";
  memory[p][r][w] := flush[p].register;
  undefine flush[p].register;
  if w = WORDS-1 then
    map[p][r].valid := true;
    map[p][r].beats := WORDS;
  end;
end;

-- read path

function read_word(b: bank_t; r: row_t; w: word_t; rebuild: boolean; members: array [bank_t] of boolean): bit_t;
var x: bit_t;
begin
  if !rebuild then
    assert !isundefined(memory[b][r][w]) "read of an unwritten word";
    return memory[b][r][w];
  end;
  x := 0;
  for m: bank_t do
    if members[m] & m != b then
      assert map[m][r].valid "rebuild member without a map entry";
      if w < map[m][r].beats then
        assert !isundefined(memory[m][r][w]) "rebuild XORs an unwritten word";
        x := x ^ memory[m][r][w];
      end;
    end;
  end;
  return x;
end;

startstate
begin
  for c: context_t do clear_context(c); end;
  for r: row_t do
    clear_row(r);
    fail_wait[r] := false;
    parity_due[r] := false;
  end;
  for b: bank_t do
    for k: slot_t do slot_busy[b][k] := false; end;
    clear_flush(b);
    undefine accumulator[b];
    for r: row_t do clear_page(b, r); end;
  end;
  for s: subport_t do previous_parity[s] := BANKS-1; end;
  clear_writer();
  failure := FAIL_NONE;
  undefine failed_bank;
end;

-- writer: start of a page

ruleset s: subport_t; n: beats_t; b: bank_t do
  rule "page on an open stripe"
    !held() & open_stripe_of(s)
    & exists c: context_t do
        contexts[c].state = CONTEXT_OPEN & contexts[c].subport = s & data_bank_free(c, b)
      end
  ==>
  begin
    for c: context_t do
      if contexts[c].state = CONTEXT_OPEN & contexts[c].subport = s then
        start_page(c, b, n);
      end;
    end;
  end;
end;

-- Any free row and context may be taken, which covers the lowest ones.
ruleset s: subport_t; n: beats_t; b: bank_t; c: context_t; r: row_t do
  rule "page opens a stripe"
    !held() & !open_stripe_of(s)
    & rows[r].state = ROW_FREE & contexts[c].state = CONTEXT_FREE & parity_found(s)
    & b != parity_choice(s) & !marked(b)
    & (free_contexts() >= 3 | !any_open_stripe())
  ==>
  begin
    open_stripe(s, c, r);
    start_page(c, b, n);
  end;
end;

-- When fewer than two contexts would stay free, another open stripe is
-- closed. Any of them may be chosen, which covers the least recently written.
ruleset s: subport_t; n: beats_t; b: bank_t; c: context_t; r: row_t; v: context_t do
  rule "page opens a stripe and closes another"
    !held() & !open_stripe_of(s)
    & rows[r].state = ROW_FREE & contexts[c].state = CONTEXT_FREE & parity_found(s)
    & b != parity_choice(s) & !marked(b)
    & free_contexts() < 3 & contexts[v].state = CONTEXT_OPEN
  ==>
  begin
    open_stripe(s, c, r);
    close_stripe(v);
    start_page(c, b, n);
  end;
end;

-- writer: each beat is a data write and an update in one grant

ruleset d: bit_t do
  rule "beat"
    writer.busy & (d = 0 | unmarked())
  ==>
  var c: context_t;
  var r: row_t;
  var b: bank_t;
  var w: word_t;
  var last: boolean;
  begin
    c := writer.context;
    r := contexts[c].row;
    b := writer.bank;
    w := writer.beat;
    last := w + 1 = writer.beats;
    bank_data_write(b, r, w, d, last, writer.beats);
    bank_update(contexts[c].parity, contexts[c].slot, w, d, !contexts[c].started[w]);
    contexts[c].started[w] := true;
    pages[b][r].data[w] := d;
    expected[r][w] := expected[r][w] ^ d;

    if last then
      -- report the page
      for v: word_t do
        if v < writer.beats then
          assert memory[b][r][v] = pages[b][r].data[v] "page reported before its data";
        end;
      end;
      assert map[b][r].valid "page reported before its map entry";
      pages[b][r].reported := true;
      clear_writer();
      if stripe_full(c) then
        close_stripe(c);
      end;
    else
      writer.beat := w + 1;
    end;
  end;
end;

-- idle close, timed from a page end

ruleset c: context_t do
  rule "idle close"
    contexts[c].state = CONTEXT_OPEN & !writing(c)
  ==>
  begin
    close_stripe(c);
  end;
end;

-- flush sequencer of each parity bank

-- The words before the last are read and written, and the last is read, in
-- one step. The context and slot are freed there, ahead of the last write.
ruleset p: bank_t; c: context_t do
  rule "flush reads"
    !flush[p].active & contexts[c].state = CONTEXT_FLUSHING & contexts[c].parity = p
  ==>
  begin
    flush[p].active := true;
    flush[p].context := c;
    flush[p].row := contexts[c].row;
    flush[p].slot := contexts[c].slot;
    flush[p].word := 0;
    flush[p].reading := true;
    flush[p].started := contexts[c].started;
    bank_flush_read(p);
    while flush[p].word < WORDS-1 do
      bank_flush_write(p);
      flush[p].word := flush[p].word + 1;
      flush[p].reading := true;
      bank_flush_read(p);
    end;
  end;
end;

ruleset p: bank_t do
  rule "flush write of the last word"
    flush[p].active & !flush[p].reading
  ==>
  var r: row_t;
  begin
    r := flush[p].row;
    bank_flush_write(p);
    rows[r].state := ROW_FLUSHED;
    parity_due[r] := false;
    fail_wait[r] := false;
    clear_flush(p);
    try_free_row(r);
  end;
end;

-- egress: read, read and release, release of a reported page

ruleset b: bank_t; r: row_t; o: operation_t do
  rule "egress request"
    pages[b][r].live & pages[b][r].reported
  ==>
  var rebuild: boolean;
  var members: array [bank_t] of boolean;
  var x: bit_t;
  begin
    if o != OP_RELEASE then
      rebuild := failure = FAIL_DONE;
      if rebuild then
        rebuild := failed_bank = b;
      end;
      members := rows[r].members;
      for w: word_t do
        if w < pages[b][r].beats then
          x := read_word(b, r, w, rebuild, members);
          assert x = pages[b][r].data[w] "read returned wrong data";
        end;
      end;
    end;
    if o != OP_READ then
      apply_release(b, r);
    end;
  end;
end;

-- FAILED_BANK frame: acts at its end, takes effect after the flushes

ruleset f: bank_t do
  rule "failed bank frame"
    failure = FAIL_NONE
  ==>
  begin
    failure := FAIL_PENDING;
    failed_bank := f;
  end;
end;

-- The frame acts only with no page in progress in the write path, and the
-- mark waits for every stripe that is open or still flushing at that moment.
rule "failed bank acts"
  failure = FAIL_PENDING & !writer.busy
==>
begin
  failure := FAIL_WAITING;
  for r: row_t do
    fail_wait[r] := rows[r].state = ROW_OPEN | rows[r].state = ROW_FLUSHING;
  end;
  for c: context_t do
    if contexts[c].state = CONTEXT_OPEN then
      close_stripe(c);
    end;
  end;
end;

rule "failed bank takes effect"
  failure = FAIL_WAITING & forall r: row_t do !fail_wait[r] end
==>
begin
  for r: row_t do
    assert !(pages[failed_bank][r].live & parity_due[r]) "acknowledged before the parity of a failed-bank page was written";
  end;
  failure := FAIL_DONE;
end;

-- invariants

invariant "a row is held by one stripe"
  forall c1: context_t do forall c2: context_t do
    (c1 != c2 & contexts[c1].state != CONTEXT_FREE & contexts[c2].state != CONTEXT_FREE)
      -> contexts[c1].row != contexts[c2].row
  end end;

invariant "a slot is held by one stripe"
  forall c1: context_t do forall c2: context_t do
    (c1 != c2 & contexts[c1].state != CONTEXT_FREE & contexts[c2].state != CONTEXT_FREE)
      -> (contexts[c1].parity != contexts[c2].parity | contexts[c1].slot != contexts[c2].slot)
  end end;

invariant "a flush is not overtaken by a new stripe in its row"
  forall p: bank_t do forall c: context_t do
    (flush[p].active & contexts[c].state = CONTEXT_OPEN) -> flush[p].row != contexts[c].row
  end end;

invariant "a free row holds no live page and no unwritten parity"
  forall r: row_t do
    rows[r].state = ROW_FREE ->
      (!parity_due[r] & forall b: bank_t do !pages[b][r].live end)
  end;

invariant "no page is written to a marked bank"
  (writer.busy & (failure = FAIL_WAITING | failure = FAIL_DONE)) -> writer.bank != failed_bank;

-- Progress. Every wait below ends in a step that is always enabled, so with
-- the deadlock check these give a buffer that can always drain.

invariant "a row that the mark waits for is being flushed"
  failure = FAIL_WAITING ->
    forall r: row_t do fail_wait[r] -> rows[r].state = ROW_FLUSHING end;

invariant "a flushing row has a stripe or a flush behind it"
  forall r: row_t do
    rows[r].state = ROW_FLUSHING ->
      ((exists c: context_t do contexts[c].state = CONTEXT_FLUSHING & contexts[c].row = r end)
       | (exists p: bank_t do flush[p].active & flush[p].row = r end))
  end;

invariant "a flushed row is freed by its last release"
  forall r: row_t do rows[r].state = ROW_FLUSHED -> rows[r].live > 0 end;

invariant "the live count is the number of live pages"
  forall r: row_t do
    rows[r].state != ROW_FREE ->
      rows[r].live = live_pages(r)
  end;
