-- Rheine-LL transmit pipeline and replay, one rule per link_clk edge

const
  SEQ_MOD: 8;
  ENTRIES: 4;
  CREDITS: 2;
  STAGE_DEPTH: 2;
  NAK_DELAY: 3;
  IDLE_LIMIT: 6;

  -- The send pointer moves up with the oldest unacknowledged flit. The run
  -- also passes without it.
  POINTER_FOLLOWS_ACK: true;

type
  seq_t: 0..SEQ_MOD-1;
  entry_t: 0..ENTRIES-1;
  beats_t: 0..3;
  fill_t: 0..STAGE_DEPTH;

  read_t: enum { NO_READ, READ, BYPASS, HELD };
  flit_kind: enum { NO_FLIT, DATA, LCF };

  slot_t: record
    valid: boolean;
    seq: seq_t;
  end;

  read_slot: record
    kind: read_t;
    seq: seq_t;
  end;

  flit_t: record
    kind: flit_kind;
    seq: seq_t;
  end;

var
  -- ingress
  fabric_in: boolean;
  numbered: slot_t;
  write_stage: slot_t;
  sram: array [entry_t] of seq_t;
  next: seq_t;
  oldest: seq_t;
  replaying: boolean;

  -- replay read and select
  pointer: seq_t;
  address: read_slot;
  read_data: read_slot;
  select: flit_t;
  lcf_pending: boolean;

  -- converter
  crc_stage: flit_t;
  staging: array [0..STAGE_DEPTH-1] of flit_t;
  staged: fill_t;
  beats_left: beats_t;
  beats: 1..4;

  -- NAK path
  nak_wait: 0..NAK_DELAY;
  nak_seq: seq_t;

  -- wire check
  sent_max: seq_t;
  sent_any: boolean;
  last_out: seq_t;
  restart: seq_t;
  idle_edges: 0..IDLE_LIMIT;

function seq_inc(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function seq_dist(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function entry(s: seq_t): entry_t;
begin
  return s % ENTRIES;
end;

function live(): 0..SEQ_MOD;
begin
  return seq_dist(oldest, next) + (fabric_in ? 1 : 0);
end;

function sent_next(): seq_t;
begin
  if sent_any then return seq_inc(sent_max); else return oldest; end;
end;

-- Beats that the lanes still owe before a flit taken by the select now could
-- start: the flit on the lanes, the staging, the CRC stage and the select.
function beats_ahead(): 0..31;
var n: 0..31;
begin
  n := beats_left + staged * beats;
  if crc_stage.kind != NO_FLIT then n := n + beats; end;
  if select.kind != NO_FLIT then n := n + beats; end;
  return n;
end;

procedure check_wire(f: flit_t);
begin
  if f.kind = DATA then
    if seq_dist(oldest, f.seq) < seq_dist(oldest, next) then
      assert !sent_any | seq_dist(oldest, f.seq) <= seq_dist(oldest, sent_next())
        "flit sent ahead of one never sent";
    else
      assert seq_dist(f.seq, oldest) >= 1 & seq_dist(f.seq, oldest) <= SEQ_MOD / 2
        "flit sent that was never numbered";
    end;
    assert !sent_any | f.seq = seq_inc(last_out) | f.seq = restart | f.seq = oldest
      "flit sent out of order";
    if !sent_any & f.seq = oldest | sent_any & f.seq = seq_inc(sent_max) then
      sent_max := f.seq;
      sent_any := true;
    end;
    last_out := f.seq;
  end;
end;

startstate
begin
  fabric_in := false;
  numbered.valid := false;
  undefine numbered.seq;
  write_stage.valid := false;
  undefine write_stage.seq;
  undefine sram;
  next := 0;
  oldest := 0;
  replaying := false;
  pointer := 0;
  address.kind := NO_READ;
  undefine address.seq;
  read_data.kind := NO_READ;
  undefine read_data.seq;
  select.kind := NO_FLIT;
  undefine select.seq;
  lcf_pending := false;
  crc_stage.kind := NO_FLIT;
  undefine crc_stage.seq;
  undefine staging;
  staged := 0;
  beats_left := 0;
  beats := 1;
  nak_wait := 0;
  undefine nak_seq;
  sent_max := 0;
  sent_any := false;
  last_out := SEQ_MOD - 1;
  undefine restart;
  idle_edges := 0;
end;

ruleset take: boolean; nak: 0..SEQ_MOD; timeout: boolean; ack: boolean;
        lcf: boolean; width: 0..3 do
rule "edge"
  (nak = SEQ_MOD
   | (nak_wait = 0 & seq_dist(oldest, nak) <= seq_dist(oldest, sent_next())))
  & (!timeout | oldest != next)
  & (!ack | (oldest != next & sent_any
             & seq_dist(oldest, sent_max) < seq_dist(oldest, next)))
  & (width = 0 | (beats_left = 0 & oldest = next & !fabric_in & !numbered.valid))
==>
var
  ready: boolean;
  restart_now: boolean;
  restart_at: seq_t;
  start: seq_t;
  take_read: boolean;
  new_fabric_in: boolean;
  new_numbered: slot_t;
  new_address: read_slot;
  new_read_data: read_slot;
  new_select: flit_t;
  out: flit_t;
begin
  -- NAK decoded three edges after its last beat, or the replay timer
  restart_now := nak_wait = 1 | timeout;
  if nak_wait = 1 then
    restart_at := nak_seq;
  elsif timeout then
    restart_at := oldest;
  end;

  -- ingress: fabric register, numbering, then the SRAM write
  ready := !replaying & live() < CREDITS;
  new_fabric_in := take & ready;
  undefine new_numbered;
  new_numbered.valid := fabric_in;
  if fabric_in then
    new_numbered.seq := next;
  end;
  if numbered.valid & !isundefined(sram[entry(numbered.seq)]) then
    assert seq_dist(oldest, sram[entry(numbered.seq)]) >= seq_dist(oldest, next)
      "write over a live entry";
  end;

  -- transmit select: an LCF goes first, and a flit is issued only if the
  -- lanes can start it as soon as it leaves the CRC stage
  undefine new_select;
  new_select.kind := NO_FLIT;
  take_read := false;
  if beats_ahead() <= 2 & staged = 0 then
    if lcf_pending then
      new_select.kind := LCF;
    elsif read_data.kind = BYPASS then
      assert write_stage.valid & write_stage.seq = read_data.seq
        "bypass does not find the flit in the write stage";
      new_select.kind := DATA;
      new_select.seq := read_data.seq;
      take_read := true;
    elsif read_data.kind != NO_READ then
      new_select.kind := DATA;
      new_select.seq := read_data.seq;
      take_read := true;
    end;
  end;

  -- SRAM read register. A result that the select does not take is held,
  -- and a bypassed flit is copied from the write stage before that moves on.
  new_read_data := read_data;
  new_address := address;
  if take_read | read_data.kind = NO_READ then
    undefine new_read_data;
    new_read_data.kind := NO_READ;
    if address.kind = READ then
      assert !isundefined(sram[entry(address.seq)]) "read of an entry never written";
      assert sram[entry(address.seq)] = address.seq "read of an entry written again";
      assert !(numbered.valid & entry(numbered.seq) = entry(address.seq))
        "read of the entry being written";
      new_read_data := address;
    elsif address.kind = BYPASS then
      if numbered.valid & numbered.seq = address.seq then
        new_read_data := address;
      else
        assert !isundefined(sram[entry(address.seq)]) & sram[entry(address.seq)] = address.seq
          "late bypass finds no written entry";
        new_read_data.kind := READ;
        new_read_data.seq := address.seq;
      end;
    end;
    undefine new_address;
    new_address.kind := NO_READ;
  elsif read_data.kind = BYPASS then
    assert write_stage.valid & write_stage.seq = read_data.seq
      "held bypass lost the write stage";
    new_read_data.kind := HELD;
  end;

  -- a replay restart drops the read pipeline and everything between the
  -- select and the lanes; the flit on the lanes finishes
  if restart_now then
    undefine new_address;
    new_address.kind := NO_READ;
    undefine new_read_data;
    new_read_data.kind := NO_READ;
    undefine new_select;
    new_select.kind := NO_FLIT;
    start := restart_at;
    replaying := true;
  else
    start := pointer;
  end;

  -- address stage: an SRAM read two edges ahead of the select, or a bypass
  -- mark when the pointer reaches the flit being numbered now
  if new_address.kind = NO_READ then
    if start != next & !(numbered.valid & numbered.seq = start) then
      new_address.kind := READ;
    elsif numbered.valid & numbered.seq = start then
      new_address.kind := READ;
    elsif fabric_in & start = next then
      new_address.kind := BYPASS;
    end;
    if new_address.kind != NO_READ then
      new_address.seq := start;
      start := seq_inc(start);
    end;
  end;
  pointer := start;

  -- converter: a width change takes effect at a flit boundary
  undefine out;
  out.kind := NO_FLIT;
  if beats_left = 0 then
    if width != 0 then
      beats := width = 3 ? 1 : (width = 2 ? 2 : 4);
    end;
    if staged > 0 then
      out := staging[0];
      for i: 1..STAGE_DEPTH-1 do
        if i < staged then
          staging[i - 1] := staging[i];
        end;
      end;
      staged := staged - 1;
      undefine staging[staged];
      if crc_stage.kind != NO_FLIT then
        staging[staged] := crc_stage;
        staged := staged + 1;
      end;
    elsif crc_stage.kind != NO_FLIT then
      out := crc_stage;
    end;
    if out.kind != NO_FLIT then
      beats_left := beats - 1;
    end;
  else
    beats_left := beats_left - 1;
    if crc_stage.kind != NO_FLIT then
      assert staged < STAGE_DEPTH "staging overflow";
      staging[staged] := crc_stage;
      staged := staged + 1;
    end;
  end;
  check_wire(out);

  -- progress: data waiting while nothing else holds the lanes or the select
  if (pointer != next | address.kind != NO_READ | read_data.kind != NO_READ
      | select.kind = DATA | crc_stage.kind = DATA | staged > 0)
     & !restart_now & new_select.kind != LCF & beats_left = 0 & out.kind = NO_FLIT then
    assert idle_edges + 1 < IDLE_LIMIT "data waits while the lanes idle";
    idle_edges := idle_edges + 1;
  else
    idle_edges := 0;
  end;
  if restart_now then
    restart := restart_at;
    undefine staging;
    staged := 0;
  end;

  -- register update
  if numbered.valid then
    sram[entry(numbered.seq)] := numbered.seq;
  end;
  write_stage := numbered;
  fabric_in := new_fabric_in;
  numbered := new_numbered;
  if numbered.valid then
    next := seq_inc(next);
  end;
  address := new_address;
  read_data := new_read_data;
  if restart_now then
    undefine crc_stage;
    crc_stage.kind := NO_FLIT;
  else
    crc_stage := select;
  end;
  select := new_select;
  if select.kind = LCF then
    lcf_pending := false;
  end;
  lcf_pending := lcf_pending | lcf;

  -- acknowledge from the far end
  if ack then
    oldest := seq_inc(oldest);
    if POINTER_FOLLOWS_ACK & seq_dist(oldest, pointer) > seq_dist(oldest, next) then
      pointer := oldest;
    end;
  end;

  -- NAK path: PHY input register, assembly, decode
  if nak_wait > 0 then
    nak_wait := nak_wait - 1;
    if nak_wait = 0 then
      undefine nak_seq;
    end;
  end;
  if nak != SEQ_MOD then
    nak_wait := NAK_DELAY;
    nak_seq := nak;
  end;

  if replaying & pointer = next & !fabric_in & !numbered.valid then
    replaying := false;
  end;
end;
end;
