-- Rheine-LL link protocol between two ends, message level

const
  SEQ_MOD: 6;
  DUP_RANGE: 3;
  CLASSES: 2;
  RESERVE: 1;
  POOL: 1;
  CREDITS: 3;
  COUNT_MOD: 3;
  TAG_MOD: 2;
  CHANNEL_DEPTH: 2;
  REVERSE_DEPTH: 2;
  SENDERS: 2;
  GRANTS: true;
  GRANT_ENDS: 2;
  HALF: true;
  QUARTER: true;
  MIN_HALF: true;
  CORRUPT: true;
  LOSE: true;
  START_RUNNING: false;
  RESETS: 1;
  WTAG_MOD: 4;
  WIDTH_RETRIES: 0;
  GIVE_UPS: 0;
  GIVE_UP_CHECK: false;
  REPEAT_CHECK: false;
  ANSWERED_CHECK: false;
  ID_MOD: 8;
  STUCK: false;
  FULL: 3;
  STANDBY: 0;

  -- A lane change waits at most for a flit boundary, which is far shorter
  -- than cfg_drain_timeout, so no responder times out while its switch is
  -- pending.
  SWITCH_BEFORE_TIMEOUT: true;

  -- Protocol decisions taken after the model check. Each one set to false
  -- brings back its counterexample.
  WIDTH_TAG: true;
  INIT_HANDSHAKE: true;
  COUNT_REFRESH: true;
  NAK_ENDS_ON_LCF: true;
  STANDBY_NO_DRAIN: true;
  RESET_GUARD: true;
  WIDTH_LEADER: true;
  FAR_RESET_WAITS: true;
  INIT_REPEAT_KEEPS: true;
  LEADER_KEEPS_TAG: true;
  TAG_ON_SEND: true;
  FORGET_ON_ANSWER: true;

  -- Wrong on purpose, to see the answered check fire: the far end's tag is
  -- forgotten when the end's own request goes out, before it is answered.
  FORGET_ON_SEND: false;

type
  end_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  class_t: 0..CLASSES-1;
  count_t: 0..COUNT_MOD-1;
  tag_t: 0..TAG_MOD-1;
  epoch_t: 0..RESETS + GIVE_UPS;
  width_t: 0..3;
  fill_t: 0..CREDITS;
  depth_t: 0..CHANNEL_DEPTH;
  wtag_t: 0..WTAG_MOD-1;
  id_t: 0..ID_MOD-1;

  kind_t: enum { DATA, LCF, LANES };
  init_t: enum { NO_INIT, INIT_REQUEST, INIT_ANSWER };
  wmsg_t: enum { NO_WIDTH, WIDTH_REQUEST, WIDTH_ACK, WIDTH_REFUSE };
  psc_t: enum { INIT, RUN, DRAIN, REQUESTING, RESPONDING, FAR_RESET, GIVE_UP };

  payload_t: record
    cls: class_t;
    tag: tag_t;
    epoch: epoch_t;
  end;

  item_t: record
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    data: payload_t;
    nak: boolean;
    nak_seq: seq_t;
    init: init_t;
    wmsg: wmsg_t;
    wval: width_t;
    wtag: wtag_t;
    wid: id_t;
    counts: array [class_t] of count_t;
    lanes: width_t;
    late: boolean;
  end;

  channel_t: record
    items: array [0..CHANNEL_DEPTH-1] of item_t;
    fill: depth_t;
  end;

  end_rec: record
    psc: psc_t;
    quiet: boolean;
    width: width_t;
    min_width: width_t;
    goal: width_t;

    -- transmitter
    next: seq_t;
    oldest: seq_t;
    send: seq_t;
    replaying: boolean;
    entry: array [seq_t] of payload_t;
    pool: 0..POOL;
    reserve: array [class_t] of 0..RESERVE;
    last_count: array [class_t] of count_t;

    -- messages waiting for an LCF
    nak_pending: boolean;
    answer_pending: boolean;
    answer_late: boolean;
    hello_pending: boolean;
    wmsg: wmsg_t;
    wval: width_t;
    wtag: wtag_t;
    switch_after: width_t;
    switch_to: width_t;

    -- width tags
    req_tag: wtag_t;
    req_sent: boolean;
    far_tag: wtag_t;

    -- Checker only: every request of an end gets a number, and the far end
    -- notes the number that goes with its far_tag and the number of the last
    -- request it answered. Numbers count back from the newest request of the
    -- end that sent it (0), so that they add no states of their own.
    far_id: id_t;
    answered_id: id_t;
    copies: 0..WIDTH_RETRIES;

    -- receiver
    expected: seq_t;
    nak_out: boolean;
    ack_reported: boolean;
    buffer: array [0..CREDITS-1] of payload_t;
    fill: fill_t;
    count: array [class_t] of count_t;
    returns_pending: boolean;
    far_lanes: width_t;
    heard: boolean;

    -- data check
    tx_tag: array [class_t] of tag_t;
    tx_epoch: epoch_t;
    rx_tag: array [class_t] of tag_t;
    rx_epoch: array [class_t] of epoch_t;
  end;

var
  node: array [end_t] of end_rec;
  chan: array [end_t] of channel_t;
  resets_left: 0..RESETS;
  give_ups_left: 0..GIVE_UPS;

-- helpers

function seq_inc(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function seq_dist(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function far(e: end_t): end_t;
begin
  return 1 - e;
end;

-- cfg_width_leader is 1 at end 0
function leader(e: end_t): boolean;
begin
  return e = 0;
end;

function wider(a: width_t; b: width_t): width_t;
begin
  if a > b then return a; else return b; end;
end;

function unacked(e: end_t): seq_t;
begin
  return seq_dist(node[e].oldest, node[e].next);
end;

function running(e: end_t): boolean;
begin
  return node[e].psc != INIT & node[e].psc != FAR_RESET & node[e].psc != GIVE_UP;
end;

function drained(e: end_t): boolean;
begin
  if node[e].oldest != node[e].next | node[e].send != node[e].next then
    return false;
  end;
  if node[e].returns_pending then
    return STANDBY_NO_DRAIN & node[e].width = STANDBY;
  end;
  return true;
end;

-- The end stays busy until its acknowledge is sent and its switch is made.
function busy(e: end_t): boolean;
begin
  return node[e].wmsg != NO_WIDTH
       | !isundefined(node[e].switch_to)
       | !isundefined(node[e].switch_after);
end;

function lcf_waiting(e: end_t): boolean;
begin
  return node[e].nak_pending | node[e].answer_pending | node[e].wmsg != NO_WIDTH;
end;

function depth(e: end_t): depth_t;
begin
  if e = 0 then return CHANNEL_DEPTH; else return REVERSE_DEPTH; end;
end;

function can_send(e: end_t): boolean;
begin
  return node[e].width != STANDBY
       & isundefined(node[e].switch_to)
       & chan[e].fill < depth(e);
end;

-- Every repeat interval is far longer than the channel delay, so a message is
-- repeated only after its last copy has arrived.
function lcf_in_channel(e: end_t; nak: boolean; init: init_t; wmsg: wmsg_t): boolean;
begin
  return exists i: 0..CHANNEL_DEPTH-1 do
           i < chan[e].fill & chan[e].items[i].kind = LCF
           & (chan[e].items[i].nak | !nak)
           & (chan[e].items[i].init = init | init = NO_INIT)
           & (chan[e].items[i].wmsg = wmsg | wmsg = NO_WIDTH)
         end;
end;

procedure push(e: end_t; it: item_t);
begin
  assert chan[e].fill < depth(e) "channel overflow";
  chan[e].items[chan[e].fill] := it;
  chan[e].fill := chan[e].fill + 1;
end;

procedure pop(e: end_t);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < chan[e].fill then
      chan[e].items[i] := chan[e].items[i + 1];
    end;
  end;
  chan[e].fill := chan[e].fill - 1;
  undefine chan[e].items[chan[e].fill];
end;

procedure clear_link_state(e: end_t);
begin
  node[e].next := 0;
  node[e].oldest := 0;
  node[e].send := 0;
  node[e].replaying := false;
  undefine node[e].entry;
  node[e].pool := POOL;
  for c: class_t do
    node[e].reserve[c] := RESERVE;
    node[e].last_count[c] := 0;
    node[e].count[c] := 0;
    node[e].tx_tag[c] := 0;
  end;
  node[e].nak_pending := false;
  node[e].wmsg := NO_WIDTH;
  undefine node[e].wval;
  undefine node[e].wtag;
  undefine node[e].switch_after;
  undefine node[e].goal;
  undefine node[e].far_tag;
  undefine node[e].far_id;
  undefine node[e].answered_id;
  undefine node[e].copies;
  node[e].expected := 0;
  node[e].nak_out := false;
  node[e].ack_reported := true;
  node[e].returns_pending := false;
end;

-- The width an end has settled on: a switch that waits for a flit boundary,
-- or one that waits for its acknowledge to be sent, counts already.
function own_width(e: end_t): width_t;
begin
  if !isundefined(node[e].switch_after) then
    return node[e].switch_after;
  elsif !isundefined(node[e].switch_to) then
    return node[e].switch_to;
  else
    return node[e].width;
  end;
end;

procedure set_width(e: end_t; w: width_t);
begin
  if own_width(e) != w then
    node[e].switch_to := w;
  end;
end;

procedure power_on(e: end_t; m: width_t);
begin
  node[e].psc := INIT;
  node[e].quiet := false;
  node[e].width := FULL;
  node[e].min_width := m;
  undefine node[e].switch_to;
  clear_link_state(e);
  node[e].answer_pending := false;
  node[e].answer_late := false;
  node[e].hello_pending := false;
  node[e].req_tag := 0;
  undefine node[e].buffer;
  node[e].fill := 0;
  node[e].far_lanes := FULL;
  node[e].heard := false;
  node[e].tx_epoch := 0;
  for c: class_t do
    node[e].rx_tag[c] := 0;
    node[e].rx_epoch[c] := 0;
  end;
end;

-- With no loss and no reset, a give-up is wrong when every copy has arrived
-- and the far end runs with nothing queued, pending or in flight, because
-- then no answer will ever come.
function far_idle(e: end_t): boolean;
var f: end_t;
begin
  f := far(e);
  return node[f].psc = RUN & !node[f].quiet & node[f].wmsg = NO_WIDTH
       & isundefined(node[f].switch_to) & isundefined(node[f].switch_after)
       & !exists i: 0..CHANNEL_DEPTH-1 do
            i < chan[f].fill & (chan[f].items[i].kind = LANES
                                | chan[f].items[i].kind = LCF & chan[f].items[i].wmsg != NO_WIDTH)
          end
       & !exists i: 0..CHANNEL_DEPTH-1 do
            i < chan[e].fill & chan[e].items[i].kind = LCF & chan[e].items[i].wmsg != NO_WIDTH
          end;
end;

-- credits

procedure refill(e: end_t; c: class_t; n: count_t);
begin
  for i: 1..COUNT_MOD-1 do
    if i <= n then
      if node[e].reserve[c] < RESERVE then
        node[e].reserve[c] := node[e].reserve[c] + 1;
      else
        assert node[e].pool < POOL "credit returned twice";
        node[e].pool := node[e].pool + 1;
      end;
    end;
  end;
end;

-- transmitter side of a received flit

procedure retire(e: end_t; a: seq_t);
var span: seq_t;
begin
  span := seq_dist(node[e].oldest, a);
  if span < unacked(e) then
    if seq_dist(node[e].oldest, node[e].send) <= span then
      node[e].send := seq_inc(a);
    end;
    for i: 0..SEQ_MOD-1 do
      if i <= span then
        undefine node[e].entry[(node[e].oldest + i) % SEQ_MOD];
      end;
    end;
    node[e].oldest := seq_inc(a);
    if node[e].send = node[e].next then
      node[e].replaying := false;
    end;
  end;
end;

procedure go_back(e: end_t; s: seq_t);
begin
  if seq_dist(node[e].oldest, s) <= unacked(e) then
    if s != node[e].oldest then
      retire(e, (s + SEQ_MOD - 1) % SEQ_MOD);
    end;
    node[e].send := s;
    node[e].replaying := node[e].send != node[e].next;
  end;
end;

-- receiver

procedure start_nak(e: end_t);
begin
  if !node[e].nak_out then
    node[e].nak_out := true;
    node[e].nak_pending := true;
  end;
end;

procedure accept_data(e: end_t; it: item_t);
var d: seq_t;
begin
  d := seq_dist(it.seq, node[e].expected);
  if it.seq = node[e].expected then
    assert node[e].fill < CREDITS "receive buffer overflow";
    node[e].buffer[node[e].fill] := it.data;
    node[e].fill := node[e].fill + 1;
    node[e].expected := seq_inc(node[e].expected);
    node[e].ack_reported := false;
    node[e].nak_out := false;
  elsif d >= 1 & d <= DUP_RANGE then
    -- duplicate
  else
    start_nak(e);
  end;
end;

-- width messages

procedure answer_far(e: end_t; msg: wmsg_t; w: width_t; t: wtag_t);
begin
  node[e].wmsg := msg;
  node[e].wval := w;
  if WIDTH_TAG then
    node[e].wtag := t;
    node[e].far_tag := t;
  end;
  if ANSWERED_CHECK then
    node[e].answered_id := node[e].far_id;
  end;
end;

-- far_id goes too, since it only means something next to far_tag
procedure forget_far(e: end_t);
begin
  undefine node[e].far_tag;
  undefine node[e].far_id;
end;

-- A new request of end e: the numbers of its older requests move one back.
-- An answered number that comes round to 0 again is dropped, because the
-- new request is not the one that was answered.
procedure age_requests(e: end_t);
var f: end_t;
begin
  f := far(e);
  if !isundefined(node[f].far_id) then
    node[f].far_id := (node[f].far_id + 1) % ID_MOD;
  end;
  if !isundefined(node[f].answered_id) then
    node[f].answered_id := (node[f].answered_id + 1) % ID_MOD;
    if node[f].answered_id = 0 then
      undefine node[f].answered_id;
    end;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < chan[e].fill & chan[e].items[i].kind = LCF
       & chan[e].items[i].wmsg = WIDTH_REQUEST then
      chan[e].items[i].wid := (chan[e].items[i].wid + 1) % ID_MOD;
    end;
  end;
end;

-- The responder's acknowledge goes out at the old width and the switch
-- follows it. A responder in standby cannot send, so it switches first.
procedure acknowledge(e: end_t; w: width_t; t: wtag_t);
begin
  answer_far(e, WIDTH_ACK, w, t);
  if own_width(e) = STANDBY then
    set_width(e, w);
  elsif w != own_width(e) then
    node[e].switch_after := w;
  end;
end;

-- A request that ends before its first copy is sent gives its tag back,
-- because the far end never saw it.
procedure leave_request(e: end_t);
begin
  if TAG_ON_SEND & node[e].psc = REQUESTING & !node[e].req_sent then
    node[e].req_tag := (node[e].req_tag + WTAG_MOD - 1) % WTAG_MOD;
  end;
  undefine node[e].req_sent;
end;

procedure end_grant(e: end_t);
begin
  leave_request(e);
  node[e].psc := RUN;
  undefine node[e].goal;
  undefine node[e].copies;
end;

procedure take_request(e: end_t; w: width_t; t: wtag_t; id: id_t);
var agreed: width_t;
begin
  -- Crossed requests: the leader's goes ahead and keeps the ignored tag, so
  -- that a later request of the follower is never taken for an older one.
  -- The follower drops its own, below, unless this is a repeat.
  if WIDTH_LEADER & node[e].psc = REQUESTING & leader(e) then
    if WIDTH_TAG & LEADER_KEEPS_TAG then
      node[e].far_tag := t;
      if REPEAT_CHECK then node[e].far_id := id; end;
    end;
    return;
  end;

  if WIDTH_TAG & !isundefined(node[e].far_tag) then
    if node[e].far_tag = t & node[e].psc != RESPONDING then
      -- A repeated request gets an acknowledge of the width we run at and
      -- changes nothing. A new request that happens to carry the old tag is
      -- answered the same way, so the two ends still agree. In standby the
      -- lane enables of 0 are the answer, since nothing can be sent.
      if own_width(e) = STANDBY then
        assert !REPEAT_CHECK | node[e].far_id = id "new request taken for a repeat in standby";
        return;
      end;
      node[e].wmsg := WIDTH_ACK;
      node[e].wval := own_width(e);
      node[e].wtag := t;
      if ANSWERED_CHECK then
        node[e].answered_id := id;
      end;
      return;
    end;
  end;

  if REPEAT_CHECK then
    assert !ANSWERED_CHECK | isundefined(node[e].answered_id) | node[e].answered_id != id
      "answered request taken as new";
    node[e].far_id := id;
  end;

  if WIDTH_LEADER & node[e].psc = REQUESTING then
    if node[e].wmsg = WIDTH_REQUEST then
      node[e].wmsg := NO_WIDTH;
      undefine node[e].wval;
      undefine node[e].wtag;
    end;
    end_grant(e);
  end;

  switch node[e].psc
  case REQUESTING:
    agreed := wider(w, node[e].goal);
    end_grant(e);
    acknowledge(e, agreed, t);

  case RUN, DRAIN, RESPONDING:
    -- A new request replaces one that the far end has since settled by a
    -- collision, and gives up a grant of our own that is still draining.
    if node[e].psc = RESPONDING then
      assert WIDTH_TAG | wider(w, node[e].min_width) = node[e].goal
        "new request while responding";
      if !WIDTH_TAG then
        return;
      end;
    end;
    if node[e].psc != RUN then
      end_grant(e);
    end;
    agreed := wider(w, node[e].min_width);
    if agreed = own_width(e) then
      acknowledge(e, agreed, t);
    else
      node[e].psc := RESPONDING;
      node[e].goal := agreed;
      if WIDTH_TAG then
        node[e].far_tag := t;
      end;
    end;
  end;
end;

procedure take_answer(e: end_t; msg: wmsg_t; w: width_t; t: wtag_t);
begin
  if WIDTH_TAG then
    if node[e].psc != REQUESTING | t != node[e].req_tag then
      return;
    end;
  end;
  assert node[e].psc = REQUESTING "width answer without a request";

  -- Our own request is answered, so the far end's next request is new, even
  -- with the tag it had when we last saw it. Its older copies are all in
  -- front of this answer on the channel.
  if FORGET_ON_ANSWER then
    forget_far(e);
  end;

  -- A queued answer to a repeat of the far end's older request goes too,
  -- because an end in standby could never send it.
  if node[e].wmsg != NO_WIDTH then
    node[e].wmsg := NO_WIDTH;
    undefine node[e].wval;
    undefine node[e].wtag;
  end;
  if msg = WIDTH_ACK then
    set_width(e, w);
  end;
  end_grant(e);
end;

-- initialisation

procedure reset_far(e: end_t);
begin
  leave_request(e);
  node[e].psc := FAR_RESET;
  undefine node[e].goal;
end;

procedure finish_far_reset(e: end_t);
begin
  clear_link_state(e);
  node[e].tx_epoch := node[e].tx_epoch + 1;
  set_width(e, FULL);
  node[e].psc := RUN;
  node[e].answer_pending := true;
  node[e].answer_late := true;
  node[e].heard := false;
end;

procedure take_init(e: end_t; it: item_t);
begin
  if it.init = INIT_REQUEST then
    undefine node[e].far_tag;
    undefine node[e].far_id;
    undefine node[e].answered_id;
    switch node[e].psc
    case INIT:
      node[e].answer_pending := true;
      node[e].answer_late := false;
      node[e].heard := false;
    case FAR_RESET:
      -- the same reset, still draining
    else
      if node[e].heard | !INIT_REPEAT_KEEPS then
        reset_far(e);
      else
        node[e].answer_pending := true;
        node[e].answer_late := false;
      end;
    end;
  elsif node[e].psc = INIT then
    node[e].psc := RUN;
    if INIT_HANDSHAKE then
      node[e].hello_pending := true;
    end;
  end;
end;

procedure take_lcf(e: end_t; it: item_t);
var d: seq_t;
    id: id_t;
begin
  retire(e, it.ack);

  for c: class_t do
    d := (it.counts[c] + COUNT_MOD - node[e].last_count[c]) % COUNT_MOD;
    node[e].last_count[c] := it.counts[c];
    refill(e, c, d);
  end;

  if it.nak then
    go_back(e, it.nak_seq);
  end;

  d := seq_dist(it.seq, node[e].expected);
  if it.seq = node[e].expected then
    if NAK_ENDS_ON_LCF then
      node[e].nak_out := false;
    end;
  elsif d < 1 | d > DUP_RANGE then
    start_nak(e);
  end;

  switch it.wmsg
  case WIDTH_REQUEST:
    if REPEAT_CHECK then id := it.wid; else undefine id; end;
    take_request(e, it.wval, it.wtag, id);
  case WIDTH_ACK, WIDTH_REFUSE:
    take_answer(e, it.wmsg, it.wval, it.wtag);
  end;
end;

procedure receive(e: end_t; it: item_t; good: boolean);
begin
  if it.kind = LANES then
    node[e].far_lanes := it.lanes;
    -- A far end in standby sends no answer, so its change to standby is the
    -- answer to a request for standby. Other changes can come from the far
    -- end's own request and answer nothing.
    if node[e].psc = REQUESTING & it.lanes != own_width(e)
       & (WIDTH_LEADER -> it.lanes = STANDBY & node[e].goal = STANDBY)
       & it.lanes >= node[e].goal then
      take_answer(e, WIDTH_ACK, it.lanes, node[e].req_tag);
    end;
    return;
  end;

  if node[e].quiet then
    return;
  end;

  if !good then
    if running(e) then
      start_nak(e);
    end;
    return;
  end;

  if it.kind = LCF & it.init != NO_INIT & node[e].psc != GIVE_UP then
    take_init(e, it);
    return;
  end;

  switch node[e].psc
  case INIT:
    -- only initialisation messages are taken
  case FAR_RESET, GIVE_UP:
    -- flits sent before the reset
  else
    node[e].heard := true;
    if it.kind = DATA then
      retire(e, it.ack);
      accept_data(e, it);
    else
      take_lcf(e, it);
    end;
  end;
end;

-- A reset, or a give-up after an unanswered width request, starts the
-- initialisation again at full width behind the reset guard.
procedure restart(e: end_t);
var epoch: epoch_t;
    old_width: width_t;
    keep: array [class_t] of tag_t;
    keep_epoch: array [class_t] of epoch_t;
begin
  epoch := node[e].tx_epoch + 1;
  old_width := node[e].width;
  keep := node[e].rx_tag;
  keep_epoch := node[e].rx_epoch;
  power_on(e, node[e].min_width);
  node[e].quiet := RESET_GUARD;

  -- lane enables go back to full with the reset
  if old_width != FULL then
    node[e].width := old_width;
    node[e].switch_to := FULL;
  end;
  node[e].tx_epoch := epoch;
  node[e].rx_tag := keep;
  node[e].rx_epoch := keep_epoch;
end;

-- start

ruleset m0: 0..1; m1: 0..1 do
  startstate "power on"
    assume MIN_HALF | m0 + m1 = 0;
    assert !ANSWERED_CHECK | REPEAT_CHECK "the answered check needs the request numbers";
    power_on(0, m0 * 2);
    power_on(1, m1 * 2);
    undefine chan;
    chan[0].fill := 0;
    chan[1].fill := 0;
    resets_left := RESETS;
    give_ups_left := GIVE_UPS;
    if START_RUNNING then
      for e: end_t do
        node[e].psc := RUN;
        node[e].heard := true;
      end;
    end;

    -- The stuck class starts with the pool in the far receive buffer.
    if STUCK then
      assert START_RUNNING & POOL = 1 "stuck class needs a running link";
      node[0].pool := 0;
      node[0].tx_tag[0] := 1;
      node[1].buffer[0].cls := 0;
      node[1].buffer[0].tag := 0;
      node[1].buffer[0].epoch := 0;
      node[1].fill := 1;
    end;
  end;
end;

ruleset e: end_t do

  -- fabric

  ruleset c: class_t do
    rule "fabric take"
      e < SENDERS & node[e].psc = RUN & node[e].width != STANDBY & !busy(e)
      & !node[e].replaying
      & (node[e].pool > 0 | node[e].reserve[c] > 0)
      & (node[e].heard | !INIT_HANDSHAKE)
    ==>
    begin
      if node[e].pool > 0 then
        node[e].pool := node[e].pool - 1;
      else
        node[e].reserve[c] := node[e].reserve[c] - 1;
      end;
      assert isundefined(node[e].entry[node[e].next].cls) "replay entry still live";
      node[e].entry[node[e].next].cls := c;
      node[e].entry[node[e].next].tag := node[e].tx_tag[c];
      node[e].entry[node[e].next].epoch := node[e].tx_epoch;
      node[e].tx_tag[c] := (node[e].tx_tag[c] + 1) % TAG_MOD;
      node[e].next := seq_inc(node[e].next);
    end;

    rule "fabric deliver"
      !(STUCK & c = 0)
      & exists i: 0..CREDITS-1 do i < node[e].fill & node[e].buffer[i].cls = c end
    ==>
    var p: payload_t;
        found: boolean;
    begin
      found := false;
      for i: 0..CREDITS-1 do
        if i < node[e].fill then
          if found then
            node[e].buffer[i - 1] := node[e].buffer[i];
          elsif node[e].buffer[i].cls = c then
            p := node[e].buffer[i];
            found := true;
          end;
        end;
      end;
      node[e].fill := node[e].fill - 1;
      undefine node[e].buffer[node[e].fill];

      if p.epoch = node[e].rx_epoch[c] then
        assert p.tag = node[e].rx_tag[c] "data delivered out of order or twice";
      else
        assert p.epoch > node[e].rx_epoch[c] "old data delivered after a reset";
        assert p.tag = 0 "data lost after a reset";
        node[e].rx_epoch[c] := p.epoch;
      end;
      node[e].rx_tag[c] := (p.tag + 1) % TAG_MOD;

      node[e].count[c] := (node[e].count[c] + 1) % COUNT_MOD;
      node[e].returns_pending := true;
    end;
  end;

  -- coordinator

  ruleset w: width_t do
    rule "grant"
      GRANTS & e < GRANT_ENDS & node[e].psc = RUN & w != node[e].width
      & w >= node[e].min_width
      & (w != 1 | QUARTER) & (w != 2 | HALF) & !busy(e)
    ==>
    begin
      node[e].psc := DRAIN;
      node[e].goal := w;
    end;
  end;

  rule "reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    restart(e);
  end;

  -- width change

  rule "drain done"
    node[e].psc = DRAIN & drained(e)
  ==>
  begin
    node[e].psc := REQUESTING;
    node[e].copies := 0;
    node[e].req_sent := false;
    node[e].req_tag := (node[e].req_tag + 1) % WTAG_MOD;
    if REPEAT_CHECK then
      age_requests(e);
    end;
    node[e].wmsg := WIDTH_REQUEST;
    node[e].wval := node[e].goal;
    node[e].wtag := node[e].req_tag;
    if node[e].width = STANDBY then
      set_width(e, node[e].goal);
    end;
  end;

  rule "drain timeout"
    node[e].psc = DRAIN & !drained(e)
  ==>
  begin
    end_grant(e);
  end;

  rule "width request repeat"
    node[e].psc = REQUESTING & node[e].wmsg = NO_WIDTH
    & !lcf_in_channel(e, false, NO_INIT, WIDTH_REQUEST)
    & (node[e].copies < WIDTH_RETRIES | give_ups_left = 0 | WIDTH_RETRIES = 0)
  ==>
  begin
    node[e].wmsg := WIDTH_REQUEST;
    node[e].wval := node[e].goal;
    node[e].wtag := node[e].req_tag;
  end;

  -- The last copy has had its repeat interval without an answer.
  rule "width give up"
    WIDTH_RETRIES > 0 & give_ups_left > 0
    & node[e].psc = REQUESTING & node[e].wmsg = NO_WIDTH
    & node[e].copies = WIDTH_RETRIES
    & !lcf_in_channel(e, false, NO_INIT, WIDTH_REQUEST)
  ==>
  begin
    assert !(GIVE_UP_CHECK & far_idle(e)) "give-up while the far end runs and owes no answer";
    give_ups_left := give_ups_left - 1;
    end_grant(e);
    node[e].psc := GIVE_UP;
  end;

  rule "give-up drain done"
    node[e].psc = GIVE_UP & node[e].fill = 0
  ==>
  var lanes: width_t;
  begin
    lanes := node[e].far_lanes;
    restart(e);
    node[e].far_lanes := lanes;
  end;

  rule "responder drain done"
    node[e].psc = RESPONDING & drained(e) & node[e].wmsg = NO_WIDTH
  ==>
  var w: width_t;
      t: wtag_t;
  begin
    w := node[e].goal;
    if WIDTH_TAG then t := node[e].far_tag; else undefine t; end;
    end_grant(e);
    if w = STANDBY & node[e].fill > 0 then
      answer_far(e, WIDTH_REFUSE, own_width(e), t);
    else
      acknowledge(e, w, t);
    end;
  end;

  rule "responder drain timeout"
    node[e].psc = RESPONDING & node[e].wmsg = NO_WIDTH & !drained(e)
    & (isundefined(node[e].switch_to) | !SWITCH_BEFORE_TIMEOUT)
  ==>
  var t: wtag_t;
  begin
    if WIDTH_TAG then t := node[e].far_tag; else undefine t; end;
    end_grant(e);
    answer_far(e, WIDTH_REFUSE, own_width(e), t);
  end;

  rule "switch"
    !isundefined(node[e].switch_to) & chan[e].fill < depth(e)
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := LANES;
    it.lanes := node[e].switch_to;
    push(e, it);
    node[e].width := node[e].switch_to;
    undefine node[e].switch_to;
  end;

  -- initialisation

  -- The guard covers the flits still in flight from before the reset and the
  -- far end's immediate answers to them. An answer that follows a far-reset
  -- drain can come at any time.
  rule "reset guard ends"
    node[e].quiet & chan[e].fill = 0
    & !(node[far(e)].answer_pending & !node[far(e)].answer_late)
    & !exists i: 0..CHANNEL_DEPTH-1 do
         i < chan[far(e)].fill & chan[far(e)].items[i].kind = LCF
         & chan[far(e)].items[i].init = INIT_ANSWER
         & !chan[far(e)].items[i].late
       end
  ==>
  begin
    node[e].quiet := false;
  end;

  rule "init request"
    node[e].psc = INIT & !node[e].quiet & can_send(e) & !node[e].answer_pending
    & !lcf_in_channel(e, false, INIT_REQUEST, NO_WIDTH)
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := LCF;
    it.init := INIT_REQUEST;
    it.nak := false;
    it.wmsg := NO_WIDTH;
    push(e, it);
  end;

  rule "far reset done"
    node[e].psc = FAR_RESET & (node[e].fill = 0 | !FAR_RESET_WAITS)
  ==>
  begin
    finish_far_reset(e);
  end;

  -- timers

  rule "replay timeout"
    running(e) & unacked(e) > 0
  ==>
  begin
    node[e].send := node[e].oldest;
    node[e].replaying := true;
  end;

  rule "NAK repeat"
    running(e) & node[e].nak_out & !node[e].nak_pending
    & !lcf_in_channel(e, true, NO_INIT, NO_WIDTH)
  ==>
  begin
    node[e].nak_pending := true;
  end;

  -- transmit

  rule "send LCF"
    can_send(e) & node[e].psc != FAR_RESET & node[e].psc != GIVE_UP & !node[e].quiet
    & (node[e].psc != INIT | node[e].answer_pending)
    & (lcf_waiting(e) | node[e].hello_pending
       | ((node[e].returns_pending | !node[e].ack_reported | COUNT_REFRESH)
          & !lcf_in_channel(e, false, NO_INIT, NO_WIDTH)))
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := LCF;
    it.seq := node[e].send;
    if node[e].answer_pending then
      it.init := INIT_ANSWER;
      it.nak := false;
      it.wmsg := NO_WIDTH;
      it.late := node[e].answer_late;
      node[e].answer_pending := false;
      node[e].answer_late := false;
    else
      it.init := NO_INIT;
      it.ack := (node[e].expected + SEQ_MOD - 1) % SEQ_MOD;
      it.counts := node[e].count;
      it.nak := node[e].nak_pending;
      if it.nak then
        it.nak_seq := node[e].expected;
      end;
      it.wmsg := node[e].wmsg;
      if it.wmsg != NO_WIDTH then
        it.wval := node[e].wval;
        if WIDTH_TAG then it.wtag := node[e].wtag; end;
        if REPEAT_CHECK & it.wmsg = WIDTH_REQUEST then it.wid := 0; end;
      end;
      if it.wmsg = WIDTH_REQUEST & node[e].psc = REQUESTING then
        node[e].req_sent := true;
        if FORGET_ON_SEND then
          forget_far(e);
        end;
      end;
      if it.wmsg = WIDTH_REQUEST & WIDTH_RETRIES > 0 then
        if node[e].copies < WIDTH_RETRIES then
          node[e].copies := node[e].copies + 1;
        end;
      end;
      node[e].nak_pending := false;
      node[e].wmsg := NO_WIDTH;
      undefine node[e].wval;
      undefine node[e].wtag;
      node[e].hello_pending := false;
      node[e].returns_pending := false;
      node[e].ack_reported := true;
      if !isundefined(node[e].switch_after) then
        node[e].switch_to := node[e].switch_after;
        undefine node[e].switch_after;
      end;
    end;
    push(e, it);
  end;

  rule "send data"
    can_send(e) & running(e) & !lcf_waiting(e)
    & node[e].send != node[e].next
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := DATA;
    it.seq := node[e].send;
    it.ack := (node[e].expected + SEQ_MOD - 1) % SEQ_MOD;
    it.data := node[e].entry[node[e].send];
    push(e, it);
    node[e].ack_reported := true;
    node[e].send := seq_inc(node[e].send);
    if node[e].send = node[e].next then
      node[e].replaying := false;
    end;
  end;

  -- channel into this end

  rule "receive"
    chan[far(e)].fill > 0
  ==>
  var it: item_t;
  begin
    it := chan[far(e)].items[0];
    pop(far(e));
    receive(e, it, true);
  end;

  rule "receive bad CRC"
    CORRUPT & chan[far(e)].fill > 0 & chan[far(e)].items[0].kind != LANES
  ==>
  var it: item_t;
  begin
    it := chan[far(e)].items[0];
    pop(far(e));
    receive(e, it, false);
  end;

  rule "lose"
    LOSE & chan[far(e)].fill > 0 & chan[far(e)].items[0].kind != LANES
  ==>
  begin
    pop(far(e));
  end;

end;

-- properties

function accepted(s: end_t; seq: seq_t): boolean;
begin
  return seq_dist(node[s].oldest, seq)
       < seq_dist(node[s].oldest, node[far(s)].expected);
end;

function credits_free(s: end_t): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := node[s].pool;
  for c: class_t do
    n := n + node[s].reserve[c];
  end;
  return n;
end;

function credits_held(s: end_t): 0..CREDITS * 2;
var n: 0..CREDITS * 2;
    r: end_t;
begin
  r := far(s);
  n := node[r].fill;
  for i: 0..SEQ_MOD-1 do
    if i < unacked(s) then
      if !accepted(s, (node[s].oldest + i) % SEQ_MOD) then
        n := n + 1;
      end;
    end;
  end;
  for c: class_t do
    n := n + (node[r].count[c] + COUNT_MOD - node[s].last_count[c]) % COUNT_MOD;
  end;
  return n;
end;

function init_in_flight(): boolean;
begin
  return exists e: end_t do
           node[e].answer_pending
           | exists i: 0..CHANNEL_DEPTH-1 do
               i < chan[e].fill & chan[e].items[i].kind = LCF
               & chan[e].items[i].init != NO_INIT
             end
         end;
end;

function width_in_flight(): boolean;
begin
  return exists e: end_t do
           node[e].wmsg != NO_WIDTH
           | !isundefined(node[e].switch_to)
           | !isundefined(node[e].switch_after)
           | exists i: 0..CHANNEL_DEPTH-1 do
               i < chan[e].fill
               & (chan[e].items[i].kind = LANES
                  | (chan[e].items[i].kind = LCF
                     & chan[e].items[i].wmsg != NO_WIDTH))
             end
         end;
end;

invariant "expected number inside the sender's window"
  forall s: end_t do
    running(s) & running(far(s)) & !init_in_flight()
    -> seq_dist(node[s].oldest, node[far(s)].expected) <= unacked(s)
  end;

invariant "credits conserved"
  forall s: end_t do
    running(s) & running(far(s)) & !init_in_flight()
    -> credits_free(s) + credits_held(s) = CREDITS
  end;

invariant "both ends settle on one width"
  node[0].psc = RUN & node[1].psc = RUN & !width_in_flight()
  -> node[0].width = node[1].width
     & node[0].far_lanes = node[1].width & node[1].far_lanes = node[0].width;

-- A credit in hand, or held by a flit in the far receive buffer, is never
-- more than the buffer, also while the far end handles a reset.
invariant "no excess credit"
  forall s: end_t do
    running(s) -> credits_free(s) + node[far(s)].fill <= CREDITS
  end;

-- A stuck class keeps its flits in the receive buffer for good, and the
-- other classes must still get all their credits back.
liveness "the link can always go quiet"
  forall e: end_t do
    node[e].psc = RUN & chan[e].fill = 0
    & (forall i: 0..CREDITS-1 do
         i < node[e].fill -> STUCK & node[e].buffer[i].cls = 0
       end)
    & unacked(e) = 0 & !node[e].nak_out & !lcf_waiting(e)
    & credits_free(e) + node[far(e)].fill = CREDITS
    & (forall c: class_t do c = 0 & STUCK | node[e].reserve[c] = RESERVE end)
  end
  & node[0].width = node[1].width;
