Partition stage margins
=======================

Placement, the clock tree and global routing each repair setup past zero by
their margin, 80, 50 and 30 ps, and each now writes the setup slack of every
endpoint (``reports/*_endpoints.txt``). ``scripts/wire_rc_check.tcl`` times
OpenRCX extraction of the final partition in the functional mode at the slow
corner, as sign-off does, and ``scripts/stage_margins.tcl`` compares the two
(``make pnr-link-margins``). A stage passes when none of its own 200 worst
endpoints loses more than its margin on the way to sign-off. The table itself
is in stage_margins.rst.

With the wire values of run 010 the first table failed at placement. Two
causes showed in the endpoints that lost most.

Setup repair behind the tree also sized the cells of paths that met, for area
and leakage: it resized 1,112 cells, 912 of them to a slower threshold, and
spent the slack that placement had reported. An adder chain into
u_tx_select.unreported[7] had 295 ps at placement, in SLVT full adders, and
86 ps behind the tree, in LVT and RVT ones. Setup repair from the clock tree on
now neither sizes down nor swaps to a slower threshold (``-skip_size_down
-skip_vt_swap``). The cells behind the tree then grew by 252 upsized cells
instead of 1,112 changes.

Clock gate enables are checked against the gate's own clock pin, which stands
high in the tree. Behind the tree a gate on the root leads the registers by
210 to 260 ps and a gate behind another gate by 100 to 140 ps, while placement
timed them with ideal clocks. The enable of u_rx_check.u_payload_gate had
189 ps at placement and 85 ps at sign-off. Placement now gives each gate's clock
pin the lead of its nesting level as latency (230 and 120 ps,
``clock_gate_leads``), and none on its output, so that the registers behind it
keep theirs.

::

   stage_margins: every stage within its margin
   placement          80  200 worst      200        120.9        61.2         24.8      0
   clock tree         50  200 worst      200         83.1        30.7         -6.3      0
   global route       30  200 worst      200         64.6        16.4        -13.3      0

=====================================  =====================  ================
worst loss to sign-off, 200 worst      repair sizes down,     gate latency
endpoints of the stage                 no gate latency        and no sizing down
=====================================  =====================  ================
placement (margin 80 ps)               104.0 ps, 1 over       61.2 ps, 0 over
clock tree (margin 50 ps)              39.2 ps                30.7 ps
global route (margin 30 ps)            21.2 ps                16.4 ps
setup WNS at placement                 +119.1 ps              +120.9 ps
setup WNS after the clock tree         +70.8 ps               +83.1 ps
setup WNS at global route              +61.6 ps               +64.6 ps
setup WNS at sign-off                  +72.0 ps               +73.5 ps
=====================================  =====================  ================

The first column already has the repair change and lacks only the gate
latency. Its one endpoint over the margin is the payload gate's enable.

The 200 worst endpoints at sign-off tell a different story at placement. The
fabric payload inputs (u_tx_ingress.payload_q) lose up to 205 ps between
placement and sign-off, because behind the tree hold repair puts three buffers
on each, since their zero input hold delay counts from the registers' mean
arrival while their own register is clocked 25 ps later. They keep 155 ps or
more at sign-off, but placement cannot see this loss. The SRAM write inputs
lose up to 158 ps from placement, also to hold buffers (the SRAMs ask 50 ps of
hold), and keep 478 ps or more at every stage.

Sign-off's own timing of the final partition agrees with the table's
extracted slack to 0.1 ps:

::

   PASS  slack        36 of 36 items passed, 264 s
   PASS  clocks       10 of 10 items passed, 757 s
   figures: ... utilisation_pct=64.3 ... setup_slack_ns=0.073616 hold_slack_ns=0.018874

Placement, grid, macros, routing, DRC and LVS pass as well on this layout (die
110.54 by 76.41 um, 21,199 cells, wire length 138,880 um). The hold repair
behind the tree stops at its cap of 3,653 buffers, a fifth of the cells, with
hold met afterwards by the repair on routed wires. Power and IR drop were not
run.
