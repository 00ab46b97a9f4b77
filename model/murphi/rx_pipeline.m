-- SIZES

const
  STREAMS: 2;
  EPOCHS: 2;
  VALUES: 2;
  LANES: 2;                       -- headers per flit
  SLOTS: 2;                       -- flit buffer slots and credits
  DEPTH: 3;                       -- undo log and release buffer entries
  UNVERIFIED_FLITS: 2;            -- unpacked flits without a verdict
  TAGS: 4;                        -- slots plus unpacked flits without a verdict
  WINDOW: 5;                      -- link replay window
  ORDER: 16;                      -- ghost header numbers, counted from the next to deliver

  -- A header at write-back in the cycle in which its flit's good verdict is
  -- applied is marked too. Without this the model finds an orphaned entry.
  SAME_CYCLE_MARK: true;

type
  stream_t: scalarset(STREAMS);
  epoch_t: 0..EPOCHS-1;
  value_t: 0..VALUES-1;
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  order_t: 0..ORDER-1;
  lane_t: 0..LANES-1;
  kind_t: enum { SHORT, FULL };
  action_t: enum { IDLE, NEXT, NEW };
  shape_t: enum { ONE_SHORT, ONE_FULL, TWO_SHORT };   -- TWO_SHORT is on one stream

  -- what the link does with its flit output in one cycle
  offer_t: record
    action: action_t;             -- NEXT is the oldest flit not sent since the last bad verdict
    corrupt: boolean;
    shape: shape_t;
    stream: stream_t;
  end;

  context_t: record
    valid: boolean;
    epoch: epoch_t;
    base: value_t;
  end;

  -- number is a ghost: the header's place in TX order
  header_t: record
    kind: kind_t;
    stream: stream_t;
    epoch: epoch_t;
    value: value_t;               -- base of a full header; a short one adds 1
    number: order_t;
  end;

  flit_t: record
    count: 1..LANES;
    header: array [lane_t] of header_t;
    corrupt: boolean;
  end;

  port_t: record
    valid: boolean;
    flit: flit_t;
  end;

  verdict_t: record
    valid: boolean;
    ok: boolean;
  end;

  slot_t: record
    flit: flit_t;
    tag: tag_t;
    next: lane_t;
  end;

  address_t: record
    valid: boolean;
    header: header_t;
    tag: tag_t;
  end;

  loop_t: record
    valid: boolean;
    header: header_t;
    tag: tag_t;
    read: context_t;
    match_writeback: boolean;     -- the header ahead, now entering write-back
    match_held: boolean;          -- the one ahead of it, written at the read edge
  end;

  writeback_t: record
    valid: boolean;
    header: header_t;
    tag: tag_t;
    prior: context_t;
    result: context_t;
    writes: boolean;
  end;

  held_t: record
    valid: boolean;
    stream: stream_t;
    context: context_t;
  end;

  undo_t: record
    stream: stream_t;
    prior: context_t;
    tag: tag_t;
    verified: boolean;
  end;

  release_t: record
    header: header_t;
    result: context_t;
    tag: tag_t;
    verified: boolean;
  end;

var
  -- link and its view of the compressor
  tx_context: array [stream_t] of context_t;
  taken: order_t;
  window: array [0..WINDOW-1] of flit_t;
  window_count: 0..WINDOW;
  presented: 0..WINDOW;
  link_credits: 0..SLOTS;

  -- port registers
  flit_in: port_t;
  verdict_in: verdict_t;
  credit_out: boolean;

  -- flit buffer and tags; tags are renamed every cycle so that the judged flit has tag 0
  slot: array [0..SLOTS-1] of slot_t;
  slot_count: 0..SLOTS;
  unjudged: count_t;
  unpacked_unjudged: count_t;
  good: array [tag_t] of boolean;
  link_held: 0..SLOTS;

  -- context pipeline
  address: address_t;
  loop: loop_t;
  writeback: writeback_t;
  held: held_t;
  macro: array [stream_t] of context_t;

  -- undo log, release buffer, restore
  undo: array [0..DEPTH-1] of undo_t;
  undo_count: 0..DEPTH;
  release: array [0..DEPTH-1] of release_t;
  release_count: 0..DEPTH;
  restoring: boolean;

  -- golden contexts, written only by verified headers
  golden: array [stream_t] of context_t;

-- HELPERS

function unjudged_tag(tag: tag_t; limit: count_t): boolean;
begin
  return tag < limit;
end;

function context_after(context: context_t; header: header_t): context_t;
var
  result: context_t;
begin
  result.valid := true;
  result.epoch := header.epoch;
  if header.kind = FULL then
    result.base := header.value;
  else
    result.base := (context.base + 1) % VALUES;
  endif;
  return result;
end;

-- headers are verified in order, so the golden context is the one TX used
procedure verify_release(index: 0..DEPTH-1);
var
  stream: stream_t;
begin
  stream := release[index].header.stream;
  release[index].verified := true;
  assert release[index].result = context_after(golden[stream], release[index].header)
    "verified header left the contexts in disagreement";
  golden[stream] := release[index].result;

  -- only the ghost number is read after this
  undefine release[index].tag;
  undefine release[index].result;
  undefine release[index].header.kind;
  undefine release[index].header.stream;
  undefine release[index].header.epoch;
  undefine release[index].header.value;
end;

-- a verified entry is never restored, so only its flag is kept
procedure verify_undo(index: 0..DEPTH-1);
begin
  undo[index].verified := true;
  undefine undo[index].tag;
  undefine undo[index].stream;
  undefine undo[index].prior;
end;

procedure pop_undo_oldest();
begin
  for i := 0 to DEPTH-2 do
    undo[i] := undo[i+1];
  endfor;
  undo_count := undo_count - 1;
  undefine undo[DEPTH-1];
end;

procedure pop_release_oldest();
begin
  for i := 0 to DEPTH-2 do
    release[i] := release[i+1];
  endfor;
  release_count := release_count - 1;
  undefine release[DEPTH-1];
end;

procedure pop_slot_oldest();
begin
  for i := 0 to SLOTS-2 do
    slot[i] := slot[i+1];
  endfor;
  slot_count := slot_count - 1;
  undefine slot[SLOTS-1];
end;

procedure pop_window_oldest();
begin
  for i := 0 to WINDOW-2 do
    window[i] := window[i+1];
  endfor;
  window_count := window_count - 1;
  undefine window[WINDOW-1];
end;

function tag_in_use(tag: tag_t): boolean;
begin
  for i := 0 to SLOTS-1 do
    if i < slot_count then
      if slot[i].tag = tag then return true; endif;
    endif;
  endfor;
  if address.valid then
    if address.tag = tag then return true; endif;
  endif;
  if loop.valid then
    if loop.tag = tag then return true; endif;
  endif;
  if writeback.valid then
    if writeback.tag = tag then return true; endif;
  endif;
  for i := 0 to DEPTH-1 do
    if i < undo_count then
      if !undo[i].verified & undo[i].tag = tag then return true; endif;
    endif;
    if i < release_count then
      if !release[i].verified & release[i].tag = tag then return true; endif;
    endif;
  endfor;
  return false;
end;

-- ghost numbers count from the next header to deliver
procedure renumber();
begin
  for i := 0 to WINDOW-1 do
    if i < window_count then
      for j: lane_t do
        if j < window[i].count then
          assert window[i].header[j].number > 0 "link holds a delivered header";
          window[i].header[j].number := window[i].header[j].number - 1;
        endif;
      endfor;
    endif;
  endfor;
  if flit_in.valid then
    for j: lane_t do
      if j < flit_in.flit.count then
        assert flit_in.flit.header[j].number > 0 "delivered header presented again";
        flit_in.flit.header[j].number := flit_in.flit.header[j].number - 1;
      endif;
    endfor;
  endif;
  for i := 0 to SLOTS-1 do
    if i < slot_count then
      for j: lane_t do
        if j < slot[i].flit.count & j >= slot[i].next then
          assert slot[i].flit.header[j].number > 0 "delivered header still buffered";
          slot[i].flit.header[j].number := slot[i].flit.header[j].number - 1;
        endif;
      endfor;
    endif;
  endfor;
  if address.valid then
    assert address.header.number > 0 "delivered header still in the pipeline";
    address.header.number := address.header.number - 1;
  endif;
  if loop.valid then
    assert loop.header.number > 0 "delivered header still in the pipeline";
    loop.header.number := loop.header.number - 1;
  endif;
  if writeback.valid then
    assert writeback.header.number > 0 "delivered header still in the pipeline";
    writeback.header.number := writeback.header.number - 1;
  endif;
  for i := 0 to DEPTH-1 do
    if i < release_count then
      assert release[i].header.number > 0 "header released twice";
      release[i].header.number := release[i].header.number - 1;
    endif;
  endfor;
  taken := taken - 1;
end;

-- rename tags so that the oldest flit without a verdict has tag 0
procedure rename_tags(shift: count_t);
var
  moved: array [tag_t] of boolean;
begin
  if shift > 0 then
    for t: tag_t do
      moved[t] := good[(t + shift) % TAGS];
    endfor;
    good := moved;
    for i := 0 to SLOTS-1 do
      if i < slot_count then
        slot[i].tag := (slot[i].tag + TAGS - shift) % TAGS;
      endif;
    endfor;
    if address.valid then address.tag := (address.tag + TAGS - shift) % TAGS; endif;
    if loop.valid then loop.tag := (loop.tag + TAGS - shift) % TAGS; endif;
    if writeback.valid then writeback.tag := (writeback.tag + TAGS - shift) % TAGS; endif;
    for i := 0 to DEPTH-1 do
      if i < undo_count then
        if !undo[i].verified then
          undo[i].tag := (undo[i].tag + TAGS - shift) % TAGS;
        endif;
      endif;
      if i < release_count then
        if !release[i].verified then
          release[i].tag := (release[i].tag + TAGS - shift) % TAGS;
        endif;
      endif;
    endfor;
  endif;

  -- a verdict record is kept only while a header of its flit can still reach write-back
  for t: tag_t do
    if good[t] & !tag_in_use(t) then
      good[t] := false;
    endif;
  endfor;
end;

-- whether a flit is still without a verdict once this cycle's verdict is applied
function pending_after(tag: tag_t; limit: count_t; good_now: boolean; bad_now: boolean): boolean;
begin
  if bad_now then return false; endif;
  if good_now then return tag >= 1 & tag < limit; endif;
  return tag < limit;
end;

-- NEW FLITS FROM THE COMPRESSOR

procedure tx_new_flit(offer: offer_t);
var
  flit: flit_t;
  header: header_t;
  context: context_t;
begin
  undefine flit;
  flit.count := 1;
  if offer.shape = TWO_SHORT then
    flit.count := 2;
  endif;
  for j: lane_t do
    if j < flit.count then
      header.stream := offer.stream;
      context := tx_context[header.stream];
      header.kind := SHORT;
      if offer.shape = ONE_FULL | !context.valid then
        header.kind := FULL;
      endif;
      -- the base of a full header is always 0, and only valid and epoch matter to TX
      if header.kind = FULL then
        header.epoch := (context.epoch + 1) % EPOCHS;
        header.value := 0;
      else
        header.epoch := context.epoch;
        header.value := 1;
      endif;
      header.number := taken;
      assert taken < ORDER - 1 "more headers outstanding than numbered";
      taken := taken + 1;
      tx_context[header.stream].valid := true;
      tx_context[header.stream].epoch := header.epoch;
      flit.header[j] := header;
    endif;
  endfor;
  flit.corrupt := false;
  assert window_count < WINDOW "link replay window overflow";
  window[window_count] := flit;
  window_count := window_count + 1;
end;

-- PRESENT AND VERDICT CHOICES

function release_head_verified(): boolean;
begin
  if release_count = 0 then return false; endif;
  return release[0].verified;
end;

function verdict_allowed(choice: 0..2): boolean;
begin
  if choice = 0 then return true; endif;
  if presented = 0 then return false; endif;
  if choice = 1 then return !window[0].corrupt; endif;
  return true;
end;

-- THE CLOCK

procedure clock_edge(offer: offer_t; choice: 0..2; ready: boolean);
var
  good_now: boolean;
  bad_now: boolean;
  old_unjudged: count_t;
  old_slot_count: 0..SLOTS;
  old_undo_count: 0..DEPTH;
  old_release_count: 0..DEPTH;
  old_restoring: boolean;
  old_credit_out: boolean;
  recorded: boolean;
  in_flight: 0..3;
  started: boolean;
  verified: boolean;
  base: context_t;
  next_address: address_t;
  next_loop: loop_t;
  next_writeback: writeback_t;
  next_held: held_t;
  stall: boolean;
  new_flit: port_t;
  new_verdict: verdict_t;
  garbage: flit_t;
  delivered: boolean;
  dropping: boolean;
begin
  -- VERDICT DECODE: a bad verdict cancels every flit without one
  good_now := verdict_in.valid & verdict_in.ok;
  bad_now := verdict_in.valid & !verdict_in.ok;
  if verdict_in.valid & unjudged = 0 then
    error "verdict with no flit to judge";
  endif;

  old_unjudged := unjudged;
  old_slot_count := slot_count;
  old_undo_count := undo_count;
  old_release_count := release_count;
  old_restoring := restoring;
  old_credit_out := credit_out;
  in_flight := 0;
  if address.valid then in_flight := in_flight + 1; endif;
  if loop.valid then in_flight := in_flight + 1; endif;
  if writeback.valid then
    in_flight := in_flight + 1;
    recorded := good[writeback.tag];
    if bad_now & unjudged_tag(writeback.tag, unjudged) then
      writeback.valid := false;
    endif;
  endif;
  if loop.valid then
    if bad_now & unjudged_tag(loop.tag, unjudged) then
      loop.valid := false;
    endif;
  endif;
  if address.valid then
    if bad_now & unjudged_tag(address.tag, unjudged) then
      address.valid := false;
    endif;
  endif;

  -- ADDRESS: macro read and stream matches against the two headers ahead
  undefine next_loop;
  next_loop.valid := false;
  if address.valid then
    next_loop.valid := true;
    next_loop.header := address.header;
    next_loop.tag := address.tag;
    next_loop.read := macro[address.header.stream];
    next_loop.match_writeback := false;
    next_loop.match_held := false;
    if loop.valid then
      next_loop.match_writeback := loop.header.stream = address.header.stream;
    endif;
    if writeback.valid then
      next_loop.match_held := writeback.header.stream = address.header.stream;
    endif;
  endif;

  -- LOOP: read data or the newest update of the same stream, then the add
  undefine next_writeback;
  next_writeback.valid := false;
  if loop.valid then
    if loop.match_writeback then
      base := writeback.result;
    elsif loop.match_held then
      base := held.context;
    else
      base := loop.read;
    endif;
    next_writeback.valid := true;
    next_writeback.header := loop.header;
    next_writeback.tag := loop.tag;
    next_writeback.prior := base;
    if loop.header.kind = SHORT & (!base.valid | base.epoch != loop.header.epoch) then
      next_writeback.result := base;
      next_writeback.writes := false;
      undefine next_writeback.prior;
    else
      next_writeback.result := context_after(base, loop.header);
      next_writeback.writes := true;
    endif;
  endif;

  undefine next_held;
  next_held.valid := false;
  if writeback.valid then
    next_held.valid := true;
    next_held.stream := writeback.header.stream;
    next_held.context := writeback.result;
  endif;

  -- LINK: present, judge, take credits
  undefine new_flit;
  new_flit.valid := false;
  if offer.action = NEW then
    tx_new_flit(offer);
  endif;
  if offer.action != IDLE then
    garbage := window[presented];
    garbage.corrupt := offer.corrupt;
    if garbage.corrupt then
      -- the first header's epoch is hit
      garbage.header[0].epoch := (garbage.header[0].epoch + 1) % EPOCHS;
    endif;
    window[presented].corrupt := garbage.corrupt;
    presented := presented + 1;
    link_credits := link_credits - 1;
    new_flit.valid := true;
    new_flit.flit := garbage;
    undefine new_flit.flit.corrupt;
  endif;

  undefine new_verdict;
  new_verdict.valid := choice > 0;
  if choice = 1 then
    new_verdict.ok := true;
    pop_window_oldest();
    presented := presented - 1;
  elsif choice = 2 then
    -- the judged flit and every later one presented up to now are sent again
    new_verdict.ok := false;
    for i := 0 to WINDOW-1 do
      if i < window_count then
        window[i].corrupt := false;
      endif;
    endfor;
    presented := 0;
  endif;

  if old_credit_out then
    assert link_credits < SLOTS "link holds more credits than slots";
    link_credits := link_credits + 1;
  endif;

  -- RETIRE AND RELEASE
  if undo_count > 0 then
    if undo[0].verified then
      pop_undo_oldest();
    endif;
  endif;
  delivered := false;
  if release_count > 0 & ready then
    if release[0].verified then
      assert release[0].header.number = 0 "header released out of order or after a lost one";
      pop_release_oldest();
      delivered := true;
    endif;
  endif;

  -- GOOD VERDICT: marks the entries of tag 0, except during a restore
  if good_now then
    started := true;
    if slot_count > 0 then
      if slot[0].tag = 0 & slot[0].next = 0 then
        started := false;
      endif;
    endif;
    if slot_count > 1 then
      if slot[1].tag = 0 then
        started := false;
      endif;
    endif;
    good[0] := true;
    if started then
      assert unpacked_unjudged > 0 "unpacked flit count out of step";
      unpacked_unjudged := unpacked_unjudged - 1;
    endif;
    unjudged := unjudged - 1;
    if !old_restoring then
      for i := 0 to DEPTH-1 do
        if i < undo_count then
          if !undo[i].verified & undo[i].tag = 0 then
            verify_undo(i);
          endif;
        endif;
        if i < release_count then
          if !release[i].verified & release[i].tag = 0 then
            verify_release(i);
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- BAD VERDICT: drop cancelled flits and unverified release entries
  if bad_now then
    dropping := true;
    while dropping do
      dropping := false;
      if slot_count > 0 then
        if unjudged_tag(slot[slot_count-1].tag, old_unjudged) then
          slot_count := slot_count - 1;
          undefine slot[slot_count];
          dropping := true;
        endif;
      endif;
    endwhile;
    dropping := true;
    while dropping do
      dropping := false;
      if release_count > 0 then
        if !release[release_count-1].verified then
          release_count := release_count - 1;
          undefine release[release_count];
          dropping := true;
        endif;
      endif;
    endwhile;
    unjudged := 0;
    unpacked_unjudged := 0;
  endif;

  -- RESTORE: newest unverified entry first, one a cycle
  if old_restoring then
    assert undo_count > 0 "restore with an empty undo log";
    assert !undo[undo_count-1].verified "restore reached a verified entry";
    macro[undo[undo_count-1].stream] := undo[undo_count-1].prior;
    undo_count := undo_count - 1;
    undefine undo[undo_count];
  endif;

  -- WRITE-BACK: new context, undo entry and rebuilt header
  if writeback.valid & writeback.writes then
    assert !old_restoring "write-back during a restore";
    macro[writeback.header.stream] := writeback.result;
    if SAME_CYCLE_MARK then
      verified := good[writeback.tag];
    else
      verified := recorded;
    endif;

    assert old_undo_count < DEPTH "undo log overflow";
    undo[undo_count].stream := writeback.header.stream;
    undo[undo_count].prior := writeback.prior;
    undo[undo_count].tag := writeback.tag;
    undo[undo_count].verified := false;
    undo_count := undo_count + 1;
    if verified then
      verify_undo(undo_count - 1);
    endif;

    assert old_release_count < DEPTH "release buffer overflow";
    release[release_count].header := writeback.header;
    release[release_count].result := writeback.result;
    release[release_count].tag := writeback.tag;
    release[release_count].verified := false;
    release_count := release_count + 1;
    if verified then
      verify_release(release_count - 1);
    endif;
  endif;

  if old_restoring | bad_now then
    restoring := false;
    if undo_count > 0 then
      restoring := !undo[undo_count-1].verified;
    endif;
  endif;

  -- UNPACK: one header a cycle, with the reservation stalls
  undefine next_address;
  next_address.valid := false;
  stall := old_restoring
    | old_undo_count + in_flight >= DEPTH
    | old_release_count + in_flight >= DEPTH;
  if !stall & slot_count > 0 then
    if slot[0].next = 0 & pending_after(slot[0].tag, old_unjudged, good_now, bad_now)
       & unpacked_unjudged >= UNVERIFIED_FLITS then
      stall := true;
    endif;
  endif;
  if !stall & slot_count > 0 then
    next_address.valid := true;
    next_address.header := slot[0].flit.header[slot[0].next];
    next_address.tag := slot[0].tag;
    if slot[0].next = 0 & pending_after(slot[0].tag, old_unjudged, good_now, bad_now) then
      unpacked_unjudged := unpacked_unjudged + 1;
    endif;
    if slot[0].next + 1 = slot[0].flit.count then
      pop_slot_oldest();
    else
      undefine slot[0].flit.header[slot[0].next];
      slot[0].next := slot[0].next + 1;
    endif;
  endif;

  -- forwarding data that the next loop stage does not select is dead
  if next_loop.valid then
    if next_loop.match_writeback | next_loop.match_held then
      undefine next_loop.read;
    endif;
    if !next_loop.match_held | next_loop.match_writeback then
      undefine next_held;
      next_held.valid := false;
    endif;
  else
    undefine next_held;
    next_held.valid := false;
  endif;

  address := next_address;
  loop := next_loop;
  writeback := next_writeback;
  held := next_held;

  -- CREDITS: RX counts the credits that the link holds
  credit_out := link_held + old_slot_count < SLOTS;
  if flit_in.valid then
    assert link_held > 0 "flit presented without a credit";
    link_held := link_held - 1;
  endif;
  if credit_out then
    link_held := link_held + 1;
  endif;

  -- FLIT BUFFER WRITE: the arrival tag follows the newest flit without a verdict
  if flit_in.valid & !bad_now then
    if slot_count = SLOTS then
      error "flit buffer overflow";
    endif;
    if old_unjudged = TAGS then
      error "tag space exhausted";
    endif;
    if tag_in_use(old_unjudged % TAGS) & !restoring then
      error "two live flits share a tag";
    endif;
    slot[slot_count].flit := flit_in.flit;
    slot[slot_count].tag := old_unjudged % TAGS;
    slot[slot_count].next := 0;
    slot_count := slot_count + 1;
    good[old_unjudged % TAGS] := false;
    unjudged := unjudged + 1;
  endif;

  flit_in := new_flit;
  verdict_in := new_verdict;
  if delivered then
    renumber();
  endif;

  -- the judged flit goes, so every tag moves down one
  if good_now then
    rename_tags(1);
  else
    rename_tags(0);
  endif;
end;

ruleset choice: 0..2; ready: boolean do
  rule "clock edge, no flit offered"
    verdict_allowed(choice) & (!ready | release_head_verified())
  ==>
  var
    offer: offer_t;
  begin
    undefine offer;
    offer.action := IDLE;
    clock_edge(offer, choice, ready);
  end;
endruleset;

ruleset choice: 0..2; ready: boolean do
  rule "clock edge, next flit offered"
    presented < window_count & link_credits > 0
    & verdict_allowed(choice) & (!ready | release_head_verified())
  ==>
  var
    offer: offer_t;
  begin
    undefine offer;
    offer.action := NEXT;
    offer.corrupt := false;
    clock_edge(offer, choice, ready);
  end;
endruleset;

-- only a flit with one header is corrupted, and a replay never is
ruleset shape: shape_t; stream: stream_t; corrupt: boolean; choice: 0..2; ready: boolean do
  rule "clock edge, new flit offered"
    presented = window_count & window_count < WINDOW & link_credits > 0
    & !(corrupt & shape = TWO_SHORT)
    & verdict_allowed(choice) & (!ready | release_head_verified())
  ==>
  var
    offer: offer_t;
  begin
    undefine offer;
    offer.action := NEW;
    offer.corrupt := corrupt;
    offer.shape := shape;
    offer.stream := stream;
    clock_edge(offer, choice, ready);
  end;
endruleset;

-- START

startstate "after the context sweep"
begin
  for s: stream_t do
    tx_context[s].valid := false;
    tx_context[s].epoch := 0;
    tx_context[s].base := 0;
    macro[s] := tx_context[s];
    golden[s] := tx_context[s];
  endfor;
  taken := 0;
  undefine window;
  window_count := 0;
  presented := 0;
  link_credits := 0;

  undefine flit_in;
  flit_in.valid := false;
  undefine verdict_in;
  verdict_in.valid := false;
  credit_out := false;

  undefine slot;
  slot_count := 0;
  unjudged := 0;
  unpacked_unjudged := 0;
  for t: tag_t do
    good[t] := false;
  endfor;
  link_held := 0;

  undefine address;
  address.valid := false;
  undefine loop;
  loop.valid := false;
  undefine writeback;
  writeback.valid := false;
  undefine held;
  held.valid := false;

  undefine undo;
  undo_count := 0;
  undefine release;
  release_count := 0;
  restoring := false;
end;

-- PROPERTIES

invariant "verified undo entries are older than unverified ones"
  forall i: 0..DEPTH-2 do
    (i + 1 < undo_count & undo[i+1].verified) -> undo[i].verified
  end;

invariant "RX and the link agree on the credits"
  link_held = link_credits + (credit_out ? 1 : 0) + (flit_in.valid ? 1 : 0);

invariant "contexts agree with the golden ones once every write is verified"
  (!restoring & !address.valid & !loop.valid & !writeback.valid
   & forall i: 0..DEPTH-1 do i < undo_count -> undo[i].verified end)
  -> forall s: stream_t do macro[s] = golden[s] end;
