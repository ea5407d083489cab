const
  STREAMS: 2;
  TAGS: 2;
  PAGES: 2;
  ENTRIES: 3;
  INVALIDATIONS: 2;
  REQUESTS: 3;
  MERGE_DEPTH: 2;
  WAITER_CAP: 2;

type
  stream_t: 0..STREAMS-1;
  tag_t: 0..TAGS-1;
  page_t: 0..PAGES-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  inv_t: 0..INVALIDATIONS-1;
  kind_t: enum { ORDERED, RELAXED };

  -- one copy of a translation, whose covered and dead bits serve only the checks
  translation_t: record
    page: page_t;
    covered: array[inv_t] of boolean;
    dead: boolean;
  end;

  request_t: record
    stream: stream_t;
    tag: tag_t;
    bind: boolean;
    bad: boolean;
    page: page_t;   -- binding the request belongs to
  end;

  tag_state_t: enum { UNBOUND, PENDING, TRANSLATED, PURGED, REREQUEST };

  tag_entry_t: record
    state: tag_state_t;
    discard: boolean;
    waiters: 0..WAITER_CAP;
    page: page_t;
    translation: translation_t;
  end;

  release_t: record
    marker: boolean;
    entry: entry_t;
    tag: tag_t;
    bad: boolean;
    old: boolean;
    stale: boolean;
  end;

  notice_t: record
    entry: entry_t;
    rewind: boolean;
  end;

  entry_state_t: enum { QUEUED, RELEASED, ISSUED };

  slot_t: record
    used: boolean;
    state: entry_state_t;
    stream: stream_t;
    tag: tag_t;
    bad: boolean;
    page: page_t;
    issued: boolean;
  end;

  invalidation_t: record
    valid: boolean;
    page: page_t;
    remaining: 0..TAGS;
    age: inv_t;
  end;

var
  -- RUN
  kind: array[stream_t] of kind_t;
  requests_left: 0..REQUESTS;
  invalidations_left: 0..INVALIDATIONS;
  finished: boolean;

  -- DESCRIPTOR ENGINE
  engine_bound: array[tag_t] of boolean;
  engine_page: array[tag_t] of page_t;
  request_valid: boolean;
  request: request_t;

  -- HOST TRANSLATION AGENT
  host_pending: array[tag_t] of boolean;
  host_page: array[tag_t] of page_t;
  completion_valid: array[tag_t] of boolean;
  completion: array[tag_t] of translation_t;

  -- TOP
  tags: array[tag_t] of tag_entry_t;
  credits: count_t;
  invs: array[inv_t] of invalidation_t;
  walker: tag_t;
  merge_count: 0..MERGE_DEPTH;
  merge_q: array[0..MERGE_DEPTH-1] of release_t;
  dropping: boolean;
  notice_count: count_t;
  notice_q: array[entry_t] of notice_t;

  -- SLICE
  tag_copy: array[tag_t] of boolean;
  slots: array[entry_t] of slot_t;
  queue_count: array[stream_t] of count_t;
  queue: array[stream_t] of array[entry_t] of entry_t;
  marker_owed: boolean;

-- QUEUE HELPERS

procedure pop_merge();
begin
  for i: 0..MERGE_DEPTH-2 do
    if i + 1 < merge_count then
      merge_q[i] := merge_q[i + 1];
    end;
  end;
  merge_count := merge_count - 1;
  undefine merge_q[merge_count];
end;

procedure push_notice(entry: entry_t; rewind: boolean);
begin
  assert "retire notice queue overflow" notice_count < ENTRIES;
  notice_q[notice_count].entry := entry;
  notice_q[notice_count].rewind := rewind;
  notice_count := notice_count + 1;
end;

procedure pop_notice();
begin
  for i: 0..ENTRIES-2 do
    if i + 1 < notice_count then
      notice_q[i] := notice_q[i + 1];
    end;
  end;
  notice_count := notice_count - 1;
  undefine notice_q[notice_count];
end;

-- TRANSLATION BOOKKEEPING

procedure cover_copy(var copy: translation_t; page: page_t; inv: inv_t);
begin
  if copy.page = page then
    copy.covered[inv] := true;
  end;
end;

procedure retire_copy(var copy: translation_t; inv: inv_t);
begin
  if copy.covered[inv] then
    copy.dead := true;
    copy.covered[inv] := false;
  end;
end;

procedure request_translation(tag: tag_t);
begin
  assert "second translation outstanding for one tag"
    !host_pending[tag] & !completion_valid[tag];
  host_pending[tag] := true;
  host_page[tag] := tags[tag].page;
end;

-- TAG STATE

procedure drop_translation(tag: tag_t);
begin
  if tags[tag].waiters > 0 then
    tags[tag].state := REREQUEST;
  else
    tags[tag].state := PURGED;
  end;
  undefine tags[tag].translation;
end;

procedure purge_tag(tag: tag_t);
begin
  drop_translation(tag);
  for i: 0..MERGE_DEPTH-1 do
    if i < merge_count & !merge_q[i].marker then
      if merge_q[i].tag = tag then
        merge_q[i].stale := true;
      end;
    end;
  end;
end;

-- SLICE LISTS

function window_position(stream: stream_t; rank: 0..1): count_t;
var seen: 0..2;
begin
  seen := 0;
  for i: entry_t do
    if i < queue_count[stream] then
      if slots[queue[stream][i]].state = QUEUED then
        if seen = rank then
          return i;
        end;
        seen := seen + 1;
      end;
    end;
  end;
  return ENTRIES;
end;

function older_unissued(entry: entry_t): count_t;
var stream: stream_t; count: count_t;
begin
  stream := slots[entry].stream;
  count := 0;
  for i: entry_t do
    if i < queue_count[stream] then
      if queue[stream][i] = entry then
        return count;
      end;
      if !slots[queue[stream][i]].issued then
        count := count + 1;
      end;
    end;
  end;
  error "issued entry is not in its stream";
  return count;
end;

procedure free_head(stream: stream_t);
var entry: entry_t;
begin
  entry := queue[stream][0];
  assert "entry freed before its read issued" slots[entry].issued;
  for i: 0..ENTRIES-2 do
    if i + 1 < queue_count[stream] then
      queue[stream][i] := queue[stream][i + 1];
    end;
  end;
  queue_count[stream] := queue_count[stream] - 1;
  undefine queue[stream][queue_count[stream]];
  undefine slots[entry];
  slots[entry].used := false;
  credits := credits + 1;
end;

procedure append(request: request_t);
var entry: count_t;
begin
  entry := ENTRIES;
  for e: entry_t do
    if entry = ENTRIES & !slots[e].used then
      entry := e;
    end;
  end;
  assert "append without a free entry" entry < ENTRIES;
  slots[entry].used := true;
  slots[entry].state := QUEUED;
  slots[entry].stream := request.stream;
  slots[entry].tag := request.tag;
  slots[entry].bad := request.bad;
  slots[entry].page := request.page;
  slots[entry].issued := false;
  queue[request.stream][queue_count[request.stream]] := entry;
  queue_count[request.stream] := queue_count[request.stream] + 1;
end;

-- START

-- three requests with one invalidation, or two requests with two invalidations
ruleset second_invalidation: boolean do
  startstate "reset"
  begin
    kind[0] := ORDERED;
    kind[1] := RELAXED;
    for s: stream_t do
      queue_count[s] := 0;
      undefine queue[s];
    end;
    for t: tag_t do
      engine_bound[t] := false;
      engine_page[t] := t % PAGES;
      host_pending[t] := false;
      undefine host_page[t];
      completion_valid[t] := false;
      undefine completion[t];
      undefine tags[t];
      tags[t].state := UNBOUND;
      tags[t].discard := false;
      tags[t].waiters := 0;
      tag_copy[t] := false;
    end;
    for e: entry_t do
      undefine slots[e];
      slots[e].used := false;
    end;
    for i: inv_t do
      undefine invs[i];
      invs[i].valid := false;
    end;
    if second_invalidation then
      requests_left := REQUESTS - 1;
      invalidations_left := 2;
    else
      requests_left := REQUESTS;
      invalidations_left := 1;
    end;
    request_valid := false;
    undefine request;
    credits := ENTRIES;
    walker := 0;
    merge_count := 0;
    undefine merge_q;
    dropping := false;
    notice_count := 0;
    undefine notice_q;
    marker_owed := false;
    finished := false;
  end;
end;

-- DESCRIPTOR ENGINE: REQUESTS

ruleset stream: stream_t; tag: tag_t do
  rule "engine sends a request"
    !request_valid & requests_left > 0 & engine_bound[tag]
  ==>
  begin
    requests_left := requests_left - 1;
    request.stream := stream;
    request.tag := tag;
    request.bind := false;
    request.bad := false;
    request.page := engine_page[tag];
    request_valid := true;
  end;

  -- a new binding always moves the tag to the other page
  ruleset bad: boolean do
    rule "engine binds a tag"
      !request_valid & requests_left > 0
    ==>
    begin
      requests_left := requests_left - 1;
      if engine_bound[tag] then
        engine_page[tag] := PAGES - 1 - engine_page[tag];
      end;
      engine_bound[tag] := true;
      request.stream := stream;
      request.tag := tag;
      request.bind := true;
      request.bad := bad;
      request.page := engine_page[tag];
      request_valid := true;
    end;
  end;
end;

-- TOP: REQUEST PORT

rule "top accepts a request"
  request_valid
  & credits > 0
  & tags[request.tag].waiters < WAITER_CAP
  & (!request.bind
     | (tags[request.tag].waiters = 0
        & tags[request.tag].state != PENDING
        & tags[request.tag].state != REREQUEST))
==>
begin
  alias tag: tags[request.tag] do
    if request.bind then
      tag.state := PENDING;
      tag.discard := false;
      tag.page := request.page;
      undefine tag.translation;

      -- the top asks for the translation when it takes the bind
      request_translation(request.tag);
      tag_copy[request.tag] := false;
    else
      assert "request on a tag never bound" tag.state != UNBOUND;
      if tag.state = PURGED then
        tag.state := REREQUEST;
      end;
    end;
    tag.waiters := tag.waiters + 1;
  end;

  credits := credits - 1;
  append(request);
  request_valid := false;
  undefine request;
end;

-- HOST TRANSLATION AGENT

ruleset tag: tag_t do
  rule "host answers a translation request"
    host_pending[tag]
  ==>
  begin
    host_pending[tag] := false;
    completion_valid[tag] := true;
    completion[tag].page := host_page[tag];
    for i: inv_t do
      completion[tag].covered[i] := false;
    end;
    completion[tag].dead := false;
    undefine host_page[tag];
  end;
end;

ruleset page: page_t do
  -- a second invalidation is sent only to join the first at its position
  rule "host sends an invalidation"
    invalidations_left > 0
    & forall i: inv_t do !invs[i].valid | invs[i].remaining = TAGS end
    & exists i: inv_t do !invs[i].valid end
  ==>
  var slot: inv_t; queued: 0..INVALIDATIONS;
  begin
    invalidations_left := invalidations_left - 1;
    queued := 0;
    for i: inv_t do
      if invs[i].valid then
        queued := queued + 1;
      else
        slot := i;
      end;
    end;

    -- the host has already changed the page, so every copy made so far is covered
    for t: tag_t do
      if completion_valid[t] then
        cover_copy(completion[t], page, slot);
      end;
      if tags[t].state = TRANSLATED then
        cover_copy(tags[t].translation, page, slot);
      end;
    end;

    invs[slot].valid := true;
    invs[slot].page := page;
    invs[slot].remaining := TAGS;
    invs[slot].age := queued;

    for i: 0..MERGE_DEPTH-1 do
      if i < merge_count & !merge_q[i].marker then
        merge_q[i].old := true;
      end;
    end;
  end;
end;

-- TOP: COMPLETIONS

ruleset tag: tag_t do
  rule "top receives a completion"
    completion_valid[tag]
  ==>
  begin
    assert "completion for a tag that is not waiting for one"
      tags[tag].state = PENDING;
    if tags[tag].discard then
      cover "completion discarded after an invalidation matched its pending tag" true;
      tags[tag].discard := false;
      drop_translation(tag);
    else
      assert "completion belongs to an earlier binding"
        completion[tag].page = tags[tag].page;
      tags[tag].state := TRANSLATED;
      tags[tag].translation := completion[tag];
    end;
    completion_valid[tag] := false;
    undefine completion[tag];
  end;

  rule "top sends a re-request"
    tags[tag].state = REREQUEST
  ==>
  begin
    tags[tag].state := PENDING;
    request_translation(tag);
  end;
end;

-- TOP: INVALIDATION WALKER

rule "walker compares one tag"
  exists i: inv_t do invs[i].valid & invs[i].remaining > 0 end
==>
var match: boolean;
begin
  match := false;
  for i: inv_t do
    if invs[i].valid & invs[i].remaining > 0 then
      if tags[walker].state != UNBOUND & tags[walker].page = invs[i].page then
        match := true;
      end;
      invs[i].remaining := invs[i].remaining - 1;
    end;
  end;

  if match then
    switch tags[walker].state
    case TRANSLATED:
      purge_tag(walker);
    case PENDING:
      tags[walker].discard := true;
    else
    end;
  end;

  if walker = TAGS - 1 then
    walker := 0;
  else
    walker := walker + 1;
  end;

  cover "two invalidations finish at one walker position"
    forall i: inv_t do invs[i].valid & invs[i].remaining = 0 end;
end;

rule "top signals inv_done"
  exists i: inv_t do invs[i].valid & invs[i].age = 0 & invs[i].remaining = 0 end
==>
var done: inv_t;
begin
  for i: inv_t do
    if invs[i].valid & invs[i].age = 0 then
      done := i;
    end;
  end;

  for t: tag_t do
    if completion_valid[t] then
      retire_copy(completion[t], done);
    end;
    if tags[t].state = TRANSLATED then
      retire_copy(tags[t].translation, done);
    end;
  end;

  undefine invs[done];
  invs[done].valid := false;
  for i: inv_t do
    if invs[i].valid then
      invs[i].age := invs[i].age - 1;
    end;
  end;
end;

-- SLICE: TAG COPY

-- set and clear notices reach the slice late, and only the newest one counts
ruleset tag: tag_t do
  rule "slice tag copy follows the top"
    tag_copy[tag] != (tags[tag].state = TRANSLATED)
  ==>
  begin
    tag_copy[tag] := tags[tag].state = TRANSLATED;
  end;
end;

-- SLICE: RELEASE

ruleset stream: stream_t; rank: 0..1 do
  rule "slice releases an entry"
    !marker_owed & merge_count < MERGE_DEPTH
    & (rank = 0 | kind[stream] = RELAXED)
    & window_position(stream, rank) < ENTRIES
    & (slots[queue[stream][window_position(stream, rank)]].bad
       | tag_copy[slots[queue[stream][window_position(stream, rank)]].tag])
  ==>
  var entry: entry_t;
  begin
    entry := queue[stream][window_position(stream, rank)];
    slots[entry].state := RELEASED;
    merge_q[merge_count].marker := false;
    merge_q[merge_count].entry := entry;
    merge_q[merge_count].tag := slots[entry].tag;
    merge_q[merge_count].bad := slots[entry].bad;
    merge_q[merge_count].old := false;
    merge_q[merge_count].stale := false;
    merge_count := merge_count + 1;
  end;
end;

rule "slice sends the flush marker"
  marker_owed & merge_count < MERGE_DEPTH
==>
begin
  merge_q[merge_count].marker := true;
  merge_count := merge_count + 1;
  marker_owed := false;
end;

-- TOP: ISSUE CHECK

rule "top checks the oldest release"
  merge_count > 0
==>
var release: release_t; stream: stream_t;
begin
  release := merge_q[0];
  pop_merge();

  if release.marker then
    assert "flush marker while no rewind is open" dropping;
    dropping := false;
  elsif dropping then
    assert "dropped release of an entry already issued" !slots[release.entry].issued;
  elsif release.old | release.stale
        | (!release.bad & tags[release.tag].state != TRANSLATED) then
    push_notice(release.entry, true);
    dropping := true;
  else
    alias slot: slots[release.entry] do
      assert "issue of an entry not released"
        slot.used & slot.state = RELEASED;
      assert "read issued twice" !slot.issued;
      stream := slot.stream;
      if kind[stream] = ORDERED then
        assert "ordered stream issued out of order" older_unissued(release.entry) = 0;
      else
        assert "relaxed read passed two older requests" older_unissued(release.entry) <= 1;
      end;
      if !release.bad then
        assert "read uses a translation after the inv_done that covered it"
          !tags[release.tag].translation.dead;
        assert "read uses the translation of another binding"
          tags[release.tag].translation.page = slot.page;
      end;
      slot.issued := true;
    end;
    tags[release.tag].waiters := tags[release.tag].waiters - 1;
    push_notice(release.entry, false);
  end;
end;

-- SLICE: RETIRE AND REWIND

rule "slice takes a retire or rewind notice"
  notice_count > 0
==>
var notice: notice_t; stream: stream_t;
begin
  notice := notice_q[0];
  pop_notice();
  alias slot: slots[notice.entry] do
    assert "notice for an entry not released" slot.used & slot.state = RELEASED;
    stream := slot.stream;
    if notice.rewind then
      assert "second rewind before the flush marker" !marker_owed;

      -- a tag clear reaches the slice no later than the rewind notice it causes
      for t: tag_t do
        tag_copy[t] := tags[t].state = TRANSLATED;
      end;
      for s: stream_t do
        for i: entry_t do
          if i < queue_count[s] then
            if slots[queue[s][i]].state = RELEASED then
              slots[queue[s][i]].state := QUEUED;
            end;
          end;
        end;
      end;
      cover "issued relaxed entry is skipped on replay"
        exists e: entry_t do slots[e].used & slots[e].state = ISSUED end;
      marker_owed := true;
    elsif queue[stream][0] = notice.entry then
      free_head(stream);
      while queue_count[stream] > 0 & slots[queue[stream][0]].state = ISSUED do
        free_head(stream);
      end;
    else
      assert "ordered stream retired out of order" kind[stream] = RELAXED;
      slot.state := ISSUED;
    end;
  end;
end;

-- END OF RUN

function run_complete(): boolean;
begin
  return requests_left = 0 & invalidations_left = 0 & !request_valid
    & forall t: tag_t do !host_pending[t] & !completion_valid[t] end
    & forall e: entry_t do !slots[e].used end
    & forall i: inv_t do !invs[i].valid end;
end;

-- the finished run flips one bit so that it is not taken for a deadlock
rule "idle after the run"
  run_complete()
==>
begin
  finished := !finished;
end;

-- PROPERTIES

cover "bind held while its tag has waiters"
  request_valid & request.bind & tags[request.tag].waiters > 0;

cover "bind held while its translation is outstanding"
  request_valid & request.bind & tags[request.tag].waiters = 0
  & (tags[request.tag].state = PENDING | tags[request.tag].state = REREQUEST);
