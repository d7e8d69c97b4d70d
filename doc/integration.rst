Rheine-LL integration notes
===========================

The chip takes Rheine-LL as one hardened block, ``rll_top``, 773.064 by
105.84 um. It holds six copies of the link partition ``rll_link`` in a row,
link 0 at the west, and the top's own logic at the east end. The six PHYs
connect along the south edge and the six fabric ports along the north edge,
each straight below or above its own partition. The AHB-Lite register port,
the clocks, the resets, the leader strap and the test pins enter on the east
edge. The supply comes in through bumps on the block's M9 straps.

These notes describe release 1.4, a new layout of both levels from release
1.4's RTL within release 1.3's outlines. Positions are those of the routed
top, and figures come from run 038 (``RECORD=1 make signoff`` on a clean
checkout of 32a2c98, with the locked files beside it), unless another run is
named. Its sign-off counts every SRAM at the SRAM model's own
Liberty power.

What release 1.4 changes
------------------------

Release 1.4 mends seven faults of the RTL at the ports (release notes): a
link reset shorter than a clock, the predictors' wanted width after a change
made by others, a flit taken as a drain begins, an unsent width message on a
far-end reset, the replay timer on a NAK inside the window, a follower's
repeat interval, and a width message written over another. The ports, the
registers and the constraints do not change. Both levels are laid out again
from synthesis with release 1.3's flow, and both outlines are held, so the
abstracts do not change:

=====================================  ==============================================
view                                   release 1.4 against release 1.3
=====================================  ==============================================
``rll_link.lef``                       equal, byte for byte
``rll_link_SS/TT/FF.lib``              new (a new layout of the partition)
``rll_link.gds``, ``rll_link.v``,      new
``rll_link_*.spef``
``rll_top.lef``                        equal, byte for byte
``rll_top_SS/TT/FF.lib``               new
``rll_top.gds``, ``rll_top.v``,        new, with 636 more hold buffers at the top
``rll_top_*.spef``
``rll_link.sdc``, ``rll_top.sdc``      equal
=====================================  ==============================================

Timing at the block's ports changes with the new layout (release notes).

Hand-off views
--------------

``make handoff`` collects the views of each level in ``build/handoff/rll_top``
and ``build/handoff/rll_link``. It takes the netlist and parasitics from the
level's last sign-off run and refuses when that run judged another
``final.def`` or ``final.gds`` than the layout folder holds. A
``manifest.txt`` gives the SHA-256 of every file, its source and the
sign-off verdict.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``<level>.gds``
     - the routed layout, the top's with the partition's GDS merged in
   * - ``<level>.lef``
     - the abstract, written in the SS session of the views
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing views, one corner a session
   * - ``<level>.v``
     - the netlist that sign-off judged
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - sign-off's extraction of the routed layout
   * - ``<level>.sdc``
     - the level's constraints as they stand in ``constraints/``

The corners are those of the kit's cell libraries:

======  =======  ===========
corner  supply   temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

The Liberty views are written by the layout tool from the routed database
(``flow/views.tcl``), one corner a session. Each session reads the level's
own constraints in the layout flow's mode, which times the functional periods
and leaves ``scan_en`` and ``test_mode`` free, with propagated clocks.
``set_driving_cell`` is switched off in that session. The model would
otherwise count the constraints' input buffer into every arc, the clock's
too, while the chip drives the pins with its own cells. The views hold timing
only (setup and hold of each input, clock to output, the clock-tree path,
pulse width and minimum period) and no power.

The SPEF files of the three corners are one and the same extraction, since
the kit has one set of RC rules for the slow and the fast corner. The SDC
files select their mode by ``SIGNOFF_MODE`` (``func`` by default, or
``shift``), and they source the sign-off command's SDC helper for
``at_mean_arrival``. A chip timer without that helper must replace those lines
by the mean register arrivals of `Clocks`_. A timer with propagated clocks
must set ``::clock_tree_built`` to 1 before it reads the partition's SDC,
which otherwise gives the SRAM clock pins a latency of -60 ps.

Figures that rest on the SRAM model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition holds four ``fakeregfile_128x64`` (replay buffer) and four
``fakeregfile_64x64`` (receive buffer) SRAMs, 48 in the block. The SRAM model
has a typical timing view only, which stands in at every corner with a 10%
derate, and no layout.

No port arc of either Liberty view runs through an SRAM. The SRAMs sit inside
the partitions, where every input goes straight to a register and every output
comes straight from one. They do load the partitions' clock trees with the pin
capacitance of their typical view at every corner. The SRAM read and write
paths lie inside the partition, where sign-off timed them on the derated
typical view. The worst SRAM input keeps 374 ps of setup slack at SS (the
write enable of a receive SRAM) and 22 ps of hold slack at FF (the write data
of a replay SRAM). Sign-off counts each SRAM at the model's own Liberty power,
about 5.5 mW on the workload, so every power and drop figure rests on the
model and is an estimate.

Die, pins and layers
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (LEF)
     - core
     - die area
   * - ``rll_top``
     - 773.064 x 105.84 um
     - 770.904 x 103.68 um
     - 81,821 um\ :sup:`2`
   * - ``rll_link``
     - 110.7 x 76.41 um
     - 108.54 x 74.25 um
     - 8,459 um\ :sup:`2`

Both cores keep a margin of 1.08 um to the outline. The partitions stand
unrotated at y = 10.26 um, with ``u_link``\ *k* at x = 7.344 + 117.072\ *k* um.
That leaves channels of 6.372 um between them and puts each partition's
centre line at x = 62.694 + 117.072\ *k* um. Below the row a strip of 10.26 um
holds the PHY port buffers. Above it a strip of 19.17 um holds the fabric
port buffers, the two register stages of every partition's buses and the
clock trunk. The top's own logic lies east of the row, which ends at
x = 703.404 um.

Pins
~~~~

The top has 6,216 signal pins. North and south pins are on M5, east pins on
M4, and the west edge has none. Each bus runs with bit 0 at its west end, or
on the east edge at its south end.

.. list-table::
   :header-rows: 1
   :widths: 8 8 56 28

   * - edge
     - layer
     - pins in order, west to east or south to north
     - span
   * - south
     - M5
     - for each link *k* in turn: ``phy<k>_tx_valid``, ``phy<k>_tx_lane_en``,
       ``phy<k>_tx_data``, ``phy<k>_rx_valid``, ``phy<k>_rx_lane_en``,
       ``phy<k>_rx_data``
     - x = 8.508 to 116.844 um for link 0, plus 117.072\ *k* um
   * - north
     - M5
     - for each link *k* in turn: ``fab<k>_tx_ready``, ``fab<k>_tx_valid``,
       ``fab<k>_tx_payload``, ``scan_in[8k]`` to ``scan_in[8k+7]``,
       ``scan_out[8k]`` to ``scan_out[8k+7]``, ``fab<k>_rx_valid``,
       ``fab<k>_rx_payload``, ``fab<k>_rx_ready``
     - the same spans as the south edge
   * - east
     - M4
     - ``link_clk``, ``fab_clk``, ``link_rst_n``, ``fab_rst_n``,
       ``link_leader``, ``scan_en``, ``test_mode``, ``ahb_haddr``,
       ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``,
       ``ahb_hwrite``, ``scan_in[48]`` to ``scan_in[52]``, ``scan_out[48]`` to
       ``scan_out[52]``
     - y = 1.548 to 104.268 um, 0.96 um apart

Every data and scan pin of a link lies 7.344 + 117.072\ *k* um east of the
matching pin of the partition, straight above or below it. For example,
``fab0_tx_payload[0]`` is at x = 9.324 um and ``fab0_tx_payload[223]`` at
54.588 um, and ``phy0_tx_data[0]`` to ``[255]`` run from 11.916 to 62.604 um.
The supply pins are the M9 straps, 133 of VDD and 134 of VSS, each 1.8 um
wide and running the whole height.

The inputs present 0.7 to 2.2 fF in the views, except ``ahb_htrans[0]`` and
``ahb_hwdata[31:16]``, which no register reads and which present about
0.01 fF. No write stores a bit above 15, and the port takes every transfer on
its own. ``link_clk`` presents 16.6 to 17.1 fF and ``fab_clk`` 6.0 to 6.2 fF.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``rll_link``
     - ``rll_top``
   * - signal layers allowed
     - M1 to M6
     - M1 to M7
   * - signal layers used
     - M2 to M6
     - M2 to M7 (6,426 um on M7)
   * - clock nets
     - M4 to M6
     - M4 to M7
   * - supply
     - M1 and M2 rails, M5 and M6 straps
     - M1 and M2 rails, M5 to M9 straps
   * - signal pins, supply pins
     - M5, M6
     - M5 and M4, M9
   * - abstract blocks
     - M1 to M6 over the whole outline
     - M1 to M9 over the whole outline

The partition leaves M7 to M9 to the top. Over the partitions the top runs
no signal on M7, only its M7 strap pairs, and uses M8 and M9 for the grid
alone. Every signal of the top that runs along the row uses the north strip.
Nothing is free over the block up to M9. The chip routes around it and
reaches each pin from outside the edge on the pin's own layer.

The abstract also covers the six threshold implant layers over the whole
outline, and the chip's own cells must keep the kit's implant spacing from
the edge. Inside the block each partition and each SRAM has a placement
halo of 1 um. We set no halo for the chip around the block.

Clocks and resets
-----------------

Clocks
~~~~~~

``link_clk`` is the 16 GT/s lane rate divided by 16 (1.000 ns), from the
PHYs' shared transmit PLL. It clocks the six partitions and all of the top's
logic but the AHB-Lite port and the fabric side of the register crossing,
which run on ``fab_clk`` (2.000 ns). The two clocks are asynchronous, and the
register crossing is the only path between them. In ``shift`` both run at
10 ns.

Inside the block ``link_clk`` runs from the east edge along a trunk in the
north strip to the six partition clock pins, the pipeline bands and the top's
own registers (design plan, section Clocking). On sign-off's extraction the
six pins lie within 6.0 to 8.6 ps of each other, and the top's registers come
13.0 ps (FF) to 15.3 ps (SS) before the partitions' registers, in flat timing
of both levels (run 038; the design plan asks for 10 ps, signoff/pending).
Every port budget of the top counts from the mean clock arrival at the top's
own registers, which is therefore within 14 ps of the mean over all registers
of the block. The chip's registers at the other end of a PHY or fabric port
should be clocked at that mean arrival, or the difference comes out of the
budget: the chip must balance its clock to 826.9 ps (SS), 603.3 ps (TT) and
475.0 ps (FF) after ``link_clk`` at the block's pin.

Clock figures of both levels, counted from the clock pin, in ps (run 038):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - SS
     - TT
     - FF
   * - ``rll_top``, ``link_clk``, mean arrival at the top's own registers
       (sign-off)
     - 826.9
     - 603.3
     - 475.0
   * - ``rll_top``, ``link_clk``, largest offset of a port register from
       that mean (sign-off's port skew)
     - 17.1
     - \-
     - \-
   * - ``rll_top``, ``link_clk``, mean arrival at the partitions' registers,
       flat timing on sign-off's extraction (``make clock-arrivals``)
     - 842.2
     - 617.7
     - 488.0
   * - the same by the views' latest register (``make pnr-top-skew`` on
       sign-off's extraction; release 1.3, run 036, not measured on release
       1.4)
     - 861.0
     - 624.0
     - 488.6
   * - ``rll_top``, ``link_clk``, spread of the six partition clock pins,
       flat timing on sign-off's extraction
     - 8.6
     - 7.1
     - 6.0
   * - the same on the top's own timing with the views (release 1.3, run
       036, not measured on release 1.4)
     - 6.7
     - 5.3
     - 4.5
   * - ``rll_top``, ``link_clk``, clock-tree path of the view, least and most,
       rising edge, 20 ps input slew
     - 667 to 805
     - 502 to 601
     - 404 to 481
   * - ``rll_top``, ``fab_clk``, mean arrival at its registers (sign-off)
     - 120.9
     - 82.6
     - 60.7
   * - ``rll_link``, ``link_clk``, mean arrival at its registers (sign-off)
     - 365.2
     - 257.5
     - 195.7
   * - ``rll_link``, ``link_clk``, largest offset of a port register
       (sign-off's port skew)
     - 6.8
     - \-
     - \-

Sign-off gives one clock skew for each level over its own registers, 49.1 ps
for the top and 18.1 ps for the partition. Its arrivals include the BUFx2
driver that the constraints put on the clock pin, and the views leave it out.
``make pnr-top-skew`` times the final top and adds each partition's insertion
delay from its view to the arrival at its clock pin; the view gives the
latest register, which the script also gives less the gap to flat timing's
mean that the configuration holds (29.8, 18.8 and 12.4 ps, measured on run
027's partition; on release 1.3's it reads 24.4, 16.6 and 12.9 ps). It uses the
layout tool's wire estimates, or the extraction that ``RCX_SPEF`` names.
``make clock-arrivals`` gives the arrivals as flat timing counts them, with
each partition on its own extraction.

The top's own timing, which sees each partition through its view, and flat
timing, which sees both levels' registers, count the port budgets from times
within 16 ps of each other. The layout flow's ECO stage still checks every
pin on the routed top: in run 038 flat timing found 8 endpoints within its
5 ps window at FF, the worst at -4.7 ps, and the stage put one buffer on
each of 2 pins; the other 6 were already at its 2.0 ps target. In release 1.0, whose
top registers came 25.7 ps after the partitions' at FF, it mended 379 pins
(run 024). Flat timing of both levels passes in both modes with +3.7 ps of
hold at FF, and +28.5 ps of setup and +19.8 ps of hold at SS. The top's worst
setup at sign-off is +44.6 ps at SS and its worst hold +2.9 ps at FF.

Resets
~~~~~~

Each reset is asserted asynchronously and released on the second edge of
its own clock by a synchronizer in the top. Below the synchronizer every
register resets synchronously, so each clock must run at its rate when its
reset is released. ``test_mode`` holds both synchronized resets inactive, and
must be low whenever the block runs its function.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset alone
     - what it does
     - what goes on
   * - ``link_rst_n``
     - Resets the six links, the predictors, the coordinator, the counters,
       the link-domain registers and the link side of the register crossing.
       Each link loses the contents of its replay buffer, receive buffer and
       staging, and initialises again with its far end, which drops the flits
       it had sent and not had acknowledged. No fabric port takes a flit, and
       an AHB access to a link-domain register ends with ERROR.
     - The AHB port and the fabric-domain registers (``ID``,
       ``RESET_STATUS``) still answer.
   * - ``fab_rst_n``
     - Resets the AHB port and the fabric side of the register crossing. A
       link-domain write that the reset cuts off takes effect whole or not at
       all.
     - The links, registers and counters run on and keep their values.

The design asks for no order between the two releases. The bench releases
``link_rst_n`` first and ``fab_rst_n`` 12 fabric clocks later at power-up,
and resets each domain alone while the other runs (``test=link_reset`` and
``test=fab_reset``). What integration must keep is the state around each
release and the first access after it:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - step
     - before it
     - first access allowed after it
   * - power-up
     - Hold both resets low. Start ``link_clk`` once the PHYs' PLL has locked,
       and ``fab_clk``. Set ``link_leader`` and hold ``test_mode`` and
       ``scan_en`` low. The bench held the resets for 30 link clocks.
     - none
   * - release of ``link_rst_n``
     - ``link_clk`` runs and ``link_leader`` is settled, since the strap is
       taken as static from then on.
     - A link-domain register, once ``RESET_STATUS[0]`` reads 0. The partitions
       leave reset two stages after the synchronized reset, the top's own
       link-domain logic 4 clocks later, and the link side of the crossing
       reports ready 8 clocks after that. A flit, whenever ``fab<k>_tx_ready``
       shows it. Each link first stays silent for ``WIDTH_REPEAT`` clocks
       (256 after reset) and then initialises with its far end.
   * - release of ``fab_rst_n``
     - ``fab_clk`` runs.
     - An AHB transfer at any time. The port holds ``ahb_hreadyout`` low for
       8 fabric clocks and until it has seen the crossing's acknowledge low.
       ``ID`` and ``RESET_STATUS`` answer from then on.

Software should then write the link settings (``REPLAY_TIMEOUT`` to
``WIDTH_RETRIES``) before traffic starts, because the partitions take them as
static while traffic runs, and clear ``RESET_STATUS[1]`` by writing 1. A link
reset at any later time sets that bit again, and ``RESET_STATUS[0]`` reads 1
until the link side is ready. A stop or glitch of ``link_clk`` while the links
run must be covered by ``link_rst_n``, and each far end then sees a reset of
this end (interface specification, section Initialisation and one-sided
reset). ``fab_clk`` may stop while no AHB transfer is in progress; the link
domain does not use it.

Ports, scan and strap
---------------------

Budgets
~~~~~~~

Each figure is the maximum input and output delay outside the level, in ps,
counted from the mean register arrival of the port's clock. Every minimum is
0, in the layout flow's mode too. Sign-off holds the level to these and the
periods above, with uncertainty of 30 ps (``link_clk``) and 60 ps
(``fab_clk``) for setup and 8 ps for hold, and 5% early and late derates on
cells and nets (10% on the SRAMs). In ``shift`` the data ports keep their
functional budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 10 22 10

   * - interface
     - ``rll_top`` ports
     - ``func``
     - ``shift``
     - ``rll_link`` ports
     - both modes
   * - PHY (``link_clk``)
     - ``phy<k>_*``
     - 350
     - 350
     - ``phy_*``
     - 390
   * - fabric flits (``link_clk``)
     - ``fab<k>_tx_*``, ``fab<k>_rx_*``
     - 500
     - 500
     - ``fab_tx_*``, ``fab_rx_*``
     - 540
   * - AHB-Lite (``fab_clk``)
     - ``ahb_*``
     - 1,000
     - 1,000
     - none
     -
   * - coordinator, settings, events, reset (``link_clk``)
     - inside the top
     -
     -
     - ``rst_n``, ``pm_*``, ``cfg_*``, ``ev_*``
     - 500
   * - scan chains 0 to 51 (``link_clk``), 52 (``fab_clk``)
     - ``scan_in``, ``scan_out``
     - 460
     - 3,000
     - ``scan_in``, ``scan_out``
     - 500 in ``func``, 3,040 in ``shift``

The partition's budgets are the top's plus 40 ps for the top's port buffer
and stub. The coordinator, settings and event ports run to and from pipeline
registers at the top, so each level gets half the period there.

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
with a load of 4 fF, clocks included, at both levels. Every port meets a
buffer before any logic, and the views allow at least 92 fF on each output.

``link_rst_n``, ``fab_rst_n`` and ``link_leader`` are asynchronous. The
constraints bound each with a maximum delay of 1 ns from the pin, which
ignores clock latency, and check no hold. The views carry them as plain
setup arcs against their clocks, so the chip's constraints must bound them as
the block's do. ``scan_en`` and ``test_mode`` are held constant by case
analysis in both modes (0 in ``func``, 1 in ``shift``), and sign-off times no
change of either.

PHY interface
~~~~~~~~~~~~~

Every PHY pin comes from or goes to a register in the partition. The
protocol takes the channel from one end's ``phy_tx_*`` to the far end's
``phy_rx_*`` to delay the valid, the lane enables and all 16 lanes by the same
number of link clocks, L, and to keep their order. The specification fixes L
at 8 clocks, and one class alone keeps its full rate for L up to 11 clocks
(design plan, section Credit loop). Lanes that are not enabled are driven low,
and ``phy<k>_tx_lane_en`` changes only between flits.

Scan
~~~~

Every register is a scan flop except the two reset synchronizers and the
two-flop synchronizers of the strap and the register crossing, 22 plain flops
in the top. The chains were stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops in each
   * - 8\ *k* to 8\ *k* + 7, chains 0 to 7 of ``u_link<k>``
     - north edge, above the partition
     - ``link_clk``
     - 506 or 507
   * - 48 to 51, the top's own
     - east edge
     - ``link_clk``
     - 1,049, 1,049, 1,048, 1,049
   * - 52, the top's own
     - east edge
     - ``fab_clk``
     - 81

Chain 52 is the only chain on ``fab_clk``, and no chain crosses between the
clocks. Sign-off times both clocks at 10 ns in ``shift``. ``scan_en`` selects
the scan inputs and is the test enable of every clock gate, so the gated
clocks run during shift. ``test_mode`` holds the synchronized resets off. The
partition's own ``test_mode`` pin is unread, since its reset comes
synchronously from the top. The chain lengths were traced in the final
netlists. In run 022, with the same chains, ``make signoff`` flushed a pattern
through all 8 and 53 chains of the final netlists, with the cells' own models
and with cells from their Liberty, and every chain passed.

``scan_en`` and ``test_mode`` fan out along the whole row through buffer
trees. The top's views give ``scan_en`` a setup of about 2.0 ns against
``link_clk`` at SS and 0.9 ns at FF, and it cannot change at speed. Neither
sign-off mode times a capture cycle, and no test patterns were generated.

Leader strap
~~~~~~~~~~~~

``link_leader[k]`` becomes ``cfg_width_leader`` of ``u_link<k>`` through a
two-flop synchronizer into ``link_clk`` and the same two register stages as
the settings. The protocol needs exactly one leader at each link, whose
request goes ahead when requests cross. The chip must tie each bit to
opposite values at the two sockets of a link, for example all ones at one
socket and all zeros at the other. The strap must not change while the link
runs. The top bench loops the links in pairs and straps them 010101 or
101010.

Power
-----

Grid
~~~~

The partition has M1 and M2 rails, 0.12 um M5 straps and 0.288 um M6 straps.
Over its logic the M5 straps stand 2.7 um apart and the M6 straps 5.4 um.
Over the replay SRAMs the M5 straps are 2.16 um apart and over the receive
SRAMs 1.08 um, with a pair on each receive SRAM's centre line. Its supply
pins are 20 VDD and 20 VSS M6 straps across its whole width.

The top repeats that lower grid around the row and adds the upper grid:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - each rail's straps
   * - M7 over the partitions
     - vertical
     - 0.544 um pairs every 1.6 um, with vias to every partition M6 pin
   * - M7 elsewhere
     - vertical
     - 0.544 um every 2.7 um
   * - M8
     - horizontal
     - 1.8 um every 5.76 um, 18 of each rail
   * - M9
     - vertical
     - 1.8 um every 5.76 um, the block's supply pins

Bump map
~~~~~~~~

Sign-off judged the top's static drop with ideal sources at 81 VDD and 81
VSS points on M9, which ``scripts/bump_map.py`` writes into
``signoff/rll_top.toml`` from the routed top. ``make signoff`` checks the
committed map against the routed top before the top's sign-off.

* There are 27 columns, 29.268 um apart, a quarter of the partition pitch, so
  that one column lies on each partition's centre line, where sign-off draws
  the partition's current.
* VDD rows lie at y = 5.96, 40.52 and 75.08 um and VSS rows at 26.12, 60.68
  and 95.24 um. Each rail's rows are 34.56 um apart and the rails alternate.
* Each bump sits on the nearest crossing of its own rail's M8 and M9 straps,
  which moves a column up to 2.9 um off its nominal place (run 021).
* Every rail's bumps lie at most 34.56 um apart, inside the plan's 35 um.

The chip's bumps must land on these points, or closer together, for the drop
figures below to hold. A different map needs the top's static drop judged
again.

Power and current
~~~~~~~~~~~~~~~~~

Sign-off takes the power at TT on the workload run (``test=workload``) in
``func``, with activity from a simulation without cell delays. The currents
are the power divided by the 0.7 V of TT. Each SRAM counts at the model's own
Liberty power. Run 022 also added the specification's 5 or 4 mW to each SRAM
and counted 573.5 mW for the top, so its figures no longer apply.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - current
   * - partition logic
     - 13.3 mW
     - 19.0 mA
   * - partition SRAMs, eight
     - 44.2 mW
     - 63.1 mA
   * - one partition
     - 57.5 mW
     - 82.2 mA
   * - the top's own logic
     - 11.1 mW
     - 15.8 mA
   * - ``rll_top``, six partitions and own logic
     - 356.1 mW
     - 508.8 mA, about 6.3 mA a VDD bump

Static drop
~~~~~~~~~~~

The 3% static drop at TT (21 mV) is shared as 0.5% (3.5 mV) inside a
partition and 2.5% (17.5 mV) in the top, from the bumps, which sign-off
takes as ideal sources (design plan, section Power). The partition is judged
with ideal sources on its own M6 pins, and the top with each partition drawing
its current where its M6 pins cross its centre line.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - worst place
   * - partition
     - 0.5%
     - 0.24%, 1.65 mV
     - 0.27%, 1.92 mV
     - \-
   * - top
     - 2.5%
     - 1.38%, 9.65 mV
     - 1.20%, 8.37 mV
     - \-
   * - sum
     - 3%
     - 1.62%
     - 1.47%
     -

At the chip
-----------

What the chip adds
~~~~~~~~~~~~~~~~~~

* The SRAM layouts. The block's GDS holds the 48 SRAM cells empty, and the
  chip must merge memories that match ``fakeregfile_128x64.lef`` and
  ``fakeregfile_64x64.lef`` of the platform. With their own timing and power
  views both levels' timing, power and drop must be judged again.
* The bumps, the package and the supply up to the bumps. The 3% covers the
  drop from the bumps to the cells only.
* ``link_clk`` from the PHYs' PLL and ``fab_clk``, each balanced at the
  interface registers to the block's mean register arrival.
* Both resets, held and released as `Resets`_ gives, ``link_leader`` tied
  per socket, and ``test_mode`` and ``scan_en`` driven low in operation.
* The PHYs and the channel with the fixed delay L, and the fabric, which must
  take every delivered flit.
* The tester's connection to the 53 chains, and test patterns.

What integration must check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing with the chip's clock trees, flat through both levels. The block's
  own flat timing passes with 3.7 ps of hold at FF (`Clocks`_), which leaves
  little for a chip clock at the ports that comes earlier than the block's
  mean arrival.
* The exceptions for ``link_rst_n``, ``fab_rst_n`` and ``link_leader``, and
  the crossing bounds inside the top, carried into the chip's constraints.
* DRC of the whole die. Sign-off's deck ran on 172 of the top's 858 windows
  and 36 of the partition's 96, and did not judge the 15 rules at the top and
  12 in the partition that the kit's stock blocks break too.
* LVS with devices. The kit has no LVS deck, and sign-off traced the GDS's
  metal and vias to the cells' pins only.
* Antenna, for which the kit has no rules, and metal density, since the flow
  inserts no metal fill (only decap and filler cells).
* Dynamic drop and electromigration. Only the static drop was judged, and
  power only at TT, without glitch power.
* Scan beyond shift. No mode times a capture cycle with ``scan_en``
  switching, and no patterns exist. Sign-off proved both levels equal to their
  RTL with ``scan_en`` held at 0 and without the ``scan_out`` ports, so only
  the shift simulation covers the chains.
* The partition's equivalence with its RTL, where 362 of the 13,840 compare
  points rest on 20,000 random cycles rather than a proof.

Open items
~~~~~~~~~~

These remain open:

* A follower's request of which every copy is lost still moves its width tag
  on, since the follower cannot tell a lost copy from one that arrived. Three
  such requests in a row, each ended by the leader's crossed request, bring
  the follower back to the tag that the leader kept, and a leader in standby
  then takes the next request for a repeat. Each needs an LCF lost to a CRC
  error within one round trip of a crossing, and the model run with loss
  fails that way (protocol model check, section Found by the two-end test).
  A request dropped before its first copy gives its tag back since 51e1a00.
* The top bench makes up the far-end requests of R20, because its links are
  looped in pairs within one socket and a link there asks its far end only
  while the coordinator has granted it (design review, section Limits of the
  second review's tests).
* The top's main draw leaves mutants 7, 9, 17 and 29 in run 038, and its
  control draw catches 18 of 20 (92 and 105 survive). 7 and 17 are release
  1.3's 6 and 17, mutants 9 and 92 are proved equivalent, and 7, 17, 29 and
  105 stay open (The project's own checks, section Top mutants, and
  signoff/pending).
* The top keeps 4,033 hold buffers (319 um\ :sup:`2`), most on the
  partitions' PHY receive and fabric payload inputs, whose budgets have a
  minimum delay of 0 from the registers' mean arrival (release notes).
* The top's registers come 15.3 ps before the partitions' at SS and 13.0 ps
  at FF, outside the design plan's 10 ps (`Clocks`_).
* The top's worst clock slew is 53.2 ps against sign-off's limit of 60 ps
  (run 038).
