const
  -- An empty bank pool takes an index from another bank's pool once the
  -- allocator is empty. Set it false to keep each pool to its own bank,
  -- which raises OVERFLOW with an index left in a pool.
  POOL_RECLAIM: true;

  -- The core leaves reset only after the register side has seen the reset.
  -- Set it false to let a START accepted before the reset be taken after it.
  RESET_COVERS_HANDSHAKE: true;

  BANKS: 2;
  SLOTS: 2;
  LIST_LIMIT: 3;
  HEAD_BLOCKS: 2;
  FRAME_ENTRIES: 5;

type
  bank_t: 0..BANKS-1;
  sweep_t: 0..BANKS;
  count_t: 0..SLOTS-1;
  index_t: 0..LIST_LIMIT-1;
  next_t: 0..LIST_LIMIT;
  head_t: 0..HEAD_BLOCKS-1;
  entries_t: 0..FRAME_ENTRIES;
  queued_t: 0..LIST_LIMIT+HEAD_BLOCKS;

  core_t: enum { C_RESET, C_IDLE, C_RUN, C_SWEEP, C_HEADS, C_WAIT, C_COMPLETE };
  status_t: enum { S_RESET, S_IDLE, S_BUSY };
  prim_t: enum { P_NONE, P_ENTRY, P_END };
  write_t: enum { W_NONE, W_QUEUED, W_ISSUED, W_ANSWERED };

var
  -- REGISTER SIDE
  start_pending: boolean;
  seen_status: status_t;
  seen_ack: boolean;
  seen_done: boolean;
  done_ack: boolean;
  status_done: boolean;
  status_overflow: boolean;
  status_error: boolean;
  error_is_head: boolean;
  error_index: 0..LIST_LIMIT-1;
  irq: boolean;

  -- CORE LEVELS AND THEIR SAMPLES
  core: core_t;
  start_ack: boolean;
  done_event: boolean;
  overflow_event: boolean;
  error_event: boolean;
  core_seen_pending: boolean;
  core_seen_done_ack: boolean;

  -- PRIMITIVE INPUT
  in_kind: prim_t;
  in_bank: bank_t;
  in_frame: boolean;
  source_count: entries_t;
  source_frame: boolean;

  -- BANKS AND ALLOCATION
  tail_valid: array [bank_t] of boolean;
  tail_own: array [bank_t] of index_t;
  tail_count: array [bank_t] of count_t;
  closed: array [bank_t] of boolean;
  pool_valid: array [bank_t] of boolean;
  pool_index: array [bank_t] of index_t;
  next_index: next_t;
  sweep_bank: sweep_t;

  -- WRITE MASTER
  queued: queued_t;
  outstanding: queued_t;

  -- SCOREBOARD
  frame_parity: boolean;
  reset_parity: boolean;
  start_parity: boolean;            -- reset parity when START was accepted
  pool_frame: array [bank_t] of boolean;
  used: array [index_t] of boolean;
  list_write: array [index_t] of write_t;
  head_write: array [head_t] of write_t;
  resets_left: 0..1;
  done_owed: boolean;               -- completion raised, DONE not yet registered

-- FUNCTIONS

function status_of(state: core_t): status_t;
begin
  if state = C_RESET then
    return S_RESET;
  elsif state = C_IDLE then
    return S_IDLE;
  else
    return S_BUSY;
  end;
end;

function other_pool_holds(bank: bank_t): boolean;
begin
  return exists other: bank_t do other != bank & pool_valid[other] endexists;
end;

function index_can_come(bank: bank_t): boolean;
begin
  return next_index < LIST_LIMIT | (POOL_RECLAIM & other_pool_holds(bank));
end;

function writes_in(state: write_t): queued_t;
var
  total: queued_t;
begin
  total := 0;
  for index: index_t do
    if list_write[index] = state then
      total := total + 1;
    end;
  end;
  for head: head_t do
    if head_write[head] = state then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure take_index(bank: bank_t; var index: index_t);
begin
  assert pool_frame[bank] = frame_parity "index carried over from an earlier frame";
  assert !used[pool_index[bank]] "index handed out twice in a frame";
  index := pool_index[bank];
  used[index] := true;
  pool_valid[bank] := false;
  undefine pool_index[bank];
  undefine pool_frame[bank];
end;

procedure raise_overflow();
begin
  assert next_index = LIST_LIMIT & forall bank: bank_t do !pool_valid[bank] endforall
    "OVERFLOW raised while an index of the frame is still unused";
  cover "OVERFLOW raised" true;
  overflow_event := true;
end;

procedure queue_list_block(index: index_t);
begin
  assert list_write[index] = W_NONE "block index written twice";
  list_write[index] := W_QUEUED;
  queued := queued + 1;
end;

procedure clear_frame();
begin
  for bank: bank_t do
    tail_valid[bank] := false;
    undefine tail_own[bank];
    undefine tail_count[bank];
    closed[bank] := false;
    pool_valid[bank] := false;
    undefine pool_index[bank];
    undefine pool_frame[bank];
  end;
  next_index := 0;
  sweep_bank := 0;
  queued := 0;
  outstanding := 0;
  overflow_event := false;
  error_event := false;
  for index: index_t do
    used[index] := false;
    list_write[index] := W_NONE;
  end;
  for head: head_t do
    head_write[head] := W_NONE;
  end;
end;

-- SOFTWARE

rule "software writes START, accepted"
  seen_status = S_IDLE & !start_pending & !seen_ack
==>
begin
  start_pending := true;
  start_parity := reset_parity;
  status_done := false;
  status_overflow := false;
  status_error := false;
  undefine error_is_head;
  undefine error_index;
end;

rule "software clears the interrupt"
  irq
==>
begin
  irq := false;
end;

-- LEVELS BETWEEN THE CLOCK DOMAINS

rule "register side samples the core"
  seen_status != status_of(core) | seen_ack != start_ack | seen_done != done_event
  | (overflow_event & !status_overflow) | (error_event & !status_error)
==>
begin
  seen_status := status_of(core);
  seen_ack := start_ack;
  seen_done := done_event;
  if seen_status = S_RESET | seen_ack then
    start_pending := false;
  end;
  if seen_done & !done_ack then
    assert done_owed "DONE registered without a completed frame";
    done_owed := false;
    status_done := true;
    irq := true;
    done_ack := true;
  elsif !seen_done & done_ack then
    done_ack := false;
  end;
  if overflow_event & !status_overflow then
    status_overflow := true;
    irq := true;
  end;
  if error_event & !status_error then
    status_error := true;
    irq := true;
  end;
end;

rule "core samples the register side"
  core != C_RESET
  & (core_seen_pending != start_pending | core_seen_done_ack != done_ack)
==>
begin
  core_seen_pending := start_pending;
  core_seen_done_ack := done_ack;
end;

-- CORE RESET

rule "core reset asserted"
  core != C_RESET & resets_left > 0
==>
begin
  if core != C_IDLE then
    cover "core reset during a frame" true;
  end;
  if outstanding > 0 then
    cover "core reset with writes outstanding" true;
  end;
  if start_pending & !start_ack then
    cover "core reset with START not yet acknowledged" true;
  end;
  resets_left := resets_left - 1;
  core := C_RESET;
  reset_parity := !reset_parity;
  start_ack := false;
  done_event := false;
  done_owed := false;
  core_seen_pending := false;
  core_seen_done_ack := false;
  clear_frame();

  -- The primitive source and the interconnect are reset with the core.
  in_kind := P_NONE;
  undefine in_bank;
  undefine in_frame;
  source_count := 0;
  source_frame := !frame_parity;
end;

rule "core reset released"
  core = C_RESET & (!RESET_COVERS_HANDSHAKE | seen_status = S_RESET)
==>
begin
  core := C_IDLE;
end;

-- FRAME CONTROL

rule "frame start"
  core = C_IDLE & core_seen_pending & !start_ack
==>
begin
  assert start_parity = reset_parity "START accepted before a core reset is taken after it";
  start_ack := true;
  frame_parity := !frame_parity;
  clear_frame();
  core := C_RUN;
end;

rule "START acknowledge dropped"
  start_ack & !core_seen_pending
==>
begin
  start_ack := false;
end;

rule "end-of-frame token taken"
  core = C_RUN & in_kind = P_END
==>
begin
  assert in_frame = frame_parity "end-of-frame token of another frame";
  in_kind := P_NONE;
  undefine in_bank;
  undefine in_frame;
  core := C_SWEEP;
end;

rule "sweep one bank"
  core = C_SWEEP & sweep_bank < BANKS
==>
begin
  if tail_valid[sweep_bank] then
    queue_list_block(tail_own[sweep_bank]);
    tail_valid[sweep_bank] := false;
    undefine tail_own[sweep_bank];
    undefine tail_count[sweep_bank];
  end;
  sweep_bank := sweep_bank + 1;
end;

rule "sweep finished"
  core = C_SWEEP & sweep_bank = BANKS
==>
begin
  core := C_HEADS;
end;

rule "head table queued"
  core = C_HEADS
==>
begin
  for head: head_t do
    head_write[head] := W_QUEUED;
  end;
  queued := queued + HEAD_BLOCKS;
  core := C_WAIT;
end;

rule "frame complete"
  core = C_WAIT & queued = 0 & outstanding = 0 & !core_seen_done_ack
==>
begin
  assert !done_owed "frame completed before the previous DONE was registered";
  done_owed := true;
  done_event := true;
  core := C_COMPLETE;
end;

rule "completion acknowledged"
  core = C_COMPLETE & core_seen_done_ack
==>
begin
  assert !done_owed "completion withdrawn before DONE was registered";
  done_event := false;
  core := C_IDLE;
end;

-- ENTRIES INTO THE BANKS

rule "entry taken by its bank"
  core = C_RUN & in_kind = P_ENTRY
  & !(!closed[in_bank] & !pool_valid[in_bank] & index_can_come(in_bank)
      & (!tail_valid[in_bank] | tail_count[in_bank] = SLOTS - 1))
==>
var
  bank: bank_t;
  index: index_t;
begin
  assert in_frame = frame_parity "primitive of the next frame entered the core";
  bank := in_bank;
  in_kind := P_NONE;
  undefine in_bank;
  undefine in_frame;

  if closed[bank] then
    cover "entry of a closed list dropped" true;
  elsif !tail_valid[bank] then
    if pool_valid[bank] then
      take_index(bank, index);
      tail_valid[bank] := true;
      tail_own[bank] := index;
      tail_count[bank] := 1;
    else
      raise_overflow();
    end;
  elsif tail_count[bank] < SLOTS - 1 then
    tail_count[bank] := tail_count[bank] + 1;
  else
    queue_list_block(tail_own[bank]);
    if pool_valid[bank] then
      take_index(bank, index);
      tail_own[bank] := index;
      tail_count[bank] := 0;
    else
      raise_overflow();
      cover "list closed by overflow" true;
      closed[bank] := true;
      tail_valid[bank] := false;
      undefine tail_own[bank];
      undefine tail_count[bank];
    end;
  end;
end;

ruleset bank: bank_t do
  rule "pool refilled"
    core = C_RUN & !pool_valid[bank] & next_index < LIST_LIMIT
  ==>
  begin
    pool_valid[bank] := true;
    pool_index[bank] := next_index;
    pool_frame[bank] := frame_parity;
    next_index := next_index + 1;
  end;

  rule "pool index reclaimed for a waiting bank"
    POOL_RECLAIM & core = C_RUN & in_kind = P_ENTRY & in_bank = bank
    & !pool_valid[bank] & next_index = LIST_LIMIT & other_pool_holds(bank)
  ==>
  begin
    cover "index reclaimed from another pool" true;
    for other: bank_t do
      if other != bank & pool_valid[other] & !pool_valid[bank] then
        pool_valid[bank] := true;
        pool_index[bank] := pool_index[other];
        pool_frame[bank] := pool_frame[other];
        pool_valid[other] := false;
        undefine pool_index[other];
        undefine pool_frame[other];
      end;
    end;
  end;
endruleset;

-- PRIMITIVE SOURCE

ruleset bank: bank_t do
  rule "source sends an entry"
    core != C_RESET & in_kind = P_NONE & source_count < FRAME_ENTRIES
  ==>
  begin
    in_kind := P_ENTRY;
    in_bank := bank;
    in_frame := source_frame;
    source_count := source_count + 1;
  end;
endruleset;

rule "source sends the end-of-frame token"
  core != C_RESET & in_kind = P_NONE
==>
begin
  in_kind := P_END;
  in_frame := source_frame;
  source_frame := !source_frame;
  source_count := 0;
end;

-- AXI WRITE MASTER AND SLAVE

ruleset index: index_t do
  rule "list block write issued"
    list_write[index] = W_QUEUED
  ==>
  begin
    list_write[index] := W_ISSUED;
    queued := queued - 1;
    outstanding := outstanding + 1;
  end;

  ruleset failed: boolean do
    rule "list block write answered"
      list_write[index] = W_ISSUED
    ==>
    begin
      assert outstanding > 0 "B response with no write outstanding";
      list_write[index] := W_ANSWERED;
      outstanding := outstanding - 1;
      if failed & !error_event then
        cover "error response to a list block" true;
        error_event := true;
        error_is_head := false;
        error_index := index;
      end;
    end;
  endruleset;
endruleset;

ruleset head: head_t do
  rule "head block write issued"
    head_write[head] = W_QUEUED
  ==>
  begin
    head_write[head] := W_ISSUED;
    queued := queued - 1;
    outstanding := outstanding + 1;
  end;

  ruleset failed: boolean do
    rule "head block write answered"
      head_write[head] = W_ISSUED
    ==>
    begin
      assert outstanding > 0 "B response with no write outstanding";
      head_write[head] := W_ANSWERED;
      outstanding := outstanding - 1;
      if failed & !error_event then
        cover "error response to a head block" true;
        error_event := true;
        error_is_head := true;
        error_index := head;
      end;
    end;
  endruleset;
endruleset;

startstate "power-on reset"
begin
  start_pending := false;
  seen_status := S_RESET;
  seen_ack := false;
  seen_done := false;
  done_ack := false;
  status_done := false;
  status_overflow := false;
  status_error := false;
  undefine error_is_head;
  undefine error_index;
  irq := false;

  core := C_RESET;
  start_ack := false;
  done_event := false;
  core_seen_pending := false;
  core_seen_done_ack := false;

  in_kind := P_NONE;
  undefine in_bank;
  undefine in_frame;
  source_count := 0;
  source_frame := true;

  frame_parity := false;
  reset_parity := false;
  start_parity := false;
  resets_left := 1;
  done_owed := false;
  clear_frame();
end;

-- PROPERTIES

invariant "DONE only after every B response of the frame"
  done_event ->
    (forall index: index_t do list_write[index] = W_NONE | list_write[index] = W_ANSWERED endforall
     & forall head: head_t do head_write[head] = W_ANSWERED endforall);

invariant "every block handed out is written once the frame completes"
  done_event ->
    forall index: index_t do used[index] -> list_write[index] = W_ANSWERED endforall;

invariant "write counters match the writes in flight"
  queued = writes_in(W_QUEUED) & outstanding = writes_in(W_ISSUED);

cover "next frame's primitive held until frame start"
  core != C_RUN & core != C_RESET & in_kind = P_ENTRY & in_frame != frame_parity;

cover "DONE raised with ERROR and OVERFLOW"
  status_done & status_error & status_overflow;

liveness "frame completes without a further reset"
  core = C_IDLE & resets_left = 0 & !start_pending & !done_event;
