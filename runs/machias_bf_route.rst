First routed top
================

This run took the top from synthesis to GDS on 4 threads, with the clock
hooks of the fourth clock tree run (see ``machias_bf_clock_tree.rst``), and
was judged by sign-off without the function and decks groups. It rests on
the partition's placed views, so its timing is an estimate, and the
partition cells in its GDS are empty.

Flow
----

================= ========== ================================================
Stage             Time       Result
================= ========== ================================================
Synthesis         20 s       28,292 top cells before the back end
Floorplan, place  6 min      WNS -0.09 ns, TNS -0.28 ns, ideal clocks
Clock tree        4 min      WNS +0.07 ns, hold -0.11 ns, 786 hold buffers
Global route      8 min      no overflow, WNS +0.03 ns, 0 antenna violations
Detailed route    27 min     0 violations after 7 passes, 282,782 vias
Finish            7 min      50% utilization, flow IR drop 0.78% (VDD)
================= ========== ================================================

Global routing used 6.5% of the resources and left TopMetal1 almost empty.
Detailed routing began at 12,171 violations and reached 0 at the stubborn
tiles pass. The router's antenna repair then found 11 violations on top
nets, and a second routing round cleared them.

The flow's final report stopped reading its own parasitics on the memory and
partition clock feeds::

  [WARNING STA-1652] ... 6_final.spef line 3691466, pin clock_feed_u_group3_1:14 not found.

The feed's nets had the names of their buffers, so a net's inner node read
as a pin of the buffer. The routed database got new net names before the
final stage, and the hook now gives its nets a ``_net`` suffix.

Sign-off
--------

``signoff run signoff/machias_bf.toml -j 4 -D partition=build/flow/channel_group/abstract --only size,structure,crossings,timing,layout``
passed size, structure, crossings, grid, placement, antenna, routing,
macros, parasitics and corners. It failed these:

* Hold at every corner on the memories' inputs, worst -0.493 ns at the slow
  corner on ``u_bank0/u_macro/A_ADDR[2]``, 225 endpoints. The memory feeds
  were tuned with placement parasitics, which make the register tree about
  0.8 ns slower than the extracted one, while the feeds' delay cells keep
  their delay. The address flop ``port_address[11]`` reached its clock at
  3.71 ns, against 4.75 ns estimated at the tree, and the bank's clock at
  3.78 ns, so the lead was gone. The feeds should be tuned again after
  global routing, with its parasitics, or the lead counted against the
  extracted tree.
* Setup -0.199 ns at the slow corner in the functional and MBIST modes, 45
  endpoints, all from ``u_ahb/host_address`` to the angle table, within the
  one core period that bounds the fabric to core crossing.
* Slew on 102 pins at the slow corner, worst the seed memory's
  ``A_DIN[0]`` at 1.685 ns against 0.595 ns. The write data register stands
  far from the memory and its net takes no buffer.
* Fanout on 24 clock pins, worst 32 on the root buffer of the gated tree
  ``clk_window``. The tree builder's cluster size binds only the leaves of
  the gated trees.
* Clock skew at port registers, 0.563 ns against 0.5 ns at the slow corner:
  ``u_sequencer/tx_last_q`` reaches its clock at 3.846 ns against a mean of
  4.409 ns, 5 of 115 port registers. The free leaves were balanced with
  placement parasitics as well.
* Clock slew at the typical corner, 274 ps against 150 ps, worst on the
  fabric-clock pin ``u_ahb/u_core_reset_sync/stage1``, 12 of 5,099 pins.
* Power and IR drop could not run, because the partition's routed GDS and
  its own sign-off run don't exist yet.

The run took 40 minutes and ended ``SIGNOFF FAIL`` (failed: power, ir,
slack, clocks, electrical), as the pending rows for these misses were
written after it had started. Its figures::

  setup_slack_ns=-0.1992 hold_slack_ns=-0.49325 cell_area_um2=6.8469e+05
  wire_length_um=3.1908e+06 core_area_um2=1.5977e+07 timed_endpoints=50316

=================== =========== ========= ========== ========== ==========
Run                 Stage       WNS (ns)  TNS (ns)   Hold (ns)  DRC
=================== =========== ========= ========== ========== ==========
Placement           placed      -0.09     -0.28      ideal      not routed
Clock tree          CTS         +0.07     0.00       -0.11      not routed
Global route        GRT         +0.03     0.00       -0.10      overflow 0
Sign-off            routed      -0.199    -4.03      -0.493     router 0
=================== =========== ========= ========== ========== ==========

Not run: the function group, equivalence and RTL checks, DRC and LVS (the
partition's cells are empty in this GDS), the partition's strict antenna
deck, and flat timing across both levels.
