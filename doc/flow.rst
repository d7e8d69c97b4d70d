Layout flow
===========

Both levels of Rheine-LL, the partition ``rll_link`` and the top ``rll_top``,
are laid out by the same stage scripts in ``flow/``. Each stage opens the
database that the stage before it saved, does one step of the layout and saves
a database of its own. Whatever belongs to one level (its outline, macros,
pins, grid, scan ports, buffers and margins) comes from that level's block
configuration, ``flow/rll_link.cfg.tcl`` or ``flow/rll_top.cfg.tcl``. Whatever
belongs to the kit comes from the technology set-up, which is generated from
the installed ASAP7 platform at build time. A new block therefore needs a
configuration and an entry in the technology settings, and no change to the
stages.

The layout tool takes OpenROAD's commands and Tcl. The README in ``tools/``
(section Steps) gives the tool that runs each step, and only that folder names
the tools or holds their own commands.

Running the flow
----------------

From the top of a checkout, with ``FLOW_HOME`` pointing at the installed
flow scripts, we build both levels to their GDS and views with::

   make pnr-link-final pnr-link-views pnr-top-final pnr-top-views PNR_THREADS=6

Make generates the technology set-up and synthesizes each level first where
their inputs changed. The partition is finished and its views are written
before the top starts, because the top places six copies of the partition by
its abstract and times them by its timing views. ``PNR_THREADS`` sets the
threads of every layout session (8 if not given).

================================  ====================================================
target                            what it builds
================================  ====================================================
``make tech``                     the technology set-up in ``build/tech``
``make synth-link``               the partition's netlist (``synth-top`` the top's)
``make pnr-link-floorplan``       the partition up to one stage (also ``-pdn``,
                                  ``-scan``, ``-stitch``, ``-place``, ``-cts``,
                                  ``-route``), and the same for ``pnr-top-``
``make pnr-link-final``           the partition's final DEF and GDS
``make pnr-link-views``           its LEF abstract and timing views at SS, TT and FF
``make pnr-top-final``            the top's final DEF and GDS, the partition's GDS
                                  merged in
``make pnr-top-views``            the top's abstract and timing views
``make pnr-link-from-3_scan``     the partition again from the stage named,
                                  through placement
``make pnr-top-skew``             clock arrivals of both levels of the top at every
                                  corner
``make pnr-link-picture``         picture of the placed partition (``pnr-top-picture``
                                  the final top's, ``pnr-link-congestion`` the
                                  partition's global route congestion)
================================  ====================================================

Technology set-up
-----------------

``make tech`` runs ``scripts/tech_setup.tcl`` on ``scripts/tech_settings.tcl``
and the platform in ``$FLOW_HOME/platforms/asap7``. It reads the platform's
``config.mk``, the slow Liberty files of every allowed threshold flavour, the
technology LEF and the cell LEFs, and stops with an error where the settings
ask for something the kit doesn't have. It runs again whenever either script
changes, and so does synthesis, whose input stamp holds ``tech.tcl``.

==================  ==================================================================
output              contents
==================  ==================================================================
``dont_use.txt``    the excluded cell patterns, one a line
``report.txt``      every pattern with its cell count and reason, the SLVT cap, the
                    site, tap and fill cells, the scan twins and each level's layers
``tech.mk``         the same values for make (``TECH_DONT_USE``, ``TECH_LIB_SLOW``,
                    ``TECH_LEF`` and the like)
``tech.tcl``        the same values for synthesis and every layout session
==================  ==================================================================

The settings file holds four things, and each tightens the flow in its own
way.

- Threshold flavours. Only the standard cells' Liberty files and LEFs of LVT,
  RVT and SLVT are read anywhere in the flow.
- Excluded cells. The list starts with the platform's own (``*x1p*``,
  ``*xp*``, ``ICG*`` and ``SDF*``), adds every flop for which the kit has no
  scan flop with the same clock edge, outputs and asynchronous controls, since
  the scan swap could not replace it, and adds the project's own patterns
  (the latches ``DHLx*`` and ``DLLx*``). ``make tech`` reports 270 cells under
  9 patterns on the installed kit. Synthesis never picks them, and every
  layout session passes the list to ``set_dont_use``, so repair never inserts
  them either. The clock gates and reset flops that the RTL instantiates stay
  in the netlist.
- SLVT cap. Synthesis measures the SLVT share of its netlist and fails above
  35% of cells. The layout doesn't read the cap, and the target checks measure
  the final layouts against the 35% in their own limits file (section Target
  checks of "The project's own checks").
- Layers of each level. The partition routes signals on M2 to M6 and the top
  on M2 to M7. A bottom layer under the platform's lowest routing layer is
  raised to it, and a top layer above the platform's highest (M7) is refused,
  which ``make test-tech`` shows on a settings file that asks for M8. The
  power strap pair of each level is reported only, since the stages draw the
  grid from the block configuration.

The set-up also takes from the platform the values that every block on this
kit shares: the placement site, the tap cell and its distance, the fill cells
in order of width, the supply pin names of the cells, and the scan twin of
each plain flop. A twin has the same clock edge, outputs, drive and flavour
(``DFFHQNx1_ASAP7_75t_R`` becomes ``SDFHx1_ASAP7_75t_R``). Falling-edge flops
get none, because one would shift in the same cycle as the flop before it.
The excluded cells still allow them, so a falling-edge register would stop
the scan swap stage with an error. The design has none.

Block configuration
-------------------

A configuration is a Tcl file of plain settings that every stage sources
after ``tech.tcl``. ``macro_layout`` picks how the floorplan stage arranges
the macros. With ``sram_band`` facing SRAM pairs form one band across the
partition, and with ``partition_row`` the partitions stand in a row with
pipeline strips along the top's north and south edges. A block whose macros
fit neither arrangement needs a third one in the floorplan stage. The table
gives the settings that each stage reads, and each of them is set in every
level that uses it.

============  ==========  ================================================================
stage         level       settings
============  ==========  ================================================================
every stage   both        ``design``, ``macro_lefs``, ``macro_libs``, ``clock_layers``,
                          ``synchronizer_patterns``
floorplan     both        ``macro_layout``, ``core_margin``, ``macro_halo``, ``pin_layer``
              partition   ``target_utilization``, ``die_height``, ``held_core_size``,
                          ``replay_macro``, ``receive_macro``, ``sram_pairs``,
                          ``pin_channel``, ``pair_gap``, ``band_centre``,
                          ``pin_strap_layer``, ``pin_strap_clearance``, ``core_straps``,
                          ``control_width``, ``pin_groups``
              top         ``partition_macro``, ``partition_channel``, ``partition_grid``,
                          ``south_strip``, ``north_strip``, ``east_utilization``,
                          ``pipeline_cells``, ``pipeline_net_fanout``,
                          ``pipeline_band_rows``, ``pipeline_band_utilization``,
                          ``east_pin_layer``, ``east_pins``, ``row_pins``
power grid    both        ``supply_nets``, ``grid_top_layer``, ``followpin_layers``,
                          ``followpin_width``, ``core_straps``, ``core_connects``,
                          ``macro_grids``
              partition   ``band_strap_layer``
scan swap     both        ``scan_enable``
scan stitch   both        ``place_density``, ``scan_chain_clocks``, ``scan_first_chain``,
                          ``scan_in_port``, ``scan_out_port``, ``scan_enable``,
                          ``scan_leaf_buffer``, ``scan_leaf_fanout``,
                          ``scan_middle_buffer``, ``scan_middle_fanout``
              top         ``scan_enable_repair``
placement     both        ``place_density``, ``place_setup_margin``, ``port_buffer``,
                          ``clock_gate_cells``, ``clock_gate_leads``
              partition   ``clock_gates_at_sinks``
              top         ``held_ports``
clock tree    both        ``macro_layout``, ``macro_halo``, ``clock_estimate_layer``,
                          ``cts_root_buffer``, ``cts_buffers``, ``cts_max_skew``,
                          ``cts_setup_margin``, ``hold_margin``,
                          ``early_clock_macros``, ``early_clock_pins``,
                          ``early_clock_lead``, ``early_clock_buffer``,
                          ``early_clock_candidates`` (empty at the top)
              partition   ``cts_keeps_buffers``
              top         ``partition_macro``, ``hold_keeps_setup``, ``cts_hold_repair``,
                          ``hold_max_buffer_percent``, ``partition_clock_pin``,
                          ``trunk_clock``, ``trunk_buffer``, ``trunk_step``,
                          ``trunk_heights``, ``root_repeaters``, ``top_repeaters``,
                          ``top_branch_share``, ``top_leaf_share``,
                          ``top_wire_multiple``, ``top_leaf_buffer``,
                          ``partition_register_gap``, ``trunk_wire_multiple``,
                          ``band_buffer``, ``band_chain_trials``,
                          ``band_buffer_delay``, ``band_fast_offset``
route         both        ``routing_adjustment``, ``groute_setup_margin``,
                          ``route_setup_margin``, ``hold_margin``, ``route_retry_seeds``
              partition   ``buffers_at_macro_pins``, ``ties_at_macro_pins``,
                          ``routing_layer_adjustments``
              top         ``groute_hold_repair``, ``hold_keeps_setup``,
                          ``hold_max_buffer_percent``, ``hold_uncertainty``
ECO           top         ``partition_macro``, ``eco_hold_target``, ``eco_hold_window``,
                          ``eco_buffer``, ``eco_max_buffers_per_pin``, ``eco_setup_keep``,
                          ``typical_only_cells``, ``typical_only_derate``
============  ==========  ================================================================

A strap set in ``core_straps`` and ``macro_grids`` is a layer, a width, a
spacing, a pitch and an offset in um, and a via connection names its two
layers and, where the grid builder's own cut pitch breaks the kit's via rules,
the cut pitch of its arrays. The partition's grid is, for example::

   set core_straps {
     {M5 0.12 0.072 2.7 0.3}
     {M6 0.288 0.096 5.4 0.513}
   }
   set core_connects {{M1 M2} {M2 M5} {M5 M6}}

A new block also needs an entry under ``levels`` in
``scripts/tech_settings.tcl``, and lines in the layout make include for its
stages, its final DEF and GDS and its views.

Stages
------

Every stage is a layout session that sources ``flow/load.tcl`` first. That
reads ``tech.tcl`` and the configuration, the slow and fast Liberty views of
the kit and the macros, and either the netlist (first stage) or the database
of the stage before. It then reads the constraints, stops the stage on any
warning they give apart from two known ones, loads the fitted wire values and
sets the excluded cells and routing layers. Setup is placed and repaired in
the functional mode, and hold is repaired in the flow mode, which also times
the shift paths.

=============  ========================  ============================================
database       script                    what the stage does
=============  ========================  ============================================
1_floorplan    ``flow/floorplan.tcl``    outline from the cells after scan insertion,
                                         macros (SRAM band or partition row),
                                         pipeline bands and east region at the top,
                                         pin channels, taps and pins
2_pdn          ``flow/pdn.tcl``          supply connections, core grid, SRAM band
                                         straps, macro grids and grid checks
3_scan         ``flow/scan_swap.tcl``    every flop but the synchronizers becomes its
                                         scan twin
4_stitch       ``flow/scan_stitch.tcl``  a first global placement, chains stitched by
                                         location, and the scan enable buffer tree
5_place        ``flow/place.tcl``        constraint checks, clock gate leads, port
                                         buffers, timing-driven placement, repair to
                                         the placement margin and legalization
6_cts          ``flow/cts.tcl``          clock tree, early SRAM clock taps in the
                                         partition, the clock trunk at the top
                                         (``flow/clock_trunk.tcl`` with
                                         ``flow/clock_latency.tcl``), setup repair,
                                         and hold repair in the partition
7_route        ``flow/route.tcl``        global route, repair on global routes,
                                         congestion map, detailed route, repair on
                                         extracted wires (the top's only hold
                                         repair, which pads only the ends under
                                         its margin), a second detailed route, and in
                                         the partition a buffer left on the far side
                                         of a macro from the pin it drives, or a
                                         tie cell on a macro pin's net, moved to
                                         the pin where the router left markers
7_eco          ``flow/eco.tcl``          top only: delay into the pins that flat
                                         hold timing of both levels finds short,
                                         routed incrementally (see "ECO stage")
8_final        ``flow/finish.tcl``       fill, the final database, and timing on
                                         extracted wires
9_eco          ``flow/eco_link.tcl``     partition only, for a late change: a
                                         netlist edit on the final database (see
                                         "Functional ECO of the partition")
=============  ========================  ============================================

Each stage writes ``N_stage.odb``, the same layout as ``N_stage.def``, a log
``N_stage.log`` and its reports in ``reports/``. The placement, clock tree,
global route and final stages each write a timing report, a summary of worst
slack, area and electrical violations, and the setup slack of every endpoint
(``place_endpoints.txt`` and so on), which the stage-margin table reads. The
route stage also writes ``route_drc.rpt`` and the gcell map
``groute_congestion.tsv``. OpenROAD can't read the layout tool's databases, so
the pictures, the floorplan check and the extraction for the wire fit read the
DEF.

A stage that fails leaves no database. Its log ends in the error, and make
prints the error lines and the last lines of the log.

The final DEF (``final.def``) is the final stage's DEF. KLayout streams it to
``final.gds`` with the cells' GDS and, at the top, the partition's
``final.gds``. The views stage (``flow/views.tcl``) runs one session a corner
on the final database. The slow session writes the LEF abstract, which blocks
M1 to the level's top layer over the whole outline, and every session writes
the timing view of its corner from extracted wires, with the constraints'
driving cells left out, since the level above drives the pins with its own
buffers.

Restarts and input stamps
-------------------------

A stage reruns when the content of one of its inputs changes, never on a
date. Before each stage make calls ``scripts/input_stamp.sh``, which writes a
SHA-256 of each input into ``N_stage.stamp`` and rewrites that file only when
a hash differs. The stage's database depends on the stamp, so it is built
again, and make prints the inputs that changed::

   new inputs of 2_pdn: flow/rll_link.cfg.tcl build/pnr/rll_link/1_floorplan.stamp

The stamp of a stage holds the stage's script (and, for the clock tree,
``flow/clock_trunk.tcl`` and ``flow/clock_latency.tcl``), ``flow/load.tcl``,
``flow/wire_rc.tcl``, the level's configuration, ``tech.tcl``, the level's
constraints, at the top the partition's LEF and timing views, and the stamp of
the stage before or, for the floorplan, the netlist. A change therefore
reruns its own stage and every stage after it. The views have a stamp of the
same kind over the final stage's stamp. The platform's own files, the tools
and the make include are in no stamp, so after an update of any of them we
delete the level's folder in ``build/pnr`` and build again.

``make pnr-link-from-STAGE`` deletes the partition's databases from the stage
named on and rebuilds through placement, for a trial on one stage.

Where the databases lie
-----------------------

===============================  ====================================================
folder                           contents
===============================  ====================================================
``build/tech``                   technology set-up
``build/synth/rll_link``,        netlist (``synth.v``), register record, counts and
``build/synth/rll_top``          the synthesis stages for the equivalence check
``build/pnr/rll_link``           the partition's stage databases, DEFs, logs and
                                 stamps, ``final.def``, ``final.gds``,
                                 ``reports/``, the OpenRCX extraction in ``rcx/``
                                 and the wire fit's work in ``fit/``
``build/pnr/rll_link/views``     ``rll_link.lef`` and ``rll_link_slow.lib``,
                                 ``_typical.lib`` and ``_fast.lib``
``build/pnr/rll_top``            the same for the top, with ``views/`` and
                                 ``reports/clock_skew.rpt``
``build/rtl_1_1``                 release 1.1's controller: ``rtl/`` with the patch
                                 of ``eco/`` reversed
``build/pnr/rll_link_eco``       a functional ECO's partition: ``9_eco.odb``,
                                 ``final.def``, ``final.gds``, ``9_eco.v``,
                                 ``views/``, ``rcx/``, ``timing/`` and ``reports/``
``build/pnr/rll_top_mend``       the top after a partition's ECO: ``final.def``,
                                 ``final.gds``, ``views/``, the mend check's flat
                                 hold targets and, after a mend, ``9_mend.odb``
``build/pnr/rll_top_mend_trial`` the mend stage's trial with one forced pin
``build/signoff/rll_link``,      the last sign-off run of each level
``build/signoff/rll_top``
``build/handoff``                the hand-off views of both levels
===============================  ====================================================

The netlist of any stage is written on demand as ``build/pnr/LEVEL/STAGE.v``,
without the tap cells, for the equivalence check and the scan shift
simulation.

Wire values
-----------

Before routing, the stages estimate wires with per-layer resistance and
capacitance fitted to OpenRCX extraction of the routed partition, which is
the extraction that sign-off times with. ``flow/load.tcl`` reads the
platform's values and then ``flow/wire_rc.tcl``, so the fitted layers (M2 to
M6) replace the platform's and M1 and M7 keep them. Both levels read the same
file. The method is in the run record "Wire values fitted to extraction of
the routed partition" (run 010). The values of release 1.3 were fitted in run
034 on the partition routed with that run's layer settings.

``make pnr-link-fit`` makes them again from the final partition in three
steps.

1. ``scripts/extract_rcx.tcl`` reads the final DEF into OpenROAD, sets the
   platform's via resistance on the cut layers as sign-off does, and writes
   ``build/pnr/rll_link/rcx/rll_link.spef``.
2. ``scripts/fit_wire_rc.tcl`` prices every net's global route once for each
   layer at 1 per um with the others at 0, and once for each via layer, which
   gives each net its length per layer and its vias. It fits one resistance
   and one capacitance per layer to the extracted totals by least relative
   error, each net weighted alike, keeps the platform's via resistance, and
   scales all layers alike so that the median ratio is 1. The placement
   estimate gets one value for all layers in the same way.
3. It writes ``flow/wire_rc.tcl`` and ``reports/wire_rc_fit.rpt``, with the
   platform's values beside the fitted ones.

The new ``flow/wire_rc.tcl`` is in every stage's stamp, so the next build
reruns both levels from the floorplan on, and it is committed with a run
record. The values must be fitted again whenever the correlation check below
leaves the 5% of requirement 5, and after any change that alters how the
partition routes (its signal layers, its grid, the routing adjustment, the
outline or the density), since the fit holds only for wires like those it was
made on. A fit is always checked on the partition built with it, not on the
one it was made from.

Correlation and stage margins
-----------------------------

``make pnr-link-correlation`` (``scripts/wire_rc_check.tcl``) compares the
global route estimate of the final partition with its OpenRCX extraction, for
requirement 5, and fails when the median net or any of the 200 worst paths is
more than 5% off. Each worst path on the estimate is timed again on the
extraction through its own pins, with the same rise or fall at each, so that
both sides time one path. The worst path between the same two end pins, the
check's method before release 1.3, is given beside it. The check also writes
the wire of every signal net on each layer under the global route and the
router (``reports/wire_layers.rst``, grouped by net length by
``scripts/wire_layers.py``), which is the screen for a routing setting.
``make pnr-link-correlation-bad`` breaks one path in a copy of the list and
must see the check stop. The run record "Wire estimates against extraction"
gives the table for the final partition of release 1.4.

==========================================  ==============  ==============  ==============  ==============
figure                                      run 024         run 029         run 034         run 038
==========================================  ==============  ==============  ==============  ==============
median net capacitance ratio                0.998           1.004           1.001           0.998
10th to 90th percentile of that ratio       0.792 to 1.297  0.795 to 1.299  0.793 to 1.293  0.791 to 1.307
median path delay ratio, 200 worst paths    1.009           1.012           1.005           1.004
least to greatest path delay ratio          0.997 to 1.048  0.984 to 1.099  0.959 to 1.056  0.962 to 1.050
paths more than 5% off                      0               2               3               0
==========================================  ==============  ==============  ==============  ==============

The global route left to itself lays long nets lower than the router does: on
release 1.2's partition nets over 50 um had 16% of their horizontal wire on M2
and 41% of their vertical wire on M3 in the global route, against 8% and 25%
in the router. Since release 1.3 the route stage keeps back 65% of M2's
tracks and 50% of M3's in global routing (``routing_layer_adjustments``,
beside the quarter of every layer that ``routing_adjustment`` keeps), and the
wire values were fitted again on that routing. On release 1.3's partition
three paths still read 5.1% to 5.6% off, all estimated slower than extracted
(run 034 gives the table, the trials and the fit); on release 1.4's, with the
same settings and wire values, every one of the 200 is within 5% (run 038).

``make pnr-link-margins`` (``scripts/stage_margins.tcl``) then compares each
stage's setup slack on its 200 worst endpoints with the slack on that
extraction, for requirement 6. It takes the margins (80, 50 and 30 ps at
placement, clock tree and global route) and the SRAM write pins from the
partition's configuration, and fails when any of the 200 worst endpoints of a
stage loses more than the stage's margin. The run record "Stage margins of the
partition" gives the table for the final partition of release 1.4.

=============  ======  ===================  ===================  ===================  ===================
stage          margin  worst loss, run 024  worst loss, run 029  worst loss, run 034  worst loss, run 038
=============  ======  ===================  ===================  ===================  ===================
placement      80      103.5 (7 over)       62.9 (0 over)        71.7 (0 over)        75.6 (0 over)
clock tree     50      18.4                 32.3                 11.0                 35.2
global route   30      20.2                 16.4                 13.4                 14.2
=============  ======  ===================  ===================  ===================  ===================

Release 1.0's partition missed at placement on seven endpoints of the width
converter: the tree builder moved the converter's clock gates 15 to 59 um
from where placement had timed them, and the tree stage's setup repair took
out placement's buffers. The partition now holds each clock gate at the
middle of the cells it clocks from placement on (``clock_gates_at_sinks``)
and repairs setup behind the tree without taking buffers out
(``cts_keeps_buffers``); run 027 gives the arcs. The SRAM write inputs that
lose more than their stage's margin keep at least 372 ps of slack at every
stage. Both tables cover the partition only. The top is not compared.

The top's clock trunk
---------------------

The tree stage of the top builds the tree builder's tree over the top's own
registers, then ``flow/clock_trunk.tcl`` takes the link clock's port net off
it and lays the trunk in the north strip (design plan, section Clocking): the
feed from the port to the middle of the row, one root buffer for each
branch, each side's band clocks and the top's own tree on the feed's last
net, ``root_repeaters`` repeaters on each root buffer's way to its branch
(``top_repeaters`` on the top's), the branches and leaves to the six
partition pins, the band chains, and the top's branch and leaf to the tree
builder's root buffer, which moves to the middle of the buffers it drives.
Each kind of wire stands on its own line above the partition pins
(``trunk_heights``), and the trunk's cells are fixed against later repair.

Three settings are calibrated on the routed top and must be derived again
when the trunk, the partition or the wire values change:

- ``partition_register_gap``: how much later the partition view's
  insertion delay (its latest register) puts the partitions' registers than
  flat timing's mean, at each corner. ``make pnr-top-skew`` with
  ``RCX_SPEF`` set to the routed top's extraction gives the views' figure
  (``partition_regs``), ``make clock-arrivals`` on the same layout the mean;
  the gap is their difference.
- ``band_fast_offset``: how early, at the fast corner on the tree stage's
  estimate, a band chain aims against the partitions' registers. Routed and
  extracted, the bands come out later than the estimate says; the offset is
  set so that ``make clock-arrivals`` puts the band registers level with the
  partitions' at FF.
- ``top_repeaters`` and ``top_leaf_buffer``: the cells on the top's way. The
  top's registers follow the partitions' at every corner when the two paths
  hold the same kinds of cells and wire; the extra repeater covers the top's
  longer way, and the leaf's size trims the offset by a few picoseconds,
  about twice as much at SS as at FF.

A candidate is judged on the routed top, never on the tree stage's estimate,
which times every clock wire as the fitted M5 and put the top 8 to 42 ps early
at FF against the routed result (run 028): ``make pnr-top-eco-after`` extracts
the routed top, and ``make clock-arrivals`` with ``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_LINK_NETLIST``, ``FLAT_LINK_SPEF`` and
``CLOCK_TOP_DEF`` naming the flow's files gives the arrivals by group as flat
timing counts them. Hold at the top is repaired only there too
(``cts_hold_repair`` 0).

Hold repair at the top
----------------------

The top repairs hold once, on the extracted wires of the route stage, with a
margin of 5 ps (``hold_margin``) over the constraints' hold uncertainty of
8 ps. The layout tool's repair pads ends that already meet a margin of 0 or
more, and judges an end whose two clocks part after a shared buffer as if
they shared nothing. On release 1.1's top that put one to three buffers on
1,488 of the 1,632 phy outputs, which met the margin by 9 to 22 ps without
them (run 035). Since release 1.3 the top's route stage adds the margin to the
hold uncertainty for that repair (``hold_uncertainty`` gives the
constraints' value), aims just under 0 and reads the constraints again after
it, so that only ends under the margin get buffers. The partition, which sets
no ``hold_uncertainty``, repairs as before. ``make hold-buffers`` lists the
top's hold buffers by the endpoints they serve; it reads the constraints
after the wires, as the route stage does, so that both pick the same
reference register for the port budgets.

ECO stage
---------

The top has one more stage between route and fill, ``7_eco``, for the last
timing fixes on the routed database. Its 8_final reads ``7_eco.odb``; the
partition goes from 7_route to 8_final as before. The stage mends hold that
only flat timing of both levels sees: the top's own timing counts a port
budget from the mean clock arrival over the top's registers, flat timing from
the mean over the registers of both levels, and the two part by about 26 ps
at FF (run 023).

What it reads:

- the routed top, as ``7_route.v`` (written on demand without taps) and
  ``eco/rll_top.spef``, OpenRCX extraction of ``7_route.def`` by
  ``scripts/extract_rcx.tcl``, the extraction that sign-off uses;
- the final partition, as ``8_final.v`` and its OpenRCX extraction
  ``rcx/rll_link.spef``, read once for every copy under its instance path;
- the top's constraints in the functional and shift modes, and the kit's
  slow and fast views with the SRAMs' typical view, which gets the 10%
  derate that sign-off gives it.

How it picks its endpoints and cells:

1. ``flow/eco_targets.tcl`` runs flat timing once for each mode and corner
   of the project's flat check (func and shift, at FF and SS), and writes
   ``eco/targets_MODE_CORNER.tsv``: every endpoint whose flat hold slack is
   under ``eco_hold_target`` plus ``eco_hold_window``, with the pin where
   delay can go. That is the partition pin where the endpoint's worst paths
   last enter a partition copy, found on the top net that carries them in,
   or the endpoint itself when it lies on the top. A path that never leaves
   a partition can't be mended on the top and stops the stage.
2. ``flow/eco.tcl`` opens ``7_route.odb`` and takes the worst slack of each
   pin over the four runs. For each pin under ``eco_hold_target`` it puts
   ``eco_buffer`` cells at the pin's own location, one at a time, until the
   top's own timing shows the pin's hold slack grown by what flat timing says
   it lacks (at most ``eco_max_buffers_per_pin``). A buffer placed at the pin
   drives only the last stub of the net; placed by the tool near the driver,
   it drove the whole stub and cost up to 40 ps of setup at SS.
3. A pin whose setup on the top's own timing at SS would fall under
   ``eco_setup_keep`` keeps its buffers out and is listed as left in
   ``reports/eco.rpt``; flat timing then shows its miss.

How it routes: the buffers go in inside one incremental global route
(``global_route -start_incremental`` ... ``-end_incremental``), the
legalizer places them, and ``detailed_route`` routes the nets they split,
leaving the other wires. On the routed result the stage extracts again, and
a mended pin whose setup fell under zero gives its buffers back, and those
nets are routed once more. ``reports/eco_summary.rpt`` gives the pins, the
buffers and their area, the pins left, and the worst setup and hold on the
top's own timing before and after.

``make pnr-top-eco`` builds the stage, and ``make pnr-top-eco-after`` runs
the same flat timing on its result, into ``eco_after/``. ``make signoff``
rebuilds it from committed files like every other stage: its input stamp
holds its scripts, the configuration, the constraints and the content of
the four target files, which are made again whenever the routed top or the
final partition changes.

What it was seen to fix (run 023, on the routed top of run 022): flat hold at
FF went from -3.7 ps to +1.9 ps with 220 buffers (16.04 um2), setup on the
top's own timing stayed at +3.0 ps and no router violation was left. With
the flow's 12 ps input hold margin then removed, the stage mended 65 pins
with 66 buffers, and flat hold read +2.1 ps at FF and +23.2 ps at SS.

In the build of run 024 (RTL of 51e1a00), flat hold before the stage read
-5.2 ps at FF and -5.1 ps at SS. The stage mended 379 pins with 379 buffers
(27.63 um2): 375 fabric payload pins of links 3 to 5 and four scan inputs of
top registers. Flat timing of the result, on sign-off's netlists and
extraction, read +1.8 ps of hold at FF and +29.0 ps at SS, and the top's own
setup at SS went from +1.8 to +1.0 ps on the router's extraction and came to
+8.3 ps at sign-off, on a path through one of the new buffers.

In the build of release 1.1 (run 029), with the top level with the
partitions and hold repaired on the extracted wires, flat hold before the
stage read +4.0 ps at FF and +11.7 ps at SS: 9 endpoints lay within its 5 ps
window and none under its 2 ps target, so the stage mended nothing. It can
now also mend an output port, on the net that reaches the port, after that
net's driver.

In the build of release 1.3 (run 036), with the top's hold repair padding
only the ends under its margin, flat hold before the stage read +3.7 ps at FF
and +9.6 ps at SS: 10 endpoints lay within its window and none under its
target, so it mended nothing.

When the stage finds nothing under its target, it saves the routed database
unchanged.

Functional ECO of the partition
-------------------------------

A late change of the RTL can go into the routed partition as an ECO, so
that every layout stage of the released partition stays as it is. The stage
``9_eco`` was last used for release 1.2, which changed the next state of one
register of the power-state controller, ``far_known`` (design review R21), on
release 1.1's routed partition. Release 1.3 folds that change into ``rtl/``
and builds both levels from synthesis again. The patch (``eco/rll_psc_r21.patch``)
and the edit (``eco/rll_link_r21.tcl``) stay in ``eco/`` as the record of
release 1.2. The edit names nets of release 1.1's routed netlist, so it does
not apply to release 1.3's partition. ``make rtl-1-1`` checks that the patch
reverses exactly on ``rtl/`` and writes release 1.1's controller into
``build/rtl_1_1``, where the cases that must fail on it read it. These run at
commit b44b77f and before: release 1.4's later change of the controller
(8a5192a) touches the patch's lines, so that the patch no longer reverses on
``rtl/``, and neither the layout nor the test command needs it.

For the next late change the released partition is kept as the layout's
netlist (``PNR_LINK_NETLIST``) and the changed RTL is synthesized as the ECO's
reference (``ECO_REFERENCE``, by default ``build/synth/rll_link/synth.v``).
The stage opens the final database and writes its database, final DEF and
GDS, netlist, views and extraction into ``build/pnr/rll_link_eco``. The
partition has no spare cells, so an ECO places new cells and routes on every
layer. The description below is release 1.2's use.

The edit was found in four steps.

1. The patched RTL was synthesized with the script and settings of release
   1.1. That netlist served only as the reference of the equivalence check,
   which proved it equal to the patched RTL.
2. ``make eq-link-eco-before`` compares the final netlist with that
   reference. Registers keep their names through synthesis and layout, so
   the checker can name the compare points that differ, and it names only
   one, the D input of ``u_psc.far_known$_SDFFE_PP0P_``.
3. ``make eco-candidates`` simulates both netlists with the same random
   values on the registers and ports, biased so that wide decodes such as
   the lane enables of standby are met, and lists the nets of release 1.1's
   netlist that gate far_known's old next state into the new one. The old
   next state only ever loses ones, and ``_07282_ | net1326`` gates it: the
   netlist already decodes both answered branches.
4. The edit is written down in ``eco/rll_link_r21.tcl`` as cells to add,
   pins to connect and cells to remove, and the equivalence check proves the
   result (``make eq-link-eco``).

=========================  ===  ==========================  ========================================
cell                       pin  net                         what the net is
=========================  ===  ==========================  ========================================
``eco_r21_far_known``      A1   ``_07282_``                 high unless an answer to our own
(OA21x2_ASAP7_75t_R)                                        request, a lane change to standby or a
                                                            far-end request is in the message
                                                            register
\                          A2   ``net1326``                 high when a far-end request is there,
                                                            which the controller takes first
\                          B    ``_14402_``                 far_known's next state in release 1.1
\                          Y    ``eco_r21_far_known_d``     new net
``u_psc.far_known``        D    ``eco_r21_far_known_d``     was ``_14402_``
=========================  ===  ==========================  ========================================

Every gate of the old cone keeps a load, so the edit removes no cell. An
edit that removes cells may only name cells that it leaves without a load,
and the stage stops on any other (``make pnr-link-eco-bad``, on an edit that
removes the register ``far_known`` itself, which keeps its name on every
build of the partition).

How the stage works:

1. It loads release 1.1's final database with ``flow/load.tcl``, the slow and
   fast corners and the constraints, as every stage does, takes the fill out
   and notes every remaining cell with its master, place and orientation.
2. Inside ``global_route -start_incremental`` it makes the new cells and nets
   and moves the pins of the edit to their new nets.
3. Each new cell starts at the middle of the pins that it drives. Every start
   cell is set to LOCKED, the legalizer moves the new cells to the nearest
   free sites, and the start cells get their placement status back.
4. The nets whose pins changed lose their wires, ``global_route
   -end_incremental`` routes them on the grid, and ``detailed_route`` routes
   them on the tracks and leaves the other wires. Nets that the router leaves
   with violations are routed again with the configuration's retry seeds, as
   in the route stage, and a violation left after those stops the stage.
5. Fill goes back in, ``global_connect`` joins the new cells to the supplies,
   and the stage stops if a start cell moved, changed its master or is gone.
   It saves the database, and a design rule check of the whole saved
   partition must find nothing.
6. It times the paths through the new cells on its own extraction and stops
   if one misses; repair on the changed cone is then needed, which this edit
   did not.

The stage reads the edit file (``PNR_ECO_EDIT``) and, of the configuration,
only the settings that every stage reads and ``route_retry_seeds``. Its input
stamp holds ``flow/eco_link.tcl``, ``flow/load.tcl``, ``flow/wire_rc.tcl``,
the configuration, ``tech.tcl``, the constraints, the edit and release 1.1's
``8_final.def``, so it reruns when any of them changes and never on a date.
At ``PNR_THREADS=8`` two runs gave the same database and DEF byte for byte.

``make pnr-link-eco-final pnr-link-eco-views pnr-link-eco-rcx`` writes the
final DEF (a copy of ``9_eco.def``), the GDS by the same KLayout merge as the
partition's, the netlist, the LEF and Liberty views one corner a session with
``flow/views.tcl``, and the OpenRCX extraction with
``scripts/extract_rcx.tcl``. The LEF abstract is equal to release 1.1's byte
for byte. ``make sim-link-eco`` runs the bench on the ECO'd netlist with the
kit's cell models (the run list is ``GATE_RUNS``, by default every run of
the description), and ``make eco-report`` writes
``reports/eco_report.rst``, from the edit, the two DEFs, the views and
timing of both layouts in OpenSTA on the flow's OpenRCX extraction, one
corner and mode a session (``scripts/layout_timing.tcl``). That extraction
is byte-equal to sign-off's own on release 1.1's final DEF, and the script
gives sign-off's figures at SS to the tenth of a picosecond there.

The ECO as built (release 1.1's final DEF ``f04dc657``, ECO'd DEF
``80e13b18``):

=============================  =====================================================
figure                         result
=============================  =====================================================
cells added                    1, ``eco_r21_far_known`` (OA21x2, 0.102 um2)
cells removed, resized, moved  0, 0 and 0; 2 fill cells gave way to the new cell
nets routed again              4: ``_07282_``, ``_14402_``, ``net1326`` and the new
                               ``eco_r21_far_known_d``; the wires of every other net
                               and the supply nets are unchanged
router and rule check          0 violations
cell area                      3,039.828 to 3,039.930 um2
LEF abstract                   equal to release 1.1's
largest change of a Liberty    0.01 ps at SS, TT and FF (the views' last digit), on
arc                            clock-to-output arcs
clock figures of the views     insertion, minimum period and pulse width unchanged
                               to 0.01 ps, clock pin capacitance +0.0007 fF
=============================  =====================================================

Worst slack in ps, from release 1.1's sign-off run and from OpenSTA on the
OpenRCX extraction of each layout:

======  ==============  ==============  ==============
corner  1.1 sign-off    1.1 OpenSTA     ECO OpenSTA
        setup / hold    setup / hold    setup / hold
======  ==============  ==============  ==============
SS      +106.9 / +50.7  +106.9 / +50.7  +106.9 / +50.7
TT      +254.3 / +32.8  +256.1 / +32.8  +256.1 / +32.8
FF      +300.4 / +19.5  +302.1 / +19.5  +302.1 / +19.5
======  ==============  ==============  ==============

These are the functional mode's. The worst path through the new cell runs
from ``u_psc.timer[1]`` into far_known with +177.7 ps of setup at SS, and
from ``u_rx_check.width_message[0]`` with +62.1 ps of hold at FF, so the
stage repaired nothing. The shift mode's worst slacks are unchanged too, but
there the script does not give sign-off's figures (hold +60.5 ps at SS
against sign-off's +50.7 ps on release 1.1), and we have not traced why. The
power of the ECO'd partition comes from its sign-off run; release 1.1's was
57.49 mW on the workload.

The top after a partition's ECO
-------------------------------

After a functional ECO of the partition the top keeps its own layout and
takes the ECO'd partition's views and GDS, as release 1.2 did with release
1.1's top. Its files lie in ``build/pnr/rll_top_mend``.

1. ``make pnr-top-mend-check`` times the filled top flat, with the ECO'd
   partition's netlist and extraction, in the four runs of the ECO stage's
   targets (``flow/eco_targets.tcl``). A pin under zero hold slack is a new
   miss and stops the build.
2. For such a miss, ``make pnr-top-mend`` runs the mend stage
   (``flow/mend.tcl``) on the final database: fill out, every other cell
   locked, a buffer before each pin, only the split nets routed again
   incrementally, fill back. It writes ``9_mend.odb`` and ``final.def``. Its
   frozen table keeps placement, clock tree, ports, pins, pin order and
   outline (``signoff/rll_top_mend_trial.toml``), since it changes the
   netlist and the base layers. ``make pnr-top-mend-trial`` runs it once with
   one forced pin (``MEND_TRIAL_PIN``) into ``build/pnr/rll_top_mend_trial``.
3. Without a mend, ``final.def`` is the final top's DEF with one comment line
   after its version. Sign-off refuses a frozen start whose file equals the
   final layout's, and the top's frozen table compares the two.
   ``final.gds`` merges the ECO'd partition's GDS, and ``views/`` holds the
   top's views written on the ECO'd partition's views.

Release 1.2 needed no mend: flat hold with the ECO'd partition missed
nowhere (run 032).

Sign-off
--------

``make signoff`` builds both levels from synthesis to their final DEF, GDS
and views, and then runs ``scripts/signoff_all.sh``. That runs the installed sign-off command on the
partition, checks the committed bump map against the routed top
(``scripts/bump_map.py``), runs sign-off on the top, which reads the
partition's run, and then the project's own checks on the final netlists.
Every step runs even when one before it failed, and the script ends with the
list of failed steps. ``SIGNOFF_THREADS`` (4 if not given) sets the sign-off
command's jobs, and ``RECORD=1`` has both runs write their figures into
``runs/signoff.csv``. In run 022 the whole of ``make signoff`` on a clean
checkout took 62.5 minutes, 43 of them in the top's sign-off.

The own checks are flat timing of the top with its six partitions
(``flat-timing``), the target checks (``check-targets``), the scan shift of
both levels with cells made from the Liberty files (``scan-sim-link``,
``scan-sim-top``) and with the kit's cell models (the same with ``-kit``),
and the four-state reset runs (``xprop-link``, ``xprop-top``). "The project's
own checks" describes each, with the bad case that it must fail on.

``make ci`` (``scripts/ci.sh``) runs the checks of every landing. On the
layout side these are the floorplan check of the placed partition
(``make pnr-link-check``) and its bad case, the equivalence check of the
placed partition, an early sign-off run on it, the whole partition with its
views, the gate-level runs of the final partition with their bad netlist,
the ECO stage's refusal of a bad edit on the final partition, and an early
sign-off run of the top's netlist on the partition's views.

Hand-off
--------

``make handoff`` builds both levels and collects, for each, the GDS, the LEF,
the Liberty views and sign-off's SPEF at SS, TT and FF, the netlist and the
constraints into ``build/handoff/rll_link`` and ``build/handoff/rll_top``,
with a manifest of SHA-256 sums and the sign-off verdict. The netlist and SPEF
are sign-off's own, so ``scripts/handoff.py`` refuses a sign-off run
(``build/signoff/LEVEL`` unless ``HANDOFF_LINK_SIGNOFF`` or
``HANDOFF_TOP_SIGNOFF`` names another) that judged another ``final.def`` or
``final.gds`` than the ones in the layout folder. Sign-off must therefore run
on the same layout first.
