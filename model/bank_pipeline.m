const
  -- Stage 1 also compares with the line leaving the merge register and the
  -- line waiting in the out register for write-back. Set it false to compare
  -- with the merge-stage line alone, which loses entries.
  EXTENDED_COMPARE: true;

  -- A line read in place from the out register that fills behind an
  -- eviction is parked in the merge register. Set it false to let the
  -- eviction overwrite the out register under stage 2.
  PARK_FROM_OUT: true;

  -- A line is written back straight from the merge register only when
  -- stage 1 is empty or holds the line of stage 2, so that stage 1 makes no
  -- read in that cycle. Set it false to drop that guard.
  DIRECT_GUARD: true;

  -- The crossbar sends the end-of-frame token with line 0.
  END_LINE: 0;

  -- Three lines, because with two the merge and out registers hold both and
  -- a write-back never meets a read on the SRAM port.
  LINES: 3;
  SLOTS: 2;
  ENTRIES: 8;
  INDICES: 7;

type
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  seq_t: 0..ENTRIES-1;
  arrived_t: 0..ENTRIES;
  index_t: 0..INDICES-1;
  allocated_t: 0..INDICES;
  token_t: 0..2;
  sweep_t: 0..LINES;
  choice_t: 0..LINES+1;             -- 0 idle, 1..LINES entry for line-1, LINES+1 end token

  -- In the out register the own field is the block's next field: the own
  -- index of a partial line, the link of a full block.
  tail_t: record
    line: line_t;
    own: index_t;
    count: count_t;
    entry: array [slot_t] of seq_t;
  end;

  stage_t: enum { STAGE_EMPTY, STAGE_ENTRY, STAGE_END };
  source_t: enum { FROM_MERGE, FROM_OUT, FROM_SRAM, FROM_NEW };
  phase_t: enum { PHASE_RUN, PHASE_SWEEP, PHASE_FINISHED };
  supply_t: enum { SUPPLY_HOLD, SUPPLY_GRANT, SUPPLY_RECALL };

  block_t: record
    written: boolean;
    line: line_t;
    count: count_t;
    entry: array [slot_t] of seq_t;
    last: boolean;
    link: index_t;
  end;

var
  -- INPUT
  arrived: arrived_t;
  end_sent: boolean;
  entry_line: array [seq_t] of line_t;

  -- ALLOCATOR SIDE
  tokens: token_t;
  exhausted: boolean;
  allocated: allocated_t;
  want: boolean;                    -- registered alloc_want

  -- LINE FLOPS
  valid: array [line_t] of boolean;
  closed: array [line_t] of boolean;
  head: array [line_t] of index_t;
  head_set: array [line_t] of boolean;

  -- STAGE 1
  s1_kind: stage_t;
  s1_seq: seq_t;
  s1_line: line_t;
  s1_line_valid: boolean;           -- looked up on load, kept current
  s1_line_closed: boolean;

  -- STAGE 2
  s2_kind: stage_t;
  s2_seq: seq_t;
  s2_line: line_t;
  s2_closed: boolean;
  s2_source: source_t;
  s2_fresh: index_t;                -- index of a new list

  -- MERGE REGISTER
  m_valid: boolean;
  m_patch: boolean;                 -- link arrives this cycle
  merge: tail_t;

  -- OUT REGISTER
  -- The contents stay after o_valid falls, because stage 2 may still read
  -- them in place.
  o_valid: boolean;
  o_writeback: boolean;
  o_last: boolean;
  o_patch: boolean;                 -- link arrives this cycle, never granted
  o_index: index_t;
  out: tail_t;

  -- TAIL CACHE
  sram: array [line_t] of tail_t;
  sram_stale: array [line_t] of boolean;
  direct_done: boolean;             -- direct write-back in the last cycle
  direct_line: line_t;
  read_data: tail_t;
  read_stale: boolean;

  -- SWEEP
  phase: phase_t;
  sweep_line: sweep_t;
  sweep_pending: boolean;
  sweep_checked: boolean;
  sweep_hit: boolean;

  -- SCOREBOARD
  written_entry: array [seq_t] of boolean;
  dropped: array [seq_t] of boolean;
  blocks: array [index_t] of block_t;

procedure drop(seq: seq_t);
begin
  assert exhausted "entry dropped while indices remain";
  assert !dropped[seq] "entry dropped twice";
  dropped[seq] := true;
end;

-- BLOCK WRITE ON THE FLUSH BUS

procedure write_block(block: tail_t; index: index_t; last: boolean);
begin
  assert !blocks[index].written "block index written twice";
  blocks[index].written := true;
  blocks[index].line := block.line;
  blocks[index].count := block.count;
  blocks[index].last := last;
  if !last then
    assert block.count = SLOTS "partial block written without last flag";
    blocks[index].link := block.own;
  end;
  for slot: slot_t do
    if slot < block.count then
      assert !written_entry[block.entry[slot]] "entry written in two blocks";
      assert !dropped[block.entry[slot]] "dropped entry written";
      assert entry_line[block.entry[slot]] = block.line "entry written to another list";
      written_entry[block.entry[slot]] := true;
      blocks[index].entry[slot] := block.entry[slot];
    end;
  end;
end;

-- ONE CLOCK CYCLE
-- Every signal is worked out from the registers first, as in the RTL, and
-- the registers are loaded after.

procedure cycle(choice: choice_t; grant: boolean; supply: supply_t; run_out: boolean);
var
  s2_live: boolean;
  s2_drop: boolean;
  base: tail_t;
  inserted: tail_t;
  full: boolean;
  have_token: boolean;
  evict_needed: boolean;
  evict: boolean;
  evict_direct: boolean;
  s1_other: boolean;
  o_free: boolean;
  done_partial: boolean;
  done_full: boolean;
  fill: boolean;
  fail: boolean;
  s2_done: boolean;
  s2_take: boolean;
  s2_full_out: boolean;
  s2_load_m: boolean;
  closing: boolean;
  park: boolean;
  eof_leaves: boolean;
  finishing: boolean;
  s1_closing: boolean;

  stage2_free: boolean;
  after_valid: boolean;
  after_line: line_t;
  leaving: boolean;
  tokens_left: boolean;
  running: boolean;
  hit_after: boolean;
  hit_leaving: boolean;
  hit_out: boolean;
  fresh: boolean;
  s1_drop: boolean;
  s1_move: boolean;
  s1_read: boolean;
  s1_take: boolean;
  source: source_t;
  in_ready: boolean;

  write_back: boolean;
  sweep_step: boolean;
  sweep_read: boolean;
  flush: boolean;

  link: index_t;
  new_index: index_t;
  spare: token_t;
  old_merge: tail_t;
  old_out: tail_t;
  old_sweep_line: sweep_t;
  old_phase: phase_t;
begin
  -- STAGE 2 SOURCE
  s2_live := s2_kind = STAGE_ENTRY & !s2_closed;
  s2_drop := s2_kind = STAGE_ENTRY & s2_closed;
  full := false;
  undefine base;
  undefine inserted;
  if s2_live then
    switch s2_source
      case FROM_MERGE:
        assert m_valid & merge.line = s2_line "stage 2 forwards from a merge register holding another line";
        base := merge;
      case FROM_OUT:
        assert o_writeback & out.line = s2_line "stage 2 reads an out register holding another line";
        base := out;
      case FROM_SRAM:
        assert !read_stale "stage 2 uses a tail line that was never written to the SRAM";
        assert read_data.line = s2_line "stage 2 data belongs to another line";
        base := read_data;
      case FROM_NEW:
        base.line := s2_line;
        base.own := s2_fresh;
        base.count := 0;
    endswitch;
    if s2_source != FROM_MERGE then
      assert !(m_valid & merge.line = s2_line) "two copies of one tail line meet in stage 2";
    end;
    assert base.count < SLOTS "insert into a full line";
    full := base.count = SLOTS - 1;
    inserted := base;
    inserted.entry[base.count] := s2_seq;
    inserted.count := base.count + 1;
  end;

  -- STAGE 2 CONTROL
  -- A granted block leaves at the start of the cycle, so the out register
  -- can be loaded again in the same cycle.
  flush := grant & o_valid & !o_writeback & !o_patch;
  o_free := !o_valid | flush;
  have_token := tokens != 0;
  evict_needed := m_valid & (s2_kind = STAGE_END | (s2_kind = STAGE_ENTRY & s2_source != FROM_MERGE));
  evict := s2_kind != STAGE_EMPTY & !s2_drop & evict_needed & o_free;

  -- direct write-back past a full block that stays
  evict_direct := false;
  if s2_live & evict_needed & phase = PHASE_RUN & o_valid & !o_writeback & !flush & !m_patch then
    if s1_kind = STAGE_ENTRY then
      s1_other := s1_line != s2_line;
    elsif s1_kind = STAGE_END then
      s1_other := END_LINE != s2_line;
    else
      s1_other := false;
    end;
    evict_direct := !(DIRECT_GUARD & s1_other);
  end;

  done_partial := s2_kind != STAGE_EMPTY & (s2_drop | !evict_needed | o_free | evict_direct);
  done_full := !evict_needed & o_free & (have_token | exhausted);
  fill := s2_live & full;
  fail := fill & !have_token & exhausted;
  s2_done := fill ? done_full : done_partial;
  s2_take := fill & done_full & have_token;
  s2_full_out := fill & done_full;
  s2_load_m := s2_live & s2_done & !fail;
  closing := s2_full_out & fail;
  park := PARK_FROM_OUT & s2_live & s2_source = FROM_OUT & out.count = SLOTS - 1 & evict;
  eof_leaves := s2_kind = STAGE_END & s2_done;
  finishing := phase = PHASE_SWEEP & sweep_line = LINES & !sweep_pending & !o_valid;

  if s2_kind != STAGE_EMPTY & !s2_done then
    if !o_free & (evict_needed | fill) then
      cover "stage 2 stalls on a busy out register" true;
    end;
    if fill & evict then
      cover "out register needed twice" true;
    end;
    if fill & !evict_needed & o_free then
      cover "full block waits for a token" true;
    end;
  end;
  if evict_direct then
    cover "merge register written back directly" true;
    if fill then
      cover "direct write-back ahead of a full block" true;
    end;
  end;
  if flush & (evict | s2_full_out) then
    cover "out register reloaded in the cycle its block is flushed" true;
  end;
  if park then
    cover "stage 2 parks a line read in place from the out register" true;
  end;

  -- STAGE 1 CONTROL
  -- Both outcomes of a fill are planned in parallel in the RTL, and the
  -- fill picks one. Only the chosen plan is formed here.
  if fill then
    stage2_free := done_full;
    after_valid := have_token;
    leaving := false;
    tokens_left := tokens > 1;
  else
    stage2_free := done_partial | s2_kind = STAGE_EMPTY;
    if s2_kind != STAGE_EMPTY & !s2_drop then
      after_valid := s2_kind = STAGE_ENTRY;
    else
      after_valid := m_valid;
    end;
    leaving := evict;
    tokens_left := tokens != 0;
  end;
  if after_valid then
    if s2_kind = STAGE_ENTRY & !s2_drop then
      after_line := s2_line;
    else
      after_line := merge.line;
    end;
  else
    undefine after_line;
  end;

  running := s1_kind != STAGE_EMPTY & phase = PHASE_RUN;
  hit_after := false;
  hit_leaving := false;
  hit_out := false;
  fresh := false;
  s1_drop := false;
  s1_move := false;
  s1_read := false;
  s1_take := false;
  undefine source;
  if s1_kind = STAGE_ENTRY then
    assert s1_line_valid = valid[s1_line] & s1_line_closed = closed[s1_line]
      "stage 1 lookup of its line flops is out of date";
    hit_after := after_valid & after_line = s1_line;
    hit_leaving := EXTENDED_COMPARE & leaving & merge.line = s1_line;
    hit_out := EXTENDED_COMPARE & o_valid & o_writeback & out.line = s1_line;
    fresh := !s1_line_closed & !hit_after & !hit_leaving & !hit_out & !s1_line_valid;
    s1_drop := running & (s1_line_closed | (fresh & exhausted));
    s1_move := running & !s1_drop & stage2_free & (!fresh | tokens_left);
    s1_read := s1_move & !hit_after & !hit_leaving & !hit_out & !fresh;
    s1_take := s1_move & fresh;
    if hit_after then
      source := FROM_MERGE;
    elsif hit_leaving | hit_out then
      source := FROM_OUT;
    elsif fresh then
      source := FROM_NEW;
    else
      source := FROM_SRAM;
    end;
    if s1_move & hit_leaving then
      cover "forward from the leaving line" true;
    end;
    if s1_move & hit_out then
      cover "forward from the out register" true;
    end;
    if running & fresh & !s1_drop & stage2_free & !tokens_left then
      cover "new list waits for a token" true;
    end;
    if s1_drop & !s1_line_closed then
      cover "first entry of a list dropped" true;
    end;
    if s1_drop & s1_line_closed then
      cover "entry of a closed list dropped" true;
    end;
  elsif s1_kind = STAGE_END then
    s1_move := running & stage2_free;
  end;
  in_ready := s1_kind = STAGE_EMPTY | s1_drop | s1_move;
  s1_closing := s1_kind = STAGE_ENTRY & closing & s2_line = s1_line;

  -- SRAM PORT AND SWEEP
  write_back := o_valid & o_writeback & !s1_read;
  if o_valid & o_writeback & s1_read then
    cover "write-back waits for the SRAM port" true;
  end;
  if write_back & s2_live & s2_source = FROM_SRAM & !s2_done then
    cover "write-back under a stalled stage 2 that holds read data" true;
  end;
  sweep_step := phase = PHASE_SWEEP & sweep_line < LINES & !sweep_pending & sweep_checked
                & (!sweep_hit | !o_valid);
  sweep_read := sweep_step & sweep_hit;
  assert !(evict_direct & (s1_read | write_back | sweep_read))
    "direct write-back meets another access on the SRAM port";

  -- EVENTS
  if s2_drop then
    cover "stage 2 drops an entry of a list closed behind it" true;
    drop(s2_seq);
  end;
  if s1_drop then
    drop(s1_seq);
  end;
  want := !exhausted & ((fill & !s2_take) | (s1_kind = STAGE_ENTRY & running & fresh & !s1_take));

  -- INDICES
  -- The RTL gets the values a cycle after the take, in this order, and
  -- patches the link then. The model gives them at the take.
  undefine link;
  undefine new_index;
  if s2_take then
    link := allocated;
    allocated := allocated + 1;
  end;
  if s1_take then
    new_index := allocated;
    allocated := allocated + 1;
  end;
  spare := tokens - (s2_take ? 1 : 0) - (s1_take ? 1 : 0);
  switch supply
    case SUPPLY_GRANT:
      if allocated + spare < INDICES then
        spare := spare + 1;
      end;
    case SUPPLY_RECALL:
      cover "token recalled" spare != 0;
      spare := 0;
  endswitch;
  tokens := spare;
  if run_out & tokens = 0 then
    exhausted := true;
  end;

  -- OUT REGISTER
  old_merge := merge;
  old_out := out;
  if flush then
    write_block(old_out, o_index, o_last);
    o_valid := false;
  end;
  if sweep_pending | evict | s2_full_out then
    assert !o_valid "out register loaded while full";
    o_valid := true;
  end;
  if sweep_pending then
    assert !read_stale "sweep reads a tail line that was never written back";
    if read_data.count = 0 then
      cover "sweep sends an empty tail" true;
    end;
    out := read_data;
    o_index := read_data.own;
    o_last := true;
    o_writeback := false;
  elsif evict then
    out := old_merge;
    undefine o_index;
    o_last := false;
    o_writeback := true;
  elsif s2_full_out then
    out := inserted;
    o_index := base.own;
    o_writeback := false;
    o_last := fail;
    if fail then
      cover "full block closes its list" true;
      undefine out.own;
    else
      out.own := link;
    end;
  elsif write_back then
    sram[old_out.line] := old_out;
    sram_stale[old_out.line] := false;
    o_valid := false;
  end;
  o_patch := s2_take;

  -- DIRECT WRITE-BACK
  if evict_direct then
    sram[old_merge.line] := old_merge;
    sram_stale[old_merge.line] := false;
  end;

  -- MERGE REGISTER
  if park then
    merge := base;
    m_valid := true;
  elsif s2_load_m then
    if full then
      merge.line := s2_line;
      merge.own := link;
      merge.count := 0;
      undefine merge.entry;
    else
      merge := inserted;
    end;
    m_valid := true;
  elsif evict | evict_direct | closing then
    m_valid := false;
  end;
  m_patch := s2_take;

  -- READ DATA
  if s1_read then
    if direct_done & direct_line = s1_line then
      cover "stage 1 reads a line in the cycle after its direct write-back" true;
    end;
    read_data.line := s1_line;
    read_stale := sram_stale[s1_line];
    if read_stale then
      undefine read_data.own;
      undefine read_data.count;
      undefine read_data.entry;
    else
      read_data := sram[s1_line];
    end;
  elsif sweep_read then
    read_stale := sram_stale[sweep_line];
    read_data := sram[sweep_line];
    read_data.line := sweep_line;
  end;

  direct_done := evict_direct;
  if evict_direct then
    direct_line := old_merge.line;
  end;

  -- LINE FLOPS
  if s1_take then
    valid[s1_line] := true;
    head[s1_line] := new_index;
    head_set[s1_line] := true;
  end;
  if closing then
    valid[s2_line] := false;
    closed[s2_line] := true;
  end;

  -- STAGE 2 REGISTERS
  if s1_move then
    s2_kind := s1_kind;
    if s1_kind = STAGE_ENTRY then
      s2_seq := s1_seq;
      s2_line := s1_line;
      s2_closed := s1_line_closed | s1_closing;
      s2_source := source;
      if s1_take then
        s2_fresh := new_index;
      end;
    end;
  elsif s2_kind != STAGE_EMPTY & s2_done then
    s2_kind := STAGE_EMPTY;
  elsif park then
    s2_source := FROM_MERGE;
  end;

  -- STAGE 1 REGISTERS
  if in_ready & choice >= 1 & choice <= LINES then
    s1_kind := STAGE_ENTRY;
    s1_seq := arrived;
    s1_line := choice - 1;
    s1_line_valid := valid[choice - 1];
    s1_line_closed := closed[choice - 1];
    entry_line[arrived] := choice - 1;
    arrived := arrived + 1;
  elsif in_ready & choice = LINES + 1 then
    s1_kind := STAGE_END;
    end_sent := true;
  elsif in_ready then
    s1_kind := STAGE_EMPTY;
  elsif s1_closing then
    s1_line_valid := false;
    s1_line_closed := true;
  end;

  -- SWEEP AND PHASE
  old_sweep_line := sweep_line;
  old_phase := phase;
  sweep_pending := sweep_read;
  sweep_checked := old_phase = PHASE_SWEEP & !sweep_step;
  if sweep_step then
    sweep_line := sweep_line + 1;
  end;
  if old_phase = PHASE_RUN & eof_leaves then
    phase := PHASE_SWEEP;
  end;
  if finishing then
    phase := PHASE_FINISHED;
  end;
  if sweep_checked & old_sweep_line < LINES then
    sweep_hit := valid[old_sweep_line];
  else
    undefine sweep_hit;
  end;
end;

-- IDLE FIELDS
-- Registers that nothing reads are made undefined, so that they add no
-- states. A field that the RTL still reads is kept.

procedure clear_idle();
begin
  if s1_kind != STAGE_ENTRY then
    undefine s1_seq;
    undefine s1_line;
    undefine s1_line_valid;
    undefine s1_line_closed;
  end;
  if s2_kind != STAGE_ENTRY then
    undefine s2_seq;
    undefine s2_line;
    undefine s2_closed;
    undefine s2_source;
  end;
  if !(s2_kind = STAGE_ENTRY & s2_source = FROM_NEW) then
    undefine s2_fresh;
  end;
  if !m_valid then
    undefine merge;
  end;
  if !o_valid & !(s2_kind = STAGE_ENTRY & s2_source = FROM_OUT) then
    undefine out;
    undefine o_index;
    undefine o_last;
    undefine o_writeback;
  end;
  if !sweep_pending & !(s2_kind = STAGE_ENTRY & s2_source = FROM_SRAM) then
    undefine read_data;
    read_stale := false;
  end;
  if !direct_done then
    undefine direct_line;
  end;
end;

-- LIST CHECK AT THE END OF THE FRAME

function list_ok(line: line_t): boolean;
var
  index: index_t;
  steps: 0..INDICES;
  seen: 0..ENTRIES;
  expected: 0..ENTRIES;
  previous: seq_t;
  have_previous: boolean;
  ended: boolean;
begin
  expected := 0;
  for seq: seq_t do
    if seq < arrived then
      if entry_line[seq] = line & !dropped[seq] then
        expected := expected + 1;
      end;
    end;
  end;
  if !head_set[line] then
    return expected = 0;
  end;

  index := head[line];
  seen := 0;
  steps := 0;
  have_previous := false;
  ended := false;
  while !ended do
    if !blocks[index].written | blocks[index].line != line then
      return false;
    end;
    for slot: slot_t do
      if slot < blocks[index].count then
        if have_previous & blocks[index].entry[slot] <= previous then
          return false;
        end;
        previous := blocks[index].entry[slot];
        have_previous := true;
        seen := seen + 1;
      end;
    end;
    steps := steps + 1;
    if blocks[index].last then
      ended := true;
    elsif steps = INDICES then
      return false;
    else
      index := blocks[index].link;
    end;
  end;
  -- dropped entries of a list all follow its written ones
  for seq: seq_t do
    if seq < arrived then
      if entry_line[seq] = line & dropped[seq] & have_previous then
        if seq < previous then
          return false;
        end;
      end;
    end;
  end;
  return seen = expected;
end;

function blocks_in_lists(): boolean;
var
  total: 0..INDICES;
  listed: 0..INDICES;
  index: index_t;
  ended: boolean;
begin
  total := 0;
  for i: index_t do
    if blocks[i].written then
      total := total + 1;
    end;
  end;
  listed := 0;
  for line: line_t do
    if head_set[line] then
      index := head[line];
      ended := false;
      while !ended do
        if !blocks[index].written | listed = INDICES then
          return false;
        end;
        listed := listed + 1;
        if blocks[index].last then
          ended := true;
        else
          index := blocks[index].link;
        end;
      end;
    end;
  end;
  return total = listed;
end;

-- RULES

ruleset choice: choice_t; grant: boolean; supply: supply_t; run_out: boolean do
  rule "cycle"
    phase != PHASE_FINISHED
    & (choice = 0 | choice = LINES + 1 | arrived < ENTRIES)
    & !(choice > 0 & end_sent)
    & !(grant & !(o_valid & !o_writeback & !o_patch))
    & !(supply = SUPPLY_GRANT & (tokens = 2 | exhausted))
    & !(supply = SUPPLY_RECALL & (want | tokens = 0))
    & !(run_out & exhausted)
  ==>
  begin
    cycle(choice, grant, supply, run_out);
    clear_idle();
  end;
endruleset;

startstate "frame start"
begin
  arrived := 0;
  end_sent := false;
  undefine entry_line;

  tokens := 0;
  exhausted := false;
  allocated := 0;
  want := false;

  for line: line_t do
    valid[line] := false;
    closed[line] := false;
    head_set[line] := false;
  end;
  undefine head;

  s1_kind := STAGE_EMPTY;
  s2_kind := STAGE_EMPTY;
  m_valid := false;
  m_patch := false;
  o_valid := false;
  o_patch := false;

  -- SRAM keeps lines of an earlier frame
  undefine sram;
  for line: line_t do
    sram_stale[line] := true;
  end;
  direct_done := false;

  phase := PHASE_RUN;
  sweep_line := 0;
  sweep_pending := false;
  sweep_checked := false;
  undefine sweep_hit;

  for seq: seq_t do
    written_entry[seq] := false;
    dropped[seq] := false;
  end;
  for i: index_t do
    blocks[i].written := false;
    undefine blocks[i].line;
    undefine blocks[i].count;
    undefine blocks[i].entry;
    undefine blocks[i].last;
    undefine blocks[i].link;
  end;
  clear_idle();
end;

-- PROPERTIES

invariant "no entry lost or duplicated"
  phase = PHASE_FINISHED -> forall seq: seq_t do
            seq < arrived -> (written_entry[seq] != dropped[seq])
          endforall;

invariant "each list in arrival order, linked, ending in one last block, a prefix of its entries"
  phase = PHASE_FINISHED -> forall line: line_t do list_ok(line) endforall;

invariant "every written block is in a list"
  phase = PHASE_FINISHED -> blocks_in_lists();

invariant "no index handed out past the limit"
  allocated <= INDICES;

invariant "no token held once the indices have run out"
  exhausted -> tokens = 0;

liveness "frame drains"
  phase = PHASE_FINISHED;
