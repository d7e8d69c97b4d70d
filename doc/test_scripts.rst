Scan shift and four-state reset runs
====================================

Sign-off doesn't trace scan chains or look at the state after reset, so two
short checks of our own cover them. The scan shift simulation flushes a pattern
through every chain of the stitched netlists, and the four-state runs show that
no control output of the RTL is unknown once reset has acted.

Scan shift simulation
---------------------

The layout swaps every flop except those of the synchronizers for ``SDFHx1``
and stitches the chains by location (design plan, section Test). We take the
chain lengths and inversions from the netlist itself. ``scripts/scan_shift.py
trace`` starts at each ``scan_in`` bit and follows the net through buffers and
inverters to the ``SI`` pin of a scan flop, then from that flop's output to
the next, until it reaches a ``scan_out`` bit. The cell functions come from
the Liberty files, so every inverter counts as one inversion and so does every
``SDFHx1``, which has only ``QN``. At the top, a chain that enters
``u_link<k>`` at ``scan_in[j]`` goes on with the partition's own traced chain
*j* and leaves the partition at ``scan_out[j]``. The trace fails when a chain
forks, ends anywhere but the ``scan_out`` bit of its own index, passes a flop
twice or runs on more than one clock, and when any scan flop is on no chain.

The testbench is written from the trace. It holds ``scan_en`` and
``test_mode`` at 1 and the resets inactive, and runs every clock at the 10 ns
shift period. Each chain gets four segments of the longest length plus 8 bits
each: alternating bits, a walking one, a walking zero and pseudo-random bits
seeded by the chain's index, so that two chains never carry the same pattern.
A bit driven before rising edge *i* must show at ``scan_out`` after edge
*i* + *L* - 1, where *L* is the traced length, and inverted when the chain's
inversions are odd. Every bit of the pattern is compared, and a failing chain
also reports the delay and polarity at which its pattern does arrive, if any.

The bench runs in two simulators with different cell models.

- Verilator reads cells made from the Liberty files by Yosys's
  ``read_liberty``, which leaves out the clock gate, so ``ICGx1`` has a model
  of our own (``tests/scan/icg_cell_model.sv``). Registers start at random
  values.
- The team's simulator (see tools/) reads the kit's Verilog models in four
  states, so every register starts unknown. The kit has RVT models only, and
  the script writes a twin of each LVT and SLVT cell that instantiates the RVT
  model.

Verilator refuses an instance that has the name of a net, which the router
writes for its clock buffers. The simulated copy of the netlist renames those
instances and changes nothing else. Fill and decap cells get empty modules.

The checks run from make:

==========================  ==========================================================
target                      run
==========================  ==========================================================
``scan-sim-link``           partition, Verilator
``scan-sim-top``            top with its six partitions, Verilator
``scan-sim-link-kit``       partition, kit models in four states
``scan-sim-top-kit``        top, kit models in four states
``scan-sim-link-bad``       partition with two broken chains, which must fail
==========================  ==========================================================

The partition is taken from its final stage and the top from its placed stage,
which is the last the top has reached. ``SCAN_LINK_STAGE`` and
``SCAN_TOP_STAGE`` choose other stages, as in ``make scan-sim-link
SCAN_LINK_STAGE=5_place``. Results go to ``build/scan``, one folder for each
pair of stages.

Results
~~~~~~~

All figures come from runs on the layout databases of commit a2acd71, with 4
threads for each build.

The partition has 4,572 scan flops in eight chains of 572 (even chains) and
571 flops (odd chains), so the odd chains invert. Placement put between 0 and
70 inverters on a chain, always an even number. The final netlist has 54 to
443 buffers on each chain, against 2 to 8 after placement, and on chain 0 all
but 5 of its 417 are hold buffers. The top has 4,172 scan flops of its
own in four ``link_clk`` chains of 1,023, 1,023, 1,022 and 1,023 flops and one
``fab_clk`` chain of 81, and 48 chains that pass through the partitions with
two port buffers each. The 53 chains hold 31,604 flops in all.

.. list-table::
   :header-rows: 1

   * - target
     - netlists
     - chains
     - longest chain
     - clocks
     - build, s
     - run, s
   * - ``scan-sim-link``
     - partition, final
     - 8
     - 572
     - 2,892
     - 44
     - 0.02
   * - ``scan-sim-link``
     - partition, placed
     - 8
     - 572
     - 2,892
     - 40
     - 0.02
   * - ``scan-sim-top``
     - top placed, partitions final
     - 53
     - 1,023
     - 5,147
     - 157
     - 0.23
   * - ``scan-sim-link-kit``
     - partition, final
     - 8
     - 572
     - 2,892
     - 2.2 with the run
     -
   * - ``scan-sim-top-kit``
     - top placed, partitions final
     - 53
     - 1,023
     - 5,147
     - 5.7 with the run
     -

Every run passed, and every bit of every chain arrived after exactly its traced
length with its traced polarity::

   chain 48: 1023 flops, inverted, 4124 bits arrived after 1023 clocks
   chain 52: 81 flops, inverted, 4124 bits arrived after 81 clocks
   SCAN PASS 53 chains, 5147 clocks

The bad case keeps the bench of the good partition and breaks a copy of its
final netlist twice. The middle flop of chain 2 takes the scan input of the
flop before it, so the chain skips one flop, and the middle flop of chain 5
gets its ``SE`` pin tied low. The trace of the copy fails on the fork that the
skip leaves, and the shift fails on exactly those two chains::

   TRACE ERROR chain 2: 2 scan pins follow \u_tx_conv.phy_tx_data[132]$_DFF_P_ (...)
   chain 2: 572 flops, not inverted, 1414 of 2320 bits wrong, the first at bit 580
   chain 2: the pattern arrives after 571 clocks, inverted
   chain 5: 571 flops, inverted, 1157 of 2320 bits wrong, the first at bit 1
   chain 5: the pattern arrives at no single delay
   SCAN FAIL 2 of 8 chains

The first wrong bit of chain 2 is in the walking one. A chain one flop short
passes the alternating segment when its polarity also flips, which is why the
pattern does not stop there.

Four-state reset runs
---------------------

These runs take the RTL in the team's simulator, in four states and without a
random start, so that every register is unknown until its reset or its data
sets it. The kit's clock gate and reset flop are read from the kit's models.
At every falling edge, from the edge that sees the reset released to the end
of the run, each control output must be 0 or 1.

The partition bench (``tests/xprop/rll_link_xprop_tb.sv``) places two
partitions face to face over channels of eight clocks, with the least settings
of the interface specification (section Settings) and ``pm_min_width`` at
quarter width. ``rst_n`` is low for 16 clocks. Both ends then stay idle for 300
clocks, send flits of random classes for 200 clocks, and stay idle for 400 more.
End 0 gets a grant to half width 100 clocks into the traffic and a grant back
to full width after it. The checked outputs of both ends are ``fab_tx_ready``,
``fab_rx_valid``, ``phy_tx_valid``, ``phy_tx_lane_en``, ``pm_done_tgl``,
``pm_width``, ``pm_busy``, ``pm_wake_req`` and every ``ev_*`` output.

The top bench (``tests/xprop/rll_top_xprop_tb.sv``) joins links 0 and 1, 2
and 3, and 4 and 5 over the same channels and holds both resets low for 32
link clocks. The links carry traffic for 200 clocks. Over the AHB-Lite port it
reads ``ID``, writes ``WIDTH_REQ`` 0 for half width, reads ``LINK_STATUS`` 0
and ``COUNT`` 0, 0, and makes one halfword read, which must be the only
access answered with ERROR. It checks ``fab<k>_tx_ready``, ``fab<k>_rx_valid``,
``phy<k>_tx_valid`` and ``phy<k>_tx_lane_en`` of every link, ``ahb_hreadyout``
and ``ahb_hresp``, and the partitions' ``pm_*`` and ``ev_*`` outputs on the
top's nets to them.

A run also fails when a link carried no flit in either direction, or when the
grants or the register accesses did not happen, since it would then say
little.

.. list-table::
   :header-rows: 1

   * - target
     - clocks
     - controls known from
     - traffic
     - run, s
   * - ``xprop-link``
     - 916
     - clock 2, with the reset released at clock 16
     - 104 and 157 flits taken, both grants done
     - 1.5
   * - ``xprop-top``
     - 1,132
     - clock 4, with the resets released at clock 32
     - 79 to 199 flits taken on each link, link 0 at half width
     - 2.1

``xprop-link-bad`` runs the partition bench on a copy of the power-state
controller without the reset of ``pm_done_tgl``. The toggle then stays unknown
for the whole run, and the check fails at the first checked edge::

   ERROR: tests/xprop/rll_link_xprop_tb.sv:165: clock 17: pm_done_tgl of end 0 is 000000000000000x
   XPROP FAIL 1799 unknown control values

Not covered
-----------

The shift simulation checks shift alone, not capture, and has no timing. Shift
timing is judged by sign-off in the ``shift`` mode. The top's chains were
checked on its placed netlist, and must be run again once the top is routed.
The four-state runs cover the RTL only. No four-state reset run has been made
on a netlist.
