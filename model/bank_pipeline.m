const
  -- Stage 1 also compares with the line leaving the merge register and the
  -- line waiting in the out register for write-back. Set it false to compare
  -- with the merge-stage line alone, which loses entries.
  EXTENDED_COMPARE: true;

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
  sweep_t: 0..LINES;
  choice_t: 0..LINES+1;             -- 0 idle, 1..LINES entry for line-1, LINES+1 end token

  tail_t: record
    line: line_t;
    own: index_t;
    count: count_t;
    entry: array [slot_t] of seq_t;
  end;

  stage_t: enum { STAGE_EMPTY, STAGE_ENTRY, STAGE_END };
  source_t: enum { FROM_MERGE, FROM_DATA };
  out_t: enum { OUT_EMPTY, OUT_FULL, OUT_WRITEBACK, OUT_LAST };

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

  -- STAGE 1
  s1_kind: stage_t;
  s1_seq: seq_t;
  s1_line: line_t;

  -- STAGE 2
  s2_kind: stage_t;
  s2_seq: seq_t;
  s2_line: line_t;
  s2_source: source_t;
  s2_data: tail_t;
  s2_stale: boolean;                -- data read from a line never written this frame

  -- MERGE AND OUT REGISTERS
  merge_valid: boolean;
  merge: tail_t;
  out_kind: out_t;
  out: tail_t;
  out_last: boolean;
  out_link: index_t;

  -- TAIL CACHE AND LINE FLOPS
  sram: array [line_t] of tail_t;
  sram_stale: array [line_t] of boolean;
  valid: array [line_t] of boolean;
  closed: array [line_t] of boolean;
  head: array [line_t] of index_t;
  head_set: array [line_t] of boolean;

  -- INDEX SOURCE
  allocated: allocated_t;
  exhausted: boolean;

  -- END OF FRAME
  sweeping: boolean;
  sweep: sweep_t;
  done: boolean;

  -- SCOREBOARD
  written_entry: array [seq_t] of boolean;
  dropped: array [seq_t] of boolean;
  blocks: array [index_t] of block_t;

-- INDEX SOURCE

procedure allocate(var got: boolean; var index: index_t);
begin
  if exhausted | allocated = INDICES then
    got := false;
    undefine index;
  else
    got := true;
    index := allocated;
    allocated := allocated + 1;
  end;
end;

procedure drop(seq: seq_t);
begin
  assert (exhausted | allocated = INDICES) "entry dropped while indices remain";
  assert !dropped[seq] "entry dropped twice";
  dropped[seq] := true;
end;

-- BLOCK WRITE ON THE FLUSH BUS

procedure write_block(block: tail_t; last: boolean; link: index_t);
begin
  assert !blocks[block.own].written "block index written twice";
  blocks[block.own].written := true;
  blocks[block.own].line := block.line;
  blocks[block.own].count := block.count;
  blocks[block.own].last := last;
  if !last then
    assert block.count = SLOTS "partial block written without last flag";
    blocks[block.own].link := link;
  end;
  for slot: slot_t do
    if slot < block.count then
      assert !written_entry[block.entry[slot]] "entry written in two blocks";
      assert !dropped[block.entry[slot]] "dropped entry written";
      assert entry_line[block.entry[slot]] = block.line "entry written to another list";
      written_entry[block.entry[slot]] := true;
      blocks[block.own].entry[slot] := block.entry[slot];
    end;
  end;
end;

-- ONE CLOCK CYCLE

procedure cycle(choice: choice_t; grant: boolean);
var
  old_out_kind: out_t;
  old_out: tail_t;
  old_merge_valid: boolean;
  old_merge: tail_t;
  old_valid: array [line_t] of boolean;
  old_closed: array [line_t] of boolean;
  s2_drops: boolean;
  s2_free: boolean;
  s1_free: boolean;
  port_busy: boolean;
  next_line_valid: boolean;
  next_line: line_t;
  leaving_valid: boolean;
  evict: boolean;
  full: boolean;
  uses: 0..2;
  base: tail_t;
  got: boolean;
  fresh: index_t;
begin
  old_out_kind := out_kind;
  old_out := out;
  old_merge_valid := merge_valid;
  old_merge := merge;
  old_valid := valid;
  old_closed := closed;
  port_busy := false;

  -- Line that the merge register holds after this cycle, and the line
  -- leaving it.
  s2_drops := s2_kind = STAGE_ENTRY & closed[s2_line];
  leaving_valid := s2_kind = STAGE_ENTRY & s2_source = FROM_DATA & merge_valid;
  if s2_kind = STAGE_ENTRY then
    next_line_valid := true;
    next_line := s2_line;
  elsif merge_valid then
    next_line_valid := true;
    next_line := merge.line;
  else
    next_line_valid := false;
    undefine next_line;
  end;

  -- STAGE 2
  s2_free := s2_kind = STAGE_EMPTY;
  if s2_kind = STAGE_ENTRY then
    if s2_drops then
      cover "stage 2 drops an entry of a list closed behind it" true;
      drop(s2_seq);
      s2_free := true;
    else
      if s2_source = FROM_MERGE then
        assert merge_valid & merge.line = s2_line "stage 2 forwards from a merge register holding another line";
        base := merge;
        evict := false;
      else
        assert !s2_stale "stage 2 uses a tail line that was never written to the SRAM";
        assert !(merge_valid & merge.line = s2_line) "two copies of one tail line meet in stage 2";
        base := s2_data;
        evict := merge_valid;
      end;
      assert base.line = s2_line "stage 2 data belongs to another line";
      assert base.count < SLOTS "insert into a full line";
      base.entry[base.count] := s2_seq;
      base.count := base.count + 1;
      full := base.count = SLOTS;
      uses := (evict ? 1 : 0) + (full ? 1 : 0);

      if uses > 0 & old_out_kind != OUT_EMPTY then
        cover "stage 2 stalls on a busy out register" true;
      elsif uses = 2 then
        cover "out register needed twice" true;
        -- Evict alone and keep the entry, because the out register is
        -- needed twice. The insert follows once the out register is free.
        out_kind := OUT_WRITEBACK;
        out := merge;
        merge_valid := false;
        undefine merge;
      else
        if evict then
          out_kind := OUT_WRITEBACK;
          out := merge;
        end;
        if full then
          allocate(got, fresh);
          out_kind := OUT_FULL;
          out := base;
          if got then
            out_last := false;
            out_link := fresh;
            merge_valid := true;
            merge.line := s2_line;
            merge.own := fresh;
            merge.count := 0;
            undefine merge.entry;
          else
            -- list closed by overflow
            cover "full block closes its list" true;
            out_last := true;
            undefine out_link;
            merge_valid := false;
            undefine merge;
            valid[s2_line] := false;
            closed[s2_line] := true;
          end;
        else
          merge_valid := true;
          merge := base;
        end;
        s2_free := true;
      end;
    end;
  elsif s2_kind = STAGE_END then
    if merge_valid then
      if old_out_kind = OUT_EMPTY then
        out_kind := OUT_WRITEBACK;
        out := merge;
        merge_valid := false;
        undefine merge;
      end;
    else
      s2_free := true;
      sweeping := true;
      sweep := 0;
    end;
  end;
  if s2_free then
    s2_kind := STAGE_EMPTY;
    undefine s2_seq;
    undefine s2_line;
    undefine s2_source;
    undefine s2_data;
    s2_stale := false;
  end;

  -- STAGE 1
  s1_free := s1_kind = STAGE_EMPTY;
  if s1_kind = STAGE_END & s2_free then
    s2_kind := STAGE_END;
    s1_free := true;
  elsif s1_kind = STAGE_ENTRY & s2_free then
    s1_free := true;
    if old_closed[s1_line] then
      cover "entry of a closed list dropped" true;
      drop(s1_seq);
    else
      s2_kind := STAGE_ENTRY;
      s2_seq := s1_seq;
      s2_line := s1_line;
      if next_line_valid & next_line = s1_line then
        s2_source := FROM_MERGE;
      elsif EXTENDED_COMPARE & leaving_valid & old_merge.line = s1_line then
        cover "forward from the leaving line" true;
        s2_source := FROM_DATA;
        s2_data := old_merge;
      elsif EXTENDED_COMPARE & old_out_kind = OUT_WRITEBACK & old_out.line = s1_line then
        cover "forward from the out register" true;
        s2_source := FROM_DATA;
        s2_data := old_out;
      elsif old_valid[s1_line] then
        s2_source := FROM_DATA;
        port_busy := true;
        if sram_stale[s1_line] then
          s2_stale := true;
          s2_data.line := s1_line;
        else
          s2_data := sram[s1_line];
        end;
      else
        allocate(got, fresh);
        if got then
          valid[s1_line] := true;
          head[s1_line] := fresh;
          head_set[s1_line] := true;
          s2_source := FROM_DATA;
          s2_data.line := s1_line;
          s2_data.own := fresh;
          s2_data.count := 0;
        else
          cover "first entry of a list dropped" true;
          drop(s1_seq);
          s2_kind := STAGE_EMPTY;
          undefine s2_seq;
          undefine s2_line;
        end;
      end;
    end;
  end;
  if s1_free then
    s1_kind := STAGE_EMPTY;
    undefine s1_seq;
    undefine s1_line;
  end;

  -- END-OF-FRAME SWEEP
  if sweeping & sweep < LINES & old_out_kind = OUT_EMPTY then
    if valid[sweep] then
      assert !sram_stale[sweep] "sweep reads a tail line that was never written back";
      if sram[sweep].count = 0 then
        cover "sweep sends an empty tail" true;
      end;
      port_busy := true;
      out_kind := OUT_LAST;
      out := sram[sweep];
      out_last := true;
      undefine out_link;
    end;
    sweep := sweep + 1;
  elsif sweeping & sweep = LINES & old_out_kind = OUT_EMPTY then
    sweeping := false;
    done := true;
  end;

  -- OUT REGISTER
  if old_out_kind = OUT_WRITEBACK & port_busy then
    cover "write-back waits for the SRAM port" true;
  end;
  if old_out_kind = OUT_WRITEBACK & !port_busy then
    sram[old_out.line] := old_out;
    sram_stale[old_out.line] := false;
    out_kind := OUT_EMPTY;
    undefine out;
  elsif (old_out_kind = OUT_FULL | old_out_kind = OUT_LAST) & grant then
    write_block(old_out, out_last, out_link);
    out_kind := OUT_EMPTY;
    undefine out;
    undefine out_last;
    undefine out_link;
  end;

  -- INPUT
  if s1_free & choice >= 1 & choice <= LINES then
    s1_kind := STAGE_ENTRY;
    s1_seq := arrived;
    s1_line := choice - 1;
    entry_line[arrived] := choice - 1;
    arrived := arrived + 1;
  elsif s1_free & choice = LINES + 1 then
    s1_kind := STAGE_END;
    end_sent := true;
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

ruleset choice: choice_t; grant: boolean; run_out: boolean do
  rule "cycle"
    !done
    & (choice = 0 | choice = LINES + 1 | arrived < ENTRIES)
    & !(choice > 0 & end_sent)
    & !(grant & out_kind != OUT_FULL & out_kind != OUT_LAST)
    & !(run_out & exhausted)
  ==>
  begin
    if run_out then
      exhausted := true;
    end;
    cycle(choice, grant);
  end;
endruleset;

startstate "frame start"
begin
  arrived := 0;
  end_sent := false;
  undefine entry_line;
  s1_kind := STAGE_EMPTY;
  undefine s1_seq;
  undefine s1_line;
  s2_kind := STAGE_EMPTY;
  undefine s2_seq;
  undefine s2_line;
  undefine s2_source;
  undefine s2_data;
  s2_stale := false;
  merge_valid := false;
  undefine merge;
  out_kind := OUT_EMPTY;
  undefine out;
  undefine out_last;
  undefine out_link;

  -- SRAM keeps lines of an earlier frame
  undefine sram;
  for line: line_t do
    sram_stale[line] := true;
    valid[line] := false;
    closed[line] := false;
    head_set[line] := false;
  end;
  undefine head;

  allocated := 0;
  exhausted := false;
  sweeping := false;
  sweep := 0;
  done := false;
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
end;

-- PROPERTIES

invariant "no entry lost or duplicated"
  done -> forall seq: seq_t do
            seq < arrived -> (written_entry[seq] != dropped[seq])
          endforall;

invariant "each list in arrival order, linked, ending in one last block, a prefix of its entries"
  done -> forall line: line_t do list_ok(line) endforall;

invariant "every written block is in a list"
  done -> blocks_in_lists();

invariant "no index handed out past the limit"
  allocated <= INDICES;

liveness "frame drains"
  done;
