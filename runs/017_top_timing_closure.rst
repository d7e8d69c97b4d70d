Top timing closed on routed wires, and its first sign-off run
===============================================================

Run 014 left the top at -224.8 ps setup and -12.1 ps hold at global route.
These runs rebuilt the top of commit cce9b59 on the partition of run 015, with
views written again from that partition's final database (the views in its
build folder were older than it and differed). Each layout was also extracted
with OpenRCX, as sign-off extracts it, so that the flow's estimates could be
compared with what sign-off will see.

Reset recovery
--------------

Both resets had their input delay counted from a top register's clock
arrival, about 1.1 ns after the edge at SS, and the 1 ns bound of their
``set_max_delay -ignore_clock_latency`` does not take that arrival off:

::

   1132.08 ^ input external delay
   1241.79   data arrival time
   1017.00   data required time
   -224.78   slack (VIOLATED)   u_link_reset_sync.u_second_stage/SETN

A reset is asserted at any time and no register launches it, so its delay now
counts from the clock edge at the pin (``-clock link_clk`` and ``-clock
fab_clk`` with no reference pin). The bound itself stays at the
specification's 1 ns. The recovery paths now keep +750 ps, and sign-off's
early check passes the constraints ("timed by set_max_delay alone, with no
port budget: fab_rst_n, link_rst_n").

Fabric ports
------------

The fabric ports keep the requirements' 500 ps, counted from the top's mean
register arrival as every port budget is. They pass through one port buffer
to the partitions' pins, so they meet it only if the top's registers arrive
close to the partitions' registers, and if hold repair leaves them alone. On
OpenRCX parasitics the rebuilt top of the old flow had its partition pins
21.3 ps apart and its own registers 47.6 ps after the partitions' registers
at SS. Three things caused this:

* The pipeline bands' delay chains hung on the trunk leaves. The eastern
  leaves carried most of them, and routed they ran 12 ps late. The chains now
  hang on two band buffers that the root drives beside the branches.
* Placement estimates price the double-width trunk wires as single ones. The
  top's own chain was sized to put the top's registers level at FF by that
  estimate, and routed they came out 15 to 25 ps later. The chain now aims
  15 ps early (``trunk_fast_offset``).
* Global-route estimates spread the partition pins over 40 ps, and hold repair
  there put one or two buffers on fabric inputs that extraction later found
  30 to 50 ps clear of hold. At the top, hold is no longer repaired on global
  routes, and the repairs after the tree and after extraction keep their
  stage's setup margin.

Test inputs
-----------

The first sign-off run of the new flow (layout r6 below) failed electrical on
the scan enable tree, 0.72 ns of slew against 0.32 ns, and on a rebuild
``test_mode`` reached 2.5 ns. Both nets run the whole row and are constant in
the functional mode, where placement repairs. ``test_mode`` now gets a port
buffer, both nets are repaired again in the flow mode and their buffers are
kept from later setup repair.

Results
-------

The old flow is that of cce9b59 on the same partition and netlist. OpenRCX
figures are for the routed database, before fill.

============================================  ============  ============  ============
figure                                        run 014       old flow      new flow
============================================  ============  ============  ============
setup WNS at placement                        +137.6 ps     +140.9 ps     +105.3 ps
setup WNS after the clock tree                -126.6 ps     -44.2 ps      +42.8 ps
hold WNS after the clock tree                 +5.3 ps       +5.3 ps       +0.8 ps
overflow of the first global route            24            15            14
setup WNS at global route                     -224.8 ps     -141.1 ps     +15.9 ps
setup TNS at global route                     -5,421 ps     -423.1 ps     0
hold WNS at global route [1]_                 -12.1 ps      -16.9 ps      -21.7 ps
detailed route violations                     0             0             0
setup WNS, OpenRCX, SS                        n.r.          -22.7 ps      +26.2 ps
fabric input setup, OpenRCX, SS               n.r.          +9.0 ps       +33.6 ps
hold WNS, OpenRCX                             n.r.          +0.1 ps       +8.1 ps
partition pin spread, SS and FF               n.r.          21.3, 15.8    3.2, 3.7
top's registers after the partitions'         n.r.          +47.6, +18.7  +33.1, +11.3
hold buffers                                  n.r.          14,258        11,690
setup and hold at final, flow's extraction    n.r.          n.r.          +25.0, +7.5
============================================  ============  ============  ============

.. [1] The new flow repairs hold after extraction only.

Sign-off
--------

Sign-off ran on the new flow's layout twice, without its record. The first
layout (before the fix of the test inputs) ran every check but drc:

::

   FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[16], ...
   FAIL  electrical   fail slew/func/SS: 31 pins over; worst scan_enable_leaf_2/A 0.7174 ns (at most 0.32)
   FAIL  crossings    fail other/link_rst_n: link_rst_n, fab_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  ir           fail drop/VDD: 11.807 % (at most 2.5), 82.7 mV at u_link5 (645.786, 48.147)
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   figures: ... power_mw=574.77 setup_slack_ns=0.027168 hold_slack_ns=0.00613 clock_skew_ns=0.053516 port_skew_ns=0.021934 ...

No register field lies above bit 15 and the AHB-Lite port takes every
transfer on its own, so the upper write data and ``htrans[0]`` are listed as
unread. Sign-off searches no crossings in shift, so the reset entry for that
mode was dropped. The second layout, of the flow above, then passed structure,
crossings, electrical, slack (setup +25.7 ps at SS, hold +8.4 ps at FF),
routing, LVS and the rest up to ir, which read 11.81% again. It was stopped
before its drc and sdc ended, to give its cores to the run on the frozen
RTL (run 019), which takes drc whole.

The drop is computed at 574.8 mW, of which 561.4 mW is the six partitions at
the 93.6 mW of their own workload runs, about twice the plan's 48 mW. Each
partition's current enters the top's grid near its centre, and the top reaches
it only through M7 straps of 0.544 um every 10.8 um (0.74 ohm/um) fed from M8
rows 34.56 um apart.

Flat timing and targets
-----------------------

Flat timing of both levels, on sign-off's netlists and parasitics of this top
and of the partition of run 015:

====================  ==========  ==========
mode and corner       setup       hold
====================  ==========  ==========
func, SS              +75.9 ps    +24.8 ps
func, FF              +275.6 ps   -1.1 ps
shift, SS             +708.8 ps   +24.8 ps
shift, FF             +864.3 ps   -1.1 ps
====================  ==========  ==========

The hold miss is one scan input, ``scan_in[51]`` into
``g_link[1].u_predict.tx_count[8]/SI``, whose budget counts from a partition
register in the flat view. Across the partition boundaries the worst copy
keeps +75.9 ps setup (u_link5) and +2.5 ps hold (u_link2). The target checks
pass 12 of 13 items. The static drop of both levels, 0.61 + 11.81 = 12.42%,
fails its 3%.

Not done on this partition: drc and the sdc audit of the second layout, and a
record. The drop is open.
