The project's own checks
========================

Sign-off doesn't trace scan chains, look at the state after reset, time the
two levels together or measure every target, so short checks of our own cover
them. The scan shift simulation flushes a pattern through every chain of the
stitched netlists, the four-state runs show that no control output of the RTL
is unknown once reset has acted, flat timing times the top with its six
partitions in one design, and the target checks measure what the sign-off
command leaves out.

The sections on release 1.2 name the commits that their runs were made on.
765e778, 33bd885, c54a46a, 9ad9931 and fef9eb2 are commits of release 1.2's
development on a machine since replaced, and did not land: their benches,
models and patch are in the landed commits 0f887e3 to 7ac5b68, in their last
form. Of the runs made on them, the benches, coverage and mutants of both
levels on the patched RTL ran again in the test command on 7ac5b68 and
f3659e6 and in runs 032 and 033, with the figures given below, and ``make
bench-late-copy`` and ``make bench-respond-standby`` ran again on a clean
checkout of f3659e6 with the results given below (the same 5 of 14 runs
failed, and the same one of two); the other runs were not made again. In
release 1.3 ``rtl/`` holds the same function, the controller byte-equal to
the patched copy. The benches, coverage and mutants of both levels ran in
its record run 036, and ``make bench-late-copy`` and ``make
bench-respond-standby`` ran again on ``rtl/`` of 3bf9c26 with the same
results (5 of 14 and one of two failed).

Scan shift simulation
---------------------

The layout swaps every flop except those of the synchronizers for ``SDFHx1``
and stitches the chains by location (design plan, section Test). We take the
chain lengths and inversions from the netlist itself. ``scripts/scan_shift.py
trace`` starts at each ``scan_in`` bit and follows the net through buffers and
inverters to the ``SI`` pin of a scan flop, then from that flop's output to
the next, until it reaches a ``scan_out`` bit. The cell functions come from
the Liberty files, so every inverter counts as one inversion and so does every
``SDFHx1``, which has only ``QN``. At the top, a chain that enters
``u_link<k>`` at ``scan_in[j]`` goes on with the partition's own traced chain
*j* and leaves the partition at ``scan_out[j]``. The trace fails when a chain
forks, ends anywhere but the ``scan_out`` bit of its own index, passes a flop
twice or runs on more than one clock, and when any scan flop is on no chain.

The testbench is written from the trace. It holds ``scan_en`` and
``test_mode`` at 1 and the resets inactive, and runs every clock at the 10 ns
shift period. Each chain gets four segments of the longest length plus 8 bits
each: alternating bits, a walking one, a walking zero and pseudo-random bits
seeded by the chain's index, so that two chains never carry the same pattern.
A bit driven before rising edge *i* must show at ``scan_out`` after edge
*i* + *L* - 1, where *L* is the traced length, and inverted when the chain's
inversions are odd. Every bit of the pattern is compared, and a failing chain
also reports the delay and polarity at which its pattern does arrive, if any.

The bench runs in two simulators with different cell models.

- Verilator reads cells made from the Liberty files by Yosys's
  ``read_liberty``, which leaves out the clock gate, so ``ICGx1`` has a model
  of our own (``tests/scan/icg_cell_model.sv``). Registers start at random
  values.
- The team's simulator (see tools/) reads the kit's Verilog models in four
  states, so every register starts unknown. The kit has RVT models only, and
  the script writes a twin of each LVT and SLVT cell that instantiates the RVT
  model.

Verilator refuses an instance that has the name of a net, which the router
writes for its clock buffers. The simulated copy of the netlist renames those
instances and changes nothing else. Fill and decap cells get empty modules.

The checks run from make:

==========================  ==========================================================
target                      run
==========================  ==========================================================
``scan-sim-link``           partition, Verilator
``scan-sim-top``            top with its six partitions, Verilator
``scan-sim-link-kit``       partition, kit models in four states
``scan-sim-top-kit``        top, kit models in four states
``scan-sim-link-bad``       partition with two broken chains, which must fail
==========================  ==========================================================

The partition is taken from its final stage and the top from its placed stage,
which is the last the top has reached. ``SCAN_LINK_STAGE`` and
``SCAN_TOP_STAGE`` choose other stages, as in ``make scan-sim-link
SCAN_LINK_STAGE=5_place``. Results go to ``build/scan``, one folder for each
pair of stages.

Results
~~~~~~~

All figures come from runs on the layout databases of commit a2acd71, with 4
threads for each build.

The partition has 4,572 scan flops in eight chains of 572 (even chains) and
571 flops (odd chains), so the odd chains invert. Placement put between 0 and
70 inverters on a chain, always an even number. The final netlist has 54 to
443 buffers on each chain, against 2 to 8 after placement, and on chain 0 all
but 5 of its 417 are hold buffers. The top has 4,172 scan flops of its
own in four ``link_clk`` chains of 1,023, 1,023, 1,022 and 1,023 flops and one
``fab_clk`` chain of 81, and 48 chains that pass through the partitions with
two port buffers each. The 53 chains hold 31,604 flops in all.

.. list-table::
   :header-rows: 1

   * - target
     - netlists
     - chains
     - longest chain
     - clocks
     - build, s
     - run, s
   * - ``scan-sim-link``
     - partition, final
     - 8
     - 572
     - 2,892
     - 44
     - 0.02
   * - ``scan-sim-link``
     - partition, placed
     - 8
     - 572
     - 2,892
     - 40
     - 0.02
   * - ``scan-sim-top``
     - top placed, partitions final
     - 53
     - 1,023
     - 5,147
     - 157
     - 0.23
   * - ``scan-sim-link-kit``
     - partition, final
     - 8
     - 572
     - 2,892
     - 2.2 with the run
     -
   * - ``scan-sim-top-kit``
     - top placed, partitions final
     - 53
     - 1,023
     - 5,147
     - 5.7 with the run
     -

Every run passed, and every bit of every chain arrived after exactly its traced
length with its traced polarity::

   chain 48: 1023 flops, inverted, 4124 bits arrived after 1023 clocks
   chain 52: 81 flops, inverted, 4124 bits arrived after 81 clocks
   SCAN PASS 53 chains, 5147 clocks

On the final netlists that sign-off exported in runs 019 and 020 (RTL of
385d237), the partition has 4,050 scan flops in eight chains of up to 507,
and the top 4,276 of its own in chains of up to 1,049. Both shifts passed::

   SCAN PASS 8 chains, 2567 clocks
   SCAN PASS 53 chains, 5277 clocks

These runs named the netlists by ``SCAN_LINK_NETLIST`` and
``SCAN_TOP_NETLIST``, with ``SCAN_LINK_STAGE=final`` and
``SCAN_TOP_STAGE=final``. The kit-model runs were not repeated on them.

The bad case keeps the bench of the good partition and breaks a copy of its
final netlist twice. The middle flop of chain 2 takes the scan input of the
flop before it, so the chain skips one flop, and the middle flop of chain 5
gets its ``SE`` pin tied low. The trace of the copy fails on the fork that the
skip leaves, and the shift fails on exactly those two chains::

   TRACE ERROR chain 2: 2 scan pins follow \u_tx_conv.phy_tx_data[132]$_DFF_P_ (...)
   chain 2: 572 flops, not inverted, 1414 of 2320 bits wrong, the first at bit 580
   chain 2: the pattern arrives after 571 clocks, inverted
   chain 5: 571 flops, inverted, 1157 of 2320 bits wrong, the first at bit 1
   chain 5: the pattern arrives at no single delay
   SCAN FAIL 2 of 8 chains

The first wrong bit of chain 2 is in the walking one. A chain one flop short
passes the alternating segment when its polarity also flips, which is why the
pattern does not stop there.

Four-state reset runs
---------------------

These runs take the RTL in the team's simulator, in four states and without a
random start, so that every register is unknown until its reset or its data
sets it. The kit's clock gate and reset flop are read from the kit's models.
At every falling edge, from the edge that sees the reset released to the end
of the run, each control output must be 0 or 1.

The partition bench (``tests/xprop/rll_link_xprop_tb.sv``) places two
partitions face to face over channels of eight clocks, with the least settings
of the interface specification (section Settings) and ``pm_min_width`` at
quarter width. ``rst_n`` is low for 16 clocks. Both ends then stay idle for 300
clocks, send flits of random classes for 200 clocks, and stay idle for 400 more.
End 0 gets a grant to half width 100 clocks into the traffic and a grant back
to full width after it. The checked outputs of both ends are ``fab_tx_ready``,
``fab_rx_valid``, ``phy_tx_valid``, ``phy_tx_lane_en``, ``pm_done_tgl``,
``pm_width``, ``pm_busy``, ``pm_wake_req`` and every ``ev_*`` output.

The top bench (``tests/xprop/rll_top_xprop_tb.sv``) joins links 0 and 1, 2
and 3, and 4 and 5 over the same channels and holds both resets low for 32
link clocks. The links carry traffic for 200 clocks. Over the AHB-Lite port it
reads ``ID``, writes ``WIDTH_REQ`` 0 for half width, reads ``LINK_STATUS`` 0
and ``COUNT`` 0, 0, and makes one halfword read, which must be the only
access answered with ERROR. It checks ``fab<k>_tx_ready``, ``fab<k>_rx_valid``,
``phy<k>_tx_valid`` and ``phy<k>_tx_lane_en`` of every link, ``ahb_hreadyout``
and ``ahb_hresp``, and the partitions' ``pm_*`` and ``ev_*`` outputs on the
top's nets to them.

A run also fails when a link carried no flit in either direction, or when the
grants or the register accesses did not happen, since it would then say
little.

.. list-table::
   :header-rows: 1

   * - target
     - clocks
     - controls known from
     - traffic
     - run, s
   * - ``xprop-link``
     - 916
     - clock 2, with the reset released at clock 16
     - 104 and 157 flits taken, both grants done
     - 1.5
   * - ``xprop-top``
     - 1,132
     - clock 4, with the resets released at clock 32
     - 79 to 199 flits taken on each link, link 0 at half width
     - 2.1

``xprop-link-bad`` runs the partition bench on a copy of the power-state
controller without the reset of ``pm_done_tgl``. The toggle then stays unknown
for the whole run, and the check fails at the first checked edge::

   ERROR: tests/xprop/rll_link_xprop_tb.sv:165: clock 17: pm_done_tgl of end 0 is 000000000000000x
   XPROP FAIL 1799 unknown control values

Two-end test
------------

The partition bench answers the partition with a far-end model. The two-end
test (``tests/pair/rll_link_pair_tb.sv``) places two partitions face to face
instead, so that the width requests of each end meet the RTL of the other.
End 0 is the leader and end 1 the follower, and each direction is a channel of
eight clocks. ``cfg_width_repeat`` is 128 and ``cfg_width_retries`` is 2 in the
directed cases and 8 under random grants. The other settings have their reset
values at the top. No flits are offered, so only LCFs cross the channel.

The directed cases run in this order:

.. list-table::
   :header-rows: 1

   * - case
     - expected
   * - initialisation after reset
     - both ends at full width
   * - leader granted half width
     - both at half
   * - channel cut, leader granted full width
     - the leader gives up once, the follower takes one far-end
       initialisation once the channel is back, both at full
   * - follower minimum half, leader granted quarter width
     - both at half, follower ``pm_min_ack`` half
   * - leader granted standby
     - both in standby
   * - channel cut in standby, leader granted full width
     - the leader gives up a second time, both at full once the channel is back
   * - crossed wake, both in standby, leader granted full and follower half
       at the same edge
     - both at full
   * - crossed requests, leader granted quarter and follower half at the same
       edge
     - both at quarter
   * - leader granted standby, follower minimum moved to half at the edge
       after the follower turns busy
     - follower ``pm_min_ack`` stays standby while busy, both in standby
   * - follower's request answered, then three follower requests that lose
       every copy, each ended by a grant to the leader once its first copy is
       out (quarter, full, standby), then the follower granted full width
     - both at full, the wake done within 256 clocks of its grant, no give-up

The last case is R21 of the design review with the loss that release 1.1 left
open. The leader answers the follower's request and keeps its tag, the
follower's tag then moves on three times while the leader sees nothing, and
the follower's wake carries the kept tag again. A lost request has the top bit
of its last beat flipped as it enters the channel, so that the far end drops
it for its CRC. The channel tells a new request from a copy by its tag and
loses the first four copies of a request that it picked.

A cut clears the valid bit of every beat in both directions and lets the lane
enables through. The random phase then runs the number of rounds given by
``+rounds=N`` from the seed given by ``+seed=N``. In each round the minimum of
each end is half with a chance of one in four, else standby, and each end gets
four grants of a random width, each one after the last is done and after a
wait of 0 to 300 clocks. In every third round, the first included, the channel
loses 2% of the beats in each direction. In every third round from the second,
it picks half of each end's width requests at their first copy and loses four
copies of each. That is fewer than the eight retries, so a lost request that
no crossing request ends is answered at its fifth copy. 3000 clocks after both
ends have finished their grants, both must be idle (``pm_busy`` low) at one
width with the lane enables of that width. An ``ev_width_fail`` under random
grants is an error, and so is a grant that is not done within 20,000 clocks. A
watchdog ends a run that takes more than 200,000 clocks plus 40,000 for each
round. A run ends with ``PAIR PASS`` or ``PAIR FAIL``.

``make pair-link`` builds the test in Verilator with two threads from the
files of the partition's description and runs seeds 17, 36, 1, 2, 3 and 4,
each for 400 rounds (``PAIR_SEEDS`` and ``PAIR_ROUNDS``). It fails if any seed
fails. ``PAIR_PSC`` names another copy of ``rll_psc.sv``, which needs a
``PAIR_DIR`` of its own. ``make pair-link-old`` runs it on release 1.1's
controller (``build/rtl_1_1``, ``rtl/`` with the patch of ``eco/`` reversed,
from ``make rtl-1-1``) and fails unless the test fails there at the wake after
lost requests. ``make pair-link`` is a CI step. ``make pair-link-old`` runs at
commit b44b77f and before, since release 1.4's later change of the controller
(8a5192a) touches the lines of that patch, which then no longer reverses on
``rtl/``.

Results
~~~~~~~

On 385d237 the target passed in 56 s on the shared machine. The build took
21 s and each seed about 5.5 s. A round takes about 3,900 clocks.

On the power-state controller of c503a14, taken from that commit into a
scratch folder, the target failed. Seeds 17 and 36 each gave up once at the
follower, and the other four seeds passed::

   ERROR: clock 788783: round 204: end 1 gave up a width request
   seed 17, 400 rounds: 1 failed, ended at standby 76, quarter 81, half 130, full 113
   ERROR: clock 697917: round 180: end 1 gave up a width request
   seed 36, 400 rounds: 1 failed, ended at standby 82, quarter 79, half 135, full 104

Over seeds 1 to 48 of 1000 rounds each, the controller of c503a14 gave up once
in each of 9 seeds (10, 11, 17, 21, 22, 26, 36, 37 and 48), and that of
385d237 passed every seed. The cause was the tag that the leader kept while
it ignored crossed requests (R21 in the design review).

With the lost requests of release 1.2 (765e778), ``make pair-link`` passed
every seed on the patched controller, with no give-up under random grants. On
release 1.1's controller (``make pair-link PAIR_PSC=rtl/link/rll_psc.sv
PAIR_DIR=build/tests/pair_frozen``) the new directed case failed on every seed
and the random rounds of seeds 17 and 1 failed once each. In the directed case
the leader took the follower's wake with the tag it had kept, and in standby
sent no answer, so the follower gave up after its two copies::

   clock 2511: the leader takes a width request with tag 1 in state RUN, far_known 1, far_tag 1
   clock 2642: the leader takes a width request with tag 1 in state RUN, far_known 1, far_tag 1
   clock 2759: wake after lost requests done 269 clocks after the grant
   ERROR: clock 2759: wake after lost requests: done 269 clocks after the grant, more than 256
   clock 2759: end 1 gave up a width request
   ERROR: clock 2983: directed cases: 2 and 1 give-ups, expected 2 and 0
   ERROR: clock 655074: round 157: end 1 gave up a width request

The patched leader took the same wake at clock 2511 with ``far_known`` 0 and
the grant was done 42 clocks after it was given. The table gives, for each
seed, how many requests of each end lost their copies under random grants:

==========  ===============  ==============  ====================  ====================
seed        patched,         patched,        release 1.1,          release 1.1,
            lost requests    random rounds   directed cases        random rounds
            (leader,         failed                                failed
            follower)
==========  ===============  ==============  ====================  ====================
17          186, 213         0               failed                1 (round 157)
36          200, 199         0               failed                0
1           230, 203         0               failed                1 (round 370)
2           200, 200         0               failed                0
3           196, 203         0               failed                0
4           207, 194         0               failed                0
==========  ===============  ==============  ====================  ====================

Both random failures were give-ups of the follower, as in R21. The target took
50 s on the patched controller with the build on five threads
(``PAIR_JOBS=5``).

Lost requests in the partition bench
------------------------------------

The partition bench's R21 case (the dropped requests of ``test=review_cases``)
runs the partition as follower, where both controllers act alike and the
far-end model decides the result (R29 in the design review). Release 1.2's
``test=review_cases`` therefore ends with two more cases, which lose whole
requests instead of dropping them before their first copy. Sign-off takes at
most twelve bench runs, which the description already has, so the cases join
that run rather than get one of their own.

With the partition as leader, the far end asks for half width, and the
partition answers and keeps the far end's tag (1 in the run). The far end then
asks for full, half and quarter width, and the channel corrupts every copy of
these requests on its way to the partition. Once the first copy is out, the
partition is granted quarter, full and standby, so that its request crosses
the far end's and ends it. The far end's tag moves on to 2, 3 and 0 unseen.
The far end then wakes the link from standby with tag 1, and the partition
must answer within two repeat intervals, 320 clocks in this run. The far end's
first copy leaves together with its lane change and is not taken by the
partition, which answers the repeat. Each step checks that the partition took
no far-end request, that every copy sent was corrupted and that the wake
carries the kept tag, so that a change of timing fails the case rather than
letting it pass without its loss.

The second case swaps the roles. Three of the partition's requests lose every
copy and are ended by the far end's, and the partition's wake from standby
carries the tag that the far end answered last. The far-end model now forgets
the partition's tag when its own request is answered, as the patched
controller does. Without the rule the model would act as release 1.1's leader,
and this case, or a random run with channel errors, could fail on the model
rather than on the partition. ``make bench-far-rule-bad`` runs the case on a
copy of the model without the rule and must see the partition give up.

``run_bench.sh`` binds a probe into the power-state controller of its own
Verilator builds (``tb/link/rll_tb_psc_probe.sv``), which prints ``far_known``
and ``far_tag`` as each far-end request of the wake comes in. Sign-off's bench
has no probe. ``make bench-r21-frozen`` runs ``test=review_cases`` on release
1.1's controller, from the copy of ``rtl/`` with the patch of ``eco/``
reversed (``make rtl-1-1``), and must see the wake fail. It runs at commit
b44b77f and before, as ``make pair-link-old`` does (section Two-end test); at
b44b77f it failed at the wake as it must (clock 37,441).

Results
~~~~~~~

Release 1.2's benches read its partition description and a patched copy of
the RTL, which release 1.3 folds into ``rtl/``. These runs were made on
765e778:

==============================================  ==============  =================================
run                                             RTL             result
==============================================  ==============  =================================
``make bench-link``                             release 1.2     12 of 12 runs passed
sign-off ``--only lock,design,bench``           release 1.2     design 14 of 14, bench 15 of 15
``make sim-link`` (the simulator)               release 1.2     12 of 12 runs passed
``make bench-r21-frozen``                       release 1.1     failed at the wake, as it must
``make bench-far-rule-bad``                     release 1.2     give-up, as it must
==============================================  ==============  =================================

Every bench figure of sign-off stayed as before (941 flits per 1000 clocks,
transmit latency 5 clocks, NAK to replay 7 clocks). ``test=review_cases``
takes 39,425 clocks, against 37,890. The lock check had nothing to compare in
the working copy. On the patched controller the wake was answered 189 clocks
after its first copy, and the probe showed the kept tag forgotten::

   clock 37429: the controller takes a width request with tag 1 in state RUN, far_known 0, far_tag 1
   lost requests: the wake with tag 1 was answered 189 clocks after its first copy

On release 1.1's controller the same run failed at edge 37,578. The controller
had taken the wake at clock 37,429 in ``RUN`` (in standby) with ``far_known``
1 and ``far_tag`` 1, so it took it for a repeat, which a controller in standby
does not answer::

   lost requests: at clock 37429 the controller took the wake with tag 1 in state RUN, far_known 1, far_tag 1
   test=review_cases: BENCH FAIL at edge 37578: lost requests: the DUT did not answer the far end's wake from standby (tag 1) within 320 clocks
   bench-r21-frozen: the wake failed on release 1.1's controller, as it must

Without the far-end model's rule the follower case failed as it must::

   test=review_cases: BENCH FAIL at edge 39433: lost DUT requests: 1 give-ups and 0 initialisations
   bench-far-rule-bad: the DUT's wake ended in a give-up, as it must

Sign-off's ``--only coverage,mutants`` on 765e778 judged release 1.2's
description against the limits of the partition's configuration:

=========================  ======  ==============  ==============
figure                     limit   partition,      partition,
                                   06b02f7         765e778
=========================  ======  ==============  ==============
lines                      90%     98.08%          98.09%
branches                   90%     95.58%          95.58%
mutants, main draw         85%     86.7%           86.7%
mutants, control draw      70%     95.0%           95.0%
=========================  ======  ==============  ==============

The draws on the patched copy left the same five survivors as before (0, 11,
22, 23 and 100). Mutant 0 is now at line 387 of the patched ``rll_psc.sv``,
and ``make bench-mutant0``, which now takes the patched controller, proved it
equivalent again (132 cells proven). Neither draw holds a mutant of the two
new clears of ``far_known``, and the coverage report counts both as covered.

Late copies of answered requests
--------------------------------

An end that forgets the far end's tag takes a later copy of a far-end request
that it has already answered as a new request. On an in-order channel no such
copy can arrive after the end's own request was answered, so these runs are
out of protocol. They show what the partition does if one does arrive.

Each run of ``test=late_copy`` starts at full width. The far end asks for half
width with a tag that we call *t*, and keeps a copy of the request. The
partition answers, and is then granted full width, which the far end answers,
so the patched controller forgets *t*. The far end then sends its copy (half
width, tag *t*), which meets the controller in the state that ``+state=``
names. The probe reports the state where the copy arrived, and the run fails
if it is another. Once the link is quiet the run checks that both ends are at
one width, and that it is the width that the grant or request in progress
asked for. It also fails on any change of either end's lanes to another width
after the copy, on a give-up other than the one that the state needs, and on a
flit lost or out of order (the bench's scoreboards, with 600 clocks of traffic
after the check).

=============  =====================================================  ============
state          how the copy meets it                                  expected
=============  =====================================================  ============
``INIT``       the partition is reset, and the copy arrives within    full
               its guard interval
``RUN``        the link carries traffic at full width                 full
``DRAIN``      the partition's flit is lost, and the far end's NAKs,  quarter
               so the drain for a grant of quarter lasts until the
               replay timeout
``REQUEST``    the far end answers the partition's request for        quarter
               quarter 300 clocks late
``RESPOND``    as for ``DRAIN``, while the partition drains for the   quarter
               far end's request for quarter
``FAR_RESET``  the far end resets while the partition's fabric        full
               holds 20 received flits, and the copy is sent before
               the far end runs again
``GIVE_UP``    the channel to the far end is cut, the partition       full, one
               gives up a grant while its fabric holds 20 flits       give-up
=============  =====================================================  ============

The far end's kept copy stands for one still in the channel, so the far end's
reset leaves it. ``make bench-late-copy`` runs every state with the partition
as leader and as follower (``+leader=0``), 14 runs, each going on after its
first error (``run_bench.sh -k``).

Results
~~~~~~~

On 765e778 with the patched controller, five of the 14 runs failed, and on
release 1.4's RTL (8a5192a) the same five fail on the same checks, a few
clocks later; the excerpts below are from 8a5192a. Every run
reached its state, and no run lost a flit, delivered one out of order or gave
up where it should not have. On release 1.1's controller (the same runs with
``-r rtl/link``) every run but one passed, because that controller still knew
*t* and answered the copy as a repeat.

=============  ================  ================  ================  ================
state          release 1.2,      release 1.2,      release 1.1,      release 1.1,
               leader            follower          leader            follower
=============  ================  ================  ================  ================
``INIT``       passed            passed            passed            passed
``RUN``        failed            failed            passed            passed
``DRAIN``      failed            failed            passed            passed
``REQUEST``    passed            failed            passed            failed
``RESPOND``    passed            passed            passed            passed
``FAR_RESET``  passed            passed            passed            passed
``GIVE_UP``    passed            passed            passed            passed
=============  ================  ================  ================  ================

In ``INIT``, ``FAR_RESET`` and ``GIVE_UP`` no width message reaches the
controller, and in ``RESPOND`` it ignores every request. A leader in
``REQUEST`` ignores the copy as a crossed request. In the three failing
states the patched controller takes the copy as a new request for half width.
It answers, and switches to half width, while the far end, which asked for
nothing, ignores the acknowledge and stays where it is. The link then stays
quiet with its two ends at two widths. In ``RUN`` (both roles alike)::

   late copy in RUN, leader: clock 1221, the far end sends a copy of its request for width 2 with tag 1
   clock 1232: the controller takes a width request with tag 1 in state RUN, far_known 0, far_tag 1
   1298: DUT sends init 0 width message 2 value 2
   BENCH FAIL at edge 1301: late copy in RUN, leader: the DUT's lanes changed to width 2 at clock 1301, which nothing asked for
   1307: far end receives ack 2 tag 1 in state 0
   BENCH FAIL at edge 1402: late copy in RUN, leader: quiet with the far end at width 3 and the DUT at 2 (pm_width 2)
   BENCH FAIL at edge 1402: late copy in RUN, leader: the DUT at width 2, expected 3

In ``DRAIN`` the copy also ends the partition's grant, as a far-end request
does, so the grant of quarter is done at half width once the drain ends::

   clock 1081: the controller takes a width request with tag 1 in state DRAIN, far_known 0, far_tag 1
   1692: DUT sends init 0 width message 2 value 2
   1694: grant done at width 2
   BENCH FAIL at edge 1695: late copy in DRAIN, leader: the DUT's lanes changed to width 2 at clock 1695, which nothing asked for
   BENCH FAIL at edge 1796: late copy in DRAIN, leader: quiet with the far end at width 3 and the DUT at 2 (pm_width 2)

A follower in ``REQUEST`` takes the copy as a crossed request, which ends its
own request. The far end still answers that request 300 clocks later and
switches to quarter width, and the partition, no longer requesting, ignores
the answer::

   clock 1053: the controller takes a width request with tag 1 in state REQUEST, far_known 0, far_tag 1
   1054: grant done at width 3
   1060: DUT sends init 0 width message 2 value 2
   BENCH FAIL at edge 1063: late copy in REQUEST, follower: the DUT's lanes changed to width 2 at clock 1063, which nothing asked for
   1340: far end sends width message 2 value 1 tag 2
   1341: far end switches from width 3 to 1
   BENCH FAIL at edge 1381: late copy in REQUEST, follower: quiet with the far end at width 1 and the DUT at 2 (pm_width 2)

Release 1.1's follower failed ``REQUEST`` on another check. It answered the
copy as a repeat, and the acknowledge restarted its repeat timer, so its next
copy of its own request left late::

   test=late_copy,state=REQUEST,leader=0: BENCH FAIL at edge 1219: DUT repeated its width request after 191 clocks, the setting is 160

The failures stay listed here and do not block the release, since the copy
cannot arrive on an in-order channel.

Far-end wake during a switch to standby
---------------------------------------

The protocol model check (item 17, ``SWITCH_BEFORE_TIMEOUT``) closes a refuse
queued in standby with a timing assumption that was never checked against the
RTL: a responder's drain timeout waits for a pending switch. In the controller,
the ``RESPOND`` branch queues its acknowledge or refuse without the
``standby_bound`` guard of the other answers. A requester whose standby request
is acknowledged sets its target to standby at once, but its lanes follow only
at the end of the flit they carry, so a far-end request can be taken in
between.

``test=respond_standby`` tries to reach that window. The partition asks for
standby, and the far end acknowledges after a delay and asks for full width
at the first flit boundary in standby, so its request follows its acknowledge
by one clock of lanes at 0. The delay runs from 0 to 127 clocks, one
``cfg_width_repeat``, so that the acknowledge meets every phase of the
partition's repeat copies, and the partition starts from quarter, half and
full width, 384 rounds in all. Flits flow both ways between rounds. A round
fails when the controller holds a width message with its lanes in standby for
two repeat intervals. The far end then resets in place of the give-up that an
RTL far end would make, and the round checks that the link comes back at full
width. Every other round must end with both ends at full width and no give-up.
The second run holds credit returns unreported at the partition and sets
``cfg_drain_timeout`` to 0, below its least value, to look for the refuse of
item 17. ``make bench-respond-standby`` runs both, and the probe of
``run_bench.sh`` prints the controller's state for the clocks around each
request that it takes before its lanes reach standby.

Results
~~~~~~~

On release 1.2's RTL (base 33bd885), two rounds of each run took the request
before the switch, both from quarter width with answer delays of 103 and 104.
On release 1.4's RTL (8a5192a) the counts are the same, and the first run
fails the same round, with its clocks 208 later (request taken at clock
50,770).

=========================================  ======  ===========  =========  ======
run                                        rounds  in window    held       result
=========================================  ======  ===========  =========  ======
``+test=respond_standby``                  384     2            1          fail
``+returns_held +drain=0``                 384     2            0          pass
=========================================  ======  ===========  =========  ======

With returns reported, the round with delay 103 failed. The acknowledge of
the partition's standby request came in at clock 50,560 while a repeat copy
was still on the lanes, and the far end's request for full width two clocks
later. The controller drained at once in ``RESPOND`` with its lanes still at
quarter, queued an acknowledge of full width and set a switch to full that
waits for that acknowledge to leave. One clock later its lanes went to
standby, where nothing is sent::

   clock 50560: RUN, target 0, lanes 1, switch pending 0, drained 1, queued 0 (message 1 value 0 tag 0), receives message 2 tag 0
   clock 50562: RUN, target 0, lanes 1, switch pending 0, drained 1, queued 0 (message 1 value 0 tag 0), receives message 1 tag 0
   clock 50563: RESPOND, target 0, lanes 1, switch pending 0, drained 1, queued 0 (message 1 value 0 tag 0)
   clock 50564: RUN, target 0, lanes 0, switch pending 1, drained 1, queued 1 (message 2 value 3 tag 0)
   BENCH FAIL at edge 50821: respond in standby, from width 1, answer delay 103: request taken at clock 50562 in RUN (target 0, lanes 1), from clock 50564 the DUT holds width message 2 value 3 tag 0 in standby (state RUN, target 0, switch pending 1), far end state 2

The controller stays there. The far end's repeats match ``far_tag`` and get
no answer in standby, the switch never arms, ``pm_busy`` stays high and the
grant of standby is never done. The bench's far end repeats without end, and
an RTL far end would give up after ``cfg_width_retries`` copies and
initialise the link again. After the far end's reset both ends came back at
full width, no flit was lost or reordered (0 lost by resets) and the
partition gave up nothing. With delay 104 the request arrived one clock
later, the lanes were in standby by ``RESPOND`` and the acknowledge woke the
link as usual.

With returns held, the same two rounds passed. Unreported returns keep the
drain open for the clock in which the lanes are still up, and the drain timer
reads as not expired in the first clock of ``RESPOND`` even at 0. On the next
clock the lanes are in standby, the drain counts as done and the partition
acknowledges with a wake. The refuse of item 17 was not reached.

The window is the rest of the flit on the lanes when the acknowledge arrives,
at most two clocks here. The far-end model wakes one clock after entering
standby, and the interface specification sets no least time in standby. We
expect the controller's own wake to follow its switch by several clocks
(settle, request, issue and the select's stages), which would keep two
partitions out of the window, but the two-end test has no such case. The
failing round stays in ``make bench-respond-standby`` as a listed miss, and
the run is not part of the partition description's plusargs.

Transmit staging check
----------------------

Sign-off does not let the partition bench look inside the design, so the bench
cannot see the transmit staging. ``tb/link/run_bench.sh`` therefore binds a
small checker (``tb/link/rll_tb_stage_check.sv``) into every ``rll_tx_conv``
of its own Verilator builds, which sign-off never compiles. The checker fails
the run when the staging holds more than two flits, the bound that sizes
``STAGE_DEPTH`` in the design plan, or when a flit is pushed into a full
staging, or when a flit is pushed while the width has stood still for four
edges or more. The design plan (section Transmit path) has the select issue a
flit only when the converter can start it as it arrives, so the staging takes
only flits that were in the pipeline when the lane rate fell or a switch began;
a flit staged at a steady width was issued too early, and its ack field was
filled in before its time. At the end of a run the bench prints the most flits held (``FIGURE
stage_occupancy_max``), the pops (``FIGURE stage_pops``) and how often a NAK or
standby flushed a staging that held a flit.

The latency run ends with NAKs aimed at each clock from eight before to the
first beat of an LCF at quarter width, four rounds, with the far end sending at
full rate and the fabric offering flits on 15% of the clocks
(``lcf_nak_sweep``). There a NAK can meet an LCF in the select's pipeline,
which keeps its slot, so the replay may be issued only when the converter can
start it. Meanwhile the transmit monitor checks that every flit but an init LCF
carries the ack that the reference receiver held five edges before the flit's
first beat, a check that sign-off's bench runs too. A copy of release 1.4's
partition whose select frees the slot on any NAK (sign-off's mutant 17 of the
partition's main draw on that RTL) fails that run twice on the ack (edges 63636
and 64453) and twice on the staging check; the partition as released passes it
(run of ``tb/link/run_bench.sh`` on the release candidate, Verilator).

``make bench-link`` runs every partition run with the check at the default
depth of 2. ``make bench-depth`` runs the latency run at depth 4, and every run
plus random seeds 3 to 8 at depth 6, where the bound is not also the size.
``make bench-depth-bad`` takes a copy of the partition whose converter neither
pops nor empties its staging in standby and whose select issues regardless,
and must fail on the staging check.

Results
~~~~~~~

On 994339f every run of both targets passed. At depths 2 and 6 the staging
held a flit in one run only, ``+test=model_cases`` (seed 1). There a repeat of
a standby request was on its way when the far end's late answer arrived,
waited one clock and was dropped as the width turned to standby. No run popped
the staging, and no NAK ever met a staged flit.

==========================  ======  ====  ==============  ====  ======================
target                      depth   runs  most flits      pops  flushes with a flit
==========================  ======  ====  ==============  ====  ======================
``bench-link``              2       12    1               0     1, by standby
``bench-depth``             4       1     0               0     0
``bench-depth``             6       18    1               0     1, by standby
==========================  ======  ====  ==============  ====  ======================

The bad case failed on the check as it must::

   test=model_cases: BENCH FAIL at edge 5947: transmit staging holds 3 flits, more than 2
   bench-depth-bad: the staging check failed, as it must

Since the check also fails a flit staged at a steady width, the bad case
fails on that part first, and the target takes either part. On 8a5192a::

   test=model_cases: BENCH FAIL at edge 5953: transmit staging took a flit at a steady width (142 clocks), which the select issued before the converter could start it
   bench-depth-bad: the staging check failed, as it must

The staging pops only when a flit arrives off a flit boundary and is still
there at the next one. The select issues a flit only when the converter can
start it on arrival at the current width, so a pop needs the width to change
while a flit is on its way. Every change of the target width waits for an
empty pipeline and staging (a responder's switch, the end of a far-end reset
or a give-up), starts from standby, or follows the answer that a requester
receives, which is an acknowledge or, for standby, the far end's lane enables
falling to 0. A requester has drained its data flits, so only LCFs are
on their way then. The select lets one LCF into its pipeline at a time, which
spaces them at least four clocks apart, a whole flit even at quarter width, so
each still arrives on a boundary. An LCF that arrives once the target is
standby is staged and flushed a clock later, when the width is standby. So
no input makes the staging pop, and it holds at most one flit. This is why the
surviving mutants below that only change what a pop would read are
equivalent.

Surviving mutants
-----------------

Sign-off's mutation check draws its mutants from the synthesised RTL and runs
every bench run on each (``signoff help function``). Those of run 022 that no
run caught are listed here. A survivor is equivalent when no input sequence
lets it change an output once the reset has acted. Sign-off's own proof was
undecided on each of these after its time limit, so the reasoning below stands
in for it. Each still ran every bench run without failing. The top's
survivors in the draw on release 1.2's RTL, and the cases and proofs that
close them, are in section Top mutants.

Run 024, on the RTL of 51e1a00, drew the same mutants at the partition, and
the same main draw at the top, but renumbered the top's control draw: 91 and
94 of run 022 are 92 and 95 there, and 98 is 99, which ``test=standby`` caught.
One new control mutant survived at the top, 90, which holds the flag of a
request's first copy (``request_sent``) set. ``make pair-link`` catches it,
and the partition's ``test=review_cases`` drops requests before their first
copy, but no top run does, and the mutation check runs only the top bench
there. With 51e1a00 ``make bench-mutant0`` proves 132 matched signals.

On release 1.4's RTL the partition's main draw changed. Sign-off's bench and
mutation checks alone on 9240ec7 caught 26 of 30 in the main draw (86.7%,
limit 85%) and 19 of 20 in the control draw. The survivors are 0 (the
drain's arm in ``rll_psc.sv`` line 403, as below), 11 (a clock gate's test
enable held at 1), 24 (``rll_tx_conv.sv`` line 247, the lane-enable term of
``lanes_busy`` held at 1) and 25 (``rll_tx_conv.sv`` line 125, the staging's
write-pointer wrap inverted), and 101 in the control draw (the reset of the
select's ``refresh_timer``). Two mutants of this draw survived earlier runs
and are now caught: 17 (on 6eba353's draw; the select's slot freed on any
NAK, ``rll_tx_select.sv`` line 113) by the latency run's ack check in its NAK
sweep around an LCF, and 18 (``rll_psc.sv`` line 332, the answer's
``!width_taken`` held at 1, which lets an acknowledge already taken answer a
repeat that reaches the controller in the same clock) by ``+test=review_cases``'s
``case_repeat_at_answer``; in the test command's run on 8a5192a it survived,
and the main draw was 25 of 30. 24 and 25 were not proved equivalent: 24
holds the transmit clock gate's enable on, and ``lanes_busy`` feeds nothing
else; 25 needs a staging that holds two flits or pops, which the select keeps
from happening (no run popped the staging). Both stay listed as survivors.

For mutant 0 the change stays inside the power-state controller, so ``make
bench-mutant0`` proves the controller equal to a copy without that restart, by
induction in Yosys with every signal matched but the restart itself. All 130
matched signals were proved equal, and on 8a5192a all 134. The same proof on a copy without the
restart of a width request's copy, which does change the timer, left
``timer_clear`` unproven, as it must.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - verdict
   * - partition 0
     - ``rll_psc.sv`` line 379: the drain's arm ``if (sent_acked)`` never sets
       ``timer_restart`` (line 403, ``if (sent_acked && !width_pending)``, in
       release 1.4)
     - Equivalent, and proved (``make bench-mutant0``). ``timer_restart`` only
       feeds ``timer_clear``, which is also set whenever the state changes, and
       that arm always moves the state from ``DRAIN`` to ``REQUEST``.
   * - partition 11
     - ``rll_clock_gate.sv`` line 10: the test enable of staging entry 0's gate
       stuck at 1
     - Equivalent. Entry 0 then loads at every clock, but an entry is read only
       by a pop, and no input makes the staging pop (section Transmit staging
       check).
   * - partition 22
     - ``rll_tx_conv.sv`` line 247: ``phy_tx_lane_en != 0`` stuck at 1 in
       ``lanes_busy``
     - Equivalent. ``lanes_busy`` only keeps the transmit clock running, and
       that clock stops only while both ends are in standby with the transmit
       pipeline and staging empty. The extra edges move only the select's
       refresh and report timers and its count of unreported returns. Nothing
       is issued in standby, and the first LCF after any wake carries a width
       or init message, which clears all three (an init after a far-end reset
       clears them with the link's counts).
   * - partition 23
     - ``rll_tx_conv.sv`` line 125: the wrap of ``write_pointer`` inverted
     - Equivalent. The write pointer only chooses the entry that a later pop
       reads, and no input makes the staging pop.
   * - partition 100 (control)
     - ``rll_tx_select.sv`` line 266: ``refresh_timer`` not cleared by the
       reset
     - Equivalent for a reset of two clocks or more, which the top's reset
       synchroniser always gives. From the second clock of reset the
       controller is in ``INIT`` and ``link_up`` is low, which clears the
       timer in the same way until the link is up.
   * - top 6
     - ``rll_tx_select.sv`` line 95 in ``u_link3``: ``wait_valid`` stuck at 1
       in ``lcf_block``
     - Equivalent once reset has acted. An LCF in the issue stage is always
       valid and a NAK never drops it, so ``wait_is_lcf`` is only ever 1
       together with ``wait_valid``. In the clocks after reset, where the two
       can differ, no LCF is due.
   * - top 9
     - ``rll_rx_conv.sv`` line 77 in ``u_link4``: ``beat_index[1]`` cleared,
       not held, at a clock with no accepted beat
     - Equivalent. ``beat_index`` is read only through ``continues``, which
       needs ``active``, and ``active`` is set only at an accepted beat, which
       loads ``beat_index`` too.
   * - top 17
     - ``rll_clock_gate.sv`` line 10 in ``u_link4``: the egress gate's enable
       stuck at 1
     - Equivalent. The egress clock stops only while the receive buffer is
       empty with no write, read or delivery on its way and the receive path
       stopped. Extra edges then reload the read address and class, which are
       used only with a read, the next write entry, which stays the same, and
       the registered fabric ready, which the edge that takes the next write
       loads again before it is used.
   * - top 91 (control)
     - ``rll_psc.sv`` line 273 in ``u_link2``: ``copies[1]`` inverted as a
       far-end reset or a give-up ends
     - Equivalent. ``copies`` is read only in ``REQUEST``, and every way into
       ``REQUEST`` sets it to 0.
   * - top 94 (control)
     - ``rll_coord.sv`` line 197: the hold on narrowings
       (``!eligible_narrowing[k]`` stuck at 1)
     - Survives. A narrowing can then be granted before every link has
       acknowledged its raised minimum. The floor breaks only if a far-end
       request lands in that window, and no top case was found that does it.
   * - top 98 (control)
     - ``rll_tx_conv.sv`` line 93 in ``u_link3``: ``standby`` stuck at 0
     - Caught now by top ``test=standby``. The converter then keeps an LCF
       that was on its way as the link entered standby and sends it after the
       wake, ahead of the wake's own width message. No earlier top run entered
       standby with an LCF on its way. The top bench now fails a wake whose
       first flit is not a width or init message, and ``test=standby`` makes
       link 3 ask for standby 60 times while it still delivers a burst of 40
       flits from link 2 slowly (each class ready 15% to 35% of clocks), with
       the request sent 0 to 23 clocks after the burst was taken. Link 2's
       answer then meets a return LCF of link 3 on its way three times. A copy
       of the converter with this change on every link failed those three
       times, and the RTL passed over seeds 1 to 7.
   * - top 109 (control)
     - ``rll_psc.sv`` line 585 in ``u_link3``: ``state == RESPOND`` stuck at 0
       in ``lcf_request``
     - Caught now by top ``test=widths``. A responder with returns pending
       then waits for the report timer, 32 flit slots, instead of sending an
       LCF at once. The top bench now fails a link that leaves returns
       unreported for 16 clocks and four flit slots while it answers a width
       request, and ``test=widths`` makes every link answer requests at half
       and full width with four of the requester's flits delivered as the
       request arrives. The RTL reported them within 10 clocks there, and
       within 14 over seeds 2 to 5 of five top runs. A copy of the controller
       with this change on every link failed at 24 clocks.

The function checks of sign-off (``signoff run CONFIG --only
design,bench,coverage,mutants``) passed at both levels, the partition's on
994339f and the top's on 960bab4. The partition's figures are unchanged. The
top's two new checks caught the two control mutants 98 and 109, and its
standby case raised its coverage::

   PASS  mutants      2 of 2 items passed, 651 s
   98,control,caught,test=standby,rtl/link/rll_tx_conv.sv:93: u_link3.u_tx_conv.standby stuck at 0
   109,control,caught,test=widths,"rtl/link/rll_psc.sv:585: 'state == RESPOND' stuck at 0, ..."

=========================  ============  ============  ============  ============
figure                     partition,    partition,    top,          top,
                           run 022       994339f       run 022       960bab4
=========================  ============  ============  ============  ============
lines                      98.07%        98.07%        97.80%        98.27%
branches                   95.55%        95.55%        95.36%        95.78%
mutants, main draw         86.7%         86.7%         90.0%         90.0%
mutants, control draw      95.0%         95.0%         80.0%         90.0%
=========================  ============  ============  ============  ============

Every bench figure (rates and latencies) stayed as in run 022. The partition's
``test=review_cases`` now takes 37,044 clocks, against 34,830, for its new
give-up case. The top's ``test=widths`` takes 35 us, against 29, and its
``test=standby`` 42 us, against 21. All top runs together took 10.7 s in
Verilator. Both benches also passed every run in the simulator (``make
sim-link`` on 994339f, ``make sim-top`` on 960bab4).

The partition's ``test=review_cases`` now ends with the dropped-request case
of R21 in the design review. The partition follows and is granted quarter
width 6 clocks after the far end is told to ask for full, half and then
standby, so each of its three requests ends before its first copy is sent.
Its next request wakes the far end from standby and must be answered without
a give-up. ``make bench-giveback-old`` runs that case with the power-state
controller of 385d237 and fails, as it must::

   test=review_cases: BENCH FAIL at edge 36596: DUT numbered a new width request 1 after 1
   bench-giveback-old: the dropped-request case failed, as it must

With the bench's tag numbering check turned off in a scratch copy, the same
controller failed at the wake instead, with the far end still in standby.
Sign-off's ``--only design,bench,coverage`` passed on 06b02f7 with every bench
figure unchanged, and the give-back at ``rll_psc.sv`` line 499 is now
covered. The run takes 37,890 clocks, against 37,044, and every partition run
passed in the simulator (``make sim-link`` on 06b02f7).

=========================  ============  ============
figure                     partition,    partition,
                           568cee7       06b02f7
=========================  ============  ============
lines                      97.84%        98.08%
branches                   95.24%        95.58%
=========================  ============  ============

Sign-off's ``--only mutants`` on 06b02f7 caught 26 of 30 mutants of the
partition's main draw and 19 of 20 of its control draw, with the same five
survivors as before. Neither draw holds a mutant of the give-back. The top
bench has no dropped-request case, and the top's mutants were not run again.

Far-end requests at the top
---------------------------

The top bench loops every link to the other link of its pair, so the far end
of a link is a real power-state controller. The coordinator grants one width
change at a time and never grants a busy link, so the two ends of a pair
never ask at once and their requests never cross. The crossed requests with
loss that release 1.2's rule on the far end's tag is for (design review, R21)
therefore stay in the partition bench and the two-end test. At the top,
``test=far_end`` gives the rule real answered requests with lost copies and
repeats, and it closes two gaps that the top's mutants showed.

The run has four parts:

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - part
     - what happens
     - what is checked
   * - requests in turn
     - The two ends of each pair ask in turn, eight times in all, so that
       every request after the first comes from an end that has answered the
       other end's last request, and the tag of each end wraps once. The
       channel corrupts or drops the first copies of a request and the first
       answers to it. The first three requests run under light traffic in
       both directions. The answers are acknowledges, one refusal of standby
       while the responder's receive buffer holds six flits, and once the
       responder's lane enables of 0, where its acknowledge of standby is
       dropped.
     - The number of copies and of answers, both ends at the width agreed,
       no give-up, and, where the probe is bound, one answer of each request
       and the far end's tag forgotten at every answer after the first.
   * - both ends at once
     - Every link asks for a width at the same time.
     - The coordinator grants the requests one after the other, and both
       ends of each pair settle at one width.
   * - narrowing under a raised minimum
     - For each odd link, its pair is woken from standby, once by each end,
       under a floor 8 lanes above the lanes below the pair, and the odd link
       asks for standby while the wake is outstanding.
     - The floor at every clock and the minimums of every settled change.
       The narrowing must be answered with full width.
   * - requests ended unsent
     - At every follower, a made-up far-end request ends the follower's own
       request at four distances from its drain (below). The straps are then
       turned round under a link reset, and the other end of every pair does
       the same.
     - Every new request takes the tag after the last one, and, where the
       probe is bound, at least one request of each link ended before its
       first copy.

A corrupted copy has one bit of its last beat inverted, so it arrives with a
bad CRC. A dropped copy is taken off the channel with all of its beats, so the
receiver sees nothing of it. Under traffic the answers are dropped and only
the requests are corrupted. A corrupted answer draws a NAK while the
responder's fabric port is open, and the bench's replay model then expects
the port to be held a few clocks longer than the link holds it. This is a
limit of the model, not of the link.

The narrowing case is the one that the coordinator's hold on narrowings is
for. Take pair 0 at half width and pairs 1 and 2 in standby under a floor of
24, 16 lanes in all. Link 5 wakes its pair to full width, 48 lanes, which
raises link 4's minimum from standby to full, while link 5's own minimum stays
at standby because the 32 lanes below it meet the floor. Link 5 then asks for
standby. The coordinator counts only link 5's own 16 lanes against the floor,
and 32 are left, so it may grant the narrowing. Link 4 answers with the wider
of the request and its minimum. Granted only once link 4's controller shows
the raised minimum, the answer is full width and the pair stays up. Granted
earlier, link 4 still holds standby as its minimum, acknowledges standby, and
the socket falls back to 16 lanes.

For the requests ended unsent, a follower at full width sends two flits while
its far end's channel is silent, so that they wait for their ack, and is
granted quarter width. Its drain waits for the ack. The bench then lets
through a made-up report of the far end that carries the ack and, 1 to 4
clocks later, a made-up far-end request for full width. At 1 and 2 clocks the
request arrives after the drain and before the first copy of the follower's
own request is taken, so that request ends unsent and gives its tag back. At 3
and 4 clocks the first copy is out already. The far end then takes it,
acknowledges quarter width and switches, and is granted full width again. As
in ``test=review``, a made-up request stands for a far end in another socket.
The tag check runs in every run, and a follower whose unsent request kept its
tag numbers its next request two on.

A corrupted answer that reaches an idle requester also leaves its receiver
waiting for a flit that the far end never sent. The receiver repeats its NAK
after ``cfg_nak_repeat`` clocks, and the repeat's LCF leaves without the NAK
once the next flit arrives in order. The bench's check on LCFs that report
nothing new allows for that LCF, as it did for the first.

Count of both ends in REQUEST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off does not let the bench look inside the design, so the controllers'
states come from a probe (``tb/top/rll_top_request_probe.sv``) that only the
project's own builds bind into ``rll_top``: ``make bench-top`` in Verilator
and ``make sim-top``, ``sim-top-run`` and ``sim-top-starts`` in the simulator.
At every link clock it counts the pairs whose two controllers are both in
REQUEST, each controller from the clock after its reset has acted. A random
start of the design may put both ends of a pair in REQUEST before that, as one
run of ``make sim-top-starts`` did at the first clock. Every run prints the
count as ``FIGURE both_ends_request_cycles`` and fails if it is not 0. The
probe also counts for each link the own requests answered, the answers at
which the controller forgot a far-end tag that it knew (the clear of release
1.2), and the requests that ended before their first copy, which
``test=far_end`` checks against its cases. A build without the probe, as in
sign-off, prints that nothing was counted.

``make bench-top-crossed`` builds a copy of the top that hands each even
link's grants to its odd partner as well, so that both ends of a pair ask at
once, and runs ``test=far_end``. The count must fail there.

Results
~~~~~~~

On c54a46a every run passed on release 1.2's RTL, and each printed ``FIGURE
both_ends_request_cycles 0``: the twelve of ``make bench-top`` in Verilator,
the twelve of ``make sim-top`` in the simulator, and the 24 of ``make
sim-top-starts``, from a random and an all-ones start of the design.
``test=far_end`` takes 64,877 link clocks in Verilator and 64,824 in the
simulator, whose fabric clock starts at another phase, and 2.4 s in
Verilator, against 0.1 to 1.4 s for the other runs. Its probe counts were the
same in both:

=====  ========================  =====================  ==================
link   own requests answered     far-end tag forgotten  ended unsent
=====  ========================  =====================  ==================
0      14                        9                      2
1      11                        9                      2
2      14                        9                      2
3      11                        9                      2
4      12                        8                      2
5      11                        9                      2
=====  ========================  =====================  ==================

In each narrowing case the narrowing was answered with full width. The
socket kept at least 32 lanes under the floor of 8 at pair 0, and at least 48
under the floor of 24 at pairs 1 and 2, counted from the clock that the
waking link reached full width.

We also ran ``test=far_end`` on copies of the RTL in a scratch folder, each
built as ``make bench-top`` builds, and the target that must fail:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - the controller of release 1.1 (``rtl/``), with ``+error_limit=1000``
     - 21 errors, every one a request answered without the far end's tag
       forgotten. The run is otherwise alike, 64,877 clocks, no give-up and
       no other check failing, since requests never cross at the top.
   * - ``request_sent`` loaded with 1 in every controller (mutant 90 on
       every link)
     - failed at the first follower, ``link 1 numbered a new width request
       0 after 1``, and no request of any link ended unsent
   * - the coordinator without the hold for link 5 in the second pass
       (mutant 95 as drawn)
     - failed as link 5 asked for standby after waking its pair: ``link 4
       acknowledged width 0 for a request of 0 with minimum 3``, then
       ``active lanes 16 below the floor of 24``
   * - the top that grants both ends of a pair together
       (``make bench-top-crossed``)
     - failed as it must: ``links 0 and 1 both in REQUEST at link cycle
       438``, ``FIGURE both_ends_request_cycles 276``

Sign-off's function checks of the top (``signoff run signoff/rll_top.toml
--only lock,design,bench,coverage,mutants -j 4``) passed on 9ad9931 with the
lock not applicable, since no locked files lay beside the work tree. The
bench's twelve runs took 12.4 s together, against 8.4 s for release 1.1's
eleven on the same RTL (fef9eb2), and every bench figure stayed the same:

=========================  ===============  ===============
figure                     fef9eb2          9ad9931
=========================  ===============  ===============
lines                      98.12%           98.28%
branches                   95.59%           95.80%
mutants, main draw         27 of 30 (90%)   27 of 30 (90%)
mutants, control draw      17 of 20 (85%)   19 of 20 (95%)
=========================  ===============  ===============

The limits are 90% for lines and branches and 85% and 70% for the two
draws. Two more lines and one more branch are reached, the branch being the
give-back of a request's tag (``rll_psc.sv`` line 503). Both of the patch's
clears were reached by the earlier bench too, which had answered requests,
but only ``test=far_end`` reaches them with a far-end tag known.

Top mutants
-----------

Sign-off drew its mutants again from release 1.2's RTL, and release 1.3's
record run 036, on the same function folded into ``rtl/``, left the same
survivors (6, 9, 17 and 92). The top's draw has
the same numbers as in runs 024 and 029, and each survivor of run 029 is found
in it by its file, line and change. The patch adds four lines to the
controller above the places that sign-off mutates, so mutant 90 (line 516 in
run 029) is at line 520, and mutant 92 at line 277 in place of 273. A first
function run of sign-off on release 1.2's RTL, with release 1.1's bench,
left the same six survivors. The mutant of a partition module stands in one
instance of the top, which sign-off names.

On release 1.4's RTL the top's draw changed with the partition's controller.
Release 1.4's record run 038 caught 26 of 30 in the main draw and 18 of 20
in the control draw. Its survivors 7 (``rll_tx_select.sv`` line 95 in
``u_link3``), 9 and 17 are release 1.3's 6, 9 and 17 at the same places, and
92 is the same. Two are new. 29 (``rll_psc.sv`` line 379 in ``u_link0``)
holds on the drop of an unsent width message when the end's own request is
answered, so that an unsent answer to a far-end repeat is dropped as well,
as before release 1.4. It needs a follower in ``REQUEST`` with such an
answer waiting, which the top's looped links never have, because the
coordinator never lets both ends of a pair request together (signoff/pending,
``top-far-end``). 105 of the control draw (``rll_psc.sv`` line 403 in
``u_link1``) inverts the drain's condition. Neither was examined further in
release 1.4, and both are listed in signoff/pending (``top-mutants``). The
table below keeps release 1.3's numbers.

.. list-table::
   :header-rows: 1
   :widths: 9 25 36 30

   * - mutant
     - place
     - change
     - closed by
   * - 6 (main)
     - ``rll_tx_select.sv`` line 95, ``u_link3``
     - ``wait_valid`` stuck at 1 in ``wait_valid && wait_is_lcf``, which
       keeps a second LCF out of the pipeline
     - shown equal by three unit proofs and the argument that they add up
       to the partition; whole-partition proofs gave no answer (below)
   * - 9 (main)
     - ``rll_rx_conv.sv`` line 77, ``u_link4``
     - bit 1 of ``beat_index`` cleared, not held, at a clock that accepts no
       beat
     - proved equal (``make eq-mutant-9``)
   * - 17 (main)
     - ``rll_clock_gate.sv`` line 10, ``u_link4.u_egress_gate``
     - the gate's enable stuck at 1, so the egress clock never stops
     - open: no proof gave an answer, in three attempts (below)
   * - 90 (control)
     - ``rll_psc.sv`` line 520, ``u_link4``
     - ``request_sent`` loaded with 1, so a request that ends before its
       first copy keeps its tag
     - caught by ``test=far_end``, whose next request of link 4 takes the
       tag two on
   * - 92 (control)
     - ``rll_psc.sv`` line 277, ``u_link2``
     - bit 1 of ``copies`` inverted as a far-end reset or a give-up ends
     - proved equal (``make eq-mutant-92``)
   * - 95 (control)
     - ``rll_coord.sv`` line 197
     - ``!eligible_narrowing[k]`` stuck at 1 for link 5 in the second pass of
       the round-robin search, which the grant after link 5's own grant takes,
       so link 5 narrows without the hold
     - caught by ``test=far_end``, where link 5 wakes its pair and asks for
       standby, and the socket falls to 16 lanes under the floor of 24

Equivalence of the remaining survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eq-mutants`` proves each remaining survivor equal to the RTL in the
equivalence checker (``tools/mutants.mk``). ``scripts/mutant_copy.py`` writes
a copy of the one file that the mutant changes, with the change that sign-off
gives. The copy is synthesized into the smallest design that the mutant's
case needs, with its registers, their polarity and their power-up kept, and
the checker compares it with that design's RTL. Both start from a reset of two
clocks, the least that the top's reset synchronizer gives a partition, and
every input is free from then on. Registers are matched by what they do, not
one to one, since the mutant changes what some of them hold. The change is
made in the module's RTL, so the proof covers every instance of the module,
not only the one that sign-off drew. ``make eq-mutant-bad`` runs the same
proof on mutant 90, which changes what the controller does, and must find it
unequal.

The proofs gave:

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - mutant
     - design
     - command
     - result
   * - 9
     - ``rll_rx_conv``
     - ``make eq-mutant-9``
     - equal (exit 0), 16 s
   * - 92
     - ``rll_psc``
     - ``make eq-mutant-92``
     - equal (exit 0), 28 s
   * - 6
     - ``rll_link``
     - ``make eq-mutant-6``, and ``make eq-mutant-6 MUTANT_WALL=7200``
     - no answer (exit 2): the budget used up after 1,652 s, and in a
       second run with the checker's default budget of 7,200 s (two
       threads) after 6,820 s, and with the registers that no reset sets
       chosen after the reset after 3,277 s (beside run 033)
   * - 17
     - ``rll_link``
     - ``make eq-mutant-17``, and ``make eq-mutant-17 MUTANT_WALL=7200``
     - no answer (exit 2): the budget used up after 1,656 s, and in a
       second run with the budget of 7,200 s (two threads) after 6,820 s,
       and with the registers that no reset sets chosen after the reset
       after 3,111 s (beside run 033)
   * - 90, which must fail
     - ``rll_psc``
     - ``make eq-mutant-bad``
     - unequal (exit 1), 6 s: the copy differs at ``width_out_tag[0]`` in
       the 18th clock

For each proof that passed, the equivalence checker's proof checker accepted
the certificate of a reset of two clocks, with free registers (the tools
README, section Release 1.2's ECO, quotes its lines).

Mutants 9 and 92 are closed. Mutants 6 and 17 stay open. For both, the
checker found no relation between the registers of the partition and of its
copy within its budget, also with four times the first budget (the tools
README quotes its last line), and none of the other forms below closed them.

Mutant 6 cannot be proved on the select alone. With the select's inputs
free, an LCF may be due in the last clock of a reset, and ``wait_is_lcf``,
which no reset clears, then holds it into the first clock after the reset
while ``wait_valid`` is low, so the mutant blocks an LCF there. In the
partition no LCF is due in a reset clock, because the controller and the
receive checker are reset in the clock before. That holds for resets of two
clocks or more, which the top's reset synchronizer always gives, but the
partition's own ``rst_n`` also allows a reset of one clock. The proof on the
select found that difference in the eighth clock. On the partition, and on
the partition behind a copy of the top's reset synchronizer with the
transmit ingress, replay buffer, converter and receive buffer as black
boxes, the checker ended without an answer, also where the registers that no
reset sets were taken as chosen after the reset, or as coupled between the
two designs.

For mutant 17 the extra edges reach the clock pins of the receive buffer's
SRAMs, which ``make eq-mutant-17`` takes as black boxes. With the SRAM models
as logic and the transmit side as black boxes the partition holds 16,407
registers, and the checker ended without an answer after 2,021 s. With
the controller and the receive path as black boxes as well, it reported a
difference at the controller's ``rx_empty`` pin in the 11th clock, which
rests on the free outputs of those black boxes. That difference was not
followed further.

Third attempt on mutants 6 and 17
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant proofs now read ``rtl/``, which holds release 1.2's function, and
no longer the patched copy under ``build/``. ``make eq-mutant-9``, ``make
eq-mutant-92`` and ``make eq-mutant-bad`` give the same results as before on
it (below).

The first two attempts compared the whole partition with its mutated copy,
and the equivalence checker found no relation between the registers of the
two. The third attempt splits each mutant into proofs on small units, and
most of them are property proofs. A property proof compares a copy of a unit
that brings a condition out on an extra port, ``probe``, with a twin that
drives that port low. The two are equal from reset exactly when the condition
never holds, so a pass proves an invariant of the unit for every input
sequence. Where one unit relies on what another unit guarantees, the first
unit's inputs are held to that guarantee in a small wrapper in
``tests/proofs/``, and the guarantee is proved on its own. Each such wrapper
is equal to the partition's own connection as long as the guarantee holds, so
the proofs add up to the partition. ``scripts/mutant_copy.py --probe`` writes
the copies from ``rtl/``, so they follow the RTL.

The parts start from one clock of reset and leave every input free after it,
the reset included. The partition registers ``rst_n``, so its reset reaches
the units one clock later and for at least as long. A reset of one clock in
the middle of a run is covered too.

Mutant 6
^^^^^^^^

On the select alone the mutant is not equal (``make eq-mutant-6-unit``). The
checker's counterexample, replayed in the simulator on the RTL and on the
mutant, is below. Each row is one clock and gives the inputs that its closing
edge takes.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 14 14 38

   * - clock
     - ``reset_n``
     - ``tx_width`` / ``target_width``
     - ``init_message``
     - ``link_up``, ``nak_send``
     - what happens
   * - 1, 2
     - 0
     - any
     - any
     - any
     - the checker's reset
   * - 3
     - 1
     - full / full
     - 3 (not none)
     - 1, 1
     - an LCF is due and the slot is open, so both copies issue an LCF
   * - 4
     - 0
     - standby / half
     - 1
     - 0, 1
     - a reset of one clock clears ``issue_valid`` and ``wait_valid``, but
       ``wait_is_lcf``, which no reset clears, takes the LCF's flag
   * - 5
     - 1
     - half / half
     - none
     - 1, 1
     - an LCF is due again: the RTL issues it, the mutant blocks it on the
       stale ``wait_is_lcf`` and issues a data flit (``issue_data`` 0 in the
       RTL, 1 in the mutant)

The difference needs an LCF to be due in one of the two clocks after a reset.
Three proofs show that the partition never gives that (``make
eq-mutant-6-split``):

* The power-state controller, in the two clocks after a clock with
  ``reset_n`` low, sends no init message, holds its target width above
  standby, and is up only with the init answer of the receive check
  (``make eq-mutant-6-psc``).
* The receive converter and check behind the receive gate give no init answer
  in those two clocks (``make eq-mutant-6-front``).
* The select behind its clock gate, with ``init_message`` held at none,
  ``link_up`` held low and its clock enabled in those two clocks, is equal to
  its mutant (``make eq-mutant-6-select``). The transmit enable holds in them
  because the target width above standby keeps the receive enable high.

Together, with the argument above that the wrappers add up to the
partition, they show mutant 6 equal at the partition. Each part is a proof
that the checker accepted; the composition is the written argument, not a
proof of the checker, and the single proof on the whole partition below gave
no answer.
``make eq-mutant-6-bad`` claims the controller's property for three clocks,
which is false because an init request is due in the third clock when the
repeat interval is 0, and the checker finds the difference there. The same
property proof on the whole partition, with the transmit ingress, replay
buffer, converter and receive buffer as black boxes (``make
eq-mutant-6-link``), ended without an answer.

Mutant 17
^^^^^^^^^

Mutant 17 ties the enable of the egress gate to 1. The proof is split in two
steps. First, the receive buffer's write and clear inputs, and the first
clock after a reset, must come only with the receive enable high. With the
buffer as a black box its ``busy`` output is free, so the property has to hold
for the receive enable alone. On the partition with the buffer, replay buffer
and transmit ingress as black boxes (``make eq-mutant-17-enable``) the checker
ended without an answer, so the property was split into three parts:

* A write keeps the receive check busy, and so the receive enable high (``make
  eq-mutant-17-write``).
* The first clock after a reset has the target width above standby (part of
  ``make eq-mutant-6-psc``).
* A link clear comes only while the transmit width or its target is above
  standby. On the controller with the select and converter behind the
  transmit gate (``make eq-mutant-17-clear``) the checker ended without an
  answer. Split again, the select takes a width message only with its pipeline
  busy and where the width was settled above standby two clocks before (``make
  eq-mutant-17-taken``, proved), and the controller and converter with that
  input held so keep the width or its target above standby at a clear (``make
  eq-mutant-17-width``). The checker ended without an answer on the second
  part, so the clear property is not proved.

Second, the receive buffer behind the egress gate is compared with the buffer
on the free clock, with its write and clear masked by the receive enable
(``make eq-mutant-17-egress``). The SRAM macros stay black boxes compared at
their pins, each behind a gate of its own read and write enables. That copy of
``rll_sram_64x64`` in ``tests/proofs/`` states what the proof takes from the
macro: an edge with both enables low changes neither the words nor the read
data, as in the kit's simulation model. Without it the extra edges of the
ungated clock reach the macros' clock pins and the two can never be equal at
their pins. The checker ended without an answer. It did not relate the
buffer's write pointer (``write_entry``), which the ungated buffer loads again
in every idle clock, to the gated buffer's. With the clock gates read as the
enables of their registers (``make eq-mutant-17-egress-enables``) it ended
without an answer as well, at the same points. A form with models of the SRAM
macros as logic in place of the black boxes was stopped after about 1,700 s
without an answer, to free its threads, and its target was dropped.

Mutant 17 stays open. Of its first step, the write and reset parts are
proved and the clear part is not, and its second step, the gated buffer
against the ungated one, has no answer.

Results
^^^^^^^

All proofs ran with two threads. Times are wall times of the make command,
including synthesis of the copies.

.. list-table::
   :header-rows: 1
   :widths: 28 24 30 18

   * - command
     - unit
     - result
     - time
   * - ``make eq-mutant-6-unit``
     - select
     - unequal (exit 1), difference in the fifth clock
     - 14 s
   * - ``make eq-mutant-6-link MUTANT_WALL=3600``
     - partition, four black boxes
     - no answer (exit 2), no relation found
     - 2,126 s
   * - ``make eq-mutant-6-psc``
     - controller
     - equal (exit 0)
     - 41 s
   * - ``make eq-mutant-6-front``
     - receive converter and check
     - equal (exit 0)
     - 14 s
   * - ``make eq-mutant-6-select``
     - select behind its gate
     - equal (exit 0)
     - 69 s
   * - ``make eq-mutant-6-bad``
     - controller, false property
     - unequal (exit 1), as it must
     - 7 s
   * - ``make eq-mutant-17-enable MUTANT_WALL=3600``
     - partition, three black boxes
     - no answer (exit 2), budget used up at 2,364 s
     - 2,371 s
   * - ``make eq-mutant-17-write``
     - receive check
     - equal (exit 0)
     - 9 s
   * - ``make eq-mutant-17-clear MUTANT_WALL=3600``
     - controller, select, converter
     - no answer (exit 2), no relation found
     - 1,763 s
   * - ``make eq-mutant-17-taken``
     - select
     - equal (exit 0)
     - 841 s
   * - ``make eq-mutant-17-width MUTANT_WALL=3000``
     - controller and converter
     - no answer (exit 2), no relation found
     - 1,741 s
   * - ``make eq-mutant-17-egress MUTANT_WALL=3600``
     - receive buffer behind its gate
     - no answer (exit 2), no relation found
     - 1,867 s
   * - ``make eq-mutant-17-egress-enables MUTANT_WALL=3000``
     - the same, gates read as enables
     - no answer (exit 2), budget used up at 1,881 s
     - 1,885 s
   * - ``make eq-mutant-9``
     - receive converter
     - equal (exit 0)
     - 29 s
   * - ``make eq-mutant-92``
     - controller
     - equal (exit 0)
     - 45 s
   * - ``make eq-mutant-bad``
     - controller, mutant 90
     - unequal (exit 1), as it must
     - 9 s

``make eq-mutant-6-split`` ran its four parts again in one call and passed in
131 s. ``make eq-mutant-17-split`` was not run as a whole, since its clear
part has no answer. Its parts were run one by one as listed.

Release 1.3's build checks
--------------------------

Release 1.3 builds both levels from ``rtl/``, which holds release 1.2's
function with the patch of ``eco/`` folded in. These checks keep the fold and
the new wire check honest. Each has a case that it must fail on, and the
cases that must fail on release 1.1's controller count as failed checks if
they pass there.

==========================  ==========================================  ==========================================
target                      what it checks                              case that must fail
==========================  ==========================================  ==========================================
``rtl-1-1``                 the patch in ``eco/`` reverses exactly on   ``rtl-1-1-bad``: a patch that also changes
                            ``rtl/``, changes the power-state           the replay buffer
                            controller only, and applied again to the
                            reversed copy gives ``rtl/`` back
``bench-r21-frozen``        \-                                          ``test=review_cases`` on release 1.1's
                                                                        controller fails at the far end's wake
``pair-link-old``           \-                                          the two-end test on release 1.1's
                                                                        controller fails at the wake after lost
                                                                        requests
``pnr-link-correlation``    the median net and every worst path of the  ``pnr-link-correlation-bad``: a path list
                            final partition within 5%, each path timed  with one pin of the first path taken from
                            again through its own pins and edges        another path stops the check
``sim-link-gates``          every bench run on the final partition's    ``sim-link-gates-bad``: a netlist whose
                            netlist with the kit's cell models          ingress never takes a flit
==========================  ==========================================  ==========================================

Release 1.4's cases
-------------------

Release 1.4 mends seven faults of release 1.3's RTL at the ports (release
notes, section Release 1.4). Each has a case in the partition or the top
bench that must fail on the RTL before its mend and pass on the release's.
``make rtl-1-3`` writes release 1.3's RTL into ``build/rtl_1_3``: a copy of
``rtl/`` with release 1.4's change reversed (``tests/cases/rtl_1_4.patch``,
written by ``make release-patch`` from 3bf9c26). The copy must differ from
``rtl/`` in the patch's files only, and ``make rtl-1-3-bad`` gives it a patch
with a hunk on another file, which it must refuse. ``make cases-1-3`` runs
the partition's ``latency``, ``reset_far``, ``widths`` and ``review_cases``
and the top's ``link_reset`` and ``standby`` on that copy, each going on after
its first error. ``scripts/expect_fail.sh`` passes a case only when its run
did not pass and a line of it matches the case's own check, so a run that
fails on another check fails the case. All three are CI steps.

========================================  =========================  ==========================================
fault                                     case (run)                 its check on release 1.3's RTL
========================================  =========================  ==========================================
link reset shorter than a clock           top ``link_reset``         ``SOCKET_STATUS`` reads ``0x160``
wanted width after a change by others     top ``standby``            a link leaves standby with no wake, and a
                                                                     loaded link is asked to standby
flit taken as a drain begins              ``reset_far``, ``widths``  the take after a far-end init request is
                                                                     not counted, a request goes out with a
                                                                     flit unacknowledged
unsent message on a far-end reset         ``review_cases``           the next request's tag
replay timer on a NAK inside the window   ``latency``                the replay after a NAK near the timeout
follower's repeat interval                ``review_cases``           the next copy after an answered repeat
width message written over                ``review_cases``           a repeat around a grant is not answered,
                                                                     or the first copy leaves an interval late
========================================  =========================  ==========================================

The last case (``case_repeat_at_grant``) puts the partition as follower at
half width with its acknowledge of the far end's request lost, and aims the
far end's repeat from 2 clocks before to 10 clocks after a grant for quarter
that the partition starts at once. Every repeat must get an acknowledge of
half with its tag, and the first copy of the partition's own request must
leave within 40 clocks of the grant. On the RTL of b44b77f the repeats
captured 1 and 2 clocks after the grant went unanswered, and after those
captured 3 and 4 clocks after it the first copy left 172 clocks after the
grant; on 8a5192a every first copy left 10 to 14 clocks after the grant.
The controller's probe in the project's own Verilator builds also fails a
width message that is replaced or dropped before it is sent, other than a
copy of a request that has ended, every message on a far-end reset, a
give-up or a switch to standby, and a copy that an answer to a repeat went
ahead of, which must be queued again within two clocks of that answer's
take. Every partition run of ``make bench-link`` and ``make bench-depth``
passes it on 8a5192a. ``case_repeat_at_answer`` follows: the partition
answers a far-end request at once from ``RUN`` (its minimum is full width),
and a copy of the request is captured 1 to 13 clocks after it. At full width
an acknowledge that the select took before the repeat reached the controller
leaves at most 5 clocks after the repeat's capture, so the last acknowledge
with the repeat's tag must leave at least 6 clocks after it. It was added for
sign-off's mutant 18 of release 1.4's draw (section Surviving mutants).

Results
~~~~~~~

The test command on a clean checkout of 8a5192a ran both targets. Each case
failed on release 1.3's RTL on its own check::

   NAK near the replay timeout: BENCH FAIL at edge 13480: full: NAK captured -7 clocks from the replay timeout, replay after 10 clocks
   take after a far-end reset: far end reset, flit offered 4 clocks after the init request: taken 1, ev_dropped 0
   take after a grant: BENCH FAIL at edge 11849: grant of width 0, flit offered 3 clocks after the grant: request sent with 1 flits unacknowledged
   tag of a request ended by a far-end reset: BENCH FAIL at edge 45312: far-end reset during a request: DUT numbered its next request 3, the last one sent was 3
   follower's repeat interval: BENCH FAIL at edge 38578: follower repeat: DUT repeated its request 277 clocks after its last copy, cfg_width_repeat 160
   repeat around a grant: BENCH FAIL at edge 39962: repeat captured 0 clocks after the grant: DUT did not answer the far end's repeat
   short link reset: ERROR at 21308.054 ns, link cycle 21308: reset between edges: SOCKET_STATUS reads 00000160 for 96 active lanes
   standby left with no wake: ERROR at 43905.891 ns, link cycle 43906: standby by request: link 2 left standby at clock 42856 with no wake, lane enables 000f
   loaded link taken to standby: ERROR at 52959.500 ns, link cycle 52959: link 3 asked for standby at clock 52959 while link 2 had traffic

On the RTL of b44b77f (the partition files of that commit, the bench of
8a5192a), ``+test=review_cases`` failed the repeat around a grant as the
fault predicts::

   BENCH FAIL at edge 39765: repeat captured 1 clocks after the grant: DUT did not answer the far end's repeat
   BENCH FAIL at edge 40141: repeat captured 2 clocks after the grant: DUT did not answer the far end's repeat
   BENCH FAIL at edge 40586: repeat captured 3 clocks after the grant: the DUT's first copy left 172 clocks after the grant, at most 40 expected
   BENCH FAIL at edge 40957: repeat captured 4 clocks after the grant: the DUT's first copy left 172 clocks after the grant, at most 40 expected

Faults in the receive clock enable and the predictor
----------------------------------------------------

Two one-line faults, one at each level, have a check and a case in a run of
sign-off's bench that fail on them, and a make target each that makes the
faulty copy, runs that run on it and passes only when the run fails on that
check (``scripts/expect_fail.sh``). The targets are not steps of the test
command; the checks run there within the benches of both levels.

==========================  ============================================  ==============================
fault                       change                                        case (run), target
==========================  ============================================  ==============================
receive clock enable        ``rll_link.sv`` line 185: ``!reset_n ||``     partition ``reset_near``,
                            made ``!reset_n &&``                          ``make bench-fault-rx-enable``
predictor's load register   ``rll_predict.sv`` line 113:                  top ``widths``,
                            ``if (sample_valid)`` made                    ``make bench-fault-predict``
                            ``if (!(sample_valid))``
==========================  ============================================  ==============================

Receive clock enable. ``&&`` binds more tightly than ``||``, so the reset then
starts the receive clock only while the transmit width is not standby. With
both ends in standby, the receive and transmit paths idle and the far end's
lanes at 0, neither gated clock runs in reset. A reset of two clocks or more
still acts, since the controller, on the free-running clock, sets its target
to full width at the first edge of reset, which starts both gated clocks for
the second. A reset of one clock, which the interface specification allows
(section Partition ports, ``rst_n``), then passes the transmit and receive
paths by: ``pm_width`` shows full width two clocks after ``rst_n`` while the
lanes stay at standby for one more clock, and after the initialisation the
partition sends an ack and credit counts from before the reset. Only a reset
of one clock with both ends in standby shows the fault, and
``+test=reset_near`` is the one run that makes it. At the top, whose reset
synchroniser gives the partitions two clocks of reset or more, the fault is
not expected to show; that is not proved.

The partition bench's coordinator model checks in every clock, in reset too,
that ``pm_width`` gives the width that ``phy_tx_lane_en`` shows: the first is
the width the link runs at and the second always shows the transmit width
(interface specification, section Partition ports). It takes a change of
``pm_done_tgl`` in the two clocks after a reset's release as part of the
reset, since the reset reaches the outputs two clocks after ``rst_n``.
``+test=reset_near`` ends with a third reset: both ends are granted standby,
the partition's ``rst_n`` is low for one clock, and the link must initialise
again at full width. The run takes 5,561 clocks.

Predictor's load register. The register then takes the window totals in every
clock but the one after a window's end, so at the compare it holds the totals,
the width and the window length of the window before, and each result comes
one window late. The top's other predictor checks hold each load for several
windows, over which a late result is the same. The top's ``+test=widths``
places the windows: every link is loaded for three windows and then idle,
link 0's ``LINK_STATUS`` is read until it wants half width, and the window's
end lies between the start of the last read that showed full and the end of
that read (36 clocks apart in the run, 48 allowed). Windows with every link
saturated and windows with no traffic then alternate six times, with 48
clocks left idle at each end, and every link's wanted width is read early in
the next window: full after a loaded window and half after an idle one, at
full width with the floor above 96, which forbids every narrowing.

Results
~~~~~~~

On the partition files of 47e4b52, every partition run of ``make bench-link``
and ``make bench-depth`` passes, and ``+test=random`` with seeds 3 to 40,
leader and follower in turn. ``make bench-late-copy`` fails the same five runs
on the same checks as in section Late copies of answered requests, and ``make
bench-respond-standby`` the same round, with the request taken at clock
50,770; the coordinator model's width check fires in none of them. The top's
``+test=widths`` passes with seeds 1 to 6. The benches without these checks
(those of 1961ec7) pass all twelve sign-off runs of their level on each faulty
copy (the partition's at staging depth 2). With the checks, on the faulty
copies::

   receive clock enable, staging depth 2: BENCH FAIL at edge 4454: pm_width 3 with phy_tx_lane_en 0000
   receive clock enable, staging depth 6: BENCH FAIL at edge 4454: pm_width 3 with phy_tx_lane_en 0000
   predictor's window: ERROR at 29290.307 ns, link cycle 29290: window by window: in window 2 link 0 wants width 2, expected 3 from the window before

With each run going on after its first error, the partition's copy goes on to
fail, at both depths, on an ack that its receiver did not hold and on credit
counts that are not its delivery counts (edges 4686 and 4713), and the top's
fails every link in windows 2 to 6, on seeds 1 to 6 alike. Sign-off's function
checks (``--only lock,design,bench,coverage,mutants``) pass at both levels on
47e4b52, with the same survivors as in section Surviving mutants and the
README's open list.

Not covered
-----------

The shift simulation checks shift alone, not capture, and has no timing. Shift
timing is judged by sign-off in the ``shift`` mode. The top's chains were
checked on its placed netlist, and must be run again once the top is routed.
The four-state runs cover the RTL only. No four-state reset run has been made
on a netlist.

Release 1.2's patch clears ``far_known`` in two places, on an answer with the
request's tag and on the far end's lane enables falling to 0 for a request for
standby. We ran every partition run and ``make pair-link`` on two copies of
the patched controller on 765e778, each without one of the clears. Without the
clear on the answer, the two-end test failed its lost-request case on every
seed and seed 1's random rounds once, while every partition run passed,
because the far-end model's lanes fall before its acknowledge of standby
reaches the controller, so that the other clear acts there. Without the clear
on the lane enables, every run passed. A wrap needs three far-end requests
lost and ended by the controller's own, and if one of those is answered by an
acknowledge the first clear acts. Only a request for standby is answered by
the lane enables alone, and between two of them the link must wake, by a
far-end request that the controller sees, which starts the count again, or by
its own request, which only an acknowledge answers. So we found no case that
needs the second clear, and we expect none on an in-order channel.

With the patch, the tag that a leader keeps for a crossed request that it
ignores (since 385d237) is always cleared before it is read, because the
leader ignores far-end requests only in ``REQUEST`` and every way out of
``REQUEST`` now clears ``far_known``. A mutant of that keeping would survive
as equivalent.

The count of both ends of a pair in REQUEST runs only in the project's own
builds of the top bench, so sign-off's bench, gate-level and mutant runs do
not carry it. Crossed width requests with loss are not made at the top, where
the coordinator keeps requests from crossing. The partition bench and the
two-end test cover them.

Flat timing
-----------

Sign-off times the top with the partition's Liberty view, so it never sees a
path inside a partition copy together with the top's wires and clock tree.
``scripts/flat_timing.tcl`` times the whole chip flat. It reads the final
netlists of both levels, links ``rll_top``, reads the top's parasitics, and
reads the partition's parasitics once for each copy under its instance path
(``u_link0`` to ``u_link5``). The constraints are the top's own
(``constraints/rll_top.sdc`` with ``SIGNOFF_MODE`` set), with propagated
clocks and the 5% derate that they set. The SRAMs have a typical view only,
so their delays are derated by 10% in place of 5%, as in sign-off. Each mode
and corner is a session of its own: ``func`` and ``shift``, each at SS and FF
with the kit's Liberty of that corner, and setup and hold in each.

A run prints the worst slack and TNS of setup and hold, the ten worst paths
that cross a partition boundary (any pin of a copy but ``link_clk``), and the
worst boundary slack of each copy. Full path reports go to
``build/targets/flat/MODE_CORNER/``. Any negative slack fails the run.

Note that the port budgets of the constraints count from the mean clock
arrival at the registers, and a flat session counts the partitions' registers
too. Port paths can therefore differ by some picoseconds from sign-off's,
which judges them.

==========================  ==========================================================
target                      run
==========================  ==========================================================
``flat-timing``             both levels flat, ``func`` and ``shift``, SS and FF
``flat-timing-bad``         ``func`` at SS with the link period cut to 500 ps in a
                            copy of the constraints, which must fail
==========================  ==========================================================

By default the runs read sign-off's own files, ``layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef`` under ``build/signoff/rll_link`` and
``build/signoff/rll_top``. ``FLAT_LINK_NETLIST``, ``FLAT_TOP_NETLIST``,
``FLAT_LINK_SPEF`` and ``FLAT_TOP_SPEF`` name other files, where ``%`` in a
parasitics path stands for the corner. One session takes about 12 s and
1.2 GB with 4 threads in the layout tool (see tools/).

Results
~~~~~~~

On sign-off's files of both levels from run 029 (``make signoff`` on a clean
checkout of f8cb641, release 1.1), the four runs gave:

==============  ===========  =========  ==========  =========  ==============  =============
mode, corner    setup worst  setup TNS  hold worst  hold TNS   boundary setup  boundary hold
==============  ===========  =========  ==========  =========  ==============  =============
``func``, SS    +52.1        0          +11.7       0          +52.1           +59.7
``func``, FF    +262.1       0          +4.0        0          +262.1          +12.8
``shift``, SS   +721.4       0          +11.7       0          +6,564.6        +59.7
``shift``, FF   +869.9       0          +4.0        0          +6,765.6        +12.8
==============  ===========  =========  ==========  =========  ==============  =============

Figures are in ps, and every run passes. The worst hold paths lie on the
top, not across a partition's boundary, whose hold at FF ranges from
+12.8 ps (``u_link3``) to +14.6 ps (``u_link0``). In run 024 (release 1.0)
the boundary hold at FF was +1.8 ps on fabric inputs of ``u_link3`` and
``u_link5`` after the ECO stage had mended 379 pins; in run 022, before the
ECO stage, both FF runs failed at -3.7 ps (TNS -71.2 ps) on those inputs. Run
023 explains why these paths read less in flat timing than in the top's own
timing while the top's registers were clocked after the partitions'.

Before the first whole sign-off runs, we ran on the partition's final database (``8_final``), with its netlist written from
that database and an OpenRCX extraction of its ``final.def`` by
``scripts/extract_rcx.tcl``. The top is not routed, so its parasitics are the
placement estimates of the layout tool, with the fitted wire values. The same
extraction stands in at both corners.

The placed top (``5_place``) has no clock tree yet. Its ``link_clk`` is one
net of 1,909 pins, which arrives several nanoseconds late, so every run fails
by 2 to 7 ns and says nothing about the design. The top's earlier clock tree
trial (``6_cts``, from before its last placement) gives figures that do mean
something:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup worst, ps
     - setup TNS, ps
     - hold worst, ps
     - hold TNS, ps
     - boundary setup, ps
     - boundary hold, ps
   * - ``func``, SS
     - -95.6
     - -16,376
     - -110.7
     - -1,763
     - -95.6
     - 8.1
   * - ``func``, FF
     - 225.7
     - 0
     - -83.4
     - -2,727
     - 225.7
     - -10.2
   * - ``shift``, SS
     - -20.5
     - -20.5
     - -110.7
     - -1,763
     - 6,431.6
     - 8.1
   * - ``shift``, FF
     - 433.8
     - 0
     - -83.4
     - -2,727
     - 6,708.2
     - -10.2

All four runs fail. The worst setup paths across a boundary run from the
top's pipeline stages into ``u_link0`` (``nak_repeat`` and ``drain_timeout``
settings) and from the PHY lane enables into the partitions::

   -95.6 ps  top -> u_link0  g_link[0].u_pipe.link_nak_repeat[0]$_DFF_P_/QN -> u_link0/nak_repeat[0]$_DFF_P_/D
   -60.0 ps  top -> u_link3  phy3_rx_lane_en[2] -> u_link3/rx_lanes[2]$_DFF_P_/D

The boundary hold misses are 10.2 ps in ``u_link4``, on its fabric and PHY
inputs, and 4.0 ps in ``u_link0``, both at FF. The worst hold paths of the
whole chip run from ``scan_in`` ports into the top's predictors, and the worst
shift setup path is the ``link_rst_n`` bound. The trial comes from before the
top's last placement, so these figures show what the script finds, and are no
verdict on the current top.

``flat-timing-bad`` on the same inputs failed as it must, with the setup
figures moved by exactly the 500 ps cut::

   flat_timing: func SS setup worst slack -595.6 ps, TNS -4576750.4 ps
   FLAT TIMING FAIL func SS

The script also runs in OpenSTA (``sta``), where the ``func`` session at SS
took 270 s and 2.4 GB. Its worst setup and hold slacks agreed with the layout
tool's within 1 ps, but the boundary hold of ``u_link5`` read 17 ps more, and
198 nets of each partition copy were left partly without parasitics. The scan
enable buffers (``scan_enable_*``) and the early SRAM clock buffers
(``early_clock_*``) have the names of the nets that they drive, so the reader
takes a node such as ``early_clock_5:16`` for a pin of the buffer. OpenROAD
reads the partition's extraction on its own DEF the same way (189 drivers
partly annotated). Those nets should get names of their own.

Target checks
-------------

``scripts/check_targets.py`` holds the layout to the targets of the
specification that sign-off does not measure. The limits stand in
``scripts/targets.toml``. ``scripts/target_figures.tcl`` runs in the layout
tool on one database and writes its figures: cell and macro area over the
core, cells and SLVT cells (taps, fill and decaps left out), the gap between
each pair of neighbouring partitions, and the layers that carry signal wires
and supply wires. The check then prints figure, limit and PASS or FAIL for
each item, and fails on any FAIL. A database or report that is missing or
can't be read gives "no figure", which fails.

==============================  ==================================  ============================
item                            limit                               source
==============================  ==================================  ============================
partition utilization           56% within 0.5 points               partition after scan
                                                                    insertion (``4_stitch``)
channels between partitions     at most 10 um each                  placed top (``5_place``)
SLVT share of cells             at most 35% at each level           final database of each level
signal and clock layers         M1 to M6 in the partition, M1 to    final database of each level
                                M7 at the top
supply layers                   M1 to M6 in the partition, a mesh   final database of each level
                                on M8 and M9 at the top
static drop of a rail           at most 3%, partition and top       ``ir_drop_pct`` of sign-off's
                                added                               ``report.json`` of each level
==============================  ==================================  ============================

The drop figure of a level is its worst rail, so the sum bounds every rail.
``make check-targets`` runs the check, and ``make check-targets-bad`` runs it
with a copy of the limits that allows 1% SLVT and with two made-up reports of
0.5% and 2.9% drop (``tests/cases/ir_report_*.json``). That run must fail on
both. The ``TARGET_*_DB`` variables name other databases.

Results
~~~~~~~

On the layouts and sign-off reports of run 029 every item passed::

   rll_link utilization             56.11 %                  56 +- 0.5 %        PASS
   rll_top channel u_link0-u_link1  6.37 um                  <= 10 um           PASS
   rll_link SLVT share              1.8 % (378 of 20853)     <= 35 %            PASS
   rll_link signal layers           M1 M2 M3 M4 M5 M6        M1 to M6           PASS
   rll_link supply layers           M1 M2 M3 M5 M6           M1 to M6           PASS
   rll_top SLVT share               4.3 % (1524 of 35090)    <= 35 %            PASS
   rll_top signal layers            M1 M2 M3 M4 M5 M6 M7     M1 to M7           PASS
   rll_top supply layers            M1 M2 M3 M5 M6 M7 M8 M9  mesh on M8 and M9  PASS
   static drop, both levels         0.25 + 1.38 = 1.62 %     <= 3 %             PASS
   TARGETS PASS 13 checks

All five channels are 6.37 um wide. The first run of the check, on the
partition's databases up to ``8_final`` and the placed top, gave::

   rll_link utilization             56.22 %               56 +- 0.5 %        PASS
   rll_top channel u_link0-u_link1  6.37 um               <= 10 um           PASS
   rll_link SLVT share              4.4 % (937 of 21199)  <= 35 %            PASS
   rll_link signal layers           M1 M2 M3 M4 M5 M6     M1 to M6           PASS
   rll_link supply layers           M1 M2 M3 M5 M6        M1 to M6           PASS
   rll_top SLVT share               no figure             <= 35 %            FAIL
   rll_top signal layers            no figure             M1 to M7           FAIL
   rll_top supply layers            no figure             mesh on M8 and M9  FAIL
   static drop, both levels         no figure             <= 3 %             FAIL
   TARGETS FAIL 4 of 13

All five channels are 6.37 um wide. The top has no final database yet, and
neither level has a sign-off run with its ``ir`` check, so four items fail
with no figure. Pointed at the placed top, the top's share is 9.9% (2,567 of
26,039 cells) and its supply wires lie on M1 to M3 and M5 to M9, with the
mesh on M8 and M9. ``check-targets-bad`` failed as it must::

   rll_link SLVT share              4.4 % (937 of 21199)  <= 1 %             FAIL
   static drop, both levels         0.50 + 2.90 = 3.40 %  <= 3 %             FAIL
