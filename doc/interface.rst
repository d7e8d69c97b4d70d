Rheine-LL interface specification
=================================

This document gives what is seen at the ports and registers of the partition
``rll_link`` and of the top ``rll_top``. It is written to be verified from:
every rule that a testbench checks is here, once. The reasons behind the rules
and the derivation of sizes are in the design plan.

Cycle counts are rising edges of ``link_clk`` unless another clock is named.
"Edge *e*" is the edge at which a register captures a value, and a value
"shown at edge *e*" is on the register's output from edge *e* on.

Partition ports
---------------

Every input goes straight to a register and every output comes straight from
a register. ``rst_n`` is synchronous to ``link_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 26 8 58

   * - dir
     - port
     - width
     - function
   * - in
     - ``link_clk``
     - 1
     - link clock, 1.000 ns
   * - in
     - ``rst_n``
     - 1
     - synchronous reset, active low. It may be low for a single clock. A
       change of ``pm_grant_tgl`` counts as a grant only after the last edge
       at which ``rst_n`` is low
   * - in
     - ``fab_tx_valid``
     - 1
     - the fabric presents a flit payload
   * - in
     - ``fab_tx_payload``
     - 224
     - payload, bits 223:222 give the class
   * - out
     - ``fab_tx_ready``
     - 3
     - one bit per class 0 to 2
   * - out
     - ``fab_rx_valid``
     - 1
     - a received payload is delivered
   * - out
     - ``fab_rx_payload``
     - 224
     - the delivered payload
   * - in
     - ``fab_rx_ready``
     - 3
     - one bit per class 0 to 2
   * - out
     - ``phy_tx_valid``
     - 1
     - a beat is on the lanes
   * - out
     - ``phy_tx_data``
     - 256
     - lane *n* is bits 16n+15:16n
   * - out
     - ``phy_tx_lane_en``
     - 16
     - enabled lanes of the current width
   * - in
     - ``phy_rx_valid``
     - 1
     - the far end's ``phy_tx_valid`` after the channel
   * - in
     - ``phy_rx_data``
     - 256
     - the far end's ``phy_tx_data`` after the channel
   * - in
     - ``phy_rx_lane_en``
     - 16
     - the far end's ``phy_tx_lane_en`` after the channel
   * - in
     - ``pm_grant_tgl``
     - 1
     - a toggle grants a width change
   * - in
     - ``pm_grant_width``
     - 2
     - width of the granted change
   * - in
     - ``pm_min_width``
     - 2
     - least width that a far-end request may set
   * - out
     - ``pm_done_tgl``
     - 1
     - toggles once when a grant has been handled
   * - out
     - ``pm_width``
     - 2
     - width the link runs at
   * - out
     - ``pm_busy``
     - 1
     - a width change or initialisation is in progress
   * - out
     - ``pm_wake_req``
     - 1
     - the link is in standby and the fabric presents a flit
   * - out
     - ``pm_min_ack``
     - 2
     - least width in use for far-end width requests, which is the
       ``pm_min_width`` that the request being handled was decided with until
       the end runs at the agreed width, and otherwise ``pm_min_width``
   * - in
     - ``cfg_replay_timeout``
     - 12
     - replay timer, clocks
   * - in
     - ``cfg_nak_repeat``
     - 12
     - NAK repeat interval, clocks
   * - in
     - ``cfg_drain_timeout``
     - 12
     - local drain limit, clocks
   * - in
     - ``cfg_width_repeat``
     - 12
     - repeat interval of width requests and initialisation, clocks
   * - in
     - ``cfg_width_retries``
     - 4
     - copies of a width request sent before the end gives up
   * - in
     - ``cfg_width_leader``
     - 1
     - 1 at exactly one end of each link, whose request wins when requests cross
   * - out
     - ``ev_tx_data``
     - 1
     - a data flit was sent for the first time
   * - out
     - ``ev_tx_replay``
     - 1
     - a data flit was sent again by a replay
   * - out
     - ``ev_tx_lcf``
     - 1
     - an LCF was sent
   * - out
     - ``ev_rx_data``
     - 1
     - a data flit was accepted in order
   * - out
     - ``ev_rx_crc_error``
     - 1
     - a flit failed the CRC check, also a flit that is ignored
   * - out
     - ``ev_nak_sent``
     - 1
     - an LCF carrying a NAK was sent
   * - out
     - ``ev_replay_timeout``
     - 1
     - the replay timer expired
   * - out
     - ``ev_width_change``
     - 1
     - the transmit width changed
   * - out
     - ``ev_link_init``
     - 1
     - a far-end initialisation was taken while running
   * - out
     - ``ev_dropped``
     - 7
     - number of unacknowledged flits dropped, nonzero for one clock
   * - out
     - ``ev_width_fail``
     - 1
     - a width request went unanswered and the end reinitialises
   * - in
     - ``scan_en``
     - 1
     - scan shift enable
   * - in
     - ``test_mode``
     - 1
     - holds synchronized resets inactive in shift
   * - in
     - ``scan_in``
     - 8
     - scan chain inputs
   * - out
     - ``scan_out``
     - 8
     - scan chain outputs (low in the RTL, stitched in the layout)

The ``ev_*`` outputs are strobes of one clock. Each counts one event, except
``ev_dropped``, whose value is added to its counter. The ``cfg_*`` inputs are
static while traffic runs. Values below the minimum in the table of
`Settings`_ give undefined rates but never lose or reorder flits.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - width
     - lanes
     - ``phy_tx_lane_en``
     - beats per flit
   * - 3
     - full
     - 16
     - ``16'hFFFF``
     - 1
   * - 2
     - half
     - 8
     - ``16'h00FF``
     - 2
   * - 1
     - quarter
     - 4
     - ``16'h000F``
     - 4
   * - 0
     - standby
     - 0
     - ``16'h0000``
     - none

Beat *b* of a flit at a width of *n* lanes carries flit bits
``16n(b+1)-1 : 16n·b`` on lanes 0 to *n*-1. Lanes that are not enabled are
driven low. ``phy_tx_lane_en`` always shows the current transmit width, also
while ``phy_tx_valid`` is low, and changes only between flits. After reset it
is ``16'hFFFF``.

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:240
     - CRC-16 over bits 239:0
   * - 239:232
     - ack: sequence number of the last data flit received in order with a good
       CRC (255 after initialisation)
   * - 231:224
     - seq: the flit's sequence number; in an LCF the next sequence number to
       be sent
   * - 223:222
     - class: 0 to 2 for data, 3 for a link control flit (LCF)
   * - 221:0
     - payload of a data flit, or the LCF fields below

The CRC is CRC-16/IBM-3740: polynomial ``0x1021``
(x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1), initial value ``0xFFFF``, no
reflection and no final XOR. The 240 bits are taken from bit 239 down to bit 0.
For the nine ASCII bytes "123456789" this CRC is ``0x29B1``.

LCF fields
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 221:42
     - reserved
     - sent as 0, ignored on receipt
   * - 41:40
     - width tag
     - the request's tag, returned in its answer. An end numbers its requests
       1, 2, 3, 0, 1 and so on from reset, counting only requests of which a
       copy was sent. The numbering restarts only with ``rst_n``. An
       initialisation clears only the tag kept of the far end's last request
   * - 39:38
     - init
     - 0 none, 1 request, 2 answer, 3 ignored
   * - 37:36
     - width value
     - width code
   * - 35:33
     - width message
     - 0 none, 1 request, 2 acknowledge, 3 refuse, 4 to 7 ignored
   * - 32
     - NAK
     - 1: the receiver asks for a replay
   * - 31:24
     - NAK sequence
     - the sequence number that the receiver expects
   * - 23:16
     - credit count, class 2
     - cumulative returns modulo 256
   * - 15:8
     - credit count, class 1
     - cumulative returns modulo 256
   * - 7:0
     - credit count, class 0
     - cumulative returns modulo 256

Every LCF other than an initialisation LCF carries the current credit counts
and ack, and can carry a NAK and a width message together. An LCF with an init
request or answer carries no NAK or width message. Its receiver ignores all its
other fields, and sending it does not count as reporting credit returns or the
ack.

Fabric transmit port
--------------------

A flit of class *c* is taken at an edge where ``fab_tx_valid`` and
``fab_tx_ready[c]`` are both high and payload bits 223:222 equal *c*. The
fabric may change or withdraw a flit that has not been taken. A payload of
class 3 is never taken: ready has no bit for it, and the link ignores it.

``fab_tx_ready[c]`` is low:

- in reset, after an unanswered width request, and until initialisation with
  the far end has finished,
- while a width change drains, waits for its answer or switches, and in
  standby,
- from the decode of a NAK or a replay timeout until the replay has caught up
  with the newest sequence number,
- when class *c* would have no credit left for a flit taken at the next edge.

Otherwise it is high, except that the transmitter may also hold it low while
flits wait to be sent for the first time (it does so at half and quarter width,
so that the fabric sees the lane rate).

The bits are registered, so they fall one edge after the link stops taking
flits, and the fabric can still hand over a flit at that edge. That edge is at
most 3 edges after the partition's input register captures a toggle of
``pm_grant_tgl``, and at most 4 edges after the PHY input register captures a
far-end init request or width request. The link treats that flit like any
other it has taken: a drain waits for its acknowledge, and a far-end reset
drops it and counts it in ``ev_dropped``.

The bit shown at edge *e* counts every flit taken up to edge *e*-1. The link
learns of a flit taken at edge *e* only a clock later, so the bits shown at
edge *e*-1 stand in for it. Class *c* counts one more flit if its own bit was
high, or if the bit of another class was high while the pool still held a
credit for that class. A class with one credit left therefore shows ready at
most at every other edge, and a fabric that picks its class from the bits of
the edge before can miss that credit. For example, with the pool empty, no
credit left in class 0 and one reserve credit in classes 1 and 2,
``fab_tx_ready`` shows 3'b010 and 3'b100 at alternate edges while the fabric
offers nothing.

Credits
~~~~~~~

The far end's receive buffer holds 64 flits. The transmitter keeps a shared
pool of 52 credits and a reserve of 4 for each class. A class-*c* flit takes a
pool credit if one is free, else one of class *c*'s reserve. A returned
class-*c* credit refills class *c*'s reserve up to 4 first, then the pool. The
transmitter reads returns from the cumulative counts of each good LCF: the
difference, modulo 256, from the last count seen for that class. A return
counts toward ``fab_tx_ready`` from 2 to 7 clocks after the PHY input register
captures the LCF's last beat, so the split between pool and reserves depends
on the order of takes and returns, and a testbench checks bounds that hold for
every order. The sum of
the pool, the reserves and the credits held by flits not yet returned is always
64.

Fabric receive port
-------------------

``fab_rx_ready[c]`` high at edge *e* allows the link to deliver one class-*c*
flit at edge *e*+3 (``fab_rx_valid`` high with the payload). The fabric must
take every delivery. If the receive buffer holds no class-*c* flit that is not
already being delivered, nothing is delivered for that ready. When several
classes are ready at one edge, at most one flit is delivered for that edge, and
the class is chosen in round-robin order (0, 1, 2) starting after the class
picked last (for a ready at edge *e* the pick is made at *e* + 1), and with
class 0 after reset. Flits of one class are delivered in the order received.

A delivered flit returns one credit of its class: the receiver adds it to its
cumulative count for the class when the flit is delivered.

PHY ports and the link protocol
-------------------------------

The link layer runs the same protocol at both ends. The channel between
``phy_tx_*`` of one end and ``phy_rx_*`` of the other delays every signal by
the same number of clocks, L, and keeps their order. The specification fixes L
at 8 clocks.

Transmitter
~~~~~~~~~~~

- A taken data flit gets the next sequence number (modulo 256), starting at 0
  after initialisation, and is kept in the replay buffer until acknowledged.
- The transmitter sends data flits in sequence order. Ack and CRC are added
  when a flit is sent, so a replayed flit carries the ack that is current when
  it is sent again.
- An idle transmitter sends nothing but a refresh LCF: ``phy_tx_valid`` is low
  between flits unless a flit follows at once. A running end sends an LCF at
  least every ``cfg_width_repeat`` clocks, so that the counts and ack of a lost
  last LCF are sent again and no credit is stranded.
- An LCF is sent, ahead of any data flit, when a NAK, a width message or an
  initialisation message is pending; when 16 or more credit returns, counted
  over all classes, have not been reported; or when credit returns or a new ack value have waited 32 flit
  slots without being reported. A flit slot is 1, 2 or 4 clocks at full, half
  or quarter width.
- A good flit with an ack *a* retires every unacknowledged flit up to and
  including *a*. An ack that lies outside the window of flits sent is ignored.
- The seq field of an LCF is the send pointer when the LCF is issued.
- A NAK with sequence number *s* acknowledges up to *s*-1 and makes the
  transmitter send again from *s*: go-back-N. A NAK for the next number not yet
  sent lies inside the window. A replay skips flits that an
  ack received during the replay has retired. A flit that the replay had
  already read is still sent. From 8 clocks after the PHY input register
  captures an ack, no flit that it retired starts on the lanes, at every
  width. A NAK outside the window is
  ignored. Every NAK is honoured, also one that arrives during a replay.
- The replay timer runs while any flit that has been sent is unacknowledged.
  It restarts whenever the oldest unacknowledged flit changes and whenever a
  NAK inside the window is taken, also a NAK for the oldest unacknowledged
  flit, which retires nothing. When it reaches ``cfg_replay_timeout`` clocks,
  the transmitter sends again from the oldest unacknowledged flit
  (``ev_replay_timeout``). It also restarts when it expires, so the replay
  repeats while no ack comes.
- A NAK flushes the transmit staging at the next flit boundary. A flit already
  on the lanes is finished first.

Receiver
~~~~~~~~

A receiver assembles 1, 2 or 4 beats into a flit, following
``phy_rx_lane_en`` of the flit's first beat. A beat arrives with
``phy_rx_valid``. A partly assembled flit is discarded if ``phy_rx_valid``
falls or the lane enables change before its last beat. The receive staging is
the assembly register alone, because the check takes one flit each clock and
never stalls.

For each assembled flit:

1. A bad CRC drops the flit (``ev_rx_crc_error``). If no NAK is outstanding,
   the receiver sends a NAK with the expected sequence number.
2. A good flit's ack field is used by the transmitter, as above.
3. A data flit whose seq equals the expected sequence number is written to the
   receive buffer, and the expected number advances (``ev_rx_data``). This
   ends an outstanding NAK. So does an LCF whose seq equals the expected
   number.
4. A data flit up to 128 behind the expected number is a duplicate and is
   dropped without a NAK. Any other data flit is ahead: it is dropped, and if
   no NAK is outstanding the receiver sends one.
5. An LCF's credit counts, NAK, width and initialisation messages are taken.
   An LCF whose seq field is ahead of the expected number shows lost data
   flits, and starts a NAK as in step 4.
6. While a NAK is outstanding it is sent again every ``cfg_nak_repeat``
   clocks. Other LCFs sent in between carry no NAK.

An accepted data flit is written to the receive buffer three edges after the
PHY input register captures its last beat, and can be delivered from then on.

During initialisation only initialisation messages are taken. Data flits are
dropped without a NAK, and a bad CRC starts no NAK.

Initialisation and one-sided reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` the partition runs at full width and holds ``fab_tx_ready``
low. For the first ``cfg_width_repeat`` clocks it sends nothing and ignores
every flit, so that an init answer to a request sent before the reset, still
on its way, is not taken for the answer to a new request. The least setting
of 128 clocks is well above twice L plus the far end's answer time. Then it
sends an LCF with init request every ``cfg_width_repeat`` clocks. Each
interval runs from the clock at which the transmit select takes the request
before it, so init requests leave the lanes ``cfg_width_repeat`` + 5 clocks
apart, or up to ``cfg_width_repeat`` + 9 when an init answer takes the slot
first. It leaves initialisation when it receives an init answer, and then
sends a plain LCF. Its fabric transmit port opens once it has received a flit
without an init message, and when that first happens it sends one more plain
LCF, so that the far end's port opens too. A flit taken at the edge at which
``rst_n`` falls, or at the next one, is lost with the reset, since ``rst_n``
and ``fab_tx_ready`` are both registered.

An end that receives an init request answers it with an LCF carrying init
answer. If the end is running and has received a flit without an init
message since its last answer, it first takes the request as a reset of the
far end:

1. it holds its fabric transmit port off, drops every flit without an init
   message and every width message that it has not sent yet, and waits until
   its receive buffer and its transmit pipeline are empty (the fabric keeps
   receiving),
2. it drops every unacknowledged flit, also a flit taken while
   ``fab_tx_ready`` still showed after the request arrived (``ev_dropped``
   gives the number, with ``ev_link_init``),
3. it clears its sequence numbers (next 0, expected 0, ack 255), its credits
   (pool 52, reserves 4) and the credit counts in both directions,
4. it switches to full width and sends the answer.

A repeated init request that arrives before any flit without an init message
is answered again and changes nothing else. An init answer received while
running is ignored. After a far-end reset the running end, too, opens its
fabric transmit port only once it has received a flit without an init message.
A reset or an initialisation clears the tag memory of width messages.

A reset at one end therefore loses, at that end, the contents of its replay
buffer, receive buffer and staging, and at the other end the flits that it
had taken and that were not acknowledged. No flit is delivered twice. The running end still
delivers the flits in its receive buffer while it handles the far reset, and
every flit that it takes into the buffer after its answer was sent after the
reset. An init answer that arrives while an end handles a far reset is
ignored.

Width changes
~~~~~~~~~~~~~

Width is one setting for both directions of a link.

A grant (a toggle of ``pm_grant_tgl`` with ``pm_grant_width`` = *W*):

1. If *W* is the current width, the grant is done at once.
2. The end drains: it holds ``fab_tx_ready`` low and waits until every flit it
   has taken is acknowledged. A drain that takes more than ``cfg_drain_timeout``
   clocks abandons the grant. The timeout acts only while the drain is still
   running. The requester does not wait for its own credit
   returns to be reported, because under two-way traffic the far end keeps
   sending until the request arrives; the request LCF carries the counts. A
   grant from standby starts without a drain.
3. It sends a width request for *W* with a new tag (the last tag plus 1,
   modulo 4), and repeats it with the same tag every ``cfg_width_repeat``
   clocks until an answer with that tag arrives, or it gives up as described
   in `Unanswered width requests`_. Each repeat interval runs from the clock
   at which the transmit select takes the copy before it. An answer that the
   end sends meanwhile, to a repeat of a far-end request, does not start it
   again. Copies therefore leave the lanes ``cfg_width_repeat`` + 3 to
   ``cfg_width_repeat`` + 6 clocks apart at every width, and a copy that falls
   due while such an answer waits for its slot leaves after that answer. Answers with another tag are
   ignored, so a late answer to an old request never ends a new one. An
   answer also drops every width message that has not been sent yet, which is
   a repeat of the request or a repeated answer to an older far-end request.
   A request that ends before its first copy is sent gives its tag back, and
   the next request takes the same tag again. This happens when a crossed
   request, a far-end reset or a lane change ends it, and the far end never
   saw the tag.
4. On an acknowledge with width *A* it switches its transmitter to *A* at the
   next flit boundary. On a refuse it keeps its width. Whatever the answer,
   the end forgets the tag of the far-end request it answered last, so the
   next far-end request is taken as new. A request for standby
   also takes a change of ``phy_rx_lane_en`` to 0 as an acknowledge of
   standby, because a far end in standby sends no answer. No other lane
   change answers a request, since it can come from the far end's own request
   or from an older switch.
5. It ends the grant: it resumes, ``pm_width`` shows the width, and
   ``pm_done_tgl`` toggles.

A far-end request for *W* makes the end a responder. The agreed width *A* is
the wider of *W* and the least width that ``pm_min_ack`` shows when the request
is taken.

1. If *A* is the current width, the end acknowledges *A* at once.
2. Otherwise it drains: it waits until every flit it has taken is
   acknowledged and every credit return has been reported. It refuses when the drain times out,
   and when *A* is standby while its receive buffer holds flits.
3. It sends the acknowledge at its old width, then switches its transmitter to
   *A*.

A responder keeps the tag of the last request it answered until an answer
to a request of its own is taken. A request with the kept tag is a repeat. It gets an acknowledge of the width the end holds,
counting a switch that is still pending, and nothing else changes. A requester
whose refusal was lost therefore takes an acknowledge of the width it already
has, which ends its grant as the refusal would have. A requester in standby whose request is refused keeps the
width it switched to for sending the request.

An end in standby answers a request whose agreed width is not standby: it
switches first and sends the acknowledge at that width. An end switching to
standby answers no request, and in standby a request whose agreed width is
standby gets no answer, because its lane enables of 0 are the answer. A repeat
of the request that took it to standby is therefore ignored there.

A responder that is draining for a grant of its own when the request arrives
gives up its grant (``pm_done_tgl`` toggles with the width reached) and answers
as a responder.

Requests that cross are settled by a fixed priority. ``cfg_width_leader`` is 1
at exactly one end of each link, the leader, and 0 at the other, the follower.
An end's own request is outstanding from the end of its drain (or the start of
a grant from standby) until its answer is taken.

- While its own request is outstanding, the leader ignores every far-end width
  request. It sends no answer, and its tag memory takes the ignored request's
  tag, so that a later request of the follower, whose two-bit tag may wrap,
  is never taken for a repeat of an older one.
- While its own request is outstanding, the follower answers a far-end request
  whose tag is the one it answered last as a repeat, and its own request stays
  outstanding. A request with any other tag ends the follower's own request. It
  drops a copy that has not been sent yet, ends the grant (``pm_done_tgl``
  toggles with the width it holds) and handles the far-end request as a
  responder. If no copy had been sent, the tag goes back as in step 3 above.

Because the channel keeps order, every copy of the follower's request reaches
the leader before the follower's answer, so the leader sees all of them while
its own request is still outstanding and none after it. For example, both ends
wake from standby at once, the leader toward full width and the follower toward
half. Each switches its lanes and sends its request. The leader ignores the
follower's request and its lane change. The follower takes the leader's
request, ends its grant at half, acknowledges full at half width and then
switches, so both ends run at full width. With the roles swapped both run at
half, and the coordinator that asked for full can grant it again.

Without loss the leader thus sees every tag that the follower sends, and
the tag that the leader keeps is always the follower's last one. If the
follower's tag also moved on for requests that were never sent, three of them
in a row would bring the next request back to the tag that the leader kept,
and a leader in standby would take it for a repeat and stay silent until the
follower gives up.

Under loss the leader can miss a follower's tag. A follower request of which
every copy is lost still moves the follower's tag on, since the follower
cannot tell a lost copy from one that arrived, and when the leader's crossed
request ends it the leader never saw that tag. This is why an end forgets
the far end's tag once its own request is answered (step 4 above): after a
crossing the leader takes the follower's next request as new, whatever its
tag. Release 1.1 kept the tag, and three such lost requests in a row could
bring the follower back to the kept tag (design review R21). Forgetting the
tag has one cost. A copy of a far-end request that the end had already
answered, arriving after its own answer, would be taken as new. On a link
that keeps order such a copy cannot arrive then, since it was sent before
the far end's answer to the end's own request (Protocol model check, section
"Found by the two-end test").

A request from standby is sent at the requested width. The far end's receiver
wakes when it sees lane enables, so the first copies can be lost. The request
is repeated until answered.

``pm_busy`` is high from the start of an initialisation, a far-end reset, a
grant or a responder's drain until the end runs again at its new width.

An end that asks for standby with flits in its own receive buffer is not
refused for that. Its receive egress keeps delivering in standby.
``pm_wake_req`` is high while the width is standby and ``fab_tx_valid`` is
high.

Unanswered width requests
~~~~~~~~~~~~~~~~~~~~~~~~~

A far end that has stopped, for example in a long reset or behind a broken
channel, never answers. A requester therefore counts the copies of its request
that it has sent. When ``cfg_width_retries`` copies have gone out and one more
``cfg_width_repeat`` interval has passed without an answer with the request's
tag, or a lane change taken as one, the end gives up:

1. it strobes ``ev_width_fail`` and ends the grant, so ``pm_done_tgl`` toggles
   and ``pm_width`` shows the width it holds,
2. it holds its fabric transmit port off, ignores every received flit and waits
   until its transmit pipeline and its receive buffer are empty (the fabric
   keeps receiving),
3. it clears its sequence numbers, its credits and the credit counts in both
   directions, as for a far-end reset, and drops every unacknowledged flit
   (``ev_dropped`` gives the number),
4. it switches to full width and initialises exactly as after ``rst_n``. It
   sends nothing for ``cfg_width_repeat`` clocks and then an init request
   every ``cfg_width_repeat`` clocks.

A grant from standby gives up in the same way. ``pm_busy`` stays high from the
give-up until the end runs again, and ``ev_link_init`` is not strobed, since
the far end did not reset. A far end that is still running takes the init
request as a reset of this end. The end gives up, with ``ev_width_fail``,
``cfg_width_repeat`` clocks after the first beat of its last copy left the
lanes, at every width. With the reset values and nothing else to send, that
is 7 × 259 + 256 = 2069 clocks after its first copy.

Standby
~~~~~~~

In standby the transmitter sends nothing and ``phy_tx_lane_en`` is 0. The
receive egress keeps delivering while the receive buffer holds flits. Credit
returns of flits delivered in standby are reported after the next wake.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - unit
     - reset value at the top
     - least value
   * - ``cfg_replay_timeout``
     - clocks
     - 1024
     - 256
   * - ``cfg_nak_repeat``
     - clocks
     - 256
     - 128
   * - ``cfg_drain_timeout``
     - clocks
     - 2048
     - 256
   * - ``cfg_width_repeat``
     - clocks
     - 256
     - 128
   * - ``cfg_width_retries``
     - copies
     - 8
     - 2

``pm_min_width`` is registered like the settings. A far-end width request is
decided with the registered value of the clock at which the request is taken.
From the next edge ``pm_min_ack`` shows that value and holds it until the end
runs at the agreed width, or keeps its width after a refuse. Otherwise
``pm_min_ack`` shows the registered ``pm_min_width`` one edge later.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - to
     - bound
   * - ``tx_latency_clocks``
     - the edge at which a flit is taken at the fabric port
     - the edge at which ``phy_tx_valid`` shows its first beat
     - 5, at most 6, at full width without contention
   * - ``nak_replay_clocks``
     - the edge at which the PHY input register captures the last beat of a
       flit that carries a NAK
     - the edge at which ``phy_tx_valid`` shows the first beat of the first
       replayed flit
     - 7, at most 8, at every width with the transmitter otherwise idle, and
       at full width under traffic

A flit that is taken while an LCF, a refresh LCF among them, holds the next
slot meets contention, and its latency is outside the bound. Under traffic at
half and quarter width the flit already on the lanes is
finished first, which adds up to 1 or 3 clocks (at most 9 and 11). The
channel delay L is outside both figures.

Simultaneous events on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - events in one cycle
     - outcome
   * - a fabric take and the decode of a NAK
     - the flit is taken, numbered and kept; the replay sends it in order
   * - a fabric take of the last credit of a class and a credit return that
       first count at the same edge
     - the return is counted first; ready may stay high
   * - a grant during a replay
     - the drain waits until the replay is acknowledged
   * - width requests from both ends
     - the leader's request goes ahead, and the follower ends its grant and
       answers it
   * - a grant and a far-end request
     - the end answers the far end and gives up its grant
   * - a grant that arrives while the end answers a far-end request
     - the grant waits and is carried out after the answer
   * - a grant that arrives while the end handles a far-end reset
     - the grant is carried out after the init answer
   * - a far-end init request and a grant
     - initialisation first; the grant ends with full width
   * - a NAK and a replay timeout
     - the NAK's sequence number wins
   * - an answer whose last beat the PHY input register captures at least 3
       clocks before the edge at which ``ev_width_fail`` would show
     - the answer is taken, and the end does not give up
   * - a far-end width request and a change of ``pm_min_width``
     - the request is decided with the minimum that ``pm_min_ack`` shows
       from the next edge

Top ports
---------

The top's ``fab<k>_*`` and ``phy<k>_*`` ports are the ports of partition
``u_link<k>`` through a port buffer, with the prefix ``fab<k>_`` or ``phy<k>_``
in place of ``fab_`` or ``phy_``. Link 0 is at the west.

.. list-table::
   :header-rows: 1

   * - dir
     - port
     - width
     - function
   * - in
     - ``link_clk``
     - 1
     - link clock, 1.000 ns
   * - in
     - ``fab_clk``
     - 1
     - fabric clock, 2.000 ns, asynchronous to ``link_clk``
   * - in
     - ``link_rst_n``
     - 1
     - reset of the link domain, asynchronous assertion, active low
   * - in
     - ``fab_rst_n``
     - 1
     - reset of the fabric domain, asynchronous assertion, active low
   * - in
     - ``link_leader``
     - 6
     - static strap, bit k to ``cfg_width_leader`` of ``u_link<k>``, asynchronous
   * - in
     - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - 1
     - AHB-Lite slave select, write, ready in
   * - in
     - ``ahb_haddr``
     - 12
     - byte address
   * - in
     - ``ahb_htrans``
     - 2
     - transfer type
   * - in
     - ``ahb_hsize``
     - 3
     - transfer size
   * - in
     - ``ahb_hwdata``
     - 32
     - write data
   * - out
     - ``ahb_hrdata``
     - 32
     - read data
   * - out
     - ``ahb_hreadyout``, ``ahb_hresp``
     - 1
     - ready out, response (1 = ERROR)
   * - in
     - ``scan_en``, ``test_mode``
     - 1
     - scan shift enable, test mode
   * - in
     - ``scan_in``
     - 53
     - chain 8k+j is chain j of ``u_link<k>``, 48 to 51 the top's ``link_clk``
       chains, 52 the top's ``fab_clk`` chain
   * - out
     - ``scan_out``
     - 53
     - as ``scan_in``

Partition connections at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n``, ``pm_grant_tgl``, ``pm_grant_width``, ``pm_min_width`` and the
``cfg_*`` settings pass through two register stages from the top's logic to
every partition, and ``pm_done_tgl``, ``pm_width``, ``pm_busy``,
``pm_wake_req``, ``pm_min_ack`` and ``ev_*`` through two stages back. Every
link has the same stages, so all six see a setting and leave reset at the same
edge.

Every ``cfg_*`` setting but one comes from a register and is the same for all
six links. ``cfg_width_leader`` of link k is bit k of ``link_leader``, taken
through a two-flop synchronizer into ``link_clk`` and then through the same
two stages. The system ties the strap to opposite values at the two sockets of
a link. It must not change while the link runs.

Resets
~~~~~~

Each reset is synchronized to its own clock, with asynchronous assertion and
synchronous release. ``test_mode`` holds both synchronized resets inactive.

- ``link_rst_n`` alone resets the six links, the predictors, the coordinator,
  the counters, the link-domain registers and the link side of the register
  crossing. Every link initialises again with its far end. While the link
  domain is in reset, and until the link side has seen the crossing's request
  low, an AHB access to a link-domain register completes with ERROR. The
  fabric-domain registers still answer. No fabric port takes a flit while its
  link is in reset.
- ``fab_rst_n`` alone resets the AHB port and the fabric side of the register
  crossing. The links, registers and counters keep running and keep their
  values. After the release, the fabric side waits 8 ``fab_clk`` cycles and
  then until it has seen the crossing's acknowledge low before it starts an
  access, and holds ``ahb_hreadyout`` low meanwhile.

A fabric reset clears the crossing's request but never its address, direction
and write data. A request that the reset cuts off may already be in the link
side's synchronizer, and the link side then runs the access with the values
that the request was raised with. The fabric side keeps them until its next
access starts, and the wait after the release covers the synchronizer, the
access and the return of its acknowledge (about 10 ``link_clk`` cycles), so no
new request can meet the old one. A link-domain write that was cut off by a
fabric reset therefore either takes effect whole or not at all, and no other
link-domain register changes.

The link side of the crossing reports itself ready 8 ``link_clk`` cycles after
the link domain leaves reset and once it has seen the request low, so the
fabric side sees even the shortest link reset. ``RESET_STATUS[0]`` is 1 while
the link side is not ready. The partitions leave reset when their ``rst_n``
rises, two stages after the synchronized reset. A ``link_rst_n`` pulse that
spans no ``link_clk`` edge still holds the synchronized reset and every
partition's ``rst_n`` low for two edges. While a partition's ``rst_n`` is low
its ``pm_grant_tgl`` is 0, the coordinator's reset value, so no link reset
leaves a grant outstanding. The top's own link-domain logic
leaves reset 4 clocks later, so that events still in the return stages from
before the reset are not counted.

AHB-Lite register port
----------------------

The port is an AHB-Lite slave in the ``fab_clk`` domain. A transfer starts in
an address phase with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high.
Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses are
supported. Any other size or alignment gets a two-cycle ERROR response and
changes nothing. An address that no register has reads 0 and ignores writes,
with an OKAY response, also while the link domain is in reset. Every transfer
has at least one wait state, and ``ahb_hrdata``, ``ahb_hreadyout`` and
``ahb_hresp`` come from registers. A link-domain register access holds
``ahb_hreadyout`` low while the request crosses to the link domain and its
acknowledge returns. After a fabric reset ``ahb_hreadyout`` stays low until
the recovery ends, and an address phase is taken only when ``ahb_hready`` is
high, as AHB-Lite requires. Reserved register bits read 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 8 58

   * - offset
     - name
     - domain
     - access
     - fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - ``0x524C4C01``
   * - 0x004
     - ``RESET_STATUS``
     - fabric
     - RO, W1C
     - [0] link side of the crossing not ready (live); [1] a link-domain
       reset was seen since this bit was last cleared (write 1 to clear; a set
       in the same cycle wins); reset value 2'b00. The value of [1] after
       power-up depends on the order of the two releases, so software clears
       it before use
   * - 0x040
     - ``CTRL``
     - link
     - RW
     - [0] predictors may change widths (reset 0); [1] predictors may choose
       standby (reset 0)
   * - 0x044
     - ``FLOOR``
     - link
     - RW
     - [6:0] least sum of active lanes over the six links, 0 to 96 (reset 0)
   * - 0x048
     - ``PRED_WINDOW``
     - link
     - RW
     - [2:0] window of 256·2\ :sup:`v` clocks (reset 2, 1024 clocks)
   * - 0x04C
     - ``PRED_THRESH``
     - link
     - RW
     - [7:0] high and [15:8] low threshold, in 256ths (reset 0xC0 and 0x40)
   * - 0x050
     - ``REPLAY_TIMEOUT``
     - link
     - RW
     - [11:0] ``cfg_replay_timeout`` (reset 1024)
   * - 0x054
     - ``NAK_REPEAT``
     - link
     - RW
     - [11:0] ``cfg_nak_repeat`` (reset 256)
   * - 0x058
     - ``DRAIN_TIMEOUT``
     - link
     - RW
     - [11:0] ``cfg_drain_timeout`` (reset 2048)
   * - 0x05C
     - ``WIDTH_REPEAT``
     - link
     - RW
     - [11:0] ``cfg_width_repeat`` (reset 256)
   * - 0x060
     - ``WIDTH_RETRIES``
     - link
     - RW
     - [3:0] ``cfg_width_retries`` (reset 8)
   * - 0x080 + 4k
     - ``LINK_STATUS`` k
     - link
     - RO, W1C
     - [1:0] ``pm_width``; [2] ``pm_busy``; [3] ``pm_wake_req``; [5:4] minimum
       width given to the link; [7:6] width wanted by the predictor; [8] a
       width request of the link went unanswered (``ev_width_fail``) since this
       bit was last cleared (write 1 to clear; a set in the same cycle wins);
       [10:9] ``pm_min_ack``; k = 0 to 5
   * - 0x0A0 + 4k
     - ``WIDTH_REQ`` k
     - link
     - RW
     - [1:0] width (reset 3); [2] pending. A write stores both fields:
       writing 1 to [2] asks for that width, and writing 0 withdraws a request
       not yet granted. The bit reads 1 until the coordinator grants the
       request, also one for the current width.
   * - 0x0C0
     - ``SOCKET_STATUS``
     - link
     - RO
     - [6:0] sum of active lanes; [8] a grant is outstanding
   * - 0x100 + 0x40k + 4i
     - ``COUNT`` k, i
     - link
     - RW
     - 32-bit event counter i of link k; a write of any value clears it

The counters of each link, i = 0 to 9, count ``ev_tx_data``, ``ev_tx_replay``,
``ev_tx_lcf``, ``ev_rx_data``, ``ev_rx_crc_error``, ``ev_nak_sent``,
``ev_replay_timeout``, ``ev_width_change``, ``ev_link_init``, and the sum of
``ev_dropped``. They wrap at 2\ :sup:`32`.
``ev_width_fail`` has no counter and sets ``LINK_STATUS`` k [8] only.

Predictors and coordinator
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each predictor counts, over each window, the data flits sent
(``ev_tx_data`` or ``ev_tx_replay``) and received (``ev_rx_data``) by its
link, and takes the larger count as the load. The capacity of a window at
full, half and quarter width is the window, a half and a quarter of it. At the
end of each window, at current width *w*:

- above the high threshold of *w*'s capacity, and *w* below full: want *w* + 1;
- below the low threshold of the next narrower width's capacity, and *w* half
  or full: want *w* - 1;
- no load at quarter width, with standby allowed in ``CTRL``: want standby;
- otherwise want *w*.

The thresholds are strict comparisons. When the first two rules both hold,
the first applies. A window's result holds only while the link runs at the
width it had when the window ended. After a change of width, such as a wake, a
far-end request, a granted ``WIDTH_REQ`` or a give-up, the wanted width reads
the new width until the next window ends, so after a wake it reads full. A
link in standby stays there until a wake, and its wanted width reads standby
meanwhile. The wanted width is full after reset. Windows follow a free-running
count, so a shorter window written in mid-window ends within its own length,
and a window in which the width changed counts all its flits.

The coordinator's target for link k is a pending ``WIDTH_REQ`` k, else the
predictor's width when ``CTRL[0]`` is set, else none. It grants one change at a
time and waits for its ``pm_done_tgl`` before the next. It grants:

1. a wake (full width) to the lowest-numbered link with ``pm_wake_req``, first;
2. otherwise a change to a target, in round-robin order from the link after
   the last grant, to a link that is not busy, never below the link's minimum
   width and never a narrowing that would take the sum of active lanes below
   ``FLOOR``. A request that the floor forbids stays pending.

A wake needs the link not busy and leaves ``WIDTH_REQ`` as it is. The
round-robin pointer moves on every grant, wakes included. ``FLOOR`` is stored as
written, and a value above 96 forbids every narrowing. Because grants also keep
to the minimum widths, a link whose lower-numbered links' lanes add up to less
than the floor is not narrowed while the floor stands.

A link whose own width request goes unanswered gives up (``ev_width_fail``).
Its ``pm_done_tgl`` toggles with the width it holds, which ends the grant, and
it then initialises again at full width with ``pm_busy`` high. The coordinator
takes every link's lanes from ``pm_width`` as reported, so the lane sum and the
minimums also follow a width that it did not grant, such as this return to full
width. The give-up sets ``LINK_STATUS`` k [8]. The grant is not repeated, and
if it came from ``WIDTH_REQ`` k, that request is no longer pending. The next
grant follows the usual order, so a link in standby with ``pm_wake_req`` high is
woken first.

Each link's minimum width is its own width if the sum of the lanes of the
lower-numbered links is below ``FLOOR``, else standby. So the minimums add up
to at least the floor whenever the widths do. The minimums are held while a
grant is outstanding or a link is busy, which includes a link that keeps
initialising against a silent far end.

A link may be handling a far-end request that it decided under its old
minimum, so a raised minimum protects the floor only once the link's
``pm_min_ack`` shows it. The coordinator therefore changes the minimums in two
steps. It first raises every minimum that goes up and leaves the others as they
are. It lowers a minimum only when no raise is pending and every link's
``pm_min_ack`` is at least the minimum given to that link. A narrowing grant
waits likewise until no raise is pending and every link's ``pm_min_ack`` and
``pm_width`` are at least its minimum. For 15 clocks after each change of the
minimums, the round trip through the stages and the partition, the coordinator
neither changes them again nor grants a narrowing.

For example, take ``FLOOR`` = 16 with link 0 in standby, link 1 at quarter and
link 2 at full width, so that the minimums are standby, quarter and full. Link
0 is woken to full width, and the minimums worked out from the new widths are
full, standby and standby. Before the raised minimum reaches link 0, its far
end asks for standby, and link 0 agrees under its old minimum of standby. Had
link 2's minimum been lowered at the same time, link 2 could have followed its
own far end to standby too, leaving the socket with 4 lanes. Instead link 0's
minimum is raised alone. Link 0's ``pm_min_ack`` stays at standby until the
link reaches standby, and the minimums worked out then are standby, quarter
and full, as before, so link 2 keeps its minimum.

Simultaneous register events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - events in one cycle
     - outcome
   * - a counter increment and a clear by write
     - the counter takes the increment (the old count is cleared, the event is
       counted)
   * - an ``ev_width_fail`` and a write of 1 to ``LINK_STATUS`` k [8]
     - the bit stays set
   * - an AHB write to ``WIDTH_REQ`` k and the coordinator granting it
     - the write wins: the new request stays pending
   * - an AHB access and a ``link_rst_n`` assertion
     - the access completes with ERROR and changes nothing, or completes
       normally if the link side had already acknowledged it
   * - two AHB accesses back to back
     - in order; the second waits for the first's acknowledge to fall
