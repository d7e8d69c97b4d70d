#!/usr/bin/env python3
"""Transaction-level reference model of a Rheine-LL link end."""

import argparse
import random
import sys

SEQ_MOD = 256
DUP_RANGE = 128
BUFFER_FLITS = 64
POOL = 52
RESERVE = 4
CLASSES = 3
LCF_CLASS = 3
REPORT_RETURNS = 16
REPORT_WAIT_SLOTS = 32
CHANNEL_DELAY = 8
REPLAY_TIMEOUT = 1024

FULL, HALF, QUARTER, STANDBY = 3, 2, 1, 0
LANES = {FULL: 16, HALF: 8, QUARTER: 4, STANDBY: 0}

INIT_NONE, INIT_REQUEST, INIT_ANSWER = 0, 1, 2
WIDTH_NONE, WIDTH_REQUEST, WIDTH_ACK, WIDTH_REFUSE = 0, 1, 2, 3

WIDTH_TAG_LOW = 40
WIDTH_TAG_MOD = 4
WIDTH_RETRIES = 8


# CRC-16/IBM-3740

def crc16_bits(value, nbits, crc=0xFFFF):
    for i in range(nbits - 1, -1, -1):
        bit = (value >> i) & 1
        top = (crc >> 15) & 1
        crc = (crc << 1) & 0xFFFF
        if top ^ bit:
            crc ^= 0x1021
    return crc


def crc16_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc = crc16_bits(byte, 8, crc)
    return crc


def flit_crc(body240):
    return crc16_bits(body240, 240)


# flit packing

def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def pack_flit(seq, ack, cls, payload):
    assert 0 <= cls <= 3 and payload < (1 << 222)
    body = (ack << 232) | (seq << 224) | (cls << 222) | payload
    return (flit_crc(body) << 240) | body


def unpack_flit(flit):
    body = flit & ((1 << 240) - 1)
    return {
        "crc_ok": field(flit, 255, 240) == flit_crc(body),
        "ack": field(flit, 239, 232),
        "seq": field(flit, 231, 224),
        "cls": field(flit, 223, 222),
        "payload": field(flit, 221, 0),
    }


def lcf_payload(counts, nak=None, width_msg=WIDTH_NONE, width=0, init=INIT_NONE,
                width_tag=0):
    payload = counts[0] | (counts[1] << 8) | (counts[2] << 16)
    if nak is not None:
        payload |= (1 << 32) | (nak << 24)
    payload |= (width_msg << 33) | (width << 36) | (init << 38)
    payload |= (width_tag % WIDTH_TAG_MOD) << WIDTH_TAG_LOW
    return payload


def unpack_lcf(payload):
    return {
        "counts": [field(payload, 7, 0), field(payload, 15, 8), field(payload, 23, 16)],
        "nak": field(payload, 31, 24) if field(payload, 32, 32) else None,
        "width_msg": field(payload, 35, 33),
        "width": field(payload, 37, 36),
        "init": field(payload, 39, 38),
        "width_tag": field(payload, WIDTH_TAG_LOW + 1, WIDTH_TAG_LOW),
    }


def beats(flit, width):
    lanes = LANES[width]
    if lanes == 0:
        return []
    bits = 16 * lanes
    return [(flit >> (bits * b)) & ((1 << bits) - 1) for b in range(256 // bits)]


def lane_enable(width):
    return (1 << LANES[width]) - 1


def assemble(beat_list, width):
    bits = 16 * LANES[width]
    flit = 0
    for b, value in enumerate(beat_list):
        flit |= value << (bits * b)
    return flit


# credits

class Credits:
    def __init__(self):
        self.pool = POOL
        self.reserve = [RESERVE] * CLASSES
        self.held = [0] * CLASSES
        self.last_count = [0] * CLASSES

    def available(self, cls):
        return self.pool > 0 or self.reserve[cls] > 0

    def take(self, cls):
        if self.pool > 0:
            self.pool -= 1
        elif self.reserve[cls] > 0:
            self.reserve[cls] -= 1
        else:
            raise RuntimeError("no credit for class %d" % cls)
        self.held[cls] += 1

    def returned(self, counts):
        for cls in range(CLASSES):
            new = (counts[cls] - self.last_count[cls]) % 256
            self.last_count[cls] = counts[cls]
            if new > self.held[cls]:
                raise RuntimeError("class %d returned %d credits, %d held"
                                   % (cls, new, self.held[cls]))
            self.held[cls] -= new
            for _ in range(new):
                if self.reserve[cls] < RESERVE:
                    self.reserve[cls] += 1
                else:
                    self.pool += 1

    def total(self):
        return self.pool + sum(self.reserve) + sum(self.held)


# width rules

def responder_width(requested, min_ack):
    return max(requested, min_ack)


def crossed_request(leader, tag, answered_tag):
    """What an end does with a far-end request while its own is outstanding."""
    if leader:
        return "ignore"
    if tag == answered_tag:
        return "repeat"
    return "respond"


def lane_change_answers(requested, lanes):
    return requested == STANDBY and lanes == STANDBY


class WidthEnd:
    """Width handshake of one end, one message at a time. Queued messages
    stay in out until the caller puts them on the channel."""

    def __init__(self, leader, min_width=STANDBY, width=FULL, retries=WIDTH_RETRIES,
                 forget_on_answer=True):
        self.leader = leader
        self.forget_on_answer = forget_on_answer
        self.min_width = min_width
        self.min_ack = min_width
        self.width = width
        self.retries = retries
        self.state = "run"
        self.goal = None
        self.agreed = None
        self.tag = 0
        self.sent = False
        self.answered_tag = None
        self.copies = 0
        self.out = []
        self.wire_width = width
        self.done = []
        self.failed = 0

    def send(self, channel):
        """Put queued messages on the channel. In standby only a lane change
        goes out."""
        while self.out:
            message = self.out[0]
            if message[0] == "lanes":
                self.wire_width = message[1]
            elif self.wire_width == STANDBY:
                break
            elif message[0] == "request":
                self.sent = True
            channel.append(self.out.pop(0))

    def set_min_width(self, width):
        self.min_width = width
        if self.state != "responding":
            self.min_ack = width

    def switch(self, width):
        if width != self.width:
            self.width = width
            self.out.append(("lanes", width, None))

    def end_grant(self):
        # a request that no copy of left gives its tag back
        if self.state == "requesting" and not self.sent:
            self.tag = (self.tag - 1) % WIDTH_TAG_MOD
        self.state = "run"
        self.goal = None
        self.done.append(self.width)

    def grant(self, width):
        if width == self.width:
            self.done.append(width)
            return
        self.state = "requesting"
        self.goal = width
        self.tag = (self.tag + 1) % WIDTH_TAG_MOD
        self.sent = False
        self.copies = 0
        if self.width == STANDBY:
            self.switch(width)
        self.send_request()

    def send_request(self):
        self.copies += 1
        self.out.append(("request", self.goal, self.tag))

    def repeat_interval(self):
        """One cfg_width_repeat interval has passed without an answer."""
        if self.state != "requesting":
            return
        if self.copies < self.retries:
            self.send_request()
        else:
            self.give_up()

    def give_up(self):
        self.failed += 1
        self.out = [m for m in self.out if m[0] == "lanes"]
        self.end_grant()
        self.state = "init"
        self.tag = 0
        self.answered_tag = None
        self.switch(FULL)

    def far_init(self):
        """An init request from the far end, taken as a reset of it."""
        if self.state in ("requesting", "responding"):
            self.end_grant()
        self.out = [m for m in self.out if m[0] == "lanes"]
        self.state = "run"
        self.answered_tag = None
        self.switch(FULL)

    def initialised(self):
        self.state = "run"

    def receive(self, message):
        kind, width, tag = message
        if self.state == "init":
            return
        if kind == "lanes":
            if self.state == "requesting" and lane_change_answers(self.goal, width):
                self.take_answer("ack", width)
        elif kind == "request":
            self.take_request(width, tag)
        elif self.state == "requesting" and tag == self.tag:
            self.take_answer(kind, width)

    def take_request(self, width, tag):
        if self.state == "requesting":
            action = crossed_request(self.leader, tag, self.answered_tag)
            if action == "ignore":
                self.answered_tag = tag
                return
            if action == "repeat":
                self.out.append(("ack", self.settled_width(), tag))
                return
            self.out = [m for m in self.out if m[0] != "request"]
            self.end_grant()
        elif tag == self.answered_tag and self.state != "responding":
            if self.settled_width() != STANDBY:
                self.out.append(("ack", self.settled_width(), tag))
            return
        self.answered_tag = tag
        self.min_ack = self.min_width
        self.agreed = responder_width(width, self.min_ack)
        self.state = "responding"

    def settled_width(self):
        return self.agreed if self.state == "responding" else self.width

    def responder_drained(self):
        """The responder's drain is done: acknowledge, then switch."""
        if self.state != "responding":
            return
        agreed, tag = self.agreed, self.answered_tag
        self.state = "run"
        self.agreed = None
        if self.width == STANDBY:
            self.switch(agreed)
            self.out.append(("ack", agreed, tag))
        else:
            self.out.append(("ack", agreed, tag))
            self.switch(agreed)
        self.min_ack = self.min_width

    def take_answer(self, kind, width):
        self.out = [m for m in self.out if m[0] == "lanes"]
        if self.forget_on_answer:
            self.answered_tag = None
        if kind == "ack":
            self.switch(width)
        self.end_grant()

    def quiet(self):
        return self.state == "run" and not self.out


def seq_dist(first, last):
    return (last - first) % SEQ_MOD


# one end

class LinkEnd:
    """One link end after initialisation, at the level of whole flits."""

    def __init__(self, name):
        self.name = name
        self.credits = Credits()
        self.next = 0
        self.oldest = 0
        self.send = 0
        self.replay = {}
        self.expected = 0
        self.nak_out = False
        self.nak_pending = False
        self.ack_reported = True
        self.count = [0] * CLASSES
        self.unreported = 0
        self.wait_slots = 0
        self.timer = 0
        self.buffer = []
        self.delivered = []
        self.events = {"tx_data": 0, "tx_replay": 0, "tx_lcf": 0, "rx_data": 0,
                       "rx_crc_error": 0, "nak_sent": 0, "replay_timeout": 0}
        self.sent_once = set()

    # transmitter

    def unacked(self):
        return seq_dist(self.oldest, self.next)

    def take(self, cls, body):
        assert cls < CLASSES and self.credits.available(cls)
        self.credits.take(cls)
        self.replay[self.next] = (cls, body)
        self.next = (self.next + 1) % SEQ_MOD

    def retire(self, ack):
        span = seq_dist(self.oldest, ack)
        if span >= self.unacked():
            return
        if seq_dist(self.oldest, self.send) <= span:
            self.send = (ack + 1) % SEQ_MOD
        for i in range(span + 1):
            del self.replay[(self.oldest + i) % SEQ_MOD]
            self.sent_once.discard((self.oldest + i) % SEQ_MOD)
        self.oldest = (ack + 1) % SEQ_MOD
        self.timer = 0

    def go_back(self, seq):
        if seq_dist(self.oldest, seq) > self.unacked():
            return
        if seq != self.oldest:
            self.retire((seq - 1) % SEQ_MOD)
        self.send = seq

    def replay_timeout(self):
        if self.unacked():
            self.events["replay_timeout"] += 1
            self.send = self.oldest

    def current_ack(self):
        return (self.expected - 1) % SEQ_MOD

    def lcf_due(self):
        return (self.nak_pending or self.unreported >= REPORT_RETURNS
                or self.wait_slots >= REPORT_WAIT_SLOTS)

    def tick(self):
        if self.unreported or not self.ack_reported:
            self.wait_slots += 1
        if self.unacked():
            self.timer += 1
            if self.timer >= REPLAY_TIMEOUT:
                self.replay_timeout()
                self.timer = 0
        else:
            self.timer = 0

    def make_lcf(self):
        nak = self.expected if self.nak_pending else None
        if self.nak_pending:
            self.events["nak_sent"] += 1
        self.nak_pending = False
        self.unreported = 0
        self.wait_slots = 0
        self.ack_reported = True
        self.events["tx_lcf"] += 1
        return pack_flit(self.send, self.current_ack(), LCF_CLASS,
                         lcf_payload(self.count, nak))

    def next_flit(self, force_lcf=False):
        if force_lcf or self.lcf_due():
            return self.make_lcf()
        if self.send == self.next:
            return None
        cls, body = self.replay[self.send]
        flit = pack_flit(self.send, self.current_ack(), cls, body)
        if self.send in self.sent_once:
            self.events["tx_replay"] += 1
        else:
            self.events["tx_data"] += 1
            self.sent_once.add(self.send)
        self.ack_reported = True
        self.send = (self.send + 1) % SEQ_MOD
        return flit

    # receiver

    def start_nak(self):
        if not self.nak_out:
            self.nak_out = True
            self.nak_pending = True

    def receive(self, flit):
        f = unpack_flit(flit)
        if not f["crc_ok"]:
            self.events["rx_crc_error"] += 1
            self.start_nak()
            return
        self.retire(f["ack"])
        if f["cls"] == LCF_CLASS:
            lcf = unpack_lcf(f["payload"])
            self.credits.returned(lcf["counts"])
            if lcf["nak"] is not None:
                self.go_back(lcf["nak"])
            behind = seq_dist(f["seq"], self.expected)
            if f["seq"] == self.expected:
                self.nak_out = False
            elif not 1 <= behind <= DUP_RANGE:
                self.start_nak()
            return
        behind = seq_dist(f["seq"], self.expected)
        if f["seq"] == self.expected:
            assert len(self.buffer) < BUFFER_FLITS, "receive buffer overflow"
            self.buffer.append((f["cls"], f["payload"]))
            self.expected = (self.expected + 1) % SEQ_MOD
            self.ack_reported = False
            self.nak_out = False
            self.events["rx_data"] += 1
        elif 1 <= behind <= DUP_RANGE:
            pass
        else:
            self.start_nak()

    def reinitialise(self):
        """Give-up or far-end reset: drop the unacknowledged flits, clear
        sequence numbers, credits and counts. Returns the number dropped."""
        dropped = self.unacked()
        self.credits = Credits()
        self.next = self.oldest = self.send = self.expected = 0
        self.replay = {}
        self.sent_once = set()
        self.nak_out = self.nak_pending = False
        self.ack_reported = True
        self.count = [0] * CLASSES
        self.unreported = self.wait_slots = self.timer = 0
        return dropped

    def deliver(self, cls):
        for i, (c, body) in enumerate(self.buffer):
            if c == cls:
                del self.buffer[i]
                self.delivered.append((c, body))
                self.count[cls] = (self.count[cls] + 1) % 256
                self.unreported += 1
                return body
        return None


# scenario

def run_scenario(flits, lose=(), corrupt=(), slots=4000):
    """Send flits from end a to end b at full width over a channel of
    CHANNEL_DELAY clocks that drops or corrupts the listed transmissions of a.
    Returns both ends and the wire flits of each direction."""
    a, b = LinkEnd("a"), LinkEnd("b")
    pending = list(flits)
    wire_ab, wire_ba = [], []
    to_b = [None] * CHANNEL_DELAY
    to_a = [None] * CHANNEL_DELAY
    for _ in range(slots):
        if pending and a.credits.available(pending[0][0]):
            cls, body = pending.pop(0)
            a.take(cls, body)
        flit = a.next_flit()
        if flit is not None:
            wire_ab.append(flit)
            index = len(wire_ab) - 1
            if index in corrupt:
                flit ^= 1 << 255
            if index in lose:
                flit = None
        to_b.append(flit)
        reply = b.next_flit()
        if reply is not None:
            wire_ba.append(reply)
        to_a.append(reply)

        arrived = to_b.pop(0)
        if arrived is not None:
            b.receive(arrived)
        arrived = to_a.pop(0)
        if arrived is not None:
            a.receive(arrived)
        for cls in range(CLASSES):
            if b.deliver(cls) is not None:
                break
        a.tick()
        b.tick()
        if not pending and not a.unacked() and not b.buffer and not b.unreported \
                and a.credits.pool == POOL:
            break
    return a, b, wire_ab, wire_ba


# width scenarios

def exchange(ends, channels, rounds=60):
    """Send and deliver everything, drain responders and repeat requests until
    both ends are quiet."""
    for _ in range(rounds):
        for i in (0, 1):
            ends[i].send(channels[i])
        for i in (0, 1):
            while channels[i]:
                ends[1 - i].receive(channels[i].pop(0))
            ends[1 - i].responder_drained()
        if all(end.quiet() for end in ends):
            return True
        for i in (0, 1):
            ends[i].repeat_interval()
    return False


def wake_after_standby(leader):
    """Both ends wake from standby at once, end 0 toward full and end 1
    toward half, and each sees the other's lane change and request before it
    hears any answer."""
    ends = [WidthEnd(leader == 0, width=STANDBY), WidthEnd(leader == 1, width=STANDBY)]
    channels = [[], []]
    ends[0].grant(FULL)
    ends[1].grant(HALF)
    for i in (0, 1):
        ends[i].send(channels[i])
    for i in (0, 1):
        while channels[i]:
            ends[1 - i].receive(channels[i].pop(0))
    exchange(ends, channels)
    return ends


def dropped_requests():
    """The leader answers a follower request and keeps its tag. Three more
    follower requests end before they are sent, because the leader's request
    arrives first, the last taking both ends to standby. The follower's next
    request must then be answered."""
    ends = [WidthEnd(True, retries=2), WidthEnd(False, retries=2)]
    channels = [[], []]
    ends[1].grant(HALF)
    exchange(ends, channels)
    for width in (FULL, HALF, STANDBY):
        ends[0].grant(width)
        ends[0].send(channels[0])
        ends[1].grant(QUARTER)
        while channels[0]:
            ends[1].receive(channels[0].pop(0))
        exchange(ends, channels)
    ends[1].grant(FULL)
    settled = exchange(ends, channels)
    return settled, ends


def lost_requests(forget_on_answer=True):
    """As dropped_requests, but each of the three follower requests is sent
    and its only copy lost before the leader's request ends it."""
    ends = [WidthEnd(True, retries=2, forget_on_answer=forget_on_answer),
            WidthEnd(False, retries=2, forget_on_answer=forget_on_answer)]
    channels = [[], []]
    ends[1].grant(HALF)
    exchange(ends, channels)
    for width in (FULL, HALF, STANDBY):
        ends[1].grant(QUARTER)
        ends[1].send(channels[1])
        channels[1].clear()
        ends[0].grant(width)
        ends[0].send(channels[0])
        while channels[0]:
            ends[1].receive(channels[0].pop(0))
        exchange(ends, channels)
    ends[1].grant(FULL)
    settled = exchange(ends, channels)
    return settled, ends


def width_trial(seed, steps=200):
    """Random grants and deliveries in order, without loss. Both ends must
    settle on one width."""
    rng = random.Random(seed)
    leader = rng.randrange(2)
    ends = [WidthEnd(i == leader, min_width=rng.choice((STANDBY, HALF)), retries=steps)
            for i in (0, 1)]
    channels = [[], []]
    for _ in range(steps):
        i = rng.randrange(2)
        action = rng.randrange(5)
        end = ends[i]
        if action == 0 and end.quiet():
            choices = [w for w in (FULL, HALF, STANDBY)
                       if w >= end.min_width and w != end.width]
            if choices:
                end.grant(rng.choice(choices))
        elif action == 1:
            end.send(channels[i])
        elif action == 2 and channels[1 - i]:
            end.receive(channels[1 - i].pop(0))
        elif action == 3:
            end.responder_drained()
        elif action == 4 and not channels[i] and not end.out:
            end.repeat_interval()
    return exchange(ends, channels) and ends[0].width == ends[1].width


# self-test

def self_test():
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    check("check value", crc16_bytes(b"123456789") == 0x29B1)
    check("bitwise and bytewise CRC agree",
          crc16_bits(int.from_bytes(b"123456789", "big"), 72) == 0x29B1)

    flit = pack_flit(5, 4, 1, 0x1234)
    f = unpack_flit(flit)
    check("flit round trip", f["crc_ok"] and f["seq"] == 5 and f["ack"] == 4
          and f["cls"] == 1 and f["payload"] == 0x1234)
    check("bit error found", not unpack_flit(flit ^ (1 << 17))["crc_ok"])

    payload = lcf_payload([1, 2, 3], nak=9, width_msg=WIDTH_ACK, width=HALF,
                          init=INIT_ANSWER, width_tag=3)
    lcf = unpack_lcf(payload)
    check("LCF round trip", lcf["counts"] == [1, 2, 3] and lcf["nak"] == 9
          and lcf["width_msg"] == WIDTH_ACK and lcf["width"] == HALF
          and lcf["init"] == INIT_ANSWER and lcf["width_tag"] == 3)

    for width in (FULL, HALF, QUARTER):
        check("beats at width %d" % width,
              len(beats(flit, width)) == 16 // LANES[width]
              and assemble(beats(flit, width), width) == flit)
    check("lane enables", lane_enable(HALF) == 0x00FF and lane_enable(STANDBY) == 0)

    credits = Credits()
    for _ in range(POOL + RESERVE):
        credits.take(0)
    check("class 0 holds pool and reserve", not credits.available(0)
          and credits.available(1) and credits.total() == BUFFER_FLITS)
    credits.returned([3, 0, 0])
    check("returns refill the reserve first",
          credits.reserve[0] == 3 and credits.pool == 0)
    credits.returned([5, 0, 0])
    check("then the pool", credits.reserve[0] == 4 and credits.pool == 1)
    check("credits conserved", credits.total() == BUFFER_FLITS)

    check("responder takes its minimum", responder_width(QUARTER, HALF) == HALF)
    check("leader ignores a crossed request", crossed_request(True, 2, 1) == "ignore")
    check("follower answers a repeat", crossed_request(False, 1, 1) == "repeat")
    check("follower gives way", crossed_request(False, 2, 1) == "respond")
    check("lane change answers standby only",
          lane_change_answers(STANDBY, STANDBY) and not lane_change_answers(HALF, FULL))

    for leader in (0, 1):
        ends = wake_after_standby(leader)
        check("crossed wake, leader %d" % leader,
              ends[0].width == ends[1].width == (FULL if leader == 0 else HALF))
    settled, ends = dropped_requests()
    check("dropped requests give their tags back", settled and ends[1].failed == 0
          and ends[0].width == ends[1].width == FULL)
    settled, ends = lost_requests()
    check("lost requests: the leader forgets the kept tag on its answer",
          settled and ends[1].failed == 0 and ends[0].width == ends[1].width == FULL)
    settled, ends = lost_requests(forget_on_answer=False)
    check("lost requests without the rule: the follower gives up",
          not settled and ends[1].failed == 1)

    # the rule's cost: a late copy of an answered request is new again
    far = WidthEnd(False)
    far.take_request(HALF, 1)
    far.responder_drained()
    far.grant(FULL)
    far.receive(("ack", FULL, far.tag))
    far.take_request(HALF, 1)
    check("late copy after the own answer is taken as new", far.state == "responding")

    failed = [seed for seed in range(300) if not width_trial(seed)]
    check("random width trials settle on one width", not failed)

    far = WidthEnd(False, min_width=STANDBY)
    far.take_request(STANDBY, 1)
    far.set_min_width(HALF)
    check("pm_min_ack holds while a request is handled", far.min_ack == STANDBY)
    far.responder_drained()
    check("then follows pm_min_width", far.min_ack == HALF and far.width == STANDBY)

    end = WidthEnd(True, retries=3)
    far = WidthEnd(False, width=HALF)
    end.grant(STANDBY)
    for _ in range(3):
        end.repeat_interval()
    check("give-up after the retries and one more interval",
          end.failed == 1 and end.copies == 3 and end.state == "init"
          and end.width == FULL and end.done == [FULL])
    far.far_init()
    end.initialised()
    check("both ends run at full width after a give-up",
          end.width == far.width == FULL and end.state == far.state == "run")

    flits = [(i % 3, 0x100 + i) for i in range(70)]
    a, b, wire, _ = run_scenario(flits)
    check("clean run delivers in order", b.delivered == flits)
    check("clean run sends each flit once", a.events["tx_replay"] == 0)
    check("clean run LCFs", b.events["tx_lcf"] > 0 and a.credits.pool == POOL)

    a, b, wire, _ = run_scenario(flits, corrupt={10}, lose={30})
    check("go-back-N delivers in order", b.delivered == flits)
    check("go-back-N replays", a.events["tx_replay"] > 0 and b.events["nak_sent"] > 0)
    check("credits back", a.credits.total() == BUFFER_FLITS
          and a.credits.pool == POOL)

    wrap = [(0, i) for i in range(600)]
    a, b, _, _ = run_scenario(wrap, lose={200, 201, 455}, slots=20000)
    check("sequence wrap", b.delivered == wrap and a.events["tx_data"] == len(wrap))

    a, b, _, wire_ba = run_scenario(flits[:5])
    check("final returns reported", a.credits.total() == BUFFER_FLITS
          and a.credits.pool == POOL and a.unacked() == 0)

    a, b, _, _ = run_scenario(flits[:20], lose=set(range(10, 40)), slots=60)
    dropped = a.reinitialise()
    b.reinitialise()
    check("reinitialisation drops the unacknowledged flits", dropped > 0
          and a.next == a.oldest == a.expected == 0
          and a.credits.total() == BUFFER_FLITS and a.credits.pool == POOL)

    for name in failures:
        print("FAIL", name)
    print("self-test: %d failures" % len(failures))
    return 0 if not failures else 1


def write_vectors(path):
    lines = ["# CRC-16/IBM-3740 vectors from model/rll_ref.py (poly 0x1021, init 0xFFFF,",
             "# no reflection, no final XOR, flit bits 239 down to 0)",
             "# body240_hex crc_hex"]
    bodies = [0, (1 << 240) - 1, 1, 1 << 239,
              pack_flit(0, 255, LCF_CLASS, lcf_payload([0, 0, 0], init=INIT_REQUEST)),
              pack_flit(1, 0, 2, 0xABCDEF)]
    value = 0x1D
    for _ in range(10):
        value = (value * 6364136223846793005 + 1442695040888963407) % (1 << 240)
        bodies.append(value)
    for body in bodies:
        body &= (1 << 240) - 1
        lines.append("%060x %04x" % (body, flit_crc(body)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--vectors", metavar="FILE",
                        help="write CRC vectors to FILE")
    parser.add_argument("--scenario", type=int, metavar="N",
                        help="print the wire flits for N data flits, full width")
    args = parser.parse_args()
    if args.vectors:
        write_vectors(args.vectors)
    if args.scenario:
        flits = [(i % 3, i) for i in range(args.scenario)]
        _, _, wire_ab, wire_ba = run_scenario(flits)
        for flit in wire_ab:
            print("a>b %064x" % flit)
        for flit in wire_ba:
            print("b>a %064x" % flit)
    if args.self_test or not (args.vectors or args.scenario):
        return self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
