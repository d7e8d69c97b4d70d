Protocol model check
====================

The link protocol and the transmit pipeline were checked with two Murphi
models, written from the interface specification while the RTL of
``rll_replay``, ``rll_rx_check`` and ``rll_psc`` was written alongside, not
before it. The
message model (``model/murphi/rll_link_messages.m``) has two link ends with
the state of the interface specification and an in-order channel between them
that can lose any flit or corrupt it so that its CRC fails. A message that an
end's state does not expect stops the check with an error. The pipeline model
(``model/murphi/rll_tx_pipeline.m``) steps the transmit path one ``link_clk``
edge at a time, with the replay SRAM, the write stage bypass, the read
pipeline, the select, the CRC stage, the staging and the lanes.

``make model`` builds every run with Rumur, compiles it with
``cc -O2 -mcx16``, runs it with four threads under a limit of five minutes and
fails on any error. It also runs the self-test of the reference model
(``model/rll_ref.py``) and compares its CRC vectors with
``tests/cases/crc16_vectors.txt``. Nothing of this runs in CI.

Properties
----------

The message model checks:

- ownership: a sender's free credits plus the credits held by its flits (in
  its replay buffer and not yet accepted, in the far receive buffer, or
  delivered but not yet reported) always make the full buffer, and the receive
  buffer never overflows. A running end's free credits plus the flits in the
  far receive buffer never exceed the buffer, also while the far end handles a
  reset,
- data: every end delivers the flits of each class in the order taken, with
  none twice and none missing, except the flits that a reset may lose. Each
  flit carries a class-order tag and the epoch of its sender, which moves on
  with every reset that the sender takes,
- order: the receiver's expected number always lies in the sender's window,
- width: when both ends run and no width message or lane change is in flight,
  both ends run at one width and see each other's lane enables at it,
- deadlock: no state is stuck, and from every state both ends can reach a
  quiet link (nothing unacknowledged, buffers empty, all credits home, no NAK
  outstanding, one width). The last is a Rumur liveness property. In the
  ``credit`` run one class is never delivered, and its flits may stay in the
  buffer with their credits,
- give-up: in the ``crossed`` run, which has no loss and no reset, no end
  gives up on a width request while the far end runs with no width message
  queued, no switch pending and none of its width messages or lane changes in
  flight, because then no answer can come,
- repeat: no end in standby takes a new far-end request for a repeat of an
  older one (``REPEAT_CHECK``),
- answered: no end takes a far-end request as new once it has answered it
  (``ANSWERED_CHECK``). An end counts as having answered a request when it
  queues an acknowledge or a refuse for it.

The last two checks run in the ``width``, ``crossed``, ``crossed_loss`` and
``crossed_data`` runs. They need a number on every request that only the
checker sees. The far end notes the number that goes with the tag it holds
and the number of the last request it answered. Numbers count back from the
sender's newest request, which is always 0, so they add no states of their
own. Counted up from power-on, as first written, they made the ``crossed``
run 3,773,522 states instead of 131,733, and the ``width`` run had not ended
after 41 million states and 12 minutes.

The pipeline model checks that every data flit starts on the lanes either as
the next after the one before, or as the restart point of the latest NAK or
timeout, or as the oldest unacknowledged flit, and that no flit goes out ahead
of one never sent. It also checks that the SRAM read only finds entries
already written and never the entry being written in the same cycle, that a
bypass finds its flit in the write stage, that the staging never overflows,
and that data never waits more than five edges while the lanes and the select
are free.

Sizes and runs
--------------

The full sizes (three classes, 64 credits, sequence numbers modulo 256) are
out of reach, and so are two classes with three credits under loss, which
passed 6 million states without ending. The runs below are each cut to what
finishes in five minutes. Every repeat timer is far longer than the channel
delay of 8 clocks, so a repeated message is sent only after its last copy has
arrived. For the same reason an LCF that only reports counts or an ack waits
until no other LCF is in flight. LCFs that carry a NAK, a width message or an
initialisation message go at once, and the replay timer may fire at any
time.

.. list-table::
   :header-rows: 1

   * - run
     - what moves
     - sizes
     - states
     - time
   * - ``replay``
     - data from one end under loss and CRC errors, go-back-N, NAK repeat,
       replay timer, cumulative returns
     - one class, pool 1 and reserve 1, sequence numbers modulo 4, one flit
       in flight each way
     - 1,407,072
     - 100 s
   * - ``reset``
     - the same with one reset at either end at any time
     - one class, one credit, modulo 4
     - 1,000,060
     - 68 s
   * - ``standby``
     - grants between full width and standby at the end that sends data,
       under loss and CRC errors, with the far end refusing while its receive
       buffer holds flits
     - one credit, both minimum widths standby
     - 1,596,708
     - 100 s
   * - ``width``
     - grants to full, half and standby at both ends, every pair of minimum
       widths (standby or half), flits lost but not corrupted, no data, end 0
       the leader, the repeat and answered checks
     - two flits in flight each way
     - 4,360,825
     - 222 s
   * - ``credit``
     - data of two classes from one end under loss and CRC errors, class 0
       never delivered, refresh LCFs
     - pool 1 and reserves 1, class 0 starting with the pool in the far
       buffer, modulo 4, one flit in flight each way
     - 1,353,696
     - 98 s
   * - ``silent``
     - grants between full width and standby at one end, data from that end
       under loss, one reset at either end at any time and lasting as long as
       it may, a give-up after two copies
     - one credit, modulo 4, one flit in flight each way
     - 1,463,088
     - 63 s
   * - ``crossed``
     - grants between full width and standby at both ends, no loss, no data,
       a give-up after one copy, end 0 the leader, the repeat and answered
       checks
     - one flit in flight each way
     - 131,733
     - 4 s
   * - ``crossed_loss``
     - the ``crossed`` run with flits lost, without the give-up check
     - one flit in flight each way
     - 218,365
     - 7 s
   * - ``crossed_data``
     - data from end 0, grants between full width and standby at both ends,
       no loss or corruption, no refresh LCFs, the repeat and answered checks
     - one credit, modulo 4, one flit in flight each way
     - 5,077,128
     - 189 s
   * - ``tx_pipeline``
     - fabric takes, NAKs, replay timeouts, acks, LCFs and width changes at
       any edge
     - sequence numbers modulo 8, 4 SRAM entries, 2 credits, staging of 2,
       1, 2 or 4 beats per flit
     - 1,560,056
     - 104 s

Times are Rumur's own, from ``make -j2 model MODEL_THREADS=3``, so two runs
of three threads each shared a 15-core machine with other jobs. The whole
command took 11 min 16 s. Every run passed under the limit of five minutes,
the ``width`` run with the least margin. On two threads, run alone, it took
256 s. The ``replay``, ``reset``, ``standby``, ``credit`` and
``silent`` runs have the same state counts as before the rule of item 16,
since the rule cannot act where only one end is granted. The ``width`` and
``crossed`` runs grew with the request numbers. ``make model`` now also runs
the ``crossed_loss`` and ``crossed_data`` runs.

What the models leave out
-------------------------

The message model leaves out two classes sharing the pool while both are
delivered, quarter width, data in both directions at once (so acks ride only
on LCFs), corruption in the ``width`` and ``silent`` runs, and crossed
requests in the ``standby`` and ``silent`` runs. The ``crossed`` and
``crossed_loss`` runs have no half width, and they are the only runs with
crossed requests and a give-up together. The ``crossed_data`` run, the only
one with data and grants at both ends, has neither loss nor corruption. With
loss it explored 32 million states in 12 minutes and had not finished its
liveness proof at 15. In the ``credit`` run the stuck class starts with the
pool already in the far buffer, so it takes at most its reserve. The shared
pool and the reserve of each class are covered by the reference model's
self-test and by the testbench. Timers are not timed, except for the repeats
above and the responder's drain timeout, which waits for a pending lane
change (item 17). The reset guard is modelled as lasting until the old flits
have arrived and the far end's immediate answers are back, and for any time
beyond that, which is how the ``silent`` run models a long reset. There an
end gives up after two copies, and at most once per run. After that it
repeats its request without limit, as a far end that comes back always
answers in the end. The reference model checks the width handshake by 300
random runs of grants and deliveries in order without loss, and by directed
cases, one of them with lost requests (item 16).

The pipeline model leaves out ack values, CRC, LCF contents, the receive side
and per-class credits. It has at most one NAK in its decode path at a time,
and it changes width only when nothing is unacknowledged, as the power-state
controller ensures.

Counterexamples and decisions
-----------------------------

Counterexamples 1 to 5, 10, 12 to 14 and 16 come back when the constant named
with them, at the top of the message model, is set to false. Counterexample 15
comes back only when ``FORGET_ON_ANSWER`` is set to false as well, because the
rule of item 16 closes it too. Counterexamples 6 to 9 and 11 were found on the
way and are fixed in the model itself. Each of items 1 to 16 is a test for
the partition testbench. Item 17 is a limit of the model, not of the protocol.

1. Stale init answer after a reset (``RESET_GUARD``). Both ends initialise,
   and end A repeats its init request just before B's answer arrives. A runs,
   takes a flit and sends it as sequence 0, then resets. B gets the repeated
   request, has heard nothing from A since its answer and answers again
   without a reset. The reset A takes that answer as its own and runs with
   next 0. B then accepts the old flit 0, so its expected number is 1 while
   A's window starts at 0, and A's new flit 0 is dropped as a duplicate.

   Decision: after ``rst_n`` an end sends nothing and ignores every flit for
   one ``cfg_width_repeat`` interval (at least 128 clocks, well over 2L plus
   the far end's answer time), then sends its first init request. An end
   that is draining for a far reset drops every flit without an init message.

2. Duplicate after a reset (``INIT_HANDSHAKE``). A sends flit 0 and B delivers
   it, but B resets before it has sent A anything. A has received no flit
   without an init message since its last answer, so it takes B's request as
   a repeat and changes nothing. A's replay timer sends flit 0 again and the
   new B delivers it a second time.

   Decision: an end that has answered an init request takes no fabric flit
   until it has received a good flit without an init message, and an end
   that leaves initialisation sends an LCF at once (repeated by decision 3).
   Then "a flit without an init message since the last answer" means exactly
   that the far end has left initialisation.

3. Lost credit return (``COUNT_REFRESH``). A takes two flits with its pool and
   reserve credits. B accepts both, acks them, delivers them and reports the
   two returns in one LCF, which is lost. Nothing is pending at either end and
   A has no credit, so the link is stuck. In the same way, losing the LCF with
   the last ack makes A replay on every timeout while B drops the duplicates
   and never sends the ack again.

   Decision: an end that runs at a nonzero width sends an LCF at least every
   256 flit slots, also with nothing new, so counts and ack are repeated.

4. NAK outstanding forever (``NAK_ENDS_ON_LCF``). End A's LCF reaches B with a
   bad CRC and B sends a NAK. A has nothing to replay and sends no data, so no
   in-order data flit ever ends B's NAK, and B repeats it every
   ``cfg_nak_repeat`` clocks.

   Decision: an LCF whose seq field equals the expected number also ends an
   outstanding NAK.

5. Crossed width requests (``WIDTH_TAG``). A asks for standby and B for half.
   Each gets the other's request while waiting, acknowledges half and
   switches, and then gets the other's acknowledge with no request
   outstanding. With repeats the same stale acknowledge can also arrive while
   a later request waits, and a repeated request can be answered again after
   the width has changed.

   Decision: a width request carries a 2-bit request number in LCF bits
   41:40, and its acknowledge or refuse repeats it. An answer with another
   number, or one that arrives with no request outstanding, is ignored. A
   request with the number that the end answered last is answered with an
   acknowledge of the width the end runs at and changes nothing. A 1-bit
   number gave false matches in the model before the leader rule of item
   10. With that rule the ``width`` run also passes with a 1-bit number
   (313,448 states), but the 2-bit number stays. Since the ``width`` run has
   the answered check, ``WIDTH_TAG`` set to false stops there first (144
   states), because without tags every repeat is taken as new.

6. Grant while a switch waits. B acknowledges A's request for standby, and
   before its acknowledge and switch have gone out its coordinator grants
   standby. B still reads full width, drains and queues a request for
   standby, then switches to standby, where nothing can be sent. A does the
   same, and both ends wait in standby with requests they cannot send.

   Decision: ``pm_busy`` stays high until the acknowledge has been sent and
   the switch made.

7. Repeat in standby. A asks for standby and repeats the request. B
   acknowledges at full width and switches to standby. A's repeat arrives
   (B's receiver is awake because A's lanes are still enabled), and B queues
   an acknowledge that it cannot send. A also keeps a repeat that it queued
   just before the acknowledge arrived. Both ends stay in standby, busy.

   Decision: an answer cancels a queued repeat. An end in standby, or
   switching to it, answers no width request, because its lane enables of 0
   are the answer.

8. Width during a pending switch (``own_width`` in the model). B (minimum
   half) answers A's request for standby with half and switches. Its
   coordinator grants full and B asks for full. A takes B's lane change to
   half as its acknowledge, and while its switch waits for a flit boundary
   B's request arrives. A compares full with its old width, acknowledges at
   once, and then makes its pending switch to half, while B goes to full. A
   variant after crossed requests does the same with a switch that waits
   behind the end's own acknowledge.

   Decision: "the current width" is the width the end has settled on,
   counting a switch that waits for a flit boundary or for its acknowledge to
   be sent. The rule is still needed with the leader rule of item 10. Without
   it the ``width`` run fails after 1,013 states, when a repeat of the request
   arrives while the acknowledge of half waits to be sent. The end replaces
   it with an acknowledge of full, its old width, and then switches to half.

9. Lane change taken as an acknowledge. A enters standby. B, woken toward
   half, switches first and sends its request, while A, woken toward full,
   does the same. A takes B's change to half as its acknowledge, and B takes
   A's older change to standby as its own. A runs at half and B in standby.

   Decision: a change of ``phy_rx_lane_en`` counts as an acknowledge only if
   it is at least as wide as the request, because an agreed width is never
   narrower than the request. Item 10 narrows this further.

10. Crossed requests after a wake (``WIDTH_LEADER``). A asks for standby, B
    acknowledges, and both ends enter standby. Both then wake at once: B
    switches to half and asks for half, A switches to full and asks for full.
    A gets B's request while it waits, acknowledges full and ends its own
    request, which is still in flight behind its lane change. B takes that
    lane change to full as its acknowledge and runs at full. B's coordinator
    then grants standby and B asks for it. A answers standby and switches.
    Only now does A's old request for full reach B, which is waiting for its
    answer, so B takes it as a crossed request, acknowledges full and stays
    at full, while A is in standby.

    The cause is a request that ends without the far end ever having seen it
    as a request, either by a crossing or by a lane change. We tried a lane
    change as an acknowledge only for standby, a crossing end that waits for
    its own answer, and refusing both crossed requests, and each failed after
    a wake from standby.

    Decision: ``cfg_width_leader`` is 1 at exactly one end of a link. While
    its own request is outstanding, the leader ignores every far-end request.
    The follower answers a repeat of the request it answered last as before,
    and any other request ends its own request and its grant and makes it a
    responder. A change of ``phy_rx_lane_en`` counts as an acknowledge only
    when it goes to standby and the request was for standby. Because the
    channel keeps order, every copy of the follower's request reaches the
    leader before the follower's answer, that is, while the leader still
    ignores it. Both halves of the rule are needed. With the leader rule
    and item 9's lane rule the run fails after 95,653 states, because the
    leader takes the follower's wake to full as the acknowledge of its own
    request for half, and the follower's request then reaches it as a new
    one. The run with end 1 as the leader gives the same state count.

11. Queued answer in standby. B asks for standby while a repeat of A's
    older request arrives, and B queues an acknowledge of its own width. A
    then acknowledges B's request, and B switches to standby with the
    acknowledge still queued. It can never be sent, so B stays busy, cannot
    answer A's next request and the link stays stuck.

    Decision: an answer to an end's own request drops every width message
    the end has not sent yet, not just a repeat of its request. The far end
    that answered is not waiting for anything from it.

12. Lost credit return with a stuck class (``COUNT_REFRESH`` in the
    ``credit`` run). Class 0 is never delivered at B, and its flits hold the
    pool and class 0's reserve in B's buffer, so class 1 has only its reserve.
    A takes one flit of class 1, B delivers it and reports the return in one
    LCF, which is lost. A has no credit for class 1 and nothing is pending at
    either end. The run stops with a deadlock after 6,916 states. With the
    refresh LCF the run passes, so item 3's rule also covers a class that
    lives on its reserve. A corrupted LCF, or one flushed by a NAK, is lost in
    the same way.

13. Far reset with a full receive buffer (``FAR_RESET_WAITS``). B has
    accepted A's flit but not delivered it when A resets. B takes A's init
    request as a reset, clears its counts and answers at once. A starts with
    the whole buffer as credit while B's buffer still holds the old flit, and
    the credit invariant fails after 40,457 states. With the rule of the
    specification, B answers only once its receive buffer is empty, and the
    ``reset`` run passes with the new check that no end ever holds more
    credit than the free space of the far buffer.

14. Repeated init request (``INIT_REPEAT_KEEPS``). Both ends initialise and
    A repeats its request just before B's answer arrives. If B took every
    init request as a reset, it would clear its state again and send a second
    answer after its drain. A takes a flit and sends it, then resets, and
    takes that second answer, which its reset guard does not hold back, as its
    own. A runs with next 0 while B expects 1, and the order invariant fails
    after 134,789 states (the model's epoch range has to be widened for this
    run). The rule stays as specified: a running end answers again without
    clearing while it has received no flit without an init message since its
    last answer.

15. Dropped requests wrap the tag (``TAG_ON_SEND``, the ``crossed`` run).
    The follower's request with tag 3 reaches the leader, which answers it
    and keeps 3. Its next three requests (tags 0, 1 and 2) are each queued
    after the drain and dropped when the leader's crossed request arrives
    first, and the last of these crossings takes both ends to standby. The
    follower's coordinator then grants full width, and its request carries
    tag 3 again. The leader in standby takes it for a repeat and sends
    nothing, and after its one copy the follower gives up while the leader
    runs with nothing to answer. The give-up check fails after 57,206 states
    (89 rules in the trace).

    Decision: a request that ends before its first copy is sent gives its
    tag back. With the rule the run passed (32,796 states, before the run
    had request numbers). The test for it is a directed case of the two-end
    test, not of the partition bench (see "Found by the two-end test"
    below).

16. Lost requests wrap the tag (``FORGET_ON_ANSWER``, the ``width`` and
    ``crossed_loss`` runs). As in item 15, but each of the follower's three
    requests is sent and its only copy is lost before the leader's crossed
    request ends it, so giving the tag back does not apply. The follower's
    fourth request carries the tag that the leader kept, and the leader in
    standby takes it for a repeat. The repeat check fails in the
    ``crossed_loss`` run after 120,448 states and in the ``width`` run after
    4,369,410 states (59 rules, three of them losses).

    Decision: an end forgets the far end's tag when its own request is
    answered. Both runs pass with it. Its cost is discussed under "Found by
    the two-end test" below.

17. Refuse queued in standby (``SWITCH_BEFORE_TIMEOUT``, the
    ``crossed_data`` run). End 1 has delivered a flit and not yet reported
    its credit return when its own request for standby is acknowledged, and
    its switch to standby waits. End 0, which switched to standby with its
    acknowledge, is granted full width and sends its request. End 1 becomes
    the responder, its drain times out on the unreported return, and it
    queues a refuse at the width it has settled on, which is standby. It then
    switches to standby, where the refuse can never be sent, and takes every
    repeat of end 0's request for a repeat in standby. The liveness property
    fails after 5,080,008 states (69 rules in the trace), and in the same way
    without the rule of item 16 (14,626,296 states on four threads).

    Decision: none for the protocol. A lane change waits at most for a flit
    boundary and an empty pipeline, while ``cfg_drain_timeout`` is at least
    256 clocks, so the model holds the responder's drain timeout until a
    pending switch is made. In standby the drain then counts as done, since
    credit returns wait for the wake, and the end acknowledges as a responder
    in standby does. The RTL was not checked against this timing.

The ``silent`` run found no counterexample. A requester whose far end stays in
reset gives up after its copies, drains, clears and initialises behind its
reset guard, and both ends reach a quiet link when the far end comes back,
also when the copies were lost to a far end that was running all along. To
make sure that the give-up is reached, we put a failing assertion into it
once, and the run stopped there after ten rules.

The models also settled these points that the specification leaves open:

- An LCF's seq field is the send pointer, the next flit to go on the wire,
  so during a replay it is the replayed flit and not the newest.
- A NAK for the next sequence number still to be taken lies in the window and
  acknowledges everything sent.
- An LCF that carries an init message is taken for that message alone.
- An init answer received while draining for a far reset is ignored, as one
  received while running.
- The running end still delivers the flits in its receive buffer after a far
  reset. They were sent before the reset, so the sentence that every flit
  delivered after a reset was sent after it holds from the answer on.
- A grant at standby does not wait for credit returns, which are reported
  after the wake. This was not run with the rule off.
- A drain timeout can only fire while the drain is still running.

The pipeline model found no fault in the plan's stalls and bypasses once
these were written down:

- When the select cannot take a read result, because an LCF goes first or the
  converter cannot start a flit at the next boundary, the read register holds
  it and the address stage waits. A result that came from the bypass is
  copied from the write stage before that moves on.
- A NAK or timeout drops the read pipeline, the select and CRC stage
  registers and the staging in the edge where it sets the pointer. The flit
  on the lanes finishes. If only the staging were flushed, older flits in
  the select and CRC stages would reach the lanes ahead of the replay, which
  is harmless for order but adds a flit time or two to the NAK latency at
  half and quarter width. The model checks order, not latency.
- The pointer may follow the oldest unacknowledged flit on an ack, as the
  message model assumes, but need not. With ``POINTER_FOLLOWS_ACK`` off the
  run also passes (1,408,416 states), because at most 64 of the 128 entries
  are live, so a replay that lags behind an ack only resends retired flits,
  which the receiver drops as duplicates.

Counterexamples in the RTL
--------------------------

Each counterexample of the message model is a step of the partition bench's
``test=model_cases`` run, which drives the scenario through the far-end model.
The RTL failed three of them, and ``rll_psc`` was changed to follow the
model's rule.

=====  ===================================  ============  ========================
item   bench case                           first RTL     now
=====  ===================================  ============  ========================
1      ``case_stale_init_answer``           failed        passes (reset guard)
2      ``case_far_reset_after_delivery``    passed        passes
5      ``case_crossed_requests``            passed        passes
6      ``case_grant_during_switch``         passed        passes
7      ``case_standby_repeat``,             failed        passes (no answer in
       ``case_late_standby_answer``                       standby, repeat dropped)
8      ``case_width_during_switch``         passed        passes
9      ``case_crossed_wake``                failed        passes (lane change only
                                                          as wide as the request)
10     ``case_wake_then_standby``,          passed        passes (leader rule)
       ``case_crossed_after_wake``
=====  ===================================  ============  ========================

Items 3 and 4 were already rules of the specification (the refresh LCF, and an
LCF that ends a NAK) and are covered by the ``test=errors`` run.

Weaknesses that remain:

- Case 10 is reproduced by the bench's ``case_crossed_after_wake``, whose
  far-end model can keep one copy of a request and send it late. The bench
  runs it with the partition as leader and as follower, but only at the
  offsets of the model's trace.
- The table was made with the RTL's 1-bit width tag and before the rules of
  items 10 and 11. The RTL now numbers its requests with two bits and counts a
  pending switch as the current width (item 8), which the model needs also
  under the leader rule.
- The bench's check that the fabric port stays closed while a width request
  waits skips requests answered by a lane change in the 12 clocks before the
  request left, which the partition correctly takes as its answer.

Found by the two-end test
-------------------------

The two-end test of two partitions (described under "The project's own
checks", section "Two-end test") found a case that the model did not: R21 of
the design review. The leader ignores the follower's crossed requests, and
until 385d237 it kept the tag of the last request that it answered. The
follower's tag moves on with each of its requests, also with those that the
leader ignored, so after three of them the follower's next request carries the
kept tag. A leader in standby takes that request for a repeat and sends
nothing, and the follower gives up. The RTL now keeps the tag of an ignored
request too, and so do the message model's ``take_request`` and the reference
model. With that rule the ``width`` run explored 1,762,052 states (125 s on
two threads) and the ``standby`` run 1,536,192, both without error.

The ``width`` run could not show this case. It is the only run with grants
at both ends, so the only one where requests cross, but it has no give-up
(``WIDTH_RETRIES`` is 0, so the follower repeats its request without limit),
and its liveness property only asks that a quiet link can be reached, which a
later grant at the leader always does. The ``silent`` run has the give-up but
grants at one end only. The ``crossed`` run was added for this: grants at
both ends, a give-up after one copy, no loss and the give-up check above.
With ``LEADER_KEEPS_TAG`` set to false it failed after 37,996 states, before
the rule of item 16. The
follower's requests with tags 2, 3 and 0 are sent, and the leader ignores
them while its own request is outstanding, so it still holds tag 1 when the
follower's next request, with tag 1, reaches it in standby.

The same run also found the second way to the kept tag, which had first been
seen by reading a trace of the two-end test. The model already dropped a
request that was still queued when the far-end request arrived, as the RTL
does, but nothing checked the outcome. Item 15 gives the trace and the rule.
The RTL follows the rule since 51e1a00, as does the reference model, whose
self-test has the case. The two-end test has a directed case for it, with
three follower requests dropped 16 clocks after the leader's grant and then a
request from standby. The bench watches the follower's controller and reports
an error when a request was not queued or a copy of it was taken, so a change
of timing makes the case fail rather than pass without its drops. It fails on the controller of 385d237 (the follower
gives up once, at clock 2417 of every seed) and passes on 51e1a00, where all
six seeds of ``make pair-link`` (400 rounds each) pass with no give-up under
random grants.

One gap remained. A request of which every copy was lost moves the tag on
too, because the follower cannot tell a lost copy from one that arrived. If
the leader's crossed request then ends it, the leader has not seen that tag
either, and three such requests in a row again bring the follower back to
the tag that the leader kept. The ``crossed_loss`` run, which is the
``crossed`` run with loss and without the give-up check, showed it (item
16). Each of
the lost requests is an LCF lost to a CRC error within one round trip of a
crossing, so we expect it to be very rare.

The rule of item 16 closes this gap: an end forgets the far end's tag when
its own request is answered. The rule is now in the message model
(``FORGET_ON_ANSWER``), in the reference model, whose self-test has the case
of item 16, and in the power-state controller of release 1.2, whose patch
against the frozen RTL is kept in ``eco/``. The model and the RTL clear the
tag in the same two places: where an acknowledge or refuse with the
request's tag ends the request, and where the far end's lane enables of 0
answer a request for standby. The rule also closes the two earlier ways to
the kept tag. With it the ``crossed`` run passes with ``TAG_ON_SEND`` or
``LEADER_KEEPS_TAG`` set to false, and each fails again at the repeat check
(after 54,606 and 51,677 states on two threads) when ``FORGET_ON_ANSWER`` is
false too. Both older rules stay, as the RTL has them.

The runs with the rule are in the table under "Sizes and runs". The table
below gives the same runs without it, from ``make -k -j2 model
MODEL_THREADS=3 MODEL_SET=FORGET_ON_ANSWER=false
MODEL_OUT=build/model_off``. Note that the state count at an error depends
on the number of threads.

.. list-table::
   :header-rows: 1

   * - run
     - constants added with the rule
     - states
     - time
     - result
   * - ``replay``, ``reset``, ``standby``, ``credit``, ``silent``
     - none
     - as with the rule
     - 44 s to 85 s
     - pass
   * - ``width``
     - ``REPEAT_CHECK``, ``ANSWERED_CHECK``
     - 4,369,410
     - 88 s
     - repeat check fails
   * - ``crossed``
     - ``REPEAT_CHECK``, ``ANSWERED_CHECK``
     - 401,513
     - 11 s
     - pass
   * - ``crossed_loss``
     - ``ANSWERED_CHECK``
     - 120,448
     - 2 s
     - repeat check fails
   * - ``crossed_data``
     - new run
     - over 14,170,000
     - 300 s
     - time limit

The ``crossed_data`` run without the rule passes on four threads with a
limit of 25 minutes (14,623,416 states, 488 s). The rule makes it three times
smaller, because a forgotten tag merges states that differ only in it.
``make -f model/model.mk model-open`` still runs ``crossed_loss`` alone.

The rule has a cost. An end that has forgotten the far end's tag takes the
next far-end request as new, whatever its tag, so a late copy of a request
that it has already answered would be handled a second time. The answered
check looks for this, and it holds in the ``width``, ``crossed``,
``crossed_loss`` and ``crossed_data`` runs. On an in-order link the cost is
nil, because of the order of events. Every copy of a far-end request leaves
the far end before the far end takes the answer to it, since that answer
ends the request and drops a queued repeat. The answering end stays busy
until its answer has been sent, so its own next request goes out behind the
answer, and the far end answers that request only after it has taken the
answer to its own. Every copy of the far-end request therefore arrives before the
answer that makes the end forget. A follower that has its own request out
when the far-end request arrives ends that request, so no answer to it
follows, and a leader ignores the far-end request and does not answer it.
The check compares a request taken as new with the last far-end request
that the end answered, since a copy of an older one would have to overtake
a newer request on the channel.

To see the check fire, ``FORGET_ON_SEND`` forgets the tag when the end's own
request goes out instead of when it is answered. With
``MODEL_SET=FORGET_ON_SEND=true`` the answered check fails in the ``width``,
``crossed``, ``crossed_loss`` and ``crossed_data`` runs after 2,736, 2,384,
5,705 and 3,451 states (two threads). In the ``crossed`` trace (33 rules)
the follower acknowledges the leader's request for standby while a repeat of
it is in flight, is granted full width and sends its request, and then
takes the repeat as a new request.

The data runs before ``crossed_data`` granted at one end only. There the
rule never acts, since only the granted end is answered and it never holds a
far-end tag. ``crossed_data`` has data
from end 0 and grants between full width and standby at both ends, so the
receiving end answers and requests while its buffer and credit returns are
in use. It is cut down to one credit, one flit in flight each way and no
loss or corruption, so it has no refresh LCFs either. Its first run found
item 17.
