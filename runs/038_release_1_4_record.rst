Record run of release 1.4
=========================

``RECORD=1 make signoff SIGNOFF_THREADS=8 PNR_THREADS=8`` on a clean checkout
of 32a2c98, with the locked files beside it (the limits and the locked test
files), built both levels from synthesis, signed both off and ran every own
check, in 44 minutes, sharing the machine with the test command on the
same commit. Sign-off wrote both runs' figures into ``runs/signoff.csv``.
Before it ``signoff lock`` passed.

::

   SIGNOFF PASS rll_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rll_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   TARGETS PASS 13 checks
   SCAN PASS 8 chains, 2567 clocks
   SCAN PASS 53 chains, 5292 clocks
   XPROP PASS
   XPROP PASS
   signoff: both levels and every own check passed

Two attempts before it stopped short. On 8a5192a the partition's routing
check found three markers on M4 at the west edge of replay SRAM 3
(``Lef58SpacingEndOfLine`` and two ``Metal_Spacing``, beside the macro's
supply), on the net from a tie cell that stood 5 um north of the macro to
its write mask pin 56; the router's three retry seeds kept the same way in.
The route stage now moves such a tie cell out to the pin's edge
(``ties_at_macro_pins``), after which the router ends with no marker. The partition then passed sign-off (28 checks) in a second attempt,
whose top had grown by one site column: the top's own cells came to
2,736.0 um2 against 2,718.2, so the east region sized at 55% gave a die of
773.496 x 105.84 um (81,866.8 um2, over the 81,822 um2 goal). That run was
stopped, and the top now holds release 1.3's outline, with its east region
at 55.3% (32a2c98).

The final DEFs are ``4c136da4`` (partition) and ``964a7aa0`` (top), the first
eight hex digits of SHA-256; a build of the same commit in the working tree
gave the same two files.

==========================================  ==============  ==============
figure (sign-off)                           rll_link        rll_top
==========================================  ==============  ==============
setup, SS / TT / FF (func)                  +91.2 / +243.1  +44.6 / +201.0
                                            / +293.5 ps     / +271.1 ps
hold, SS / TT / FF (func)                   +44.1 / +30.7   +17.4 / +11.5
                                            / +19.1 ps      / +2.9 ps
power on the workload                       57.51 mW        356.13 mW
cell area                                   3,063.2 um2     4,108.9 um2
placed cells without taps                   21,416          32,403
static drop                                 0.274%          1.379%
worst clock slew                            31.4 ps         53.2 ps
synthesized cells                           13,836          17,081
lines and branches covered                  98.1%, 95.0%    97.2%, 94.9%
mutants caught, main and control draw       26 of 30, 19    26 of 30, 18
                                            of 20           of 20
==========================================  ==============  ==============

Flat timing of both levels on sign-off's netlists and extraction::

   flat_timing: func SS setup worst slack 28.5 ps, TNS 0.0 ps
   flat_timing: func SS hold worst slack 19.8 ps, TNS 0.0 ps
   flat_timing: func FF hold worst slack 3.7 ps, TNS 0.0 ps
   flat_timing: shift SS hold worst slack 19.8 ps, TNS 0.0 ps
   flat_timing: shift FF hold worst slack 3.7 ps, TNS 0.0 ps

The top's ECO stage found 8 endpoints in its window at FF, the worst at
-4.7 ps, and mended them with 2 buffers on 2 pins; the other 6 pins were
already at its 2.0 ps target::

   eco_targets: func FF 8 endpoints under 5.0 ps, 8 pins, worst hold -4.7 ps
   eco_targets: func SS 0 endpoints under 5.0 ps, 0 pins, worst hold 19.8 ps
   eco: 2 pins take 2 buffers, 0 pins left, 6 pins already at the target

Sign-off's mutant draw of the partition left 0, 11, 24 and 25 in the main
draw and 101 in the control draw (project's own checks, section Surviving
mutants). At the top it left 7 (``rll_tx_select.sv`` line 95 in
``u_link3``, release 1.3's 6), 9 and 17 as in release 1.3, and 29
(``rll_psc.sv`` line 379 in ``u_link0``, the drop of an unsent answer on the
own request's answer held on), and 92 and 105 (``rll_psc.sv`` line 403 in
``u_link1``, the drain's condition inverted) in the control draw.
