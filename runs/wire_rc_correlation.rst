Wire estimates against extraction
=================================

Written by ``scripts/wire_rc_check.tcl`` (``make pnr-link-correlation``) for
the final partition of release 1.4 (run 038), with the wire values of
``flow/wire_rc.tcl`` fitted in run 034 and the global route's layer settings
of that run. Each signal net's capacitance from the
global route estimate is divided by its OpenRCX capacitance. The worst paths
are the 200 with the least setup slack on the estimate, at the slow corner in
the functional mode. Each is timed again on the extraction through the same
pins with the same rise or fall at each pin, from the startpoint's data pin or
input port to the endpoint, and its delay from its launching clock pin or
input port to its endpoint is divided by that on the extraction. The launch
clock's own arrival is taken off on each side, so the clock tree's wires are
not compared. The check stops if a path cannot be found again through its
own pins and edges (``make pnr-link-correlation-bad``). The worst path on the
extraction between the same two end pins, which the check took before
release 1.3, is given beside.

==========================================  ============
figure                                      value
==========================================  ============
signal nets                                 22309
median net capacitance ratio                0.998
10th to 90th percentile of that ratio       0.791 to 1.307
median net capacitance, estimated           0.32 fF
median net capacitance, extracted           0.33 fF
worst paths                                 200
median path delay ratio                     1.004
ratio of summed path delays                 1.016
least to greatest path delay ratio          0.962 to 1.050
paths more than 5% off                      0
the same, worst path between end pins       0.962 to 1.050
the same, paths more than 5% off            0
==========================================  ============

Every one of the 200 paths is within the 5% of requirement 5 (0.962 to
1.050), and so are the median net capacitance and the summed delays. On
release 1.3's partition (run 034) the median was 1.001 and the paths 0.959
to 1.056, three of them more than 5% off and all estimated slower than
extracted: ``u_tx_conv.current_body[253]/D`` (1.056), ``fab_tx_ready[2]``
(1.053) and the enable of ``u_tx_gate.u_icg`` (1.051). Both methods give the
same figures on this partition and on releases 1.2 and 1.3. On release 1.2's
partition (that of run 027) the check gave a median of 1.004 and paths of
0.984 to 1.099, two of them more than 5% off. On the partition of run 024
the median ratio was 0.998 and every path within 0.997 to 1.048, and on that
of run 022 (RTL of 385d237) 1.002 and 0.987 to 1.045, with the check of that
time.

The check also writes every signal net's wire by layer under the global
route and the router (``wire_layers.rst``), in um:

Signal nets, length in um by layer (22309 nets)

=============  =====  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
net length     nets   GR M2     DR M2     GR M3     DR M3     GR M4     DR M4     GR M5     DR M5     GR M6     DR M6   
=============  =====  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
under 10 um    18459     11939     11844     28435     21362     17025      8693      8523      3238      3746      1082
10 to 50 um     3663      6340      6461     23375     16599     19976     16579     21943     21701     18551     14168
over 50 um       187       771       497      2978      1862      2322      1762      4040      4364      3191      3170
all            22309     19051     18802     54789     39823     39323     27034     34506     29303     25488     18420
=============  =====  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========

Nets of the 200 worst paths (1146 nets)

=============  =====  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
net length     nets   GR M2     DR M2     GR M3     DR M3     GR M4     DR M4     GR M5     DR M5     GR M6     DR M6   
=============  =====  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
under 10 um     1066       614       552      1213       764       736       356       241       125       116         4
10 to 50 um       74       129       172       334       232       601       491       310       271       487       388
over 50 um         6        41         6        60        34        48        41       172       170       104       118
all             1146       784       730      1608      1030      1385       888       723       566       706       510
=============  =====  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
