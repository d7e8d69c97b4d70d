Wire values fitted to extraction of the routed partition
========================================================

Before this run every stage estimated wires with the platform's per-layer
values. Against extraction of the routed partition of run 009 those values put
the median net capacitance after global route 19% high, and the 200 worst
paths 3.5% slow in sum, with 46 of them more than 5% off.

Which extraction
----------------

Sign-off extracts with OpenRCX in OpenROAD, after setting the kit's via
resistance on the cut layers, which the technology LEF leaves empty. The
layout tool's own extraction differs from it in two ways, seen on the same
routed DEF:

- Without a resistance on the cuts it puts about 1 kohm on each via stack from
  a pin up to its routing layer, so a two-pin net of 10 um read 2.1 kohm
  instead of 0.2 kohm.
- With the cut resistance set, resistance agrees within 2%, but capacitance
  is 9.5% higher in total and 14.6% higher in the median net.

The fit therefore takes OpenRCX, run on the final DEF by
``scripts/extract_rcx.tcl`` in OpenROAD with the cut resistance set as
sign-off sets it. The layout tool's extraction still serves the repair on
routed wires and the final stage's own reports, which read about 10 ps worse
than sign-off.

The fit
-------

``scripts/fit_wire_rc.tcl`` prices every net's global route once for each
layer, with that layer at 1 per micron and every other at 0, so that each net
gets its length on each layer as the estimate sees it. It then fits one
resistance and one capacitance per layer to the OpenRCX totals of the 21,259
signal nets, by least relative error with each net weighted alike. Vias keep
the platform's resistance. All layers are finally scaled alike so that the
median ratio is 1. The placement estimate gets one value for all layers, fitted
in the same way. The result is ``flow/wire_rc.tcl``, which every stage reads
after the platform's values, and ``make pnr-link-fit`` writes it again from
the final partition.

=====  ===================  ===================  ===================  ===================
layer  R fitted (kohm/um)   R platform           C fitted (fF/um)     C platform
=====  ===================  ===================  ===================  ===================
M2     0.0643               0.0462               0.153                0.185
M3     0.0414               0.0363               0.131                0.154
M4     0.0274               0.0203               0.161                0.189
M5     0.0250               0.0193               0.138                0.172
M6     0.0160               0.0119               0.156                0.176
=====  ===================  ===================  ===================  ===================

The placement estimate takes 0.0538 kohm/um and 0.147 fF/um. M1 and M7 keep
the platform's values, since the partition routes nothing on them.

Result
------

The values were fitted on run 009 and checked on the partition that the flow
then built with them (run 011), whose nets and routes differ. ``make
pnr-link-correlation`` (``scripts/wire_rc_check.tcl``) compares the global
route estimate of the final partition with OpenRCX extraction of the same
netlist.

=========================================  ===============  ===============  ===============
figure                                     platform values  fitted, run 009  fitted, run 011
=========================================  ===============  ===============  ===============
median net capacitance ratio               1.190            1.000            0.999
10th to 90th percentile of that ratio      0.94 to 1.55     0.79 to 1.30     0.79 to 1.30
median delay of the 200 worst paths        1.031            1.010            1.008
summed delay of the 200 worst paths        1.035            1.012            1.012
paths more than 5% off                     46               0                3
greatest path ratio                        1.064            1.034            1.077
setup WNS at global route                  +48.7 ps         \-               +64.6 ps
=========================================  ===============  ===============  ===============

A path's delay runs from the launching clock pin, or the input port, to the
endpoint. The median net capacitance is within 0.1% of extraction, and the 200
worst paths are within 1.2% in the median and in sum. Three single paths are
5.2 to 7.7% slower than extracted: a clock gate enable behind an AND5 with
8 fF of load, an adder into the CRC register and a short output path to
fab_tx_ready. Per-layer values cannot follow the spread of single nets, whose
estimate runs from 0.79 to 1.30 of extraction between the 10th and 90th
percentile.
