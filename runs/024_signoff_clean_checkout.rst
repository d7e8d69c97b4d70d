Sign-off of both levels and the own checks in one clean run
===========================================================

We ran ``RECORD=1 make signoff SIGNOFF_THREADS=10 PNR_THREADS=8`` on a clean
checkout of f161d87 (RTL of 51e1a00) in an empty build folder, with the
locked limits beside the checkout, so that sign-off's lock check applied. The
run built synthesis, the layouts of both levels with the top's ECO stage, and
the views, ran the sign-off command on each level, checked the bump map, and
ran the project's own checks. It took 56.4 minutes and wrote both levels'
figures into runs/signoff.csv.

Verdicts
--------

::

   SIGNOFF PASS rll_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rll_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: both levels and every own check passed

Every check of both levels:

=============  ====================  ====================
check          rll_link              rll_top
=============  ====================  ====================
lock           pass, 2 of 2          pass, 2 of 2
design         pass, 14 of 14        pass, 14 of 14
bench          pass, 15 of 15        pass, 15 of 15
coverage       pass, 3 of 3          pass, 3 of 3
mutants        pass, 2 of 2          pass, 2 of 2
gatesim        pass, 24 of 24        pass, 22 of 22
size           pass, 2 of 2          pass, 2 of 2
equiv          pass, 6 of 6          pass, 6 of 6
rtl            pass, 7 of 7          pass, 6 of 6
structure      pass, 7 of 7          pass, 7 of 7
crossings      pass, 3 of 3          pass, 7 of 7
frozen         not applicable        not applicable
placement      pass, 4 of 4          pass, 4 of 4
macros         pass, 11 of 11        pass, 7 of 7
grid           pass, 7 of 7          pass, 7 of 7
routing        pass, 6 of 6          pass, 6 of 6
antenna        not applicable        not applicable
power          pass, 3 of 3          pass, 4 of 4
ir             pass, 2 of 2          pass, 2 of 2
drc            pass, 3 of 3          pass, 3 of 3
lvs            pass, 7 of 7          pass, 7 of 7
corners        pass, 11 of 11        pass, 11 of 11
parasitics     pass, 3 of 3          pass, 3 of 3
slack          pass, 36 of 36        pass, 39 of 39
clocks         pass, 10 of 10        pass, 16 of 16
electrical     pass, 13 of 13        pass, 13 of 13
sdc            pass, 20 of 20        pass, 23 of 23
constrained    pass, 19 of 19        pass, 19 of 19
exceptions     pass, 3 of 3          pass, 3 of 3
rebuilt        not applicable        not applicable
levels         not applicable        pass, 1 of 1
goals          pass, 4 of 4          pass, 4 of 4
faults         not applicable        not applicable
record         not applicable        not applicable
=============  ====================  ====================

"Not applicable" is sign-off's own verdict: nothing is frozen, the kit has
no antenna rules, no view is rebuilt or fault injected, the partition has no
level below it, and a recording run compares with no record. Coverage is
98.1% of lines and 95.6% of branches at both levels; the mutation check
caught 26 of 30 (main draw) and 19 of 20 (control draw) at the partition and
27 of 30 and 17 of 20 at the top. The survivors and what is known of each
are in "The project's own checks", section "Surviving mutants", and in
signoff/pending.

Own checks
----------

=====================  =========  ==============================================
check                  result     figures
=====================  =========  ==============================================
bump map               pass       the bumps of the top's sign-off configuration
                                  are those that ``scripts/bump_map.py`` places
flat timing            pass       4 of 4 runs; setup +53.4 ps at SS, hold +29.0
                                  ps at SS and +1.8 ps at FF
target checks          pass       13 of 13; drop 0.27 + 1.38 = 1.65%
scan shift, Liberty    pass       partition 8 chains, top 53 chains
scan shift, kit cells  pass       partition 8 chains, top 53 chains
four-state runs        pass       partition and top
=====================  =========  ==============================================

The top's ECO stage found 555 endpoints under 5 ps of flat hold at FF, the
worst -5.2 ps, and one at SS, -5.1 ps. It mended 379 pins with 379 buffers
(27.63 um2) and left none. The top's own setup at SS read +1.8 ps before it
and +1.0 ps after it on the router's extraction, and +8.3 ps at sign-off.

Figures against run 022
-----------------------

========================================  ==============  ==============
figure                                    run 022         run 024
========================================  ==============  ==============
partition setup / hold, sign-off          +100.1 / +19.7  +71.2 / +19.7
top setup / hold, sign-off                +11.9 / +6.0    +8.3 / +7.2
flat hold at FF                           -3.7            +1.8
partition power on the workload           93.2 mW         57.5 mW
top power on the workload                 573.5 mW        358.7 mW
static drop, partition / top              0.36 / 2.24%    0.27 / 1.38%
partition cells, synthesized              13,968          13,867
placed cells without taps, partition      20,647          20,762
placed cells without taps, top            43,349          42,595
top's hold buffers                        15,116          14,364
========================================  ==============  ==============

Power fell because the locked limits no longer add the specification's SRAM
figures to the SRAM model's own power. The partition's setup fell with the
RTL change of 51e1a00, which moved its layout.

Report lines
------------

The top's worst setup path at SS, from sign-off's ``timing/func/SS/setup.rpt``
(trunk and tree buffers left out), runs through the flow's hold buffer and
the ECO stage's buffer on one fabric input of u_link4::

   u_counters.g_link[4].g_counter[9].value[2]$_DFF_P_/CLK    0.9828 ^
   input external delay                           0.5000    1.4828 v
   input1116/Y (BUFx2_ASAP7_75t_R)                0.0337    1.5201 v
   hold16388/Y (BUFx2_ASAP7_75t_R)                0.0352    1.5553 v
   eco_hold40346/Y (BUFx2_ASAP7_75t_R)            0.0338    1.5891 v
   u_link4/fab_tx_payload[47] (rll_link)                    1.5893 v
   u_link4/link_clk (rll_link)                              1.5173 ^
   clock uncertainty                             -0.0300    1.4873
   library setup time                             0.1103    1.5976
                                                            0.0083   slack (MET)

Flat timing, from its log::

   flat_timing: func FF hold worst slack 1.8 ps, TNS 0.0 ps
   flat_timing: func FF u_link3 boundary setup 271.7 ps hold 1.8 ps
   flat_timing: func FF u_link5 boundary setup 270.4 ps hold 1.8 ps
   flat_timing: func SS setup worst slack 53.4 ps, TNS 0.0 ps
   FLAT TIMING PASS func FF

What failed or went unchecked
-----------------------------

- The stage-margin table of requirement 6 (``make pnr-link-margins``, not part
  of ``make signoff``) fails on this partition: the placement stage loses up
  to 103.5 ps against its 80 ps margin on seven endpoints. "Stage margins of
  the partition" gives the table and two trials that did not close it.
- ``make pnr-top-skew`` times the partition clock pins on the router's
  placement estimate, 3.4 to 3.6 ps apart. On sign-off's extraction of this
  layout (``RCX_SPEF`` set to it) they are 14.8 ps (FF) to 17.6 ps (SS) apart,
  over the design plan's 10 ps. Run 022's figure was on the estimate too.
- The release bars (``signoff run --release``) were not run here.
