Wire estimates against extraction
=================================

Written by ``scripts/wire_rc_check.tcl`` (``make pnr-link-correlation``) for
the final partition of run 011, with the wire values of ``flow/wire_rc.tcl``
(run 010). Each signal net's capacitance from the global route estimate is
divided by its OpenRCX capacitance. The worst paths are the 200 with the least
setup slack on the estimate, at the slow corner in the functional mode, and
each path's delay from its launching clock pin or input port to its endpoint
is divided by its delay on the extraction.

==========================================  ============
figure                                      value
==========================================  ============
signal nets                                 22031
median net capacitance ratio                0.999
10th to 90th percentile of that ratio       0.791 to 1.304
median net capacitance, estimated           0.31 fF
median net capacitance, extracted           0.32 fF
worst paths                                 200
median path delay ratio                     1.008
ratio of summed path delays                 1.012
least to greatest path delay ratio          0.990 to 1.077
paths more than 5% off                      3
==========================================  ============
