-- Parity accumulator pipeline, cycle level

const
  SLOTS: 2;
  WORDS: 2;
  ENTRIES: SLOTS * WORDS;
  BYPASS_DEPTH: 2;
  FLUSH_WRITE_GAP: 2;

type
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  entry_t: 0..ENTRIES-1;
  data_t: 0..1;
  age_t: 0..FLUSH_WRITE_GAP;

  operation_t: enum { UPDATE, UPDATE_FIRST, FLUSH_READ, FLUSH_ZERO };
  grant_t: enum { GRANT_NONE, GRANT_UPDATE, GRANT_FLUSH_READ };
  slot_state_t: enum { SLOT_FREE, SLOT_OPEN, SLOT_CLOSED };

  stage_r: record
    valid: boolean;
    operation: operation_t;
    entry: entry_t;
    data: data_t;
  end;

  value_r: record
    valid: boolean;
    entry: entry_t;
    data: data_t;
  end;

  flush_write_r: record
    valid: boolean;
    expected: data_t;
  end;

  slot_r: record
    state: slot_state_t;
    started: array [word_t] of boolean;
    parity: array [word_t] of data_t;
  end;

  sequencer_r: record
    active: boolean;
    slot: slot_t;
    word: word_t;
    reading: boolean;
    age: age_t;
    expected: data_t;
  end;

var
  -- partition
  file: array [entry_t] of data_t;
  command: stage_r;
  reading: stage_r;
  read_data: data_t;
  new_value: value_r;
  written: value_r;
  flush_register: data_t;
  flush_write: flush_write_r;

  -- top: stripe slots of this parity bank and its flush sequencer
  slots: array [slot_t] of slot_r;
  sequencer: sequencer_r;

function entry_of(k: slot_t; w: word_t): entry_t;
begin
  return k * WORDS + w;
end;

-- Take the newest value of the entry: the update one cycle ahead, then the
-- one two cycles ahead, whose write lands at the edge of this read.
function bypassed(e: entry_t): data_t;
begin
  if BYPASS_DEPTH >= 1 & new_value.valid & new_value.entry = e then
    return new_value.data;
  end;
  if BYPASS_DEPTH >= 2 & written.valid & written.entry = e then
    return written.data;
  end;
  assert !isundefined(read_data) "update or flush read of an entry never written";
  return read_data;
end;

procedure clear_stage(var s: stage_r);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_value(var v: value_r);
begin
  undefine v;
  v.valid := false;
end;

function targets(s: stage_r; e: entry_t): boolean;
begin
  return s.valid & s.entry = e;
end;

startstate
begin
  undefine file;
  clear_stage(command);
  clear_stage(reading);
  undefine read_data;
  clear_value(new_value);
  clear_value(written);
  undefine flush_register;
  undefine flush_write;
  flush_write.valid := false;
  for k: slot_t do
    undefine slots[k];
    slots[k].state := SLOT_FREE;
  end;
  undefine sequencer;
  sequencer.active := false;
end;

-- One clock edge. The top's choices for this edge are the grant of the
-- accumulator read port (an update or a flush read), the grant of a flush
-- write on the bank memory, and the close of an open stripe. Any of them may
-- lose the cycle, which covers every order of the bank scheduler.
ruleset g: grant_t; k: slot_t; w: word_t; d: data_t; fw: boolean; close: 0..SLOTS do
  rule "clock edge"
    -- one encoding of each choice
    (g != GRANT_UPDATE -> (w = 0 & d = 0))
    & (g = GRANT_NONE -> k = 0)

    -- update: a beat of an open stripe, or the first beat of a new one
    & (g = GRANT_UPDATE -> slots[k].state != SLOT_CLOSED)

    -- flush read: next word of the stripe being flushed, or the first word
    -- of a closed stripe when the sequencer is idle
    & (g = GRANT_FLUSH_READ ->
         (sequencer.active & sequencer.reading & sequencer.slot = k)
         | (!sequencer.active & slots[k].state = SLOT_CLOSED)
         | (fw & sequencer.active & !sequencer.reading & sequencer.word < WORDS-1 & sequencer.slot = k)
         | (fw & sequencer.active & !sequencer.reading & sequencer.word = WORDS-1
              & slots[k].state = SLOT_CLOSED & sequencer.slot != k))

    -- flush write: at least FLUSH_WRITE_GAP cycles after its flush read
    & (fw -> (sequencer.active & !sequencer.reading & sequencer.age + 1 >= FLUSH_WRITE_GAP))

    -- close: an open stripe that no grant of this edge touches
    & (close < SLOTS -> (slots[close].state = SLOT_OPEN & !(g = GRANT_UPDATE & k = close)))
  ==>
  var next_command: stage_r;
  var next_value: value_r;
  var e: entry_t;
  begin
    -- partition: flush write to memory from the flush register
    if flush_write.valid then
      assert !isundefined(flush_register) "flush write of an empty flush register";
      assert flush_register = flush_write.expected "flushed word is not the XOR of its updates";
    end;

    -- partition: new value and flush register from the read stage
    clear_value(next_value);
    if reading.valid then
      switch reading.operation
      case UPDATE:
        next_value.valid := true;
        next_value.entry := reading.entry;
        next_value.data := bypassed(reading.entry) ^ reading.data;
      case UPDATE_FIRST:
        next_value.valid := true;
        next_value.entry := reading.entry;
        next_value.data := reading.data;
      case FLUSH_READ:
        flush_register := bypassed(reading.entry);
      case FLUSH_ZERO:
        flush_register := 0;
      end;
    end;

    -- partition: file read of the command registered one edge earlier,
    -- which returns the old contents when the same entry is written here
    if command.valid & (command.operation = UPDATE | command.operation = FLUSH_READ)
       & !isundefined(file[command.entry]) then
      read_data := file[command.entry];
    else
      undefine read_data;
    end;
    reading := command;

    -- partition: file write of the value registered one edge earlier
    if new_value.valid then
      file[new_value.entry] := new_value.data;
    end;
    written := new_value;
    new_value := next_value;

    -- top: flush write grant
    undefine flush_write;
    flush_write.valid := false;
    if fw then
      flush_write.valid := true;
      flush_write.expected := sequencer.expected;
      if sequencer.word = WORDS-1 then
        undefine sequencer;
        sequencer.active := false;
      else
        sequencer.word := sequencer.word + 1;
        sequencer.reading := true;
        undefine sequencer.age;
        undefine sequencer.expected;
      end;
    end;

    -- top: accumulator read port grant
    clear_stage(next_command);
    switch g
    case GRANT_UPDATE:
      e := entry_of(k, w);
      if slots[k].state = SLOT_FREE then
        slots[k].state := SLOT_OPEN;
        for v: word_t do
          slots[k].started[v] := false;
          slots[k].parity[v] := 0;
        end;
      end;
      next_command.valid := true;
      next_command.entry := e;
      next_command.data := d;
      next_command.operation := slots[k].started[w] ? UPDATE : UPDATE_FIRST;
      slots[k].started[w] := true;
      slots[k].parity[w] := slots[k].parity[w] ^ d;
    case GRANT_FLUSH_READ:
      if !sequencer.active then
        sequencer.active := true;
        sequencer.slot := k;
        sequencer.word := 0;
        sequencer.reading := true;
      end;
      e := entry_of(k, sequencer.word);
      next_command.valid := true;
      next_command.entry := e;
      next_command.operation := slots[k].started[sequencer.word] ? FLUSH_READ : FLUSH_ZERO;
      sequencer.reading := false;
      sequencer.age := 0;
      sequencer.expected := slots[k].parity[sequencer.word];

      -- free the slot at the last flush read
      if sequencer.word = WORDS-1 then
        undefine slots[k];
        slots[k].state := SLOT_FREE;
      end;
    case GRANT_NONE:
    end;
    command := next_command;

    -- top: age of the flush read
    if sequencer.active & !sequencer.reading & g != GRANT_FLUSH_READ then
      if sequencer.age < FLUSH_WRITE_GAP then
        sequencer.age := sequencer.age + 1;
      end;
    end;

    -- top: close
    if close < SLOTS then
      slots[close].state := SLOT_CLOSED;
    end;

    -- idle entries: a free slot's entries that no stage still reads or writes
    for k2: slot_t do
      if slots[k2].state = SLOT_FREE then
        for v: word_t do
          e := entry_of(k2, v);
          if !targets(command, e) & !targets(reading, e)
             & !(new_value.valid & new_value.entry = e) then
            undefine file[e];
          end;
        end;
      end;
    end;
  end;
end;
