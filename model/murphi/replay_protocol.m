-- SIZES

const
  STREAMS: 2;
  EPOCHS: 2;
  VALUES: 3;
  SHORT_DELTA: 1;                 -- a delta of 1 goes short, 2 sends a full header
  WINDOW: 2;                      -- flits on the link without a good verdict
  CREDITS: 2;                     -- RX flit buffer slots
  TAGS: 4;
  UNVERIFIED_FLITS: 2;            -- unpacked flits without a verdict
  UNDO_DEPTH: 2;
  RELEASE_DEPTH: 2;
  ORDER: 8;                       -- ghost header numbers, counted from the next to deliver
  RESETS: 1;                      -- core resets in one run

type
  stream_t: 0..STREAMS-1;
  epoch_t: 0..EPOCHS-1;
  value_t: 0..VALUES-1;
  tag_t: 0..TAGS-1;
  delta_t: 1..2;
  kind_t: enum { SHORT, FULL };
  rx_state_t: enum { RUNNING, RESTORING, SWEEPING };
  order_t: 0..ORDER-1;

  context_t: record
    valid: boolean;
    epoch: epoch_t;
    base: value_t;
  end;

  lane_t: record
    kind: kind_t;
    stream: stream_t;
    epoch: epoch_t;
    value: value_t;               -- sequence delta of a short header, sequence of a full one
  end;

  -- number, lossable, original and corrupt are ghosts for the checks
  flit_t: record
    lane: lane_t;
    number: order_t;
    lossable: boolean;
    original: value_t;
    corrupt: boolean;
  end;

  slot_t: record
    flit: flit_t;
    tag: tag_t;
  end;

  undo_t: record
    stream: stream_t;
    prior: context_t;
    tag: tag_t;
    verified: boolean;
  end;

  release_t: record
    value: value_t;
    tag: tag_t;
    verified: boolean;
    number: order_t;
    lossable: boolean;
    original: value_t;
    corrupt: boolean;
  end;

var
  -- compressor
  tx_context: array [stream_t] of context_t;
  tx_refresh: array [stream_t] of boolean;

  -- link
  link_window: array [0..WINDOW-1] of flit_t;
  link_count: 0..WINDOW;
  link_presented: 0..WINDOW;
  link_credits: 0..CREDITS;
  credits_returning: 0..CREDITS;
  resync_pending: boolean;

  -- decompressor
  rx_state: rx_state_t;
  rx_context: array [stream_t] of context_t;
  rx_buffer: array [0..CREDITS-1] of slot_t;
  rx_buffer_count: 0..CREDITS;
  arrival: tag_t;
  judge: tag_t;
  unjudged: 0..TAGS;
  unpacked_unjudged: 0..TAGS;
  good: array [tag_t] of boolean;
  undo: array [0..UNDO_DEPTH-1] of undo_t;
  undo_count: 0..UNDO_DEPTH;
  release: array [0..RELEASE_DEPTH-1] of release_t;
  release_count: 0..RELEASE_DEPTH;

  -- numbered headers taken by TX and not delivered
  taken: order_t;
  numbered_delivered: boolean;
  resets_left: 0..RESETS;

-- HELPERS

function next_tag(tag: tag_t): tag_t;
begin
  return (tag + 1) % TAGS;
end;

function tag_distance(first: tag_t; last: tag_t): 0..TAGS-1;
begin
  return (last + TAGS - first) % TAGS;
end;

function rebuilt_value(lane: lane_t; context: context_t): value_t;
begin
  if lane.kind = FULL then
    return lane.value;
  endif;
  return (context.base + lane.value) % VALUES;
end;

procedure return_credit();
begin
  assert credits_returning < CREDITS "more credits returned than slots";
  credits_returning := credits_returning + 1;
end;

procedure clear_undo_entry(index: 0..UNDO_DEPTH-1);
begin
  undefine undo[index];
end;

-- retirement is one a cycle in RTL, and takes no time at this level
procedure retire_verified();
begin
  while undo_count > 0 & undo[0].verified do
    for i := 0 to UNDO_DEPTH-2 do
      undo[i] := undo[i+1];
    endfor;
    undo_count := undo_count - 1;
    clear_undo_entry(UNDO_DEPTH-1);
  endwhile;
end;

-- the rebuilt base is the context that RX wrote, with the lane's epoch
procedure check_verified(entry: release_t);
begin
  assert !entry.corrupt "corrupted header verified";
  assert entry.value = entry.original "verified header left the contexts in disagreement";
end;

procedure pop_buffer_head();
begin
  for i := 0 to CREDITS-2 do
    rx_buffer[i] := rx_buffer[i+1];
  endfor;
  rx_buffer_count := rx_buffer_count - 1;
  undefine rx_buffer[CREDITS-1];
  return_credit();
end;

procedure renumber(shift: order_t);
begin
  for i := 0 to WINDOW-1 do
    if i < link_count then
      if !link_window[i].lossable then
        assert link_window[i].number >= shift "link holds a flit older than a delivered header";
        link_window[i].number := link_window[i].number - shift;
      endif;
    endif;
  endfor;
  for i := 0 to CREDITS-1 do
    if i < rx_buffer_count then
      if !rx_buffer[i].flit.lossable then
        assert rx_buffer[i].flit.number >= shift "buffered flit older than a delivered header";
        rx_buffer[i].flit.number := rx_buffer[i].flit.number - shift;
      endif;
    endif;
  endfor;
  for i := 0 to RELEASE_DEPTH-1 do
    if i < release_count then
      if !release[i].lossable then
        assert release[i].number >= shift "release entry older than a delivered header";
        release[i].number := release[i].number - shift;
      endif;
    endif;
  endfor;
  taken := taken - shift;
end;

function tag_in_use(tag: tag_t): boolean;
begin
  for i := 0 to CREDITS-1 do
    if i < rx_buffer_count then
      if rx_buffer[i].tag = tag then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to UNDO_DEPTH-1 do
    if i < undo_count then
      if undo[i].tag = tag & !undo[i].verified then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to RELEASE_DEPTH-1 do
    if i < release_count then
      if release[i].tag = tag & !release[i].verified then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- DECOMPRESSOR MESSAGES

procedure rx_receive(flit: flit_t);
begin
  if rx_state = SWEEPING then
    error "flit received during the context sweep";
  endif;
  if rx_buffer_count = CREDITS then
    error "flit received without a credit";
  endif;
  -- stale entries of cancelled flits may share a tag only until the restore ends
  if rx_state = RUNNING & tag_in_use(arrival) then
    error "two live flits share a tag";
  endif;

  rx_buffer[rx_buffer_count].flit := flit;
  rx_buffer[rx_buffer_count].tag := arrival;
  rx_buffer_count := rx_buffer_count + 1;
  good[arrival] := false;
  arrival := next_tag(arrival);
  unjudged := unjudged + 1;
end;

procedure rx_verdict(ok: boolean);
var
  tag: tag_t;
  buffered: 0..CREDITS;
begin
  if rx_state = SWEEPING then
    error "verdict received during the context sweep";
  endif;
  if unjudged = 0 then
    error "verdict with no flit to judge";
  endif;

  tag := judge;

  -- an unpacked flit is one that has left the buffer
  buffered := 0;
  for i := 0 to CREDITS-1 do
    if i < rx_buffer_count then
      if rx_buffer[i].tag = tag then
        buffered := 1;
      endif;
    endif;
  endfor;

  if ok then
    if buffered = 1 then
      good[tag] := true;
    endif;
    if buffered = 0 then
      assert unpacked_unjudged > 0 "unpacked flit count out of step";
      unpacked_unjudged := unpacked_unjudged - 1;
    endif;
    judge := next_tag(judge);
    unjudged := unjudged - 1;

    -- a good verdict that arrives during a restore marks no entry
    if rx_state = RUNNING then
      for i := 0 to UNDO_DEPTH-1 do
        if i < undo_count then
          if undo[i].tag = tag then
            undo[i].verified := true;
          endif;
        endif;
      endfor;
      retire_verified();
      for i := 0 to RELEASE_DEPTH-1 do
        if i < release_count then
          if release[i].tag = tag & !release[i].verified then
            release[i].verified := true;
            check_verified(release[i]);
          endif;
        endif;
      endfor;
    endif;
  else
    -- cancel the judged flit and every later one
    while rx_buffer_count > 0 & tag_distance(judge, rx_buffer[rx_buffer_count-1].tag) < unjudged do
      rx_buffer_count := rx_buffer_count - 1;
      undefine rx_buffer[rx_buffer_count];
      return_credit();
    endwhile;
    arrival := judge;
    unjudged := 0;
    unpacked_unjudged := 0;

    -- drop unverified release entries, newest first
    while release_count > 0 & !release[release_count-1].verified do
      release_count := release_count - 1;
      undefine release[release_count];
    endwhile;

    if undo_count > 0 then
      if !undo[undo_count-1].verified then
        rx_state := RESTORING;
      endif;
    endif;
  endif;
end;

-- LINK

procedure link_pop_front();
begin
  for i := 0 to WINDOW-2 do
    link_window[i] := link_window[i+1];
  endfor;
  link_count := link_count - 1;
  undefine link_window[WINDOW-1];
end;

procedure link_present(corrupt: boolean; garbage: lane_t);
var
  flit: flit_t;
begin
  flit := link_window[link_presented];
  flit.corrupt := corrupt;
  if corrupt then
    flit.lane := garbage;
  endif;
  link_window[link_presented].corrupt := corrupt;
  link_presented := link_presented + 1;
  link_credits := link_credits - 1;
  rx_receive(flit);
end;

-- COMPRESSOR

ruleset stream: stream_t; delta: delta_t do
  rule "tx takes a header"
    link_count < WINDOW
  ==>
  var
    context: context_t;
    value: value_t;
    flit: flit_t;
  begin
    context := tx_context[stream];
    value := (context.base + delta) % VALUES;
    flit.lane.stream := stream;
    flit.corrupt := false;

    -- until the resync, a short header may meet a swept context
    flit.lossable := resync_pending;
    if resync_pending then
      flit.number := 0;
    else
      assert taken < ORDER - 1 "more headers outstanding than numbered";
      flit.number := taken;
      taken := taken + 1;
    endif;

    if context.valid & !tx_refresh[stream] & delta <= SHORT_DELTA then
      flit.lane.kind := SHORT;
      flit.lane.epoch := context.epoch;
      flit.lane.value := delta;
    else
      flit.lane.kind := FULL;
      context.epoch := (context.epoch + 1) % EPOCHS;
      flit.lane.epoch := context.epoch;
      flit.lane.value := value;
    endif;
    tx_refresh[stream] := false;
    context.valid := true;
    context.base := value;
    tx_context[stream] := context;
    flit.original := value;

    link_window[link_count] := flit;
    link_count := link_count + 1;
  end;
endruleset;

rule "tx applies txf_resync"
  resync_pending
==>
begin
  for s: stream_t do
    tx_refresh[s] := true;
  endfor;
  resync_pending := false;
end;

-- LINK RULES

rule "link presents a flit intact"
  link_presented < link_count & link_credits > 0 & !resync_pending
==>
var
  unused: lane_t;
begin
  undefine unused;
  link_present(false, unused);
end;

-- a corrupted flit moves its header to the other stream, flips its epoch, or
-- changes its value
ruleset change: 0..2 do
  rule "link presents a corrupted flit"
    link_presented < link_count & link_credits > 0 & !resync_pending
    & (change < 2 | link_window[link_presented].lane.kind = FULL)
  ==>
  var
    garbage: lane_t;
  begin
    garbage := link_window[link_presented].lane;
    switch change
      case 0: garbage.stream := STREAMS - 1 - garbage.stream;
      case 1: garbage.epoch := (garbage.epoch + 1) % EPOCHS;
      case 2: garbage.value := (garbage.value + 1) % VALUES;
    endswitch;
    link_present(true, garbage);
  end;
endruleset;

rule "link gives a good verdict"
  link_presented > 0 & !link_window[0].corrupt
==>
begin
  link_pop_front();
  link_presented := link_presented - 1;
  rx_verdict(true);
end;

rule "link gives a bad verdict"
  link_presented > 0
==>
begin
  -- the judged flit and every later presented one are sent again
  for i := 0 to WINDOW-1 do
    if i < link_presented then
      undefine link_window[i].corrupt;
    endif;
  endfor;
  link_presented := 0;
  rx_verdict(false);
end;

rule "link takes a credit"
  credits_returning > 0
==>
begin
  if link_credits = CREDITS then
    error "link holds more credits than RX has slots";
  endif;
  link_credits := link_credits + 1;
  credits_returning := credits_returning - 1;
end;

-- DECOMPRESSOR RULES

rule "rx unpacks and rebuilds a header"
  rx_state = RUNNING & rx_buffer_count > 0
  & undo_count < UNDO_DEPTH & release_count < RELEASE_DEPTH
  & unpacked_unjudged < UNVERIFIED_FLITS
==>
var
  slot: slot_t;
  lane: lane_t;
  context: context_t;
  written: context_t;
  verified: boolean;
  pending: boolean;
begin
  slot := rx_buffer[0];
  lane := slot.flit.lane;
  context := rx_context[lane.stream];
  verified := good[slot.tag];
  pending := unjudged > 0 & tag_distance(judge, slot.tag) < unjudged;
  good[slot.tag] := false;
  pop_buffer_head();
  if pending then
    unpacked_unjudged := unpacked_unjudged + 1;
  endif;

  -- a dropped header is caught by the order check unless it was lossable
  if !(lane.kind = SHORT & (!context.valid | context.epoch != lane.epoch)) then
    written.valid := true;
    written.epoch := lane.epoch;
    written.base := rebuilt_value(lane, context);
    rx_context[lane.stream] := written;

    undo[undo_count].stream := lane.stream;
    undo[undo_count].prior := context;
    undo[undo_count].tag := slot.tag;
    undo[undo_count].verified := verified;
    undo_count := undo_count + 1;
    retire_verified();

    release[release_count].value := written.base;
    release[release_count].tag := slot.tag;
    release[release_count].verified := verified;
    release[release_count].number := slot.flit.number;
    release[release_count].lossable := slot.flit.lossable;
    release[release_count].original := slot.flit.original;
    release[release_count].corrupt := slot.flit.corrupt;
    if verified then
      check_verified(release[release_count]);
    endif;
    release_count := release_count + 1;
  endif;
end;

rule "rx restores the newest unverified entry"
  rx_state = RESTORING
==>
begin
  assert undo_count > 0 & !undo[undo_count-1].verified "restore without an entry";
  rx_context[undo[undo_count-1].stream] := undo[undo_count-1].prior;
  undo_count := undo_count - 1;
  clear_undo_entry(undo_count);

  if undo_count = 0 then
    rx_state := RUNNING;
  elsif undo[undo_count-1].verified then
    rx_state := RUNNING;
  endif;
end;

rule "rx delivers a header"
  rx_state != SWEEPING & release_count > 0 & release[0].verified
==>
var
  entry: release_t;
begin
  entry := release[0];
  for i := 0 to RELEASE_DEPTH-2 do
    release[i] := release[i+1];
  endfor;
  release_count := release_count - 1;
  undefine release[RELEASE_DEPTH-1];

  check_verified(entry);

  -- headers from before the resync may be lost, the others never
  if entry.lossable then
    if numbered_delivered then
      error "header from before the resync delivered after a later one";
    endif;
  else
    if entry.number != 0 then
      error "header delivered out of order, twice, or after a lost one";
    endif;
    numbered_delivered := true;
    renumber(1);
  endif;
end;

rule "rx finishes the context sweep"
  rx_state = SWEEPING
==>
begin
  for s: stream_t do
    rx_context[s].valid := false;
    rx_context[s].epoch := 0;
    rx_context[s].base := 0;
  endfor;
  rx_state := RUNNING;
  credits_returning := CREDITS;
end;

-- CORE RESET OF THE DECOMPRESSOR END

procedure rx_core_reset(replay_pending: boolean);
begin
  rx_state := SWEEPING;
  undefine rx_context;
  undefine rx_buffer;
  rx_buffer_count := 0;
  arrival := 0;
  judge := 0;
  unjudged := 0;
  unpacked_unjudged := 0;
  for t: tag_t do
    good[t] := false;
  endfor;
  undefine undo;
  undo_count := 0;
  undefine release;
  release_count := 0;

  link_credits := 0;
  credits_returning := 0;
  if replay_pending then
    for i := 0 to WINDOW-1 do
      if i < link_presented then
        undefine link_window[i].corrupt;
      endif;
    endfor;
  else
    while link_presented > 0 do
      link_pop_front();
      link_presented := link_presented - 1;
    endwhile;
  endif;
  link_presented := 0;
  resync_pending := true;

  -- the link's flits may still be delivered, or lost
  for i := 0 to WINDOW-1 do
    if i < link_count then
      link_window[i].lossable := true;
      link_window[i].number := 0;
    endif;
  endfor;
  taken := 0;
  numbered_delivered := false;
end;

ruleset replay_pending: boolean do
  rule "core reset"
    rx_state != SWEEPING & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    rx_core_reset(replay_pending);
  end;
endruleset;

-- START

startstate "after reset"
begin
  for s: stream_t do
    tx_context[s].valid := false;
    tx_context[s].epoch := 0;
    tx_context[s].base := 0;
    tx_refresh[s] := true;
  endfor;

  undefine link_window;
  link_count := 0;
  link_presented := 0;
  link_credits := 0;
  credits_returning := 0;
  resync_pending := false;

  rx_state := SWEEPING;
  undefine rx_context;
  undefine rx_buffer;
  rx_buffer_count := 0;
  arrival := 0;
  judge := 0;
  unjudged := 0;
  unpacked_unjudged := 0;
  for t: tag_t do
    good[t] := false;
  endfor;
  undefine undo;
  undo_count := 0;
  undefine release;
  release_count := 0;

  taken := 0;
  numbered_delivered := false;
  resets_left := RESETS;
end;

-- PROPERTIES

invariant "link and decompressor agree on unjudged flits"
  rx_state = SWEEPING | unjudged = link_presented;

invariant "credits are conserved"
  rx_state = SWEEPING
  | link_credits + credits_returning + rx_buffer_count = CREDITS;

invariant "verified undo entries are older than unverified ones"
  forall i: 0..UNDO_DEPTH-2 do
    (i + 1 < undo_count & undo[i+1].verified) -> undo[i].verified
  end;
