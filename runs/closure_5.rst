Release 1.2: clock latency, clock power and register file
=========================================================

Release 1.1 rebuilt (rebuild-1.1)
---------------------------------

``make eco-machias_bf`` ran in a clean clone of release 1.1 (``8d7d17c``)
on this machine, on the Makefile's thread counts, so that release 1.1's
layouts could be measured for figures that signoff-all-5 did not record.
The partition's sign-off power check alone on that layout gave the
release's 24.917 mW again, split by group as the sign-off command's report
gives it:

=============================== ============
Group (partition, typical)      Power (mW)
=============================== ============
Clock network                   10.230
Registers                       7.121
Combinational                   5.264
Memories                        2.302
Total                           24.917
=============================== ============

The top's power check alone, with each partition counted by its Liberty
view, gave the top's own share of release 1.1's 133.9 mW (the rest is the
four partitions' 24.917 mW each):

=============================== ============
Group (top, typical)            Power (mW)
=============================== ============
Clock network                   18.383
Registers                       13.059
Combinational                   2.610
Memories                        0.207
Total                           34.259
=============================== ============

The partition's clock network cells, from the check's own per-instance file, are
1,346 ``sg13g2_buf_16`` tree and leaf buffers (8.3 mW with the memory feeds
and the tree builder's delay buffers), 62 clock gates (0.17 mW) and 5
``sg13g2_buf_2``. The stock tree builds every level from ``sg13g2_buf_16``.

Partition clock tree (cgcts-1 to cgcts-6)
-----------------------------------------

Each variant re-ran the partition's clock tree stage on release 1.1's
placement (3 threads), with the tree builder's buffer list, buffer distance
or the memory lead changed. Power is the typical corner with a default
activity of 0.1 and placement parasitics, so it is higher than sign-off's
workload figure and serves only to compare. Arrivals are the slow corner's
register clock pins, slack the stage's own after repair (estimates).

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Distance (um)
     - Clock (mW)
     - Buffers used
     - Mean arrival (ns)
     - Roots over fanout 8
     - Setup, hold (ns)
   * - release 1.1
     - stock (``sg13g2_buf_16``)
     - 100
     - 16.9
     - 1,346
     - 2.150
     - 0
     - +0.03, +0.19
   * - cgcts-1
     - ``buf_4``, ``buf_8``
     - 100
     - 10.5
     - 1,353
     - 2.208
     - 0
     - +0.03, +0.18
   * - cgcts-2
     - ``buf_4``, ``buf_8``
     - 250
     - 9.4
     - 1,081
     - 2.216
     - 10
     - +0.06, +0.23
   * - cgcts-3
     - ``buf_4``
     - 250
     - 6.5
     - 1,077
     - 2.238
     - 10
     - -0.05, +0.14
   * - cgcts-4
     - ``buf_4``, ``buf_8``
     - 400
     - 9.1
     - 1,065
     - 2.254
     - 18
     - +0.04, +0.13
   * - cgcts-5
     - ``buf_4``, lead 1.25 ns
     - 100
     - 7.2
     - 1,357
     - 2.847
     - 0
     - +0.08, +0.13
   * - cgcts-6
     - ``buf_4``, ``buf_8``, lead 1.25 ns
     - 100
     - 10.6
     - 1,356
     - 2.470
     - 0
     - +0.03, +0.27

cgcts-3 went on to GDS and views on 5 threads. Sign-off's timing checks on
it failed on two counts. The roots of ten small gated trees drove 16 leaves
(``clknet_0_gen_generator[4].u_generator/gen_channel[1].step_clk`` and
nine more), over the kit's fanout limit of 8, because at 250 um between
buffers the tree builder needs no level below the root. And hold missed at
the memories' data inputs by up to 0.085 ns at the fast corner
(``u_capture/first_data[15]`` to ``u_mem0/u_macro/A_DIN[15]``, 128
endpoints), where release 1.1 kept +0.067 ns: the weaker tree moves the
capture flops against the memory's feed differently at the two corners. A
larger memory lead (cgcts-5, cgcts-6) raised the partition's insertion delay
by 0.3 to 0.6 ns, which the top's registers would have to follow.

cgcts-1 keeps the stock distance and fanout and costs 0.06 ns of insertion
delay. A first complete run on it (``47113a1``) was stopped by hand after
the partition's flow, because the hook's own lines showed the fast-corner
lead of ``u_mem0`` at 0.385 ns against 0.453 ns in release 1.1, below what
release 1.1's +0.067 ns of memory hold allows, and cgcts-3 had already
failed hold there at 0.432 ns. The tree of small buffers shrinks more than
the memories' ``sg13g2_buf_16`` feeds from the slow to the fast corner.
cgcts-7 is cgcts-1 with the memories leading their flops by 1.2 ns at the
slow corner (``MACRO_CLOCK_LEAD``):

=========== ================= ================= =================
Memory      Fast lead,        Fast lead,        Fast lead,
            release 1.1       cgcts-1           cgcts-7
=========== ================= ================= =================
``u_mem0``  0.453 ns          0.385 ns          0.498 ns
``u_mem1``  0.531 ns          0.463 ns          0.570 ns
``u_mem2``  0.543 ns          0.472 ns          0.586 ns
``u_mem3``  0.556 ns          0.493 ns          0.603 ns
=========== ================= ================= =================

Its earliest flops at the slow corner moved from about 2.05 to 2.2 ns, so
the partition's insertion delay grows by about 0.15 ns. cgcts-7 is the
partition's tree in signoff-all-6 (``faf334c``).

signoff-all-6's partition (see below) then missed hold by 0.060 ns at the
fast corner on one scan data input, ``u_capture/first_data[127]`` to
``gen_capture[1].captured[63]/SCD``. The capture clock reaches that gate
through ``clkbuf_leaf_0_clk_core``, an ``sg13g2_buf_8`` on a 302 fF net,
because the tree builder clusters the clock gates in groups of up to 4 with
a maximum diameter of 1,569 um (``CTS-0029``), and the stock
``sg13g2_buf_16`` had hidden the long leaf. cgcts-8 is cgcts-7 with the gates
clustered within 100 um (``-macro_clustering_max_diameter 100``). It went
to GDS and views on 5 threads, and sign-off's timing, clock and power checks
alone passed on it:

=============================== ============ ============
Partition, sign-off checks      rebuild-1.1  cgcts-8
=============================== ============ ============
Setup (slow), hold (fast) (ns)  +0.264,      +0.491,
                                +0.010       +0.032
Clock latency (ns)              about 2.0    2.327
Clock slew (ps)                 not read     91
Clock network power (mW)        10.230       6.571
Total power (mW)                24.917       21.213
=============================== ============ ============

The fast-corner memory leads at the tree stage are 0.507 to 0.612 ns.
cgcts-8's settings are on main after signoff-all-6 and have not yet had a
complete run.

Top clock trunk (trunk-1 to trunk-4)
------------------------------------

Each run re-ran the top's clock tree stage on release 1.1's placement and,
from trunk-2 on, global routing too, with a hook after global routing that
printed the clock arrivals at the slow corner with the global route's
parasitics (estimates). Release 1.1 feeds each partition pin and memory by
a chain of its own from the port, ``sg13g2_buf_16`` every 250 um on the
signal layers, 20 stages and 3.9 ns to ``u_group3``.

trunk-1 built one trunk for all of them (``clock_finish.tcl``): stages at
most 900 um apart, down from the port, along a band below the memories to
the centre of the partition pins, and down to a spine above the partition
row, where two matched arms feed the pins in pairs. The hook put the pins at
1.386 to 1.392 ns, but the free-leaf step still added 381 delay cells,
because ``-no_insertion_delay`` keeps the tree builder from counting the
clock gates' trees.

trunk-2 dropped ``-no_insertion_delay`` and built the tree from
``sg13g2_buf_4`` and ``sg13g2_buf_8``. The gated flops then met the free
ones in the tree builder itself (free 3.012 ns, gated 2.955 ns), and the
free-leaf step added no cell. ``-balance_levels`` (trunk-3) gave the same
tree. Global routing routed the trunk on Metal1 to Metal3 all the same: the
floorplan's ``set_routing_layers`` does not reach the routing stage, so the
trunk's pins arrived at 1.62 ns and the registers at 4.30 ns. With the clock
layers set before routing to Metal5 and TopMetal1, global routing stopped
with ``GRT-0229`` (vertical edge usage 65,439 against 3,100); with Metal4 to
TopMetal1 (``route_prepare.tcl``) it routed with no overflow.

The hook first estimated every clock net with a Metal5 wire, which made the
register tree look 0.23 ns faster than global routing found it and the trunk
0.17 ns slower. trunk-4 reads the trunk with that wire and the register tree
from its root with the platform's, and also left out the tree builder's
``-root_buf``, which had made 791 tree buffers ``sg13g2_buf_16``.

=============================== ============ ============ ============
Slow corner, global route       trunk-2      trunk-2,     trunk-4
                                             Metal4 up
=============================== ============ ============ ============
Partition pins (ns)             1.62         1.215-1.219  1.212-1.223
Top registers, mean (ns)        4.30         3.854        3.373
Top registers, min to max (ns)  3.96-5.70    3.54-4.55    3.05-4.06
Top memories (ns)               2.17-2.21    1.94-2.12    1.96-2.12
Setup, hold (ns)                +0.14,       +0.20,       +0.17,
                                +0.10        +0.12        +0.12
=============================== ============ ============ ============

In trunk-4 the partitions' flops (pin plus the partition's 2.04 ns) sit at
about 3.26 ns against the top's mean of 3.37 ns. The top's registers still
spread from 0.32 ns before to 0.69 ns after their mean, so the skew target
of 0.30 ns is not met by this tree either. The trunk-4 settings are those of
``47113a1``.

trunk-5 adds the late leaves (``clock_finish.tcl``): in trunk-4 the eight
receive flops of ``u_sequencer`` along the south edge arrived 1.2 to 1.4 ns
after the mean at the tree stage, at the end of 1.4 mm of tree down the
channels between partitions. Each leaf over 0.3 ns late now gets a branch
from the nearest trunk buffer down the nearest channel, with delay cells at
its head. Five leaves were moved, with 4 or 5 delay cells each, for
example::

  Late leaf clkbuf_leaf_273_clk_core_regs: 3 flops from 4.885 to 3.463 ns against 3.470 ns, 4 delay cells

=============================== ============ ============
Top registers, slow corner      trunk-4      trunk-5
=============================== ============ ============
Global route, min to max (ns)   3.05-4.06    3.05-3.75
Global route, mean (ns)         3.373        3.372
Global route, farthest (ns)     0.69         0.38
Tree stage, farthest (ns)       1.378        0.412
Tree stage, flops beyond 0.30   25           12
Setup, hold at global route     +0.17, +0.12 +0.17, +0.12
=============================== ============ ============

The tree stage's figures are skew-5's measurement (placement parasitics
with the platform's clock wire for every net, which makes the trunk's
branches look slow), so they are estimates; release 1.1 read 1.029 ns and
915 flops there. The earliest flops are ``u_regs/host_read_data[21]`` and
the compound accumulator's window registers, 0.31 ns before the mean, and
the latest the frame output's data and the receive flops, 0.33 to 0.41 ns
after it. trunk-5 came after signoff-all-6 had started, so it is on main
(``clock_finish.tcl``) but not in that run.

On the same estimate as the partition's table (typical corner, activity
0.1, placement parasitics, release 1.1's netlist), the top's clock network
fell from 21.4 mW in release 1.1's tree stage (1,406 ``sg13g2_buf_16`` and
414 delay cells) to 12.9 mW in trunk-4 (1,364 ``sg13g2_buf_8``, 25
``sg13g2_buf_16`` and 11 delay cells).

Register file (regfile-1)
-------------------------

The register file's angle table now has one clock gate for each 24-bit word
and one read multiplexer that the sequencer's load and the host read share,
and the unused copy of the seed's low half is gone (review C6, and D1 to D4
of the release 1.2 review). A host read of an angle word waits in a core
cycle in which an event is accepted, and the host's entry is copied into
core flops when the request is first seen.

=============================== =========== ===========
Register file, unit synthesis   Release 1.1 ``27d028e``
=============================== =========== ===========
Cells                           9,574       5,131
Flops                           1,302       1,275
Clock gates                     0           48
=============================== =========== ===========

The top's synthesis with the flow's settings gave 25,062 standard cells,
against 29,798 in release 1.1, with 5,076 flops and 132 clock gates.
``tests/register_file/run_register_file.sh`` passed 6 of 6: three seeds of
seven tests on the register file, and its three bad cases, each of which
failed as it must. The locked function checks passed: design 14 of 14,
bench 16 of 16, coverage 99.7% of lines and 97.7% of branches, mutants 27
of 30 and 19 of 20.

First complete run of the changes (signoff-all-6)
-------------------------------------------------

``make signoff`` ran in a clean clone of ``faf334c`` from 03:32, every stage
from synthesis on the Makefile's thread counts. It holds the register file
rework, the top's clock trunk with the tree builder counting the clock
gates, the trees of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` at both levels and
the partition memories' 1.2 ns lead. It does not hold the late leaves
(trunk-5), the partition's gate clustering (cgcts-8), the separate partition
legs, the ECO's slew buffer placement or flat timing on the hand-off SDCs,
which came after it started.

The partition's sign-off run ended SIGNOFF FAIL, on hold alone::

   fail hold/func/fast_1p32V_m40C: -0.059734 ns (at least 0),
   u_capture/first_data[127]$_DFF_PN0_/Q to gen_capture[1].captured[63]$_DFF_PN0_/SCD;
   1 of 7926 endpoints miss
   SIGNOFF FAIL channel_group (not signed off): 28 passed; failed: slack

Its cause and fix are cgcts-8 above. The partition's other figures:

=============================== =============== ===============
Partition                       signoff-all-5   signoff-all-6
=============================== =============== ===============
Setup (slow), hold (fast) (ns)  +0.264, +0.010  +0.373, -0.060
Clock latency (ns)              not read        2.278
Clock slew (ps)                 not read        112
Clock network power (mW)        10.230          6.548
Registers (mW)                  7.121           7.108
Combinational (mW)              5.264           5.238
Memories (mW)                   2.302           2.302
Total power (mW)                24.917          21.196
Cell area (um2)                 468,487         441,191
=============================== =============== ===============

The release 1.1 power column is rebuild-1.1's, which gave signoff-all-5's
24.917 mW. The top's tree stage put the partition pins at 1.381 to
1.386 ns and the register tree's target at 3.762 ns, from the new
partition's slow view (2.376 ns of insertion delay). The ECO read a mean of
3.703 ns for the top's 116 ``clk_core`` port registers on the extraction,
delayed none of them, and added four clock slew buffers, one of them
(``clock_slew_3``) on the leg that feeds ``u_group2`` and ``u_group3`` and
placed at their origin, 1.4 mm from their clock pins. Skew-5's measurement
on the tree stage read 1.583 ns, with the eight receive flops of
``u_sequencer`` at the late end (5.25 to 5.56 ns against a mean of 3.98 ns)
and the rest of the 4,968 flops within 0.36 ns.

The top's flow and ECO passed, and the top's sign-off run was still going
when this record was written (07:00, after 80 minutes). The checks that had
ended by then:

* lock, design, size, structure, equivalence, bench (16 of 16), coverage,
  gate-level simulation (24 of 24), crossings (11 of 11, so D2's copy holds),
  antenna, RTL and grid passed.
* LVS failed on six opens, all on trunk nets under the double rule, each in
  two pieces in the GDS: ``clock_trunk_main_2_net``,
  ``clock_trunk_east_0_net``, ``clock_trunk_registers_0_net`` and the
  branches to ``u_bank0`` and the seed memory, among them.
* Routing failed on the same nets, so the cause lies in detailed routing
  under the double rule, not in the GDS: 6 of 36,513 signal nets open (for
  example ``clock_trunk_u_compound_u_accumulator_u_bank0_u_macro_0/X`` on
  Metal1 does not reach ``u_bank0``'s ``A_CLK``), 5 minimum-area markers on
  trunk nets (Metal3 and Metal5), and 6 shorts on Metal4 between
  ``clock_trunk_west_legs_0_net`` and ``u_group0`` at its clock pin. The
  router could not bring double-width wires onto the cells' and the
  partitions' pins. The next step is a rule of double spacing alone, or
  none, with the upper layers kept.
* Mutants and the kit's DRC (main rules) passed.
* Power passed. The check's per-instance file gives the top's own cells
  17.43 mW (release 1.1: 34.26 mW), of which the 1,647 cells that drive
  clock nets draw 7.58 mW, the flops 6.94 mW, the other cells 2.71 mW and
  the memories 0.21 mW. That grouping is the project's own reading of the
  file; the sign-off report's groups had not been written. With four
  partitions at 6.548 mW the clock networks come to about 33.8 mW, against
  59.3 mW in release 1.1 and the goal of 40 mW.
* The timing sessions' reports that were written: setup +0.361 ns at the
  slow corner and hold +0.031 ns at the typical one in the functional mode
  (release 1.1: +0.073 ns and +0.024 ns at the fast corner). The fast
  corner had not been reported.

The top synthesized to 25,062 standard cells with 132 clock gates (release
1.1: 29,798 and 84). After the ECO its clock network holds 1,479
``sg13g2_buf_8``, 25 ``sg13g2_buf_16``, 11 delay cells and 132 gates, where
rebuild-1.1's holds 1,406 ``sg13g2_buf_16``, 2 ``sg13g2_buf_8``, 432 delay
cells and 84 gates.

Release 1.1 against signoff-all-6
---------------------------------

Each column comes from its complete run, release 1.1's from signoff-all-5
and, where signoff-all-5 did not record a figure, from rebuild-1.1, the same
layouts rebuilt (clock report and power checks). signoff-all-6 had not
finished, so its column holds what had ended.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Release 1.1
     - signoff-all-6 (``faf334c``)
   * - Top ``clk_core`` registers, insertion min, mean, max (clock report)
     - 3.574, 5.674, 6.190 ns (memories included)
     - not run
   * - Top port registers, mean (port budgets' reference)
     - 5.405 ns (5.159 to 5.870)
     - 3.703 ns (ECO, on the extraction)
   * - Partition pins
     - 3.765 to 3.844 ns
     - 1.381 to 1.386 ns (tree stage, estimate)
   * - Top memories
     - 3.574 to 4.323 ns
     - 2.185 to 2.375 ns (tree stage, estimate)
   * - Register skew after the tree stage (skew-5's measurement)
     - 1.029 ns
     - 1.583 ns (the receive flops; late leaves came after this run)
   * - Top tree: buffers, delay cells, gates (after the ECO)
     - 1,408, 432, 84
     - 1,504, 11, 132
   * - Top power by group: clock, registers, combinational, memories (typical)
     - 18.383, 13.059, 2.610, 0.207 mW (34.259)
     - 7.58, 6.94, 2.71, 0.21 mW (17.43), the project's grouping of the
       per-instance file
   * - Partition power by group
     - 10.230, 7.121, 5.264, 2.302 mW (24.917)
     - 6.548, 7.108, 5.238, 2.302 mW (21.196)
   * - Top synthesized cells
     - 29,798
     - 25,062
   * - Partition setup, hold
     - +0.264, +0.010 ns
     - +0.373, -0.060 ns (FAIL)
   * - Top setup, hold
     - +0.073, +0.024 ns
     - +0.361 ns (slow), +0.031 ns (typical); fast not reported
   * - Flat setup, hold
     - +0.073, +0.018 ns
     - not run
   * - Port skew, ``clk_core`` and ``clk_fabric``
     - 0.452, 0.370 ns
     - not reported
   * - Worst port budget margin by group (max)
     - receive +0.336, top_inputs +0.402, top_outputs +0.445,
       scan_inputs +0.675, scan_outputs +0.041 ns
     - not run
