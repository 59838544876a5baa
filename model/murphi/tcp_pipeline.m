-- Tracker pipeline cycle by cycle: two ports, two connections on one entry

-- Words 0 to 8 of a frame are not modelled one by one. After a port's
-- last word its next class word comes GAP cycles later at the earliest,
-- which is when words 0 to 8 of the next frame pass back to back.
const
  PORTS: 2;
  CLASS_WORD: 9;
  SETUP_WORD: 13;
  LAST_WORD: 14;
  GAP: 9;
  CLASS_LATENCY: 1;
  LOOKUP_MIN: 3;
  LOOKUP_WAIT: 8;
  SEQUENCES: 2;

type
  port_t: 0..PORTS-1;
  source_t: 0..PORTS;
  word_t: CLASS_WORD..LAST_WORD;
  connection_t: enum { CONNECTION_A, CONNECTION_B };
  owner_t: enum { OWNER_NONE, OWNER_A, OWNER_B };
  sequence_t: 0..SEQUENCES-1;

  -- SYN, new data, old data, data that completes a message, RST
  segment_kind_t: enum { SEGMENT_SYN, SEGMENT_NEW, SEGMENT_OLD, SEGMENT_LAST, SEGMENT_RST };

  -- conn_key and conn_state of the one entry, reduced to what the rules use
  row_t: record
    owner: owner_t;
    next_expected: sequence_t;
    slot: boolean;
  end;

  context_state_t: enum { CONTEXT_IDLE, CONTEXT_READ, CONTEXT_READY, CONTEXT_DRAIN };

  -- the finishing step that the ports share: start, header read and
  -- lookup, decision, sequence addition, write-back, decision out
  finish_state_t: enum { FINISH_IDLE, FINISH_START, FINISH_LOOKUP, FINISH_DECIDE, FINISH_ADD, FINISH_WRITE,
                         FINISH_DONE };

  context_t: record
    state: context_state_t;
    connection: connection_t;
    row: row_t;
    write: boolean;
    new_row: row_t;
    lookup: boolean;
    release: boolean;
  end;

  finisher_t: record
    state: finish_state_t;
    port: port_t;
    lookup_count: 0..LOOKUP_MIN + LOOKUP_WAIT;
  end;

  frame_t: record
    active: boolean;
    gap: 0..GAP;
    word: word_t;
    connection: connection_t;
    kind: segment_kind_t;
    sequence: sequence_t;
  end;

  operation_t: enum { OP_NONE, OP_READ, OP_WRITE };

  request_t: record
    operation: operation_t;
    port: port_t;
    data: row_t;
  end;

  output_t: record
    valid: boolean;
    port: port_t;
    data: row_t;
  end;

var
  frame: array [port_t] of frame_t;
  class_pending: array [port_t] of 0..CLASS_LATENCY;
  stage0: record
    valid: boolean;
    port: port_t;
    word: word_t;
    last: boolean;
  end;
  context: array [port_t] of context_t;
  skip: array [port_t] of boolean;
  finisher: finisher_t;
  request: request_t;
  sram_output: output_t;
  read_register: output_t;
  table: row_t;
  slot_free: boolean;

  -- ghost: what each connection has appended, mod SEQUENCES
  appended: array [connection_t] of sequence_t;

function Owner(connection: connection_t): owner_t;
begin
  if connection = CONNECTION_A then
    return OWNER_A;
  endif;
  return OWNER_B;
end;

function HoldsEntry(state: context_state_t): boolean;
begin
  return state = CONTEXT_READ | state = CONTEXT_READY | state = CONTEXT_DRAIN;
end;

procedure ClearRow(var row: row_t);
begin
  undefine row;
end;

procedure ClearContext(var entry: context_t);
begin
  undefine entry;
  entry.state := CONTEXT_IDLE;
end;

-- Segment rules on the row copy, applied at the setup word
procedure Setup(port: port_t; var entry: context_t);
var
  owner: owner_t;
  row: row_t;
begin
  owner := Owner(frame[port].connection);
  row := entry.row;
  entry.write := false;
  entry.lookup := false;
  entry.release := false;
  entry.new_row := row;
  switch frame[port].kind
  case SEGMENT_SYN:
    if row.owner = OWNER_NONE then
      entry.new_row.owner := owner;
      entry.new_row.next_expected := appended[frame[port].connection];
      entry.new_row.slot := false;
      entry.write := true;
    endif;
  case SEGMENT_RST:
    if row.owner = owner then
      entry.new_row.owner := OWNER_NONE;
      if row.slot then
        assert !slot_free "slot released twice";
        slot_free := true;
      endif;
      entry.new_row.slot := false;
      entry.write := true;
    endif;
  case SEGMENT_NEW, SEGMENT_OLD, SEGMENT_LAST:
    if row.owner = owner & frame[port].sequence = row.next_expected then
      -- the data check: the row copy must not be stale
      assert row.next_expected = appended[frame[port].connection] "in-order check on a stale row";
      if !row.slot & slot_free then
        slot_free := false;
        entry.new_row.slot := true;
      endif;
      if entry.new_row.slot then
        appended[frame[port].connection] := (appended[frame[port].connection] + 1) % SEQUENCES;
        entry.new_row.next_expected := (row.next_expected + 1) % SEQUENCES;
        entry.write := true;
        if frame[port].kind = SEGMENT_LAST then
          entry.lookup := true;
          entry.new_row.slot := false;
          entry.release := true;
        endif;
      endif;
    endif;
  endswitch;
end;

-- One core clock cycle. The rule's parameters are the inputs of the cycle:
-- which port delivers a word, what a new frame carries and whether the
-- filter answers a pending lookup.
ruleset source: source_t; kind: segment_kind_t; connection: connection_t; filter_ready: boolean do
  rule "cycle"
    (source = PORTS | frame[source].active | frame[source].gap = 0) &
    -- parameters that matter only at a frame's class word take one value otherwise
    (source != PORTS & !frame[source].active |
     kind = SEGMENT_SYN & connection = CONNECTION_A) &
    (filter_ready | finisher.state = FINISH_LOOKUP)
  ==>
  var
    next_frame: array [port_t] of frame_t;
    next_class: array [port_t] of 0..CLASS_LATENCY;
    next_stage0: record valid: boolean; port: port_t; word: word_t; last: boolean; end;
    next_context: array [port_t] of context_t;
    next_skip: array [port_t] of boolean;
    next_finisher: finisher_t;
    next_request: request_t;
    next_sram_output: output_t;
    next_read_register: output_t;
    read_port: port_t;
    read_wanted: boolean;
    taken: boolean;
  begin
    next_frame := frame;
    next_class := class_pending;
    next_context := context;
    next_skip := skip;
    next_finisher := finisher;
    undefine next_stage0;
    next_stage0.valid := false;
    undefine next_request;
    next_request.operation := OP_NONE;
    undefine next_sram_output;
    next_sram_output.valid := false;
    undefine next_read_register;
    next_read_register.valid := false;

    -- SRAM: the registered request is performed, its read data registered a cycle later
    switch request.operation
    case OP_READ:
      next_sram_output.valid := true;
      next_sram_output.port := request.port;
      next_sram_output.data := table;
    case OP_WRITE:
      table := request.data;
    else
    endswitch;
    if sram_output.valid then
      next_read_register := sram_output;
    endif;

    -- row copy into the port's context
    if read_register.valid then
      assert context[read_register.port].state = CONTEXT_READ "read data without a reader";
      next_context[read_register.port].state := CONTEXT_READY;
      next_context[read_register.port].row := read_register.data;
    endif;

    -- class event: collision check and row read. A segment that meets
    -- its own port's previous segment still draining is not processed
    -- either.
    read_wanted := false;
    for p: port_t do
      if class_pending[p] = 1 then
        next_class[p] := 0;
        if context[p].state != CONTEXT_IDLE |
           exists q: port_t do q != p & HoldsEntry(context[q].state) endexists then
          next_skip[p] := true;
        else
          assert !read_wanted "two reads in one cycle";
          next_context[p].state := CONTEXT_READ;
          next_context[p].connection := frame[p].connection;
          read_wanted := true;
          read_port := p;
        endif;
      elsif class_pending[p] > 1 then
        next_class[p] := class_pending[p] - 1;
      endif;
    endfor;

    -- stage 0: setup at the first payload word, end at the last word
    if stage0.valid then
      if stage0.word = SETUP_WORD & !skip[stage0.port] then
        switch context[stage0.port].state
        case CONTEXT_READY:
          Setup(stage0.port, next_context[stage0.port]);
        case CONTEXT_READ:
          error "row not back at the setup word";
        else
        endswitch;
      endif;
      if stage0.last & skip[stage0.port] then
        -- not processed: forwarded to host without a response
        next_skip[stage0.port] := false;
      elsif stage0.last then
        switch next_context[stage0.port].state
        case CONTEXT_READY:
          next_context[stage0.port].state := CONTEXT_DRAIN;
        case CONTEXT_READ:
          error "segment ends before its row is back";
        else
        endswitch;
      endif;
    endif;

    -- SRAM request: the read first, then the finishing step's write-back
    if read_wanted then
      next_request.operation := OP_READ;
      next_request.port := read_port;
    endif;

    -- finishing step: one drained segment at a time, lowest port first
    switch finisher.state
    case FINISH_IDLE:
      taken := false;
      for p: port_t do
        if !taken & context[p].state = CONTEXT_DRAIN then
          next_finisher.state := FINISH_START;
          next_finisher.port := p;
          taken := true;
        endif;
      endfor;
    case FINISH_START:
      if context[finisher.port].lookup then
        next_finisher.state := FINISH_LOOKUP;
        next_finisher.lookup_count := 0;
      else
        next_finisher.state := FINISH_DECIDE;
      endif;
    case FINISH_LOOKUP:
      -- header read and filter lookup
      if finisher.lookup_count >= LOOKUP_MIN & filter_ready |
         finisher.lookup_count = LOOKUP_MIN + LOOKUP_WAIT then
        next_context[finisher.port].lookup := false;
        next_finisher.state := FINISH_DECIDE;
        undefine next_finisher.lookup_count;
      else
        next_finisher.lookup_count := finisher.lookup_count + 1;
      endif;
    case FINISH_DECIDE:
      next_finisher.state := FINISH_ADD;
    case FINISH_ADD:
      -- the decided slot release takes effect here, ahead of the write-back
      if context[finisher.port].release then
        assert !slot_free "slot released twice";
        slot_free := true;
      endif;
      if context[finisher.port].write then
        next_finisher.state := FINISH_WRITE;
      else
        next_finisher.state := FINISH_DONE;
      endif;
    case FINISH_WRITE:
      if !read_wanted then
        -- the write-back checks: no lost update, next expected is what was appended
        assert context[finisher.port].new_row.owner = OWNER_NONE |
               context[finisher.port].new_row.next_expected = appended[context[finisher.port].connection]
               "write-back differs from the appended stream";
        next_request.operation := OP_WRITE;
        next_request.port := finisher.port;
        next_request.data := context[finisher.port].new_row;
        next_finisher.state := FINISH_DONE;
      endif;
    case FINISH_DONE:
      -- the lock ends when the decision is out, after the write is registered
      ClearContext(next_context[finisher.port]);
      undefine next_finisher;
      next_finisher.state := FINISH_IDLE;
    endswitch;

    -- gap counters of ports between frames
    for p: port_t do
      if !frame[p].active & frame[p].gap > 0 then
        next_frame[p].gap := frame[p].gap - 1;
      endif;
    endfor;

    -- arbiter: one word of one port into stage 0
    if source != PORTS then
      if !frame[source].active then
        next_frame[source].active := true;
        next_frame[source].word := CLASS_WORD;
        next_frame[source].connection := connection;
        next_frame[source].kind := kind;
        if kind = SEGMENT_OLD then
          next_frame[source].sequence := (appended[connection] + SEQUENCES - 1) % SEQUENCES;
        else
          next_frame[source].sequence := appended[connection];
        endif;
        next_class[source] := CLASS_LATENCY;
      else
        next_frame[source].word := frame[source].word + 1;
      endif;
      next_stage0.valid := true;
      next_stage0.port := source;
      next_stage0.word := next_frame[source].word;
      next_stage0.last := next_frame[source].word = LAST_WORD;
      if next_stage0.last then
        undefine next_frame[source];
        next_frame[source].active := false;
        next_frame[source].gap := GAP;
      endif;
    endif;

    frame := next_frame;
    class_pending := next_class;
    stage0 := next_stage0;
    context := next_context;
    skip := next_skip;
    finisher := next_finisher;
    request := next_request;
    sram_output := next_sram_output;
    read_register := next_read_register;
  end;
endruleset;

startstate "reset"
begin
  for p: port_t do
    undefine frame[p];
    frame[p].active := false;
    frame[p].gap := 0;
    class_pending[p] := 0;
    ClearContext(context[p]);
    skip[p] := false;
  endfor;
  undefine stage0;
  stage0.valid := false;
  undefine finisher;
  finisher.state := FINISH_IDLE;
  undefine request;
  request.operation := OP_NONE;
  undefine sram_output;
  sram_output.valid := false;
  undefine read_register;
  read_register.valid := false;
  table.owner := OWNER_NONE;
  table.next_expected := 0;
  table.slot := false;
  slot_free := true;
  for c: connection_t do
    appended[c] := 0;
  endfor;
end;

-- ownership: one in-flight holder of the entry
invariant "one holder of the entry"
  forall p: port_t do forall q: port_t do
    p = q | !(HoldsEntry(context[p].state) & HoldsEntry(context[q].state))
  endforall endforall;

-- with no holder, the table is the truth
invariant "idle entry matches the appended streams"
  (exists p: port_t do HoldsEntry(context[p].state) endexists) | request.operation = OP_WRITE |
  table.owner = OWNER_NONE |
  table.owner = OWNER_A & table.next_expected = appended[CONNECTION_A] |
  table.owner = OWNER_B & table.next_expected = appended[CONNECTION_B];

invariant "slot held by the entry alone"
  (exists p: port_t do HoldsEntry(context[p].state) endexists) | request.operation = OP_WRITE |
  slot_free = !table.slot;

liveness "every context can go idle"
  forall p: port_t do context[p].state = CONTEXT_IDLE endforall;
