Top on the routed partition
===========================

These runs rebuilt the top on the partition's routed views (route-3 of the
partition) and on the outline fixed at RTL freeze (5,624.64 x 2,812.32 um),
took it to GDS with the partition's GDS merged, repaired its last misses by
the timing ECO stage and signed it off. The flow ran on 8 threads from the
clock tree on, 6 before.

Clock and repair changes
------------------------

The first routed top (route-1, ``machias_bf_route.rst``) lost the memories'
lead at sign-off. A trace of its tree with placement and with global-route
parasitics against sign-off's extraction, at the slow corner::

  stage                               placement  global route  extracted
  port_address[11] clock pin          4.963 ns   5.051 ns      3.714 ns
  bank 0 clock pin (memory feed)      3.721 ns   3.805 ns      3.782 ns

Two of its stages made the difference: the root's delay cell drove the
1.3 mm wire to the tree's root (1.28 ns estimated, 1.25 ns extracted, with a
1.1 ns slew), and the buffer that repair put on that wire took 0.76 ns
estimated against 0.44 ns extracted. Neither estimate follows a long wire on
the upper layers. So in ``clock_finish.tcl``:

* every feed, and a new trunk to the tree's root, starts with a buffer at
  the port and has one every 250 um, and the delay cells stand ahead of the
  first buffer, so that no delay cell drives a long wire;
* the trunk ends at ``clkbuf_0_clk_core`` and replaces the tree builder's
  own buffer on that wire;
* clock nets over the fanout limit of 8 (the gated trees' roots drove 16 to
  32 leaves) and leaves with sinks beyond 250 um (a fabric leaf reached
  900 um, and broke the typical-corner clock slew limit) are split by
  location;
* the memory lead is 1.5 ns (was 1.3), since the estimated register tree is
  still about 0.2 ns slow against the extracted one;
* strings of single-fanout rebuffer cells from placement repair are taken
  out before the repair at the tree (45 cells; one path had 26 in a row).

Global routing of the first attempt (run top-6, same commit ``fa58786``)
showed the stitched scan links from the memory-pin flops running up to
1 mm on the memory nets, which are dont_touch (bank 1 ``A_DIN[48]``,
1.27 ns against 0.595 ns). ``memory_scan.tcl`` now hangs each such net's
other loads on a buffer beside its flop before the tree (237 nets). Buffer
removal in repair is off and slews are repaired with a 50% margin, after
route-1 left unbuffered nets at 1.46 ns.

Flow (route-2, commit ``de23181``)
----------------------------------

============== ======== =====================================================
Stage          Time     Result
============== ======== =====================================================
Place          7 min    WNS -0.26 ns, TNS -1.42 ns (placement parasitics)
Clock tree     4.5 min  WNS -0.21 ns, hold +0.07 ns; trunk of 12 buffers,
                        45 nets split with 71 buffers, 227 delay cells on
                        free leaves
Global route   5 min    no overflow (6.9% of resources); with global-route
                        parasitics setup -0.268 ns on the estimator's
                        divider, hold +0.072 ns, no slew, capacitance or
                        fanout violation
Detailed route 19 min   0 violations, 298,342 vias, 0 antenna violations
Finish         6 min    flow IR drop 0.53%
============== ======== =====================================================

The flow's final report stopped on its own parasitics once (STA-1670): a
split buffer named after ``clkbuf_0_u_sequencer/din_clk`` kept the escaped
slash in its net's name. The hook now writes plain names, and the routed
database had its 102 such names changed the same way before finishing.

The divider path of global routing was 7.9 ns of logic in the divider's load
cycle (negate two terms, then add). The RTL now registers the magnitude and
the negated curvature in the fit stage (commit ``0495a78``); the bench's 12
runs pass with the same results and latency. Route-2 itself has the old RTL.

Sign-off of route-2 before the ECO
----------------------------------

``signoff run signoff/machias_bf.toml`` (on the base layout) passed lock,
design, size, coverage, bench, structure, equiv, gatesim, rtl, mutants,
grid, placement and crossings; it was stopped in its DRC decks, so it wrote
no verdict. Its timing reports:

============== ============ ============ ============
Mode           Corner       Setup (ns)   Hold (ns)
============== ============ ============ ============
func, mbist    slow         -0.209       +0.013
func, mbist    typical      +1.780       -0.012
func, mbist    fast         +2.700       -0.048
shift          typical      +26.81       -0.012
shift          fast         +27.92       -0.048
============== ============ ============ ============

The setup miss is the compound bank 1 read-modify-write, from
``g_bank[1].captured[49]`` through the saturating adder to
``g_bank[1].write_data[60]``: the carry runs along the macro's 784 um pin
edge. The hold misses are receive and scan inputs into the partitions at
the fast corner (``rx1_data[116]`` into ``u_group1``), whose feeds were
balanced at the slow corner. Slew, capacitance and fanout had no miss
(worst slew slack +0.002 ns).

Timing ECO
----------

``scripts/eco_stage.sh machias_bf`` on route-2 (19 minutes with the
extraction reused): 12 cells sized up and 15 hold buffers, 152 nets
rerouted to 0 routing violations and 0 antenna violations. On sign-off's
extraction before and with estimates for the new nets after: setup -0.209
to +0.059 ns, hold -0.079 to +0.051 ns (both corners, the flow's SDC).

Flat timing of route-2 after the ECO
------------------------------------

``scripts/flat_timing.sh`` (commit ``6406969``) linked eco-1's top netlist
with the partition's routed netlist (route-3) four times, read each level's
extraction (the partitions with -path) and timed every mode at the slow
and fast corners. Its result lines::

  RESULT func fast_1p32V_m40C setup_wns 2.622 setup_tns 0.000 hold_wns 0.005 hold_tns 0.000
  RESULT func slow_1p08V_125C setup_wns -0.014 setup_tns -0.015 hold_wns 0.083 hold_tns 0.000
  RESULT mbist fast_1p32V_m40C setup_wns 2.622 setup_tns 0.000 hold_wns 0.005 hold_tns 0.000
  RESULT mbist slow_1p08V_125C setup_wns -0.014 setup_tns -0.015 hold_wns 0.083 hold_tns 0.000
  RESULT shift fast_1p32V_m40C setup_wns 27.945 setup_tns 0.000 hold_wns 0.005 hold_tns 0.000
  RESULT shift slow_1p08V_125C setup_wns 24.898 setup_tns 0.000 hold_wns 0.083 hold_tns 0.000

The setup miss is ``rx2_valid`` into ``u_group2``'s capture flops, a path
across the partition's edge, which only flat timing sees in full.
