Rheine-LL design plan
=====================

Rheine-LL is the link layer for the six socket links of a server processor.
Each link is one partition, ``rll_link``, which we harden once and place six
times in a row. The top, ``rll_top``, holds the traffic predictors, the width
coordinator, the event counters and the AHB-Lite register port. The kit is
ASAP7 and the link clock runs at 1.0 GHz, so one 256-bit flit per clock in each
direction is 256 Gb/s at full width.

This plan is the specification together with the floorplan and clocking. What
is seen at the ports and registers is in the interface specification,
which a testbench can check against.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - partition, top
     - ``rll_link``, ``rll_top`` (instances ``u_link0`` to ``u_link5``, link 0
       at the west)
   * - link clock
     - ``link_clk``, 1.000 ns in ``func``, 10 ns in ``shift``
   * - fabric clock
     - ``fab_clk``, 2.000 ns in ``func``, 10 ns in ``shift``, asynchronous to
       ``link_clk``
   * - modes
     - ``func`` and ``shift`` (scan shift, ``scan_en`` = 1)
   * - resets
     - ``link_rst_n`` and ``fab_rst_n`` at the top, ``rst_n`` at the partition
   * - sizing parameter
     - ``STAGE_DEPTH``, flits of transmit staging, range 2 to 6

The link clock is the 16 GT/s lane rate divided by 16, from the PHYs' shared
transmit PLL. Signoff is at SS (0.63 V, 100 C) for setup and at SS and FF for
hold.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``rll_tx_ingress``
     - fabric port, per-class ready, credit check and update in one cycle,
       sequence number assignment
   * - ``rll_crc16``
     - CRC-16 over 240 bits, one instance in each path
   * - ``rll_replay``
     - replay buffer control over four 128x64 SRAMs, retire on ack,
       go-back-N on NAK, replay timer
   * - ``rll_tx_select``
     - picks an LCF, a replayed flit or a new flit for each slot and attaches
       the current ack
   * - ``rll_tx_conv``
     - adds the CRC, stages up to ``STAGE_DEPTH`` flits and spreads each flit
       over 1, 2 or 4 beats
   * - ``rll_rx_conv``
     - assembles 1, 2 or 4 beats into a flit, lane-enable detect
   * - ``rll_rx_check``
     - CRC check, sequence check, ack and NAK state, LCF decode
   * - ``rll_rx_buffer``
     - 64-flit receive buffer over four 64x64 SRAMs, per-class linked lists,
       per-class egress, credit return counts
   * - ``rll_psc``
     - power-state controller: initialisation, drain, width switch, standby,
       resume, clock enables
   * - wrappers
     - ``rll_sram_128x64``, ``rll_sram_64x64``, ``rll_clock_gate``,
       ``rll_sync``, ``rll_reset_sync``

Transmit pipeline
~~~~~~~~~~~~~~~~~

The fabric latency runs from the edge that takes a flit to the edge at which
the PHY output register shows its first beat. The NAK latency runs from the
edge at which the PHY input register captures the last beat of a flit that
carries a NAK to the edge at which the PHY output register shows the first
beat of the first replayed flit.

.. list-table::
   :header-rows: 1

   * - edge
     - fabric path
     - NAK path
   * - 0
     - fabric input register
     - PHY input register
   * - 1
     - credit taken, seq assigned
     - flit assembled
   * - 2
     - write to the replay SRAMs
     - CRC check, LCF decode
   * - 3
     - transmit select (bypass of the write stage), current ack attached
     - replay pointer set, SRAM read address
   * - 4
     - CRC, converter (bypass when empty)
     - SRAM read
   * - 5
     - PHY output register
     - transmit select, current ack attached
   * - 6
     - spare
     - CRC, converter
   * - 7
     -
     - PHY output register
   * - 8
     -
     - spare

The replay buffer is also the transmit queue. A flit is written at edge 2 to
the entry given by the low seven bits of its sequence number, and the select
sends flits from a send pointer. When the send pointer reaches the flit being
written, the select takes it from the write stage's register (bypass).
Otherwise it reads the SRAMs two edges ahead. Since every unacknowledged flit
holds one of 64 credits, at most 64 entries are live, and the entry being read
is never the one being written in the same cycle.

The transmit select issues a flit only when the converter can start it at the
next flit boundary. So the staging holds only flits that were already past the
select when the lane rate fell or a switch began, and neither latency nor
throughput depends on ``STAGE_DEPTH``. A NAK flushes the staging at the next
flit boundary. Every data flit in it is in the replay buffer at or after the
NAKed sequence number, and an LCF in it loses nothing, because its counts are
cumulative and NAKs, width messages and initialisation messages are repeated.

The replay SRAMs hold payload and seq only. Ack and CRC are added when a flit
is sent, so a replayed flit never carries an old ack that could alias into the
window after the sequence number wraps.

Receive pipeline
~~~~~~~~~~~~~~~~

The PHY input register takes each beat. The converter assembles the flit
(edge 1), the check computes the CRC and decodes the flit (edge 2), and the
accepted data flit is written to the receive buffer (edge 3). The check never
stalls, so the receive staging is the assembly register alone.

The receive buffer keeps one linked list per class in one store of 64 entries.
Head, tail and next pointers and the free list are registers, and the payloads
are in the SRAMs. ``fab_rx_ready[c]`` is registered at edge *e*, the egress
picks a class and registers the read address at *e* + 1, the SRAMs read at *e* + 2
and the output register shows the flit at *e* + 3.

Credit loop
-----------

The credit loop runs from a credit taken at the ingress to its return being
usable again. With one class saturating and the fabric always ready, it is
about 34 + 2L clocks, where L is the PHY and channel delay in each direction.
16 of those clocks are the return threshold of the LCF. With L fixed at 8
clocks the loop is about 50 clocks, within the 56 credits that one class can
hold (pool 52 plus its reserve 4). L can grow to 11 clocks before one class
alone falls below full rate.

An LCF is sent when 16 returns are waiting, so with both directions saturated
16 data flits go in every 17 slots: about 941 data flits per 1000 clocks at
full width. The 256 Gb/s of the requirements is the raw flit rate, LCF slots
included. The LCF wait timer counts flit slots, not clocks, so the data rate is
the same fraction of the lane rate at every width.

Because every unacknowledged flit holds a credit, at most 64 flits are
unacknowledged, and at most half of the 128-entry replay buffer is live. The
requirements fix its size.

Widths, standby and initialisation
----------------------------------

The rules are in the interface specification. In short, the coordinator grants
a change to one link, the link drains and asks its far end, the far end decides
with the wider of the request and its minimum width, and both ends switch at a
flit boundary and resume. The coordinator gives every link a minimum width so
that a change asked for by a far end can never take the socket below the
floor. Each link acknowledges the minimum it decides with (``pm_min_ack``),
and the coordinator lowers one link's minimum only after the others have
acknowledged their raised ones.

Requests that cross are settled by a fixed priority. A static setting makes
one end of each link its leader (``cfg_width_leader``, from the top's
``link_leader`` strap), and the leader's request goes ahead. A request that
stays unanswered for a programmed number of copies is given up, the grant is
released and the link initialises again, so a silent far end holds up no other
link.

In standby the transmit path and the receive converter and check are clock
gated. The controller, the lane-enable detect, the receive egress and the
register interface stay clocked, and the receive egress keeps its clock while
its buffer holds flits. An end whose receive buffer is not empty refuses
standby.

The width, initialisation and replay rules were model-checked while the RTL
of ``rll_replay``, ``rll_rx_check`` and ``rll_psc`` was written (see
`Protocol model check`_).

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``rll_predict`` (six)
     - load over a programmed window, high and low thresholds, wanted width
   * - ``rll_coord``
     - one grant at a time, wakes first, floor, minimum widths
   * - ``rll_counters``
     - ten 32-bit event counters for each link
   * - ``rll_ahb_port``
     - AHB-Lite slave in the ``fab_clk`` domain, 32-bit data, 4 KB
   * - ``rll_reg_cdc``
     - four-phase request and acknowledge to the ``link_clk`` domain, address
       and data held stable while the request is high
   * - ``rll_regs``
     - control, floor, thresholds, timers and status in the ``link_clk``
       domain
   * - ``rll_pipe``
     - the two register stages between the top logic and each partition

Each side of the register crossing leaves reset in the return-to-zero phase.
The link side takes no request until it has seen the request low, and the
fabric side starts no access until it has seen the acknowledge low.

Test
----

Every register is a scan flop except the flops of the reset synchronizers and
of the two-flop synchronizers. ASAP7 scan flops have no asynchronous reset, so
the RTL uses synchronous resets everywhere else. A partition has eight chains.
The top has four ``link_clk`` chains and one ``fab_clk`` chain, and brings each
partition's chains out to its own ports. Clock gates take ``scan_en`` as their
test enable. In ``shift`` mode ``test_mode`` holds the synchronized resets
inactive.

Protocol model check
--------------------

Two Murphi models check the protocol: one of the messages between two link
ends over a channel that loses and corrupts flits, and one of the transmit
pipeline edge by edge. The protocol model check document gives their properties, sizes, runs, what they leave out, and each
counterexample with the rule it led to. The models were written alongside the
RTL rather than before it, so each counterexample is also a directed test of
the partition bench.

Two ends that wake from standby with different requests could settle on
different widths when one request was still in flight after its sender had
settled. The leader rule above removed that case, and every run of
``make model`` now passes.

RTL freeze
----------

The RTL was frozen at commit c503a14, after the cases of the second plan
review were fixed and the model's last open case was closed. From then on an
RTL change needs a reason from a report, a review or a failing test, and its
commit names it.

One change followed. A test of two partitions back to back under random
grants showed that the leader forgot the tag of a crossed request that it
ignored, so the follower's two-bit tag could wrap onto an older one and a wake
from standby went unanswered. Commit 385d237 keeps that tag. The layouts and
sign-off runs of both levels were made again on it.

Sizes
-----

The requirements estimate 22,000 cells per partition and 15,000 for the top's
own logic. The first synthesis of the partition at staging depths 2, 4 and 6
gave 13,767, 14,751 and 15,668 cells (run synth_001). No
depth reaches the estimate, and the staging never holds more than two flits,
so we set ``STAGE_DEPTH`` to 2 and plan the partition at about 14,000 cells.
The partition bench checks that bound on a copy with ``STAGE_DEPTH`` 6, where
it is not also the size. There every run, width changes, NAKs and standby
among them, and random seeds 3 to 8 staged at most one flit (``make
bench-depth`` on 994339f). That happened once, in ``+test=model_cases`` with
seed 1, where a request repeat on its way when a late standby answer arrived
was staged for one clock and dropped at standby. The top's own logic came to
16,593 cells at its first synthesis. The socket then has about
6 x 14,000 + 16,600 = 100,600 cells, against the 147,000 of the estimate, and
48 SRAMs.

As built (run 038, ``make cell-counts`` on the final databases; the ECO
buffers are the top's ECO stage's, the port buffers stand at the pins, and
repair buffers are those that setup, slew and load repair added):

==================================  ===========  ===========  ================
cells                               partition    top          socket
==================================  ===========  ===========  ================
synthesized logic (sign-off's        13,826       17,074       100,030
``all_levels_cells`` for the
socket)
placed standard cells, all           23,261       38,409       177,975
of which logic                       14,521       17,943       105,069
of which tap cells                   1,845        6,006        17,076
of which clock buffers               246          639          2,115
of which hold buffers                5,042        4,031        34,283
of which ECO buffers                 0            2            2
of which port buffers                1,101        6,195        12,801
of which repair buffers              506          3,593        6,629
placed without taps (sign-off's      21,416       32,403       160,899
``placed_cells``)
fill and decap cells                 19,221       97,201       212,527
==================================  ===========  ===========  ================

The socket column counts the partition six times. Against the estimate of
about 147,000 cells, synthesis gives 100,030 and placement 160,899 without
taps. The top's hold buffers fell from 14,364 in release 1.0 (run 024), most
of which followed from its registers being clocked after the partitions',
to 7,355 with the registers of both levels level (release 1.1), and to 3,397
once the route stage's repair stopped padding ends that met its margin
(release 1.3, run 035). Release 1.4's layout has 4,033, nearly all at the
partitions' phy and fabric inputs.

Partition floorplan
-------------------

The outline comes from 56% utilisation, counted as standard cells after scan
insertion plus the SRAMs, over the core. Each scan flop is counted at its scan
cell's size before the swap. At the first placement the cells took about
2,600 um\ :sup:`2` and the eight SRAMs 2,060 um\ :sup:`2` (four of
8.36 x 33.6 um and four of 8.36 x 28.0 um), so the core is about
8,300 um\ :sup:`2`.

The eight SRAMs form one band across the middle of the core. The replay SRAMs
are two facing pairs in the west half and the receive SRAMs two facing pairs in
the east half, each pair around a pin channel of 6 um, with 3.5 um between
pairs and at both ends. The band is 4 x (2 x 8.36 + 6.0) + 5 x 3.5 = 108.4 um
long, which is wider than a core of 8,300 um\ :sup:`2` at the full height, so
the band sets the core width and the height follows from the utilisation
(run 002). Each pair then moves by whole sites until both its
pin edges lie at least 0.4 um from an M5 strap, since a strap over the ends of
the M4 pins leaves no room for their vias (run 009).
A gap between pairs can shrink to about 2.8 um that way. The replay pairs are oriented with their read pins
to the south, toward the transmit converter and the PHY pins. The receive
pairs are mirrored in Y, with their read pins to the north, toward the egress
and the fabric pins, so the read and write buses of one pair never cross in
its channel.

The transmit path runs down the west half and the receive path up the east
half. Fabric pins are on the north edge (transmit west, receive east) and PHY
pins on the south edge (transmit west, receive east). ``link_clk``, ``rst_n``,
the ``pm_``, ``ev_`` and ``cfg_`` pins and the scan pins take 16 um in the
middle of the north edge. Signals route on M2 to M6. Only M5 crosses the SRAM
band north to south, since the SRAMs block M1 to M4.

.. image:: images/rll_link_placed.png
   :width: 400
   :alt: the placed partition, with the replay SRAMs in the west half and the
         receive SRAMs in the east half of the band

.. image:: images/rll_link_congestion.png
   :width: 400
   :alt: use of the routing resources of the partition after global routing,
         fullest north of the replay SRAMs and south of the receive SRAMs

With the staging depth of 2 the core is 108.54 x 74.25 um. After routing the
clock tree, the port buffers and about 3,600 hold buffers have brought the
cells, taps and SRAMs to 64% of the core, from the 56% of the outline.

Top floorplan
-------------

The six partitions stand in a row, link 0 at the west, with 6 um channels. A
strip of 18 um along the north edge holds the fabric port buffers, the two
pipeline stages of the partition buses and the clock trunk, and a strip of
9 um along the south edge holds the PHY port buffers. Every wire between the
top's logic and the row crosses beside the last partition in these two
strips, on M2, M4 and M6, and at 12 and 6 um they left too few tracks for it.
The die is then 773.064 x 105.84 um. Each data and scan port
of a partition lies straight above or below its partition pin. The clock and
test pins, which also reach the partitions, stay on the east edge. The top's own logic takes an east
region sized for its cells at 55% utilisation, beside the east edge that
carries ``ahb_*``, the clocks, the resets, ``scan_*`` and ``test_mode``. The
top routes signals on M2 to M7 and has only M7 over the partitions, so every
wire along the row uses the north strip.

Clocking
--------

``link_clk`` enters at the south-east corner of the die. A trunk in the north
strip reaches the six partition clock pins with arrivals matched within 10 ps
at each corner, and the top's own registers are clocked level with the
partitions' registers, within 10 ps of their mean arrival at FF and at SS. Port
budgets count from the mean arrival at the registers, in the top's own timing
over the top's registers and in flat timing over both levels, so the balance is
what makes the two readings of a port agree for all six links.

The trunk (release 1.1, run 028):

- Feed: buffers at most 100 um apart bring the clock from the east edge to the
  middle of the row, on a line 15 um above the partition clock pins.
- Root: the feed's last net drives, side by side in the middle of the row, one
  root buffer for each of the two branches, one for each side's band clocks
  and one for the top's own tree. Each root buffer drives one long wire with a
  repeater halfway (three on the top's way, which is 100 um longer, since
  release 1.3), so every long wire has one driver and one load. In release 1.0 one root buffer drove
  both branches and both band buffers over 354 um of wire, with 150 ps of slew
  at the branch inputs, and the eastern partitions came out 10 to 14 ps late.
- Branches and leaves: a branch buffer a pitch and a half to either side, over
  the second and the fifth partition, drives three leaf buffers half a pitch
  away, and each leaf drives one partition pin half a pitch away, so every
  partition is reached through the same buffers over the same lengths of
  wire, on a line 6 um above the pins.
- Band clocks: each side's band buffer, on a line 9 um above the pins, feeds
  one chain for each pipeline-stage band, long enough that the band's
  registers come out level with the partitions' registers.
- The top's own tree: the tree builder's tree hangs on its own root buffer
  through a branch and a leaf buffer, on a line 12 um above the pins, so that
  its path holds the same kinds of cells and wire as a partition's; the tree's
  root buffer stands in the middle of the buffers it drives. Release 1.0
  hung it on a chain of eight buffers back east from the root, whose cell
  delay grew faster with the corner than the partitions' wire-heavy path, so
  the top's registers came out 25.7 ps (FF) to 61.1 ps (SS) late.

Each kind of wire runs on a line of its own so that none meets another for
the same tracks, and every trunk wire keeps the layer's own width (drawn at
twice the width and spacing the trunk's nets carried more capacitance than
their lower resistance saved). The band clocks, the partitions' branches and
the top's tree all branch from the feed's last net, where release 1.0's
delay chain also branched, so the paths between the top's tree and the bands
or the partitions (the ``pm_``, ``cfg_`` and ``ev_`` pipelines and the scan
chains that run through both regions) keep their common clock path. Paths
between a partition and a band, and between the two sides' partitions, now
part one root buffer earlier than in release 1.0, which gives up about 2.6 ps
(FF) and 5 ps (SS) of reconvergence credit (run 028, estimated).

The chains and the top's path are set on the routed and extracted top, not on
the tree stage's estimate, which times every clock wire as the fitted M5 and
put the top 8 to 42 ps early at FF against the routed result (run 028). The
partitions' views give their latest register's insertion delay; flat timing
counts the mean over the registers, 29.8 (SS), 18.8 (TT) and 12.4 ps (FF)
earlier on the partition of run 027, and the trunk script and the clock
report take that gap off.

Figures of release 1.4 (run 038, flat timing of both levels on sign-off's
extraction, ``make clock-arrivals``; arrival from the ``link_clk`` port, in
ps), with release 1.3's (run 036) beside them:

======================================  ===================  ===================  ===================
figure                                  SS, 1.3 / 1.4        TT, 1.3 / 1.4        FF, 1.3 / 1.4
======================================  ===================  ===================  ===================
six partition clock pins, spread        4.1 / 8.6            2.9 / 7.1            2.3 / 6.0
partitions' registers, mean             836.6 / 842.2        607.4 / 617.7        475.7 / 488.0
top's registers, mean                   820.8 / 827.0        599.3 / 603.4        472.3 / 475.0
top less the partitions                 -15.8 / -15.3        -8.1 / -14.4         -3.4 / -13.0
======================================  ===================  ===================  ===================

Release 1.3's partition puts its registers 10 ps further behind its clock
pin, and the top's own tree came out 25 ps shorter on the new placement. One
more repeater on the top's way and a later aim of the band chains brought the
top back to 15.8 ps (SS) to 3.4 ps (FF) before the partitions', outside the
10 ps at SS (run 035, signoff/pending). Release 1.4's partition puts its
registers 12 ps later at FF than release 1.3's, and with the same trunk the
top's registers come 13.0 ps before the partitions' at FF too; the trunk was
not tuned again.

In release 1.0 the top's registers came 61.1, 37.4 and 25.7 ps after the
partitions' and the pins spread 14.4, 12.4 and 11.3 ps (run 026).

Hold at the top is repaired on the routed and extracted top only. The ECO
stage then mends the pins that flat timing of both levels still finds under
2 ps.

Inside a partition the SRAM clock pins are clocked ahead of the registers, so
that the SRAMs' 50 ps input hold is met by skew and the read paths gain the
same time. The replay SRAMs lead by about 65 ps. The receive SRAMs hang on the
egress gate's shallow subtree and lead by only 12 to 16 ps, so their input hold
is met by hold buffers. Until the tree exists the constraints give all SRAM
clock pins a latency of -60 ps, so placement already sees the setup that the
write paths lose. Clock gates stand high in the tree, so placement also gives
each gate's clock pin the lead it will have, 230 ps for a gate on the root and
120 ps for one behind another gate.

``fab_clk`` reaches only the AHB-Lite port and the fabric side of the register
crossing in the east region.

Power
-----

Each 128x64 SRAM draws 5 mW and each 64x64 SRAM 4 mW, so a partition's SRAMs
draw 36 mW. With an estimated 12 mW of logic a partition draws about 48 mW
over about 8,600 um\ :sup:`2`, about 5.6 W/mm\ :sup:`2`. On this kit a mesh with
bumps 50 um apart per rail dropped 1.3% at 1.6 W/mm\ :sup:`2`, which scales to
about 4.5% here, more than the whole budget. The 3% static drop is therefore
shared as 0.5% inside a partition and 2.5% at the top, and the top's bump map
places each rail's bumps at most 35 um apart over the row. The top's sign-off
run is fed at those bumps. Drop is judged at TT (0.7 V), so the shares are
3.5 mV and 17.5 mV.

Sign-off counts the SRAMs at their model's own Liberty power, about 5.5 mW
for each SRAM on the workload, which is at or above the 5 and 4 mW of the
specification, so power and drop are judged at or above the specification's
SRAM power. A partition then counts 44.2 mW of SRAM power and 57.5 mW in all
on the workload (runs 024 and 029). Until run 022 sign-off added the specification's
figures to the model's as well, and the partition counted 93.2 mW; the drop
figures of runs 016 to 022 are at that higher power.

The partition grid has M1 and M2 rails, M5 and M6 straps, and its supply pins
on M6. Over the logic the M5 straps are 2.7 um apart and the M6 straps 5.4 um.
At 5.4 um for M5 the estimated drop inside the partition reached its whole
0.5% share, and at 2.7 um it is about 0.3% (run 007).
The SRAMs draw most of the current through their M4 supply bars, so the drop
peaks there. Over the replay SRAMs the M5 straps are 2.16 um apart. A receive
SRAM has fewer than half as many bars, each carrying more than twice the
current, so its straps are 1.08 um apart with a pair on its centre line. At
the workload's 93.6 mW sign-off then reads 0.36% at the receive SRAMs and
0.32% at the replay SRAMs (run 016).
The top has an M8 and M9 mesh fed from the bumps, with vias through M7 to the
partition M6 pins. Sign-off draws a partition's current where each of its M6
supply pins crosses the partition's vertical centre line, so the drop gathers
there and not at the bumps. Three things keep it down (run 021):

- The bump columns stand 29.27 um apart, a quarter of the partition pitch,
  so that one column lies on each partition's centre line. In each column
  VDD and VSS bumps alternate 17.28 um apart, so each rail's rows are
  34.56 um apart. ``scripts/bump_map.py`` puts every bump on the nearest
  crossing of its own rail's M8 and M9 straps and writes them into the top's
  sign-off configuration.
- M8 and M9 carry 1.8 um straps every 5.76 um for each rail.
- Over the partitions, where no top signal uses M7, an M7 strap pair stands
  every 1.6 um, so that each M6 pin meets a strap of its rail every 1.6 um.

The top then read 2.24% on VDD and 1.94% on VSS at run 022's doubled SRAM
power, and reads 1.38% and 1.20% at the SRAM model's own power (run 029),
with the partition at 0.25%.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - stage setup margins
     - 80, 50 and 30 ps
     - 8, 5 and 3% of the 1.000 ns period at placement, after the clock tree
       and at global route
   * - top port delays
     - PHY 350 ps, fabric flit ports 500 ps, AHB-Lite 1.0 ns
     - the requirements
   * - partition PHY and fabric port delays
     - 390 and 540 ps
     - the top's budget plus 40 ps for its port buffer and stub
   * - partition ``pm_``, ``cfg_``, ``ev_`` and ``rst_n`` port delays
     - 500 ps
     - a register at the top on the other side, so each level gets half the
       period
   * - uncertainty
     - setup 30 ps (``link_clk``), 60 ps (``fab_clk``), hold 8 ps
     - the requirements
   * - SLVT
     - at most 35% of cells
     - the requirements
   * - IR drop
     - 0.5% partition, 2.5% top
     - `Power`_
