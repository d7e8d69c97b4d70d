Flat hold at FF: where flat timing and the top's own timing part, and the ECO stage
===================================================================================

Run 022 passed sign-off at both levels, but flat timing of both levels on
sign-off's netlists and extraction missed hold at FF by up to 3.7 ps (TNS
-71.2 ps) on fabric inputs of u_link3 and u_link5. The top's own sign-off kept
+6.0 ps. Every figure below is from the netlists and extraction of run 022
(RTL of 385d237), before the ECO stage existed, unless it names another build.

Diagnosis
---------

``make hold-compare`` (``scripts/hold_path_compare.tcl``) times one hold path
twice at FF in the functional mode: in flat timing, with both netlists and
both extractions, and in the top's own timing, with the top's netlist and
extraction and the partition's FF timing view, as the top's sign-off has it.
The failing path is ``fab3_tx_payload[9]`` into
``u_link3/u_tx_ingress.payload_q[9]``; its copy in u_link0 passes.

======================================================  ================  ================  ================  ================
FF, func, ps                                            u_link3 flat      u_link3 view      u_link0 flat      u_link0 view
======================================================  ================  ================  ================  ================
register the port budget counts from                    u_link4/          u_regs.           u_link4/          u_regs.
                                                        u_tx_select.      nak_repeat[9]     u_tx_select.      nak_repeat[9]
                                                        flit_body[171]                      flit_body[171]
its clock arrival, early (the budget's time zero)       462.1             487.8             462.1             487.8
port to partition pin                                   15.5              15.4              29.7              29.6
partition clock pin, late                               365.6             365.6             353.6             353.6
reconvergence credit                                    0.0               0.0               0.0               0.0
clock pin to capturing register, late                   170.1             in the arc        166.1             in the arc
partition pin to D, early                               68.9              in the arc        66.9              in the arc
register hold time                                      7.7               in the arc        7.7               in the arc
hold arc (latency + hold - data; the view's own arc)    108.9             109.6             106.9             107.5
uncertainty                                             8.0               8.0               8.0               8.0
slack                                                   -3.7              +21.2             +24.7             +49.6
======================================================  ================  ================  ================  ================

The lines of the reports behind the first column::

   clock_trunk_branch_east/Y (BUFx16f_ASAP7_75t_R)      278.4 early, 318.3 late
   u_link4/u_tx_select.flit_body[171]$_DFF_P_/CLK      462.1 ^
   input external delay                          0.0   462.1 v
   u_link3/input280/A (BUFx2_ASAP7_75t_R)              478.8 v
   u_link3/u_tx_ingress.payload_q[9]$_DFF_P_/D         547.7 v   data arrival time
   u_link3/link_clk (rll_link)                         365.6 ^
   u_link3/u_tx_ingress.payload_q[9]$_DFF_P_/CLK       535.7 ^
   clock uncertainty                             8.0   543.7
   clock reconvergence pessimism                 0.0   543.7
   library hold time                             7.7   551.4   data required time
                                                        -3.7   slack (VIOLATED)

and of the second::

   u_regs.nak_repeat[9]$_DFFE_PP_/CLK                  487.8 ^
   input external delay                          0.0   487.8 v
   u_link3/fab_tx_payload[9] (rll_link)                504.4 v   data arrival time
   u_link3/link_clk (rll_link)                         365.6 ^
   clock uncertainty                             8.0   373.6
   clock reconvergence pessimism                 0.0   373.6
   library hold time                           109.6   483.2   data required time
                                                        21.2   slack (MET)

The split:

- The timing view's hold arc agrees with flat timing's partition latency,
  data path and hold time within 0.7 ps, on the pessimistic side, at both
  copies. The view is not the cause.
- Neither view gives reconvergence credit to a port budget that counts from a
  register: the common trunk up to ``clock_trunk_branch_east`` spreads 39.9 ps
  between early and late, uncredited in both. It costs both views alike.
- The whole difference, 25.7 ps, is the register the budget counts from. The
  constraints count a port budget from the mean clock arrival over the
  registers. In flat timing these are the 24,350 registers of the six
  partitions and the top's 4,209; in the top's own timing only the top's.
  Measured over the registers at each corner (flat timing, run 022):

  ========  ===================  =======================  ===================
  corner    top's registers      partitions' registers    all registers
  ========  ===================  =======================  ===================
  FF        524.0 ps             493.3 ps                 497.8 ps
  SS        908.7 ps             841.8 ps                 851.6 ps
  ========  ===================  =======================  ===================

  The top's registers come out 30.7 ps (FF) and 66.9 ps (SS) later than the
  partitions' registers. The trunk was built to keep them level: the tree
  stage's estimate put them 12.0 ps early at FF and 6.8 ps late at SS, and
  routing and extraction moved them 43 ps and 60 ps later. So the top's own
  timing counts the fabric inputs' budget from a later time zero than flat
  timing, and reads 25 ps more hold slack at FF and about 57 ps less setup
  slack at SS on the same pins.
- u_link3 and u_link5 fail where u_link0 passes because their port stubs are
  14 ps shorter (no top hold buffer) and their clock pins 12 ps later.

Fix: the ECO stage
------------------

The flow now has a stage ``7_eco`` on the routed top, between route and fill
(``flow/eco_targets.tcl``, ``flow/eco.tcl``; the stage is described in the
flow document):

1. The routed top is written as a netlist and extracted by OpenRCX, as
   sign-off extracts, and flat timing of both levels runs once for each mode
   and corner of the flat check (func and shift, FF and SS). Every endpoint
   under the target plus a window gets a row: the pin where its worst path
   last enters a partition copy, or the endpoint itself when it lies on the
   top, with its flat hold slack.
2. The stage reads the routed database, takes the worst slack of each pin over
   the four runs, and puts a buffer (BUFx2) at the pin itself for every pin
   under the target, until the top's own timing shows the pin's hold slack
   grown by what flat timing says it lacks. A pin whose setup on the top's own
   timing at SS would fall under the route stage's 10 ps keeps its buffer out
   and is listed.
3. The new buffers are legalised, the nets they split are routed
   incrementally, and timing on the routed result is checked again: a mended
   pin whose setup fell under zero gives its buffer back.

The target is 2.0 ps. Flat timing of the routed top before fill, on the flow's
netlist and OpenRCX extraction, read the same hold slack as flat timing on
sign-off's netlists and extraction at all 667 endpoints under 10 ps, to the
tenth of a picosecond. The target therefore only covers what the stage's own
routing changes; the routed result came out at +1.9 ps. A path inside one
partition stops the stage, since no top net can mend it; there was none.

On the routed top of run 022 (flow figures, the layout tool's extraction for the top's
own timing, ``make pnr-top-eco pnr-top-eco-after``):

============================================  ==============  ==============
figure                                        before          after
============================================  ==============  ==============
flat hold, FF, func and shift                 -3.7 ps         +1.9 ps
flat hold, SS                                 +16.0 ps        +24.0 ps
flat setup, SS, func                          +40.7 ps        +45.3 ps
endpoints under 2 ps of flat hold             220             0
top's own setup, SS, func                     +3.1 ps         +3.0 ps
top's own hold                                +4.6 ps         +4.6 ps
buffers added                                 \-              220 (16.04 um2)
router violations                             0               0
============================================  ==============  ==============

The flat check of the project (``make flat-timing``) on the ECO database and
its OpenRCX extraction passed all four runs. The first version let the
placer choose where each buffer went; it put them near the port buffers,
where they drove the whole stub, and the top's own setup fell to -2.7 ps at
SS. Placed at the partition pin, each buffer drives only the last stub.

The top's hold buffers
----------------------

The route stage of every build inserts about 8,000 hold buffers (8,138 in its
last round on run 022's top), and the whole flow 15,116. Of the 8_final top of
run 022, grouped by where each chain of hold buffers ends:

=========================================  ========  =========  ============
chain ends at                              chains    buffers    longest
=========================================  ========  =========  ============
output ports phy*_tx_data                  1,533     5,789      6
output ports fab*_rx_payload                 569     2,637      5
output ports phy*_tx_lane_en, _valid,         116       415      6
fab*_rx_valid, scan_out
partition pins phy_rx_data                 1,458     2,954      3
partition pins phy_rx_lane_en, _valid         94       222      3
partition pins fab_tx_payload, rx_ready      184       184      1
partition pins scan_in                        24        46      2
top registers, D                             310     1,074      9
top registers, SI                            823       901      8
other top cells                              406       894      8
=========================================  ========  =========  ============

Over half sit on outputs that a partition drives. An output's hold counts
from the same late time zero as the inputs' budgets, against a partition
clock pin that the trunk brings 30.7 ps earlier at FF, so the port sees the
partition's data too early. The flow's 12 ps input margin acts only on the
inputs.

Two trials on copies of the routed top of run 022:

- Top registers level with the partitions (the trunk aims 45 ps early at FF
  in place of 15): 1,311 hold buffers in the whole flow against 15,116. Hold
  repair then left the scan inputs of some top registers (the predictors' and
  the coordinator's) 57 to 61 ps short in flat timing at FF, and 78 to 90 ps
  at SS, and repair stopped with misses, so this was not taken. Balancing the
  top's registers against the partitions' registers after routing, and
  repairing the scan paths that it moves, is left open.
- No input margin in the flow mode (``input_min`` 0 in place of -12), with
  the ECO stage. The margin accounts for about a tenth of the hold buffers,
  and with the ECO stage in place it only costs:

  ===============================================  ==============  ==============
  routed top, 7_route and 7_eco                    12 ps margin    no margin
  ===============================================  ==============  ==============
  hold buffers inserted by the flow                15,116          13,360
  their cell area                                  1,203.3 um2     1,140.9 um2
  top's design area                                55,951 um2      55,813 um2
  top's own cells, power at SS [#]_                25.6 mW         24.9 mW
  flat hold at FF before the ECO stage             -3.7 ps         -9.2 ps
  flat hold at SS before the ECO stage             +16.0 ps        -16.6 ps [#]_
  pins the ECO stage mends                         220             65 (66 buffers)
  flat hold after the ECO stage, FF / SS           +1.9 / +24.0    +2.1 / +23.2
  top's own setup at SS after the ECO stage        +3.0 ps         +14.8 ps
  top's own hold after the ECO stage               +4.6 ps         +5.7 ps
  ===============================================  ==============  ==============

  .. [#] The router's power report on its own extraction, without the
     partitions, whose views carry no power; for comparison only.
  .. [#] One endpoint, the scan input of a pipeline register of link 2
     (``g_link[2].u_pipe.replay_timeout_stage[4]``), mended with two buffers.

  The margin is therefore removed (constraints of the top, 505a6b1). The
  top's own timing figures in the two tables are the router's, on its own
  extraction, which read the top's setup 8.8 ps worse than sign-off did on
  run 022.
