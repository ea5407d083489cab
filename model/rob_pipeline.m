const
  STREAMS: 2;
  TAGS: 2;
  ENTRIES: 5;
  MERGE_DEPTH: 2;
  WRITE_DEPTH: 1;
  INVALIDATIONS: 2;
  REQUESTS: 5;

type
  stream_t: 0..STREAMS-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  inv_t: 0..INVALIDATIONS-1;
  id_t: 0..REQUESTS-1;
  kind_t: enum { ORDERED, RELAXED };

  slot_t: record
    valid: boolean;
    entry: entry_t;
    tag: tag_t;
    translated: boolean;
  end;

  stream_entry_t: record
    busy: boolean;
    head: entry_t;
    head_tag: tag_t;
    run_end: entry_t;   -- youngest issued entry of the run behind head, or head
    tail: entry_t;
    window: array[0..1] of slot_t;
    last: entry_t;      -- next window candidate is the successor of last
    chasing: boolean;
  end;

  link_t: record
    next: entry_t;
    next_tag: tag_t;
  end;

  write_t: record
    valid: boolean;
    entry: entry_t;
    data: link_t;
  end;

  read_t: record
    valid: boolean;
    stream: stream_t;
    data: link_t;
  end;

  bank_t: record
    stream: stream_t;
    tag: tag_t;
  end;

  stage_t: record
    valid: boolean;
    marker: boolean;
    entry: entry_t;
    tag: tag_t;
  end;

  -- the covered and dead bits serve only the checks
  copy_t: record
    valid: boolean;
    covered: array[inv_t] of boolean;
    dead: boolean;
  end;

  release_t: record
    valid: boolean;
    marker: boolean;
    entry: entry_t;
    tag: tag_t;
    old: boolean;
    stale: boolean;
    copy: copy_t;
  end;

  notice_t: record
    valid: boolean;
    entry: entry_t;
    rewind: boolean;
  end;

  tag_event_t: record
    valid: boolean;
    tag: tag_t;
  end;

  request_t: record
    valid: boolean;
    stream: stream_t;
    tag: tag_t;
  end;

  invalidation_t: record
    valid: boolean;
    page: tag_t;       -- tag t sits on page t
    remaining: 0..TAGS;
    age: inv_t;
  end;

  ghost_t: record
    id: id_t;
    released: boolean;
    issued: boolean;
  end;

var
  kind: array[stream_t] of kind_t;

  -- ENVIRONMENT
  stream_open: array[stream_t] of boolean;
  requests_left: 0..REQUESTS;
  invalidations_left: 0..INVALIDATIONS;
  next_id: 0..REQUESTS;
  top_credits: count_t;
  host_waiting: 0..INVALIDATIONS;
  finished: boolean;

  -- SLICE PORT REGISTERS
  request_in: request_t;
  set_in: tag_event_t;
  clear_in: tag_event_t;
  notice_in: notice_t;
  credit_in: boolean;

  -- SLICE
  tag_copy: array[tag_t] of boolean;
  free: array[entry_t] of boolean;
  candidate: count_t;
  bank: array[entry_t] of bank_t;
  link: array[entry_t] of link_t;
  writes: array[0..WRITE_DEPTH-1] of write_t;
  read: read_t;
  streams: array[stream_t] of stream_entry_t;
  pointer: stream_t;
  release_credits: 0..MERGE_DEPTH;
  marker_owed: boolean;
  stage6: stage_t;
  stage7: stage_t;

  -- TOP
  tag_valid: array[tag_t] of boolean;
  discard: array[tag_t] of boolean;
  table: array[tag_t] of copy_t;
  pending_covered: array[tag_t] of array[inv_t] of boolean;
  pending_dead: array[tag_t] of boolean;
  merge_count: 0..MERGE_DEPTH;
  merge_q: array[0..MERGE_DEPTH-1] of release_t;
  stage9: release_t;
  dropping: boolean;
  invs: array[inv_t] of invalidation_t;
  walker: tag_t;
  set_out: tag_event_t;
  clear_out: tag_event_t;
  notice_out: notice_t;
  credit_out: boolean;

  -- CHECK BOOKKEEPING
  ghost: array[entry_t] of ghost_t;

-- HELPERS

function successor(entry: entry_t): link_t;
var data: link_t;
begin
  data := link[entry];
  for i: 0..WRITE_DEPTH-1 do
    if writes[i].valid & writes[i].entry = entry then
      data := writes[i].data;
    end;
  end;
  return data;
end;

function slots_used(stream: stream_t): 0..3;
var used: 0..3;
begin
  used := 0;
  for w: 0..1 do
    if streams[stream].window[w].valid then
      used := used + 1;
    end;
  end;
  if streams[stream].chasing then
    used := used + 1;
  end;
  return used;
end;

procedure insert_slot(stream: stream_t; entry: entry_t; tag: tag_t);
var slot: 0..1;
begin
  alias window: streams[stream].window do
    assert "window overflow" !window[1].valid;
    if window[0].valid then
      slot := 1;
    else
      slot := 0;
    end;
    window[slot].valid := true;
    window[slot].entry := entry;
    window[slot].tag := tag;
    window[slot].translated := tag_copy[tag];
  end;
end;

procedure remove_slot(stream: stream_t; slot: 0..1);
begin
  alias window: streams[stream].window do
    if slot = 0 then
      window[0] := window[1];
    end;
    undefine window[1];
    window[1].valid := false;
  end;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

function oldest_invalidation(): inv_t;
var oldest: inv_t;
begin
  for i: inv_t do
    if invs[i].valid & invs[i].age = 0 then
      oldest := i;
    end;
  end;
  return oldest;
end;

function older_unissued(entry: entry_t): count_t;
var count: count_t;
begin
  count := 0;
  for f: entry_t do
    if !free[f] & f != entry then
      if bank[f].stream = bank[entry].stream
         & ghost[f].id < ghost[entry].id & !ghost[f].issued then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function next_in_stream(entry: entry_t): count_t;
var best: count_t;
begin
  best := ENTRIES;
  for f: entry_t do
    if !free[f] & f != entry then
      if bank[f].stream = bank[entry].stream & ghost[f].id > ghost[entry].id then
        if best = ENTRIES then
          best := f;
        elsif ghost[f].id < ghost[best].id then
          best := f;
        end;
      end;
    end;
  end;
  return best;
end;

function five_entry_replay(stream: stream_t): boolean;
var queued: count_t; in_flight: count_t;
begin
  queued := 0;
  in_flight := 0;
  for e: entry_t do
    if !free[e] then
      if bank[e].stream = stream then
        queued := queued + 1;
        if ghost[e].released then
          in_flight := in_flight + 1;
        end;
      end;
    end;
  end;
  return streams[stream].busy & queued = ENTRIES & in_flight >= 2
    & streams[stream].run_end != streams[stream].head
    & !ghost[streams[stream].head].released;
end;

procedure free_entry(entry: entry_t);
begin
  assert "entry freed before its read issued" ghost[entry].issued;
  free[entry] := true;
  undefine bank[entry];
  undefine link[entry];
  undefine ghost[entry];
  top_credits := top_credits + 1;
end;

procedure mark_dead(var copy: copy_t; inv: inv_t);
begin
  if copy.valid then
    if copy.covered[inv] then
      copy.dead := true;
      copy.covered[inv] := false;
    end;
  end;
end;

procedure mark_covered(var copy: copy_t; inv: inv_t);
begin
  if copy.valid & !copy.dead then
    copy.covered[inv] := true;
  end;
end;

-- START

-- both streams with three entries in use, the relaxed stream alone with five,
-- or both streams with a second invalidation
ruleset config: 0..2 do
  startstate "reset"
  begin
    kind[0] := ORDERED;
    kind[1] := RELAXED;
    stream_open[0] := config != 1;
    stream_open[1] := true;
    switch config
    case 0:
      requests_left := REQUESTS - 1;
      invalidations_left := 1;
      top_credits := 3;
    case 1:
      requests_left := REQUESTS;
      invalidations_left := 1;
      top_credits := ENTRIES;
    else
      requests_left := 2;
      invalidations_left := INVALIDATIONS;
      top_credits := 3;
    end;
    next_id := 0;
    host_waiting := 0;
    finished := false;

    undefine request_in;
    request_in.valid := false;
    undefine set_in;
    set_in.valid := false;
    undefine clear_in;
    clear_in.valid := false;
    undefine notice_in;
    notice_in.valid := false;
    credit_in := false;

    for t: tag_t do
      tag_copy[t] := false;
      tag_valid[t] := false;
      discard[t] := false;
      undefine table[t];
      table[t].valid := false;
      for i: inv_t do
        pending_covered[t][i] := false;
      end;
      pending_dead[t] := false;
    end;
    for e: entry_t do
      free[e] := true;
      undefine bank[e];
      undefine link[e];
      undefine ghost[e];
    end;
    candidate := 0;
    for i: 0..WRITE_DEPTH-1 do
      undefine writes[i];
      writes[i].valid := false;
    end;
    undefine read;
    read.valid := false;
    for s: stream_t do
      undefine streams[s];
      streams[s].busy := false;
      streams[s].chasing := false;
      streams[s].window[0].valid := false;
      streams[s].window[1].valid := false;
    end;
    pointer := 0;
    release_credits := MERGE_DEPTH;
    marker_owed := false;
    undefine stage6;
    stage6.valid := false;
    undefine stage7;
    stage7.valid := false;

    merge_count := 0;
    undefine merge_q;
    undefine stage9;
    stage9.valid := false;
    dropping := false;
    for i: inv_t do
      undefine invs[i];
      invs[i].valid := false;
    end;
    walker := 0;
    undefine set_out;
    set_out.valid := false;
    undefine clear_out;
    clear_out.valid := false;
    undefine notice_out;
    notice_out.valid := false;
    credit_out := false;
  end;
end;

-- ONE CORE CLOCK CYCLE

procedure cycle(request: 0..STREAMS*TAGS; completion: 0..TAGS;
                invalidate: 0..TAGS; issue_credit: boolean; walker_step: boolean);
var
  old_set: tag_event_t;
  old_clear: tag_event_t;
  old_notice: notice_t;
  old_credit: boolean;
  done: inv_t;
  popped: boolean;
  next_notice: notice_t;
  check: release_t;
  compare: boolean;
  match: boolean;
  compared: tag_t;
  completed: boolean;
  completion_tag: tag_t;
  purge: boolean;
  set_tag: tag_event_t;
  clear_tag: tag_event_t;
  rewind: boolean;
  grant: boolean;
  grant_stream: stream_t;
  grant_slot: 0..1;
  stream: stream_t;
  entry: entry_t;
  next_stage6: stage_t;
  next_stage7: stage_t;
  pushed: stage_t;
  walk: entry_t;
  walk_done: boolean;
  data: link_t;
  new_write: write_t;
  reader: 0..STREAMS;
  read_entry: entry_t;
  read_macro: 0..2;
  next_read: read_t;
  applied: array[0..1] of boolean;
  kept: 0..WRITE_DEPTH;
  next_writes: array[0..WRITE_DEPTH-1] of write_t;
  best: count_t;
  slot: inv_t;
  queued: 0..INVALIDATIONS;
  page: tag_t;
begin
  old_set := set_out;
  old_clear := clear_out;
  old_notice := notice_out;
  old_credit := credit_out;

  -- TOP: DONE PULSE
  -- one pulse per cycle in acceptance order, from the cycle after the last compare
  if exists i: inv_t do invs[i].valid & invs[i].age = 0 & invs[i].remaining = 0 end then
    done := oldest_invalidation();
    assert "inv_done while the host waits for none" host_waiting > 0;
    host_waiting := host_waiting - 1;
    for t: tag_t do
      mark_dead(table[t], done);
      if pending_covered[t][done] then
        pending_dead[t] := true;
        pending_covered[t][done] := false;
      end;
    end;
    if stage9.valid & !stage9.marker then
      mark_dead(stage9.copy, done);
    end;
    undefine invs[done];
    invs[done].valid := false;
    for i: inv_t do
      if invs[i].valid then
        invs[i].age := invs[i].age - 1;
      end;
    end;
  end;

  -- TOP: ISSUE CHECK
  popped := false;
  undefine next_notice;
  next_notice.valid := false;
  if stage9.valid then
    check := stage9;
    if check.marker then
      assert "flush marker while no rewind is open" dropping;
      dropping := false;
      popped := true;
    elsif dropping then
      assert "dropped release of an issued entry" !ghost[check.entry].issued;
      popped := true;
    elsif check.old | check.stale | !tag_valid[check.tag] then
      cover "rewind for an old epoch stamp alone" check.old & !check.stale & tag_valid[check.tag];
      cover "rewind for a stale mark alone" check.stale & !check.old & tag_valid[check.tag];
      cover "rewind for an invalid tag alone" !check.old & !check.stale;
      next_notice.valid := true;
      next_notice.entry := check.entry;
      next_notice.rewind := true;
      dropping := true;
      popped := true;
    elsif !issue_credit then
      cover "read held for an issue credit during an invalidation" true;
    else
      assert "issue of an entry that is not in flight"
        !free[check.entry] & ghost[check.entry].released;
      assert "read issued twice" !ghost[check.entry].issued;
      if kind[bank[check.entry].stream] = ORDERED then
        assert "ordered stream issued out of order" older_unissued(check.entry) = 0;
      else
        assert "relaxed read passed two older requests" older_unissued(check.entry) <= 1;
      end;
      assert "read without a translation" check.copy.valid;
      assert "read uses a translation after the inv_done that covered it"
        !check.copy.dead;
      ghost[check.entry].issued := true;
      ghost[check.entry].released := false;
      next_notice.valid := true;
      next_notice.entry := check.entry;
      next_notice.rewind := false;
      popped := true;
    end;
  end;
  if popped then
    undefine stage9;
    stage9.valid := false;
  end;

  -- TOP: WALKER COMPARE
  compare := walker_step & exists i: inv_t do invs[i].valid & invs[i].remaining > 0 end;
  match := false;
  compared := walker;
  if compare then
    for i: inv_t do
      if invs[i].valid & invs[i].remaining > 0 then
        if invs[i].page = walker then
          match := true;
        end;
        invs[i].remaining := invs[i].remaining - 1;
      end;
    end;
    if walker = TAGS - 1 then
      walker := 0;
    else
      walker := walker + 1;
    end;
  end;

  -- TOP: COMPLETION
  undefine set_tag;
  set_tag.valid := false;
  undefine clear_tag;
  clear_tag.valid := false;
  completed := completion > 0;
  if completed then
    completion_tag := completion - 1;
    if discard[completion_tag] | (match & compared = completion_tag) then
      -- a completion that meets a matching compare in its own cycle is dropped as well
      discard[completion_tag] := false;
      for i: inv_t do
        pending_covered[completion_tag][i] := false;
      end;
      pending_dead[completion_tag] := false;
      cover "completion dropped for an invalidation that matched its pending tag" true;
      cover "completion meets a matching compare in its own cycle" match & compared = completion_tag;
    else
      tag_valid[completion_tag] := true;
      table[completion_tag].valid := true;
      table[completion_tag].dead := pending_dead[completion_tag];
      pending_dead[completion_tag] := false;
      for i: inv_t do
        table[completion_tag].covered[i] := pending_covered[completion_tag][i];
        pending_covered[completion_tag][i] := false;
      end;
      set_tag.valid := true;
      set_tag.tag := completion_tag;
    end;
  end;

  -- TOP: PURGE
  purge := false;
  if match then
    if tag_valid[compared] & !(completed & completion_tag = compared) then
      purge := true;
      tag_valid[compared] := false;
      clear_tag.valid := true;
      clear_tag.tag := compared;
    elsif !completed | completion_tag != compared then
      discard[compared] := true;
    end;
  end;

  -- SLICE: TAG NOTICES
  if set_in.valid then
    tag_copy[set_in.tag] := true;
  end;
  if clear_in.valid then
    tag_copy[clear_in.tag] := false;
  end;

  -- SLICE: CHOICE
  -- the grant uses the translated bits registered last cycle
  rewind := notice_in.valid & notice_in.rewind;
  grant := false;
  if !rewind & !marker_owed & release_credits > 0 then
    for k: stream_t do
      if !grant then
        stream := (pointer + k) % STREAMS;
        alias window: streams[stream].window do
          if window[0].valid & window[0].translated then
            grant := true;
            grant_stream := stream;
            grant_slot := 0;
          elsif kind[stream] = RELAXED & window[1].valid & window[1].translated then
            grant := true;
            grant_stream := stream;
            grant_slot := 1;
          end;
        end;
      end;
    end;
  end;

  -- window compare with the broadcast
  for s: stream_t do
    for w: 0..1 do
      alias slot: streams[s].window[w] do
        if slot.valid then
          if set_in.valid & set_in.tag = slot.tag then
            slot.translated := true;
          end;
          if clear_in.valid & clear_in.tag = slot.tag then
            slot.translated := false;
          end;
        end;
      end;
    end;
  end;

  undefine next_stage6;
  next_stage6.valid := false;
  if grant then
    entry := streams[grant_stream].window[grant_slot].entry;
    assert "grant of a free entry" !free[entry];
    assert "entry released twice" !ghost[entry].released & !ghost[entry].issued;
    ghost[entry].released := true;
    remove_slot(grant_stream, grant_slot);
    next_stage6.valid := true;
    next_stage6.marker := false;
    next_stage6.entry := entry;
    release_credits := release_credits - 1;
    pointer := (grant_stream + 1) % STREAMS;
  end;

  -- SLICE: REWIND
  -- every stream restarts at its oldest unissued entry and skips the issued run behind it
  if rewind then
    assert "rewind notice for an entry not in flight"
      !free[notice_in.entry] & ghost[notice_in.entry].released;
    cover "relaxed stream of five rewinds with its oldest held, one issued and two in flight"
      exists s: stream_t do kind[s] = RELAXED & five_entry_replay(s) end;
    for e: entry_t do
      if !free[e] then
        if ghost[e].released & kind[bank[e].stream] = RELAXED then
          cover "relaxed replay drops a release behind an issued entry"
            streams[bank[e].stream].run_end != streams[bank[e].stream].head;
        end;
        ghost[e].released := false;
      end;
    end;
    for s: stream_t do
      alias st: streams[s] do
        clear_slot(st.window[0]);
        clear_slot(st.window[1]);
        st.chasing := false;
        if st.busy then
          st.window[0].valid := true;
          st.window[0].entry := st.head;
          st.window[0].tag := st.head_tag;
          st.window[0].translated := tag_copy[st.head_tag];
          st.last := st.run_end;
        end;
      end;
    end;
    undefine read;
    read.valid := false;
    if release_credits > 0 then
      next_stage6.valid := true;
      next_stage6.marker := true;
      release_credits := release_credits - 1;
    else
      cover "flush marker waits for a release credit" true;
      marker_owed := true;
    end;
  elsif marker_owed & release_credits > 0 then
    next_stage6.valid := true;
    next_stage6.marker := true;
    release_credits := release_credits - 1;
    marker_owed := false;
  end;

  -- SLICE: RETIRE
  if notice_in.valid & !notice_in.rewind then
    entry := notice_in.entry;
    assert "retire of an entry not in flight" !free[entry];
    stream := bank[entry].stream;
    alias st: streams[stream] do
      if entry = st.head then
        cover "retire frees an issued run" st.run_end != st.head;
        walk := st.head;
        walk_done := false;
        while !walk_done do
          walk_done := walk = st.run_end;
          if walk_done & walk = st.tail then
            st.busy := false;
          else
            data := successor(walk);
            if walk_done then
              st.head := data.next;
              st.head_tag := data.next_tag;
              st.run_end := data.next;
            end;
          end;
          free_entry(walk);
          if !walk_done then
            walk := data.next;
          end;
        end;

        if !st.busy then
          assert "window holds an entry of an empty stream"
            !st.window[0].valid & !st.chasing;
          undefine st;
          st.busy := false;
          st.chasing := false;
          st.window[0].valid := false;
          st.window[1].valid := false;
        else
          assert "chase position freed" !free[st.last];
        end;
      else
        assert "ordered stream retired out of order" kind[stream] = RELAXED;
        assert "issued entries of a relaxed stream do not follow its head in one run"
          next_in_stream(st.run_end) = entry;
        st.run_end := entry;
      end;
    end;
  end;

  -- SLICE: CHASE DATA
  if read.valid then
    alias st: streams[read.stream] do
      st.chasing := false;
      assert "chase reached an entry that is not queued"
        !free[read.data.next] & !ghost[read.data.next].released;
      insert_slot(read.stream, read.data.next, read.data.next_tag);
      st.last := read.data.next;
    end;
  end;

  -- SLICE: APPEND
  undefine new_write;
  new_write.valid := false;
  if request_in.valid then
    assert "append without a free entry" candidate < ENTRIES;
    entry := candidate;
    assert "entry allocated twice" free[entry];
    cover "append reuses a freed entry" next_id >= 3 & entry < 3;
    free[entry] := false;
    bank[entry].stream := request_in.stream;
    bank[entry].tag := request_in.tag;
    ghost[entry].id := next_id;
    ghost[entry].released := false;
    ghost[entry].issued := false;
    next_id := next_id + 1;
    alias st: streams[request_in.stream] do
      if !st.busy then
        st.busy := true;
        st.head := entry;
        st.head_tag := request_in.tag;
        st.run_end := entry;
        st.tail := entry;
        st.last := entry;
        insert_slot(request_in.stream, entry, request_in.tag);
      else
        new_write.valid := true;
        new_write.entry := st.tail;
        new_write.data.next := entry;
        new_write.data.next_tag := request_in.tag;
        if st.last = st.tail & !st.chasing & slots_used(request_in.stream) < 2 then
          insert_slot(request_in.stream, entry, request_in.tag);
          st.last := entry;
        end;
        st.tail := entry;
      end;
    end;
  end;

  -- SLICE: NEXT FREE ENTRY
  -- computed a cycle ahead, with the entry just handed out masked
  best := ENTRIES;
  for e: entry_t do
    if best = ENTRIES & free[e] then
      best := e;
    end;
  end;
  candidate := best;

  -- SLICE: LINK READ
  -- one read per cycle, the granted stream first
  reader := STREAMS;
  if grant then
    alias st: streams[grant_stream] do
      if st.busy & st.last != st.tail & !st.chasing & slots_used(grant_stream) < 2 then
        reader := grant_stream;
      end;
    end;
  end;
  for s: stream_t do
    if reader = STREAMS then
      alias st: streams[s] do
        if st.busy & st.last != st.tail & !st.chasing & slots_used(s) < 2 then
          reader := s;
        end;
      end;
    end;
  end;

  undefine next_read;
  next_read.valid := false;
  read_macro := 2;
  if reader < STREAMS then
    read_entry := streams[reader].last;
    assert "chase reads a freed entry" !free[read_entry];
    next_read.valid := true;
    next_read.stream := reader;
    assert "chase reads the link word written in its own cycle"
      !new_write.valid | new_write.entry != read_entry;
    cover "chase read takes a held link write"
      exists i: 0..WRITE_DEPTH-1 do writes[i].valid & writes[i].entry = read_entry end;
    next_read.data := successor(read_entry);
    streams[reader].chasing := true;
    read_macro := read_entry % 2;
  end;

  -- SLICE: LINK WRITES
  -- the read takes its macro first, and a held write stays behind older ones
  applied[0] := false;
  applied[1] := false;
  kept := 0;
  undefine next_writes;
  for i: 0..WRITE_DEPTH-1 do
    next_writes[i].valid := false;
  end;
  for i: 0..WRITE_DEPTH-1 do
    if writes[i].valid then
      if writes[i].entry % 2 != read_macro & !applied[writes[i].entry % 2] then
        link[writes[i].entry] := writes[i].data;
        applied[writes[i].entry % 2] := true;
      else
        next_writes[kept] := writes[i];
        kept := kept + 1;
      end;
    end;
  end;
  if new_write.valid then
    if new_write.entry % 2 != read_macro & !applied[new_write.entry % 2] then
      link[new_write.entry] := new_write.data;
    else
      assert "link write buffer overflow" kept < WRITE_DEPTH;
      cover "link write held behind a read" true;
      next_writes[kept] := new_write;
      kept := kept + 1;
    end;
  end;
  writes := next_writes;
  read := next_read;

  -- SLICE: RELEASE STAGES
  undefine next_stage7;
  next_stage7.valid := false;
  if stage6.valid then
    next_stage7 := stage6;
    if !stage6.marker then
      assert "bank read of a free entry" !free[stage6.entry];
      next_stage7.tag := bank[stage6.entry].tag;
    end;
  end;
  pushed := stage7;
  stage7 := next_stage7;
  stage6 := next_stage6;
  if old_credit then
    release_credits := release_credits + 1;
  end;

  -- TOP: MERGE FIFO AND PHYSICAL PAGE READ
  credit_out := false;
  if !stage9.valid & merge_count > 0 then
    stage9 := merge_q[0];
    if !stage9.marker then
      -- the table read sees a completion written in the same cycle
      stage9.copy := table[stage9.tag];
    end;
    for i: 0..MERGE_DEPTH-2 do
      if i + 1 < merge_count then
        merge_q[i] := merge_q[i + 1];
      end;
    end;
    merge_count := merge_count - 1;
    undefine merge_q[merge_count];
    credit_out := true;
  end;
  if pushed.valid then
    assert "merge FIFO overflow" merge_count < MERGE_DEPTH;
    alias item: merge_q[merge_count] do
      undefine item;
      item.valid := true;
      item.marker := pushed.marker;
      item.old := false;
      item.stale := false;
      item.copy.valid := false;
      if !pushed.marker then
        item.entry := pushed.entry;
        item.tag := pushed.tag;
      end;
    end;
    merge_count := merge_count + 1;
  end;

  -- TOP: STALE MARKS
  if purge then
    for i: 0..MERGE_DEPTH-1 do
      if i < merge_count then
        if !merge_q[i].marker & merge_q[i].tag = compared then
          merge_q[i].stale := true;
        end;
      end;
    end;
    if stage9.valid & !stage9.marker & stage9.tag = compared then
      stage9.stale := true;
    end;
  end;

  -- TOP: INVALIDATION ACCEPTED
  if invalidate > 0 then
    page := invalidate - 1;
    queued := 0;
    for i: inv_t do
      if invs[i].valid then
        queued := queued + 1;
      else
        slot := i;
      end;
    end;
    invs[slot].valid := true;
    invs[slot].page := page;
    invs[slot].remaining := TAGS;
    invs[slot].age := queued;
    invalidations_left := invalidations_left - 1;
    host_waiting := host_waiting + 1;

    -- the host changed the page first, so every copy made so far is covered
    mark_covered(table[page], slot);
    if stage9.valid & !stage9.marker then
      if stage9.tag = page then
        mark_covered(stage9.copy, slot);
      end;
    end;
    if !tag_valid[page] then
      pending_covered[page][slot] := true;
    end;

    for i: 0..MERGE_DEPTH-1 do
      if i < merge_count & !merge_q[i].marker then
        merge_q[i].old := true;
      end;
    end;
    if stage9.valid & !stage9.marker then
      stage9.old := true;
    end;
  end;

  -- PORT REGISTERS
  set_in := old_set;
  clear_in := old_clear;
  notice_in := old_notice;
  credit_in := old_credit;
  set_out := set_tag;
  clear_out := clear_tag;
  notice_out := next_notice;

  undefine request_in;
  request_in.valid := false;
  if request > 0 then
    request_in.valid := true;
    request_in.stream := (request - 1) / TAGS;
    request_in.tag := (request - 1) % TAGS;
    requests_left := requests_left - 1;
    top_credits := top_credits - 1;
  end;
end;

-- END OF RUN

function run_complete(): boolean;
begin
  return requests_left = 0 & invalidations_left = 0 & !request_in.valid
    & forall e: entry_t do free[e] end
    & forall i: inv_t do !invs[i].valid end & host_waiting = 0
    & !notice_in.valid & !notice_out.valid;
end;

function has_waiter(tag: tag_t): boolean;
begin
  return (request_in.valid & request_in.tag = tag)
    | exists e: entry_t do !free[e] & bank[e].tag = tag end;
end;

-- CYCLE RULE
-- An input that cannot change the outcome is fixed to one value. The issue port stalls only
-- while an invalidation is queued, and the walker yields only while a second one can join.

ruleset request: 0..STREAMS*TAGS; completion: 0..TAGS; invalidate: 0..TAGS;
        issue_credit: boolean; walker_step: boolean do
  rule "cycle"
    (request = 0
     | (requests_left > 0 & top_credits > 0 & stream_open[(request - 1) / TAGS]))
    & (completion = 0 | (!tag_valid[completion - 1] & has_waiter(completion - 1)))
    & (invalidate = 0
       | (invalidations_left > 0 & exists i: inv_t do !invs[i].valid end))
    & (issue_credit | (stage9.valid & exists i: inv_t do invs[i].valid end))
    & (walker_step
       | (invalidations_left > 0
          & exists i: inv_t do invs[i].valid & invs[i].remaining > 0 end))
    & !run_complete()
  ==>
  begin
    cycle(request, completion, invalidate, issue_credit, walker_step);
  end;
end;

-- the finished run flips one bit each cycle so that it is not taken for a deadlock
rule "idle after the run"
  run_complete()
==>
begin
  finished := !finished;
end;

-- PROPERTIES

cover "two invalidations finish in the same cycle"
  forall i: inv_t do invs[i].valid & invs[i].remaining = 0 end;
