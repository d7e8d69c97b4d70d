Design review
=============

The plan was reviewed before any design work against the requirements alone.
Each finding below is a fault shown with a failing case. The table gives the
fix that went into the plan and the test or run that covers it. Bench runs are
named by their plusargs (``test=NAME``) in the partition bench (tb/link) or the
top bench (tb/top).

A second review gave R15 to R20. Where the specification already had a rule
for the case, the fix column names it and the test shows whether the RTL
follows it.

R21 was found by the two-end test of two partitions (described under "The
project's own checks", section "Two-end test"). R22 to R26 came from the
review of the top's clock rebuild for release 1.1, and R27 to R31 from the
review of release 1.2, the functional ECO that closes R21. R32 was found by
a probe of the protocol model's item 17 during that work. R33 to R37 come
from the review of release 1.3, a new layout of release 1.2's function, and
R38 and R39 were found in its runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Standby granted while the far fabric holds receive ready low with ten
       flits buffered. Both drains finish, the egress is gated and the flits
       are never delivered.
     - high
     - The receive egress keeps its clock while its buffer holds flits, and an
       end whose receive buffer is not empty refuses standby.
     - partition ``test=standby``; top ``test=standby``
   * - R2
     - One end resets to sequence 0 while the other expects 137 and holds
       unacknowledged flits 70 to 89. Each NAKs outside the other's window and
       a credit count of 0 reads as 106 new credits.
     - high
     - Initialisation LCF after reset, answered by the far end, which drops and
       counts its replay window and clears its sequence numbers and credits.
     - partition ``test=reset_far`` and ``test=reset_near``; top
       ``test=link_reset``; message model (protocol model check)
   * - R3
     - Floor of 64 lanes with six links at full width; the far ends of three
       links narrow to quarter and the socket falls to 60 lanes.
     - high
     - The coordinator gives every link a minimum width, the minimums add up to
       the floor, and a responder acknowledges the wider of the request and its
       minimum.
     - top ``test=coord``; partition ``test=widths``
   * - R4
     - An idle transmitter at half width fills the staging with filler flits,
       so a new flit waits 13 clocks, and 9 after widening to full.
     - high
     - An idle transmitter sends nothing, and the select issues a flit only
       when the converter can start it at the next flit boundary.
     - partition ``test=latency`` at ``STAGE_DEPTH`` 2, 4 and 6 (make
       bench-depth for 2 and 6)
   * - R5
     - A NAK at quarter width waits behind four staged flits and the flit on
       the lanes, so the replay leaves at about edge 26.
     - high
     - A NAK flushes the transmit staging at the next flit boundary. The
       figures under traffic at half and quarter width are specified.
     - partition ``test=latency`` at every width, idle and loaded
   * - R6
     - A flit first sent with ack 99 is replayed after a lost NAK and a
       256-clock timer, when the receiver's window is 335 to 374; 99 aliases
       to 355 and retires flits never acknowledged.
     - high
     - The replay SRAMs hold payload and seq only; ack and CRC are added when
       a flit is sent.
     - partition ``test=errors`` (replay timeout across a wrap); top
       ``test=errors`` on every link
   * - R7
     - The kit's SRAM Verilog has one address and ORs writes, so a read and a
       write to different entries in one clock give wrong data.
     - high
     - Wrappers with the Liberty pin set and the project's own 1R1W model with
       overwrite and registered read.
     - partition ``test=workload`` (over 128 and 64 flits through the
       buffers); the sign-off macro check
   * - R8
     - About 5 W/mm\ :sup:`2` over the partitions gives about 4.1% of drop with
       bumps 50 um apart, over the top's 2.0% and the whole 3%.
     - high
     - IR split 0.5% partition and 2.5% top, bumps at most 35 um apart per
       rail, and the top's sign-off run fed at the bumps.
     - sign-off ir check at each level, with the top fed at the bumps of its
       bump map: partition 0.27%, top 1.38% on VDD (run 024), after
       columns of bumps were set on the partitions' centre lines and the
       upper grid was thickened (run 021); at run 022's doubled SRAM power
       0.36% and 2.24%
   * - R9
     - The requester's drain timer expires just before a late acknowledgement
       arrives, so the two ends run different widths.
     - medium
     - The timer covers only the local drain. Once a request is sent, only the
       far end decides.
     - partition ``test=widths`` (late acknowledgement); message model
   * - R10
     - A 1 ns ``link_rst_n`` pulse during an AHB write: the link side leaves
       reset with the request high and performs the write after an ERROR.
     - medium
     - Each side leaves reset in the return-to-zero phase and waits to see the
       other side's signal low.
     - top ``test=link_reset`` and ``test=fab_reset``
   * - R11
     - With one class saturating, the loop of 34 + 2L clocks leaves room only
       for L up to 11, and the plan named no L.
     - medium
     - The specification fixes L at 8 clocks, which the bench channel uses.
     - partition ``test=one_class`` and ``test=workload``
   * - R12
     - A 32-clock LCF timer spans only 8 flit slots at quarter width, so only
       7 of 8 slots carry data.
     - medium
     - The timer counts flit slots.
     - partition ``test=widths`` (rate at each width); top ``test=widths``
       (lane rate at half and quarter width on every link)
   * - R13
     - Placement times the SRAM clock pins with ideal clocks and misses the
       60 ps that the write paths lose after the clock tree.
     - medium
     - The constraints before the clock tree give the SRAM clock pins a
       latency of -60 ps.
     - partition SDC; the stage-margin table of requirement 6 (the SRAM
       write endpoints lose up to 158 ps from placement, over the margin, but
       keep at least 478 ps of slack)
   * - R14
     - Receive SRAM pairs oriented like the replay pairs cross about 256 wires
       in each 6 um channel.
     - medium
     - The receive pairs are mirrored in Y so that their read pins face north.
     - floorplan check (macro orientation, in CI); the partition's global
       route has no overflow and no gcell over 100% (layout runs 003 and 009);
       no congestion picture is committed yet
   * - R15
     - Class 0 is held at the receiving fabric, so the sender's pool and class 0
       reserve sit in the far buffer and class 1 runs on its reserve of 4. The
       one LCF that returns those 4 credits is corrupted, or flushed from the
       staging by a NAK, and class 1 stops for good.
     - high
     - None needed. A running end sends an LCF at least every
       ``cfg_width_repeat`` clocks, and the cumulative counts in it return the
       credits.
     - partition ``test=review_cases``, with the partition at either end: passes
       on the RTL of c503a14. The credits came back 201 to 202 clocks after the
       last delivery at a repeat interval of 160 (limit 232). With a NAK sent 0
       to 32 clocks after the last delivery the LCF still went out, and the
       credits came back within 39 clocks.
   * - R16
     - One end resets while 56 of its flits wait in the other end's receive
       buffer behind a stalled fabric. If the running end answered at once, the
       restarted sender would see 64 fresh credits while the buffer still holds
       56 flits, and the late returns would count as extra credits.
     - high
     - None needed. The running end waits until its receive buffer is empty,
       still delivering, before it clears its counts and answers.
     - partition ``test=review_cases``: passes on c503a14. With the fabric
       stalled for three repeat intervals the partition sent no answer, then
       delivered all 56 flits and answered. Both ends then filled the other's
       empty buffer with exactly 64 flits. The same holds with the partition as
       the end that resets.
   * - R17
     - A resetting end repeats its init request because the first answer was
       lost or is still in flight. If the running end took the repeat as a new
       reset, it would drop flits sent after the first answer.
     - high
     - None needed. A request that arrives before any flit without an init
       message since the last answer is a repeat, answered again and nothing
       else, and an init answer received while running is ignored.
     - partition ``test=review_cases``: passes on c503a14, with the first answer
       corrupted and with the repeat crossing the answer (0 to 6 clocks after
       it), at either end. One ``ev_link_init`` per reset, and no flit lost or
       delivered twice.
   * - R18
     - A granted width request meets a far end that no longer answers (held in
       reset). The requester repeats the request for ever, with ``pm_busy``
       high and the coordinator blocked.
     - high
     - After ``cfg_width_retries`` copies and one more repeat interval the end
       gives up (``ev_width_fail``), ends the grant and initialises the link
       again as after a reset.
     - partition ``test=review_cases``: passes on c503a14. With the far end held
       in reset or both channels cut, from full width and from standby, the
       partition gave up 487 clocks after the first of 3 copies (324 after the
       first of 2) at a repeat interval of 160, toggled ``pm_done_tgl``, stayed
       busy and initialised again at full width once the far end was back.
       Top ``test=review``: passes on ca7813e and later. The far end of link 2,
       then of link 1, fell silent once the request had been sent. The
       requester sent 3 and 2 copies at a repeat interval of 128, set
       ``LINK_STATUS`` [8] and stayed busy, and sent its first init request
       141 to 144 clocks after the give-up was due. The pair in standby with a
       flit waiting was woken 16 to 19 clocks after that point, and the silent
       pair ran at full width again once its far end sent again.
   * - R19
     - A fabric reset cuts off a register write in the middle of its crossing.
     - medium
     - None in the partition. The specification lets such a write still take
       effect, and the fabric side starts no access until it has seen the
       crossing's acknowledge low.
     - top ``test=fab_reset``: passes on f8620c6 and later. Under traffic on
       every link, the fabric domain was reset 0.5 to 2 fabric clocks after
       the data phase of 40 writes to link-domain settings, at link clock
       phases spread over a whole period. Every other setting read back
       unchanged, each written register held its old or its new value (all 40
       writes took effect), and no flit was lost.
   * - R20
     - The coordinator moves a link's minimum width while that link's far end
       asks to narrow, so the far-end request is decided with a minimum that
       the coordinator no longer counts on.
     - medium
     - ``pm_min_ack`` shows the minimum that far-end requests are decided with.
       It is held from a far-end request until the end runs at the agreed
       width.
     - partition ``test=review_cases``: passes on c503a14. ``pm_min_width``
       moved 0 to 20 clocks after the far end sent its request, which reaches
       the partition about 10 clocks later. Every acknowledge used the minimum
       that ``pm_min_ack`` held until the partition ran at the agreed width.
       Every partition run checks that ``pm_min_ack`` follows ``pm_min_width``
       otherwise. Top ``test=review``: fails on c8c33c6, passes on ca7813e and
       later. Under a floor of 24, waking pair 0 from standby (by a register
       write or by a flit) raises the minimums of links 0 and 1 and lowers
       those of links 2 to 4. Made-up standby requests from the far ends reach
       link 0 0 to 18 clocks after the wake, and links 2 to 5 four clocks
       later. With the coordinator of c8c33c6 the socket fell to 16 lanes at
       offsets 10 to 13. With that of ca7813e it kept at least 48.
   * - R21
     - Found by the two-end test, not by a review. The leader ignores the
       follower's crossed requests and keeps the tag of the last request it
       answered. The follower's tag moves on with each of its requests, also
       with those that the leader ignored and those dropped before a copy went
       out. After three such requests the follower's next one, from standby,
       carries the kept tag again, so the leader in standby takes it for a
       repeat and sends nothing. The follower gives up and both ends
       initialise again.
     - high
     - The leader keeps the tag of every far-end request that it ignores, as
       the tag of the last request seen (385d237). A request that ends before
       its first copy is sent gives its tag back (51e1a00). A request whose
       copies were all lost still moves the tag on, which release 1.2 closes:
       an end forgets the far end's tag when its own request is answered
       (the patch in ``eco/``, put into release 1.1's routed partition as an
       ECO; interface specification, section on width changes).
     - ``make pair-link``: the random rounds fail on c503a14 and pass on
       385d237 and later (seeds 17 and 36 of 400 rounds each give up once on
       c503a14). The directed case of three dropped requests fails on
       385d237 and passes on 51e1a00. Message model ``crossed`` run.
       Partition ``test=review_cases``: the partition, as follower, loses
       three requests to the far end's before their first copy and then wakes
       the far end from standby. It fails with the controller of 385d237
       (``make bench-giveback-old``) and passes on 51e1a00.
       Release 1.2: the lost-request case of ``test=review_cases`` with the
       partition as leader fails on release 1.1's controller at the wake from
       standby (``make bench-r21-frozen``: ``far_known`` 1, ``far_tag`` 1)
       and passes on release 1.2's RTL and on the ECO'd netlist
       (``make sim-link-eco``). ``make pair-link``: the same case and request
       loss in every third random round; release 1.1's controller fails
       every seed's case (the follower gives up at clock 2759) and two seeds'
       random rounds, release 1.2's passes all six. Message model
       ``crossed_loss`` run, which fails without the rule and passes with it.
   * - R22
     - Found by the review of the top's clock rebuild. The partitions'
       register arrival was counted two ways: the views' latest register,
       which the trunk script and the clock report added, and flat timing's
       mean over the registers, 9.8 ps (FF) and 24.0 ps (SS) apart on
       release 1.0. A trunk balanced on one reading misses on the other.
     - medium
     - The trunk script and ``make pnr-top-skew`` take the measured gap off
       the views' figure (``partition_register_gap``: 29.8, 18.8 and 12.4 ps
       at SS, TT and FF on the partition of run 027). Balance is judged in
       flat timing (``make clock-arrivals``).
     - Run 026 (the two readings on release 1.0), run 028 (the corrected
       reference within 0.4 ps of flat timing's mean at every corner), and
       the release run's clock figures (run 029).
   * - R23
     - Candidate trunks were judged on the tree stage's estimate, which times
       every clock wire as the fitted M5 and missed release 1.0's routed
       offsets by more than the 10 ps targets.
     - medium
     - Every candidate is judged on OpenRCX extraction of the routed top:
       flat timing of both levels (``make clock-arrivals``) and the top's own
       timing (``make pnr-top-skew`` with ``RCX_SPEF``). The band chains and
       the top's hold repair are set on the routed top.
     - Run 028: the estimate put the top's registers 8 to 42 ps early at FF
       against each candidate's routed result; the kept trunk is measured
       routed.
   * - R24
     - An east-west trunk on M7 crosses a strap pair every 2.7 um; M6 is the
       top's highest horizontal layer.
     - low
     - The trunk's nets are restricted to M6 and M7 (``clock_layers``), with
       each kind of wire on its own line of the strip; M7 carries only the
       short jogs between lines. The wire rule of release 1.0 had named its
       layers in a form that the rule command skips, so it never applied.
     - Run 028 (wire lengths by layer in the record) and run 029's final
       top: the trunk's nets hold 2,092 um of M6, 115 um of M7 in the jogs
       between lines and to the pins, and 12 um on M2 to M5.
   * - R25
     - A tap for the top's tree away from the band clocks' net gives up
       common-path credit that no mean-arrival figure shows, on the pipelines
       and the scan chains that run through both regions.
     - medium
     - The top's tree, the band clocks and the partitions' branches all
       branch from the feed's last net, where release 1.0's delay chain also
       branched, so paths between the top's tree and a band or a partition
       keep their common path. Paths between a partition and a band, and
       between the western and the eastern partitions, shared release 1.0's
       one root buffer as well and now part one buffer earlier: about 2.6 ps
       (FF) and 5 ps (SS) of credit given up, estimated from that buffer's
       delay and the 5% derates, not timed.
     - Run 028 (structure and the estimate); flat hold in the release run
       (run 029) and the hold buffers on the partitions' pins and the
       registers' D and SI inputs before and after (release notes).
   * - R26
     - A bench change under the locked testbench would fail the lock check
       and block the release.
     - high
     - No file of tb/ or of the bench lists changed in this job.
     - The lock check of the release runs (runs 029 and 030) with the locked
       testbench applied.
   * - R27
     - One design description per level feeds synthesis, the layout stages'
       input stamps and sign-off's function checks. Pointing it at the
       patched RTL synthesizes and lays out the partition again. Leaving it on
       ``rtl/`` has the benches, coverage, mutants and the rtl check judge the
       frozen controller while equivalence reads the patched one.
     - high
     - ``design.json`` and ``designs/rll_link.json`` stay byte-equal to
       release 1.1's and keep feeding synthesis and the layout stages. Each
       level has a second description for release 1.2
       (``designs/rll_link_1_2.json``, ``designs/rll_top_1_2.json``) that names
       the patched copy in ``build/rtl_1_2``, and both sign-off configurations,
       the benches, the four-state runs and the two-end test read it.
     - ``make signoff-dry-run`` on a built base lists no synthesis or layout
       stage of release 1.1; ``make base-check`` (and its bad case) in the
       record and release runs; sign-off's rtl check of the partition on the
       patched RTL in both runs. In release 1.3 the patch is folded into
       ``rtl/`` and the second descriptions retire (R33).
   * - R28
     - The top's layout stages take the partition's views into their input
       stamps, and the top's ECO stage runs before fill. New partition views
       where the flow keeps them rebuild the top, and a mend by the old ECO
       stage would break the netlist and base-layer keeps.
     - high
     - The ECO'd partition and its views go into a folder of their own
       (``build/pnr/rll_link_1_2``), the top's stages stay on release 1.1's
       views, which the base check pins by digest, and the top's release 1.2
       files lie in ``build/pnr/rll_top_1_2``. A new miss would be mended by a
       stage after fill (``flow/mend.tcl``) with a frozen table of its own. Since release 1.3 these folders are
       ``build/pnr/rll_link_eco`` and ``build/pnr/rll_top_mend``, kept for a
       later ECO.
     - The base check in the record and release runs; the top's frozen table
       (netlist, placement, clock tree, base layers on every layer, ports,
       pins, pin order, outline) passing at sign-off; the mend check finding
       no new miss; the mend stage's trial with one forced pin, whose frozen
       table passes and which release 1.2's table fails on its netlist and
       layers (run 031).
   * - R29
     - The partition bench's R21 case ran the partition as follower, where
       both controllers act alike, and the bench's far-end leader model
       decided the result.
     - medium
     - ``test=review_cases`` adds the lost-request case with the partition as
       leader, where the rule acts, and the far-end model forgets the
       partition's tag when its own request is answered, so the follower
       cases and random runs stay valid.
     - ``make bench-r21-frozen`` (the leader case fails on release 1.1's
       controller, as it must) and ``make bench-far-rule-bad`` (the follower
       case fails on a far-end model without the rule, at clock 39433 with a
       give-up).
   * - R30
     - The message model's data runs grant at one end, where the rule never
       acts, and on a link that keeps order a copy of an answered request
       cannot arrive after the end's own answer, so a no-loss property passes
       without reaching the case.
     - medium
     - An answered-request check on the repeat check's request numbers: no
       end takes a request that it has already answered as new. It runs in
       ``width``, ``crossed``, ``crossed_loss`` and the new ``crossed_data``
       run, with data and grants at both ends.
     - Protocol model check: all four runs pass with the rule; the check
       fires in each with a fault switch that forgets the tag on sending
       (``FORGET_ON_SEND``). The out-of-protocol late copies of the partition
       bench (``make bench-late-copy``) show what a copy out of order would
       do: 5 of 14 runs end with the two ends at different widths (own
       checks document).
   * - R31
     - Requests never cross at the top, since the coordinator never grants a
       busy link, so the top cannot reach the crossed case with loss and
       nothing showed that requests do not cross there. The top's mutant
       numbers belonged to run 029's draw, and four survivors were argued
       equivalent, not proved.
     - medium
     - The top bench's ``test=far_end`` sends real far-end requests of both
       ends of every looped pair in turn, with copies and answers corrupted
       or dropped, so that each reaches the new clear, and drops follower
       requests before their first copy. A probe counts the clocks in which
       both ends of a pair are in REQUEST, which must read 0. Mutants are
       named by file, line and change in the draw on release 1.2's RTL.
     - ``make bench-top`` and ``make sim-top`` (the count reads 0 in every
       run; ``make bench-top-crossed`` fails it on a top that grants both
       ends at once); mutants 90 and 95 caught by ``test=far_end``; 9 and 92
       proved equal by ``make eq-mutants``; 6 and 17 left without an answer
       by the equivalence checker (signoff/pending).
   * - R32
     - Found by a partition-bench probe of the protocol model's item 17, not
       by a review. The far end acknowledges the end's standby request and
       wakes one clock later. The end takes the request in RESPOND while its
       lanes are still up, queues an acknowledge of full width and a switch
       that waits for it, and its lanes reach standby on the next clock,
       where nothing is sent. The far end repeats, gets no answer and gives
       up, and both ends initialize again.
     - medium
     - Open. The RTL is frozen for release 1.2, and the fix (waking from the
       RESPOND exit when the end is switching to standby, or holding RESPOND
       until the lanes settle) is an RTL change for a later release
       (signoff/pending).
     - ``make bench-respond-standby``, outside sign-off and CI, fails on
       release 1.2's RTL (at clock 50564 of its quarter-width round with an
       answer delay of 103 clocks); the same run without the wake's timing
       passes. No two-end run reaches the window.

   * - R33
     - With ``rtl/`` folded, the patch of ``eco/`` no longer applies forward,
       so the patched copy that CI's RTL steps and every bench waited on
       fails, and the cases that expect release 1.1's controller to fail
       would run release 1.2's and pass.
     - high
     - The design descriptions, benches, four-state runs, two-end test and
       mutant proofs read ``rtl/``, and the patched copy retires. ``make
       rtl-1-1`` checks that the patch reverses exactly on ``rtl/`` and that
       applying it again gives ``rtl/`` back, and writes release 1.1's
       controller into ``build/rtl_1_1``. ``make bench-r21-frozen`` and the
       new ``make pair-link-old`` take it from there, and each fails unless
       its case fails on it.
     - CI steps ``rtl_1_1`` and ``rtl_1_1_bad_input`` (a patch that touches
       another file), ``link_review_1_1`` (the wake fails on release 1.1's
       controller) and ``link_pair_1_1`` (the wake after lost requests
       fails) through release 1.3; the lock check with the locked RTL and
       benches in runs 036 and 037. Release 1.4's test command runs the
       checks on release 1.3's RTL in their place, and these targets run at
       commit b44b77f and before, since release 1.4's later change of the
       controller touches the patch's lines.
   * - R34
     - Requirement 5's ratios and requirement 6's losses are taken against
       the routed partition's extraction, so no trial can be judged at
       global route.
     - medium
     - Every trial of run 034 was routed in detail, extracted and judged by
       the wire check and the stage-margin table on its own layout, with the
       wire-by-layer table of the global route beside the router's as the
       only screen before detailed routing.
     - Run 034 (four routed trials and the final layout, each with its
       correlation and stage-margin figures and the global route stage's
       worst endpoints).
   * - R35
     - A refit rewrites the wire values that the placement estimate and both
       levels' clock tree estimates read, and run 027's refit took the
       placement stage's loss to its 80 ps margin, so figures of the top
       taken before a refit are not the released top's.
     - medium
     - The wire values were fitted again in run 034 before any figure of the
       top was taken. Both levels were built again from the floorplan with
       them, and the three stage losses were judged again on that layout.
     - Run 034 (placement 71.7, clock tree 11.0 and global route 13.4 ps
       after the refit); the top's figures from run 035 on.
   * - R36
     - The 31.3 ps and the 26 ps surplus come from the hold-buffer report,
       which read the constraints before the extraction, so its port
       reference was picked on other arrivals than the route stage's repair
       uses.
     - medium
     - The hold-buffer report reads the constraints after the wires, as the
       route stage does, and picks the same reference (the outputs read
       36.3 ps in place of 31.3). The surplus lay in the repair itself, which
       padded outputs that met its margin before it ran (+14.3 ps or more at
       FF) and judged them without the clock credit of the trunk's shared
       feed. The top's route stage now carries the 5 ps margin in the hold
       uncertainty for that repair and aims just under 0, so that only ends
       under the margin are padded.
     - Run 035 (a ``phy0_tx_data`` and a ``phy0_tx_lane_en`` chain arc by arc
       in every view, the repair replayed pass by pass); ``make hold-buffers``
       and flat timing by group before and after (runs 033 and 036).
   * - R37
     - Mutant 17 ties one instance's gate enable in the partition, so a
       "unit" proof is the partition proof that gave no answer twice, and a
       smaller cut with the buffer's inputs free is not equal.
     - medium
     - The proof is split. First, on the partition with the receive buffer as
       a black box, the buffer's write and clear inputs and the first clock
       after a reset come only with the gate's enable high; then, under that
       property, the gated buffer is compared with the ungated one. Mutant 6
       is taken the same way: the select alone differs, and unit proofs show
       that the partition never gives the select that difference.
     - The project's own checks, section Third attempt on mutants 6 and 17:
       mutant 6 shown equal by three unit proofs (``make
       eq-mutant-6-split``) with a written composition, and found unequal on
       the select alone with the input sequence; mutant 17 open, since the
       clear part of the first step and the second step gave no answer.
   * - R38
     - Found in run 034. The route stage's hold repair on the extracted
       wires also pads ends that already meet its 20 ps margin. A fabric
       payload input at 27.4 ps of hold slack got one more buffer, 33 ps of
       setup at SS, after the global route stage had timed it, and such
       inputs led that stage's loss in every trial, up to 31.9 ps against its
       30 ps margin.
     - low
     - Open. Requirement 6 holds on the released partition (14.2 ps at the
       global route stage in release 1.4, run 038). Padding only the ends under the margin would
       change every hold figure of the partition, and is left for a release
       that takes up the hold buffers.
     - Run 034 (the route stage timed before and after the repair).
   * - R39
     - Found in run 035. The top's clock trunk was tuned on release 1.1's
       partition. On release 1.3's partition, whose registers sit 10 ps
       further behind its clock pin, and with the top's own tree built 25 ps
       shorter, the top's registers came 43 ps before the partitions' at SS
       and the six partition pins spread 10.2 ps.
     - medium
     - A third repeater on the top's way from the trunk root, and band
       chains that aim 40 ps early at FF in place of 50 ps.
     - Run 035 (trials on the routed and extracted top), ``make
       clock-arrivals`` in runs 036 and 037.

Limits of the second review's tests
-----------------------------------

These gaps were found while the tests above were written. Three are closed now,
and one stays open with its reason. The partition runs named here were made on
994339f.

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - gap
     - what was done
     - covered by
   * - R15's NAK variant could not see the transmit staging, so it did not
       show that a NAK ever flushed the LCF with the returns while that LCF
       was staged.
     - The staging check of the partition builds outside sign-off (The
       project's own checks, section Transmit staging check) counts every
       flush of a staging that holds a flit. Apart from standby such a flush
       cannot be reached. The staging only ever holds an LCF that was on its
       way when the width turned to standby, for one clock, in which standby
       flushes it with or without a NAK. The returns in it are reported by the
       first LCF after the wake, which carries the cumulative counts.
     - ``make bench-link`` and ``make bench-depth``: in 31 runs the staging
       held a flit only in ``test=model_cases``, at depths 2 and 6, where a
       request repeat met a late standby answer. Standby flushed it each
       time, and no run had a NAK flush or a pop.
   * - R18's give-up was run with the receive buffer empty, so a give-up with
       flits still buffered, which must deliver them before the
       initialisation, was not covered.
     - The partition gives up a grant to half width with 40 flits in its
       receive buffer, the fabric stalled and both channels cut. The fabric
       stays stalled for three repeat intervals, in which the partition must
       stay busy and send no init request, and is then released at 30%.
     - partition ``test=review_cases``: all 40 flits delivered in order, the
       first init request 166 clocks after the last delivery at a repeat
       interval of 160, and the link ran again once the channels were back.
       A copy of the controller that ends a give-up with flits still buffered
       failed at its early init request.
   * - The partition bench let ``pm_busy`` fall up to 6 clocks before the
       first beat of an init answer.
     - The bound is now 5 clocks, the path from the answer's issue through
       the select's two stages and the converter to the PHY output register.
       ``+answer_lead=N`` sets another bound.
     - every partition run with a far-end reset: at most 5 clocks
       (``test=review_cases``, reset with a full receive buffer), 4 in
       ``test=reset_far`` and 1 in ``test=model_cases``. With
       ``+answer_lead=4``, ``test=review_cases`` failed at the 5-clock case.
   * - The top part of R20 injects made-up far-end requests into the channel,
       because in the looped top bench a link's far end is another link of the
       same socket.
     - Open, since the looped top cannot make the race with real requests. A
       link there asks its far end only while the coordinator has granted it,
       and the coordinator moves no minimum while a grant is outstanding or a
       link is busy. The made-up requests stand for a link of another socket.
     - top ``test=review`` (made-up requests)

The surviving mutants of run 022 are listed with their verdicts in The
project's own checks, section Surviving mutants. Of the top's control
survivors, the give-up's retry count where the next request resets it is
equivalent. A responder that leaves its returns to the report timer is now
caught by the top's ``test=widths``, and a converter that keeps an LCF through
standby by its ``test=standby``. The coordinator's hold on narrowings stays
open, since no top case was found that breaks the floor without it.
