MACHIAS-BF implementation
=========================

MACHIAS-BF is built in two levels in IHP SG13G2. The partition
``channel_group`` is hardened once and placed four times at the top
``machias_bf``, which adds the compounding datapath, the register file, the
MBIST controller and three memories of its own. Both levels run through
OpenROAD-flow-scripts with the project's own Tcl hooks, and every hook finds
its objects (macros, ports, flops) by query. This guide gives the floorplan,
clocking, power grid and port budgets with their derivation, and tells you how
to run the flow and its checks.

Running the flow
----------------

Each level is built by its own targets. A stage is redone when the content of
its inputs changed (RTL, constraints, flow settings or hooks), and the flow
restarts from that stage. Results land under ``build/flow/LEVEL/``. The
partition and the top up to placement run on 6 threads and the top's later
stages on 8, pinned, so a rerun gives the same database.

================================ ===============================================
Target                           Result
================================ ===============================================
``make synth-channel_group``     synthesized partition, ``1_synth.odb``
``make place-channel_group``     floorplan, grid, scan, placement, ``3_place.odb``
``make abstract-channel_group``  placed partition's LEF and Liberty views
``make cts-channel_group``       clock tree and memory clock branch, ``4_cts.odb``
``make grt-channel_group``       global route with repair, ``5_1_grt.odb``
``make route-channel_group``     detailed route and fill cells, ``5_route.odb``
``make finish-channel_group``    ``6_final.odb``, ``6_final.gds``, netlist, SPEF
``make views-channel_group``     routed partition's views for the top
``make cells-LEVEL``             cell count and area of the synthesized level
``make synth-machias_bf``        synthesized top, on the partition's views
``make place-machias_bf``        placed top, ``3_place.odb``
``make cts-machias_bf``           top clock tree and repair, ``4_cts.odb``
``make route-machias_bf``         top global and detailed routing, ``5_route.odb``
``make final-machias_bf``         top fill, ``6_final.odb`` and GDS
``make eco-machias_bf``           timing ECO on sign-off's extraction, GDS
``make signoff-machias_bf``       sign-off run of the top after its ECO
``make signoff``                 every level to GDS, both sign-off runs, checks
``make check-floorplan``         floorplan and scan targets of the placed levels
``make memory-paths``            memory path report of the placed partition
================================ ===============================================

``make check-floorplan`` checks ``channel_group`` unless you name the levels,
as in ``make check-floorplan CHECK_LEVELS="channel_group machias_bf"``.

Placed timing at the slow corner comes from
``scripts/placed_sta.sh LEVEL placed_timing.tcl``, which loads the placed
database with the functional constraints (scan held off), the slow Liberty
views and placement parasitics. It reports TNS, WNS, slew and capacitance
violators and the 20 worst setup paths with their logic depth.

Partition floorplan
-------------------

Outline
~~~~~~~

The outline follows from the first synthesis of the full RTL at 52%
utilization, where utilization counts standard cells and macros over the core.

=============================== ===================
Item                            Value
=============================== ===================
Delay generators                8
Standard cells                  17,702 (296,771 um2)
Flops                           3,606
Logic cells, without buffers    10,624
Channel memories                4 x 150,102 um2
Content                         897,179 um2
Core at 52%                     1,725,344 um2
Core                            1,270.08 x 1,357.02 um
Die                             1,280.00 x 1,364.58 um
=============================== ===================

The width is fixed by the top. Four partitions and three 40 um channels make a
row of 4 x 1,280 + 3 x 40 = 5,240 um, which must fit the top's core width
(5,605.44 um, see below). The height then follows from the area, rounded to
whole rows of 3.78 um (359 rows). The core is inset by 4.8 um on the sides and 3.78 um at
top and bottom, which leaves room for the pins and no ring, because the
partition's supply pins are its TopMetal1 straps.

The floorplan check measures the utilization of the synthesized netlist over
the placed core and allows 1.5 points either way. If the RTL grows past that,
derive the outline again from this table. The RTL's later timing fixes give
17,971 cells (298,298 um2), which is 52.14% of this core.

Memory column
~~~~~~~~~~~~~

The four 512x64 memories (784.48 x 191.34 um) stand in a column on the west
edge, never turned by 90 degrees. Their LEF has every signal pin on the south
edge in R0, so a memory placed MX has its pins on the north edge. From the
south the column holds:

======== ============ ======================== ===============
Memory   Orientation  Pins face                Lower edge (um)
======== ============ ======================== ===============
M0       MX           north, into channel A    3.78
M1       R0           south, into channel A    486.18
M2       MX           north, into channel B    681.30
M3       R0           south, into channel B    1,169.46
======== ============ ======================== ===============

M1 and M2 stand back to back, one row (3.78 um) apart, because abutted their
Metal2 and n-well shapes at the shared edge break the kit's M2.b and NW.b1
rules. The backs of M0 and M3 lie on the partition's south and north edges. ``flow/channel_group/macros.tcl`` finds the instances
of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, orders them by the index in
``u_memN``, and splits the height left by the macros between the two channels
in whole rows (291.06 um for channel A, 296.82 um for channel B).

A channel must hold at least its two memories' own registers. Each memory has
9 address, 64 write data and 3 enable flops and 64 read data capture flops,
so a channel holds 280 scan flops (about 19,000 um2 with their tie cells) and
the BIST comparators. In front of each memory's pins a band 40 um deep
(31,400 um2, 9 rows after the halo) holds that memory's flops and the tie
cells of its constant pins at about 30% density. The rest of each channel
takes lane selection and BIST compare logic, and with the outline fixed by the
area each channel is far wider than its registers need. A halo of 6 um of cut
rows surrounds every macro.

East column
~~~~~~~~~~~

The east column, about 480 um wide, holds the receive input register at its south
edge, the seed buffer, the delay generators, the read scheduler and the
partial-pixel adder. The macros' obstructions cover Metal1 to Metal4 over the
whole west column, so every pin sits on the east column's edges, from
x = 805.28 um to x = 1,264.88 um:

* the receive stream (``rx_valid``, ``rx_first``, ``rx_data``) on the south
  edge,
* the clock, reset and the whole top interface on the north edge, in the order
  of the interface table (``flow/channel_group/pins.tcl``).

Pins are Metal4, 0.3 um wide, spread evenly and snapped to the 0.48 um track
grid, and fixed so that later pin placement leaves them alone.

The capture unit's registers must stay in the east column. Each receive beat
is written to memories in both channels, and Metal2 and Metal4 are blocked
over the memories, so a capture register placed in one channel reaches the
other channel only the long way round. Left to the placer, 19 such nets
overflowed global routing over M1 and M2. After global placement,
``flow/common/east_cells.tcl`` moves every capture cell (``EAST_CELLS``)
that lies west of the memory column's edge to that edge, and detailed
placement legalizes them. A placement region would not serve, because
detailed placement keeps all other cells out of every region.

Memory paths
~~~~~~~~~~~~

No cell may stand between a macro's read data and its capture flop, nor
between the address, write data and enable flops and the macro. The flow keeps
this in three steps:

1. ``flow/common/memory_bands.tcl`` marks every net at a macro's functional
   pins dont_touch, so that no repair inserts a buffer there, and puts the
   flops on those nets into the band in front of the macro.
2. ``flow/common/memory_registers.tcl`` moves each of these flops in front of
   its own pin after global placement. Detailed placement then legalizes them.
   At the top, where the memories have no bands, the flops keep the height
   the placer gave them, and before the tree is built
   ``flow/machias_bf/memory_scan.tcl`` gives each flop more than 100 um from
   its memory pin its drive-2 variant, so that the pin stays inside the
   memory's 0.595 ns slew limit at the slow corner.
3. ``scripts/memory_paths.tcl`` (``make memory-paths``) traces each macro's
   A_DOUT, A_ADDR, A_DIN, A_MEN, A_WEN and A_REN nets and fails on any cell
   between macro and flop, repair buffers included. It also reports the worst
   functional setup slack into and out of each macro at the slow corner.

The first placement without these steps had 135 cells on such nets, mostly
repair buffers on the write data of M2 and M3. With the bands alone, the
capture flops spread along their band and the read data nets of M0 went over
the macro's 0.06 pF output limit.

Top floorplan
-------------

The die is a 2:1 rectangle from 50% utilization, counting each partition by
its outline, and was fixed at RTL freeze from the frozen netlist's first
synthesis (``make cells-machias_bf``) and the partition outline above. The
height is a whole number of 3.78 um rows whose double is a whole number of
0.48 um sites, so the die is exactly 2:1. The core is inset by 9.6 um on the
sides and 11.34 um (three rows) at top and bottom for the pins. The floorplan
script places every macro from the sizes in its LEF, so it needs no edit when
an outline changes.

=============================== ===================
Item                            Value
=============================== ===================
Top standard cells              28,556 (466,259 um2)
Top flops                       5,103
Partitions                      4 x 1,746,662 um2 (1,280 x 1,364.58 um)
Compound banks, seed memory     2 x 150,102 + 50,489 um2
Content                         7,803,602 um2
Core at 50%                     15,607,204 um2
Core                            5,605.44 x 2,789.64 um (49.90%)
Die                             5,624.64 x 2,812.32 um (744 rows)
=============================== ===================

Before the freeze, the die was 5,685.12 x 2,842.56 um, fixed from an earlier
partition outline of 1,280 x 1,402.38 um, which left the top at 48.8%.

The four partitions stand in a row on the south edge in index order, each
right above its receive stream, with 40 um channels between them. The row is
5,240 um wide and centred, so ``u_group0`` starts at x = 192.32 um. It stands
22.68 um (six rows) above the core's lower edge, which leaves four rows of
cells under each partition past the 6 um macro halo. Every receive port needs
a buffer of its own, and the 11 um margin below the core has no rows, so with
the partitions on the core edge the 130 port buffers of each partition were
placed in the channels, and their nets would have run sideways through the
margin, which has about 54 horizontal tracks. The
compound banks and the seed memory stand along the north edge near the centre
(bank 0, seed memory, bank 1 from west to east, 40 um apart), all in R0 with
their pins facing south towards the top logic. The top logic fills the band
of about 1,230 um between the partition row and the memories.

The keep-out for the die's process and temperature monitor is 200 x 200 um at
x = 1,480 to 1,680 um and y = 1,800 to 2,000 um, in the north half, west of
centre and between the partition row and the memories. It carries a
placement blockage and routing obstructions on every layer below TopMetal2,
so that neither cells nor wires nor the grid's TopMetal1 enter it.

The receive pins stand on the south edge right under the matching partition
pins, so each receive stream runs straight up through its port buffer. All
other pins stand on the north edge in the order of the interface table,
spread over the spans west and east of the memories
(``flow/machias_bf/floorplan.tcl``). ``clk_core`` alone stands in the gap
just west of bank 0, near the centre of the die, which shortens the tree and
the memories' clock feeds.

Clocking and modes
------------------

============ ================================= ==========================================
Mode         Clocks                            Case analysis
============ ================================= ==========================================
func         clk_core 8.333 ns, clk_fabric 20  test_mode 0, scan_en 0
shift        both 40 ns                        test_mode 1, scan_en 1
mbist        clk_core 8.333 ns, clk_fabric 20  test_mode 0, scan_en 0, A_BIST_EN 1
============ ================================= ==========================================

Each level has one SDC per mode in ``sdc/``. The MBIST enable is an internal
register, so the mbist mode holds the A_BIST_EN pins of every memory, found
by their master. Every constraint uses 0.25 ns setup and 0.05 ns hold
uncertainty and 5% derates on cell and net delays, early and late. Port
budgets count from the mean clock arrival at the registers
(``at_mean_arrival``).

The flow reads the func SDC with the environment variable ``FLOW_SCAN_FREE``
set, which leaves test_mode and scan_en free. Repair then also sees the shift
and reset bypass paths, which sign-off times in the shift mode.

``clk_fabric`` is asynchronous to ``clk_core``. Every path between them is
bounded by ``set_max_delay -ignore_clock_latency`` of one core period, with
hold removed in both directions, and no clock groups. The asynchronous resets
are bounded to one period of their own clock (one shift period in the shift
mode), because in test mode the reset pins reach every flop directly.

Clock gates are the instantiated ``sg13g2_slgcp_1`` cells of the
``clock_gate`` wrapper. The kit lists them as dont-use, which keeps synthesis
and repair from adding or resizing them, and every instantiated gate stays in
the netlist (70 in the partition, 84 at the top).

Partition clock tree
--------------------

The tree is built in three steps, all in the clock tree stage:

1. ``flow/common/macro_clock_detach.tcl`` takes every memory clock pin
   (``A_CLK`` and ``A_BIST_CLK``) off ``clk_core`` before the tree is built,
   so that the tree builder balances the registers and clock gates alone.
2. The tree builder runs with leaf clusters of at most 8 sinks, because the
   kit's fanout limit of 8 binds the tree too, and builds the tree from
   ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with buffers 100 um apart. The
   stock tree of ``sg13g2_buf_16`` drew about 1.6 times the clock power. The
   clock gates are clustered in groups of at most 4 within 100 um: the stock
   clusters reached 1.5 mm across, and the flops of the gate at the end of
   such a leaf missed hold at the fast corner.
3. ``flow/common/macro_clock.tcl`` hangs each memory on a chain of its own.
   The chain starts at the clock pin, runs down the west edge of the east
   column and along the memory's channel, with an ``sg13g2_buf_16`` every
   250 um or less, and ends in front of the memory's clock pins. The script
   then measures, at the slow corner, the memory's clock against the
   earliest clock of the flops that drive its inputs. It adds
   ``sg13g2_buf_2`` stages at the chain's head until the memory is clocked
   1.2 ns (``MACRO_CLOCK_LEAD``) to 1.4 ns before that flop. If a chain is
   too slow, it delays the register tree's root by a buffer instead.

Clocking the memory early clears its input hold of 0.7 to 1.05 ns at the
slow corner without a cell on the memory nets, and it adds the same margin
to the read path. The input setup (at most 0.85 ns) still leaves over 5 ns. The tree
builder ignores ``set_clock_latency`` on pins, which is why the chains are
built and tuned by script. At the fast corner the advance shrinks with the
delays, to about half, which still clears the fast hold of about 0.4 ns.

After the chains, ``flow/common/post_cts.tcl`` sets ``::clock_tree_built``,
sources the functional SDC again (``FLOW_SDC``), so that the port budgets
count from the registers' mean clock arrival, and repairs setup and hold at
both corners (margins 0.05 ns and 0.1 ns), then legalizes. The flow's own
repair after the tree is off (``SKIP_CTS_REPAIR_TIMING``).

The chains as built, from the clock tree stage's log (placement
parasitics). The register tree's root took one buffer of delay, and every
lead is counted from the earliest flop that drives the memory:

======== ====== ==== ========= ========= ========= =========
Memory   Stages Pads Clock,    Earliest  Lead,     Lead,
                     slow      flop,     slow      fast
                               slow
======== ====== ==== ========= ========= ========= =========
u_mem0   7      0    0.983 ns  2.037 ns  1.054 ns  0.451 ns
u_mem1   6      0    0.846 ns  2.006 ns  1.160 ns  0.538 ns
u_mem2   4      2    0.836 ns  2.014 ns  1.177 ns  0.540 ns
u_mem3   3      3    0.813 ns  1.916 ns  1.103 ns  0.525 ns
======== ====== ==== ========= ========= ========= =========

The flops counted include the shared BIST command registers, which drive
the ``A_BIST_*`` pins of all four memories.

Routing and views
-----------------

Signals route on Metal2 to Metal5. Global routing repairs slews with a 50%
margin, because the antenna repair that follows adds diodes to the nets, and
capacitance with 20%, then setup and hold at both corners. Filler cells
without decap (``sg13g2_fill_1``, ``sg13g2_fill_2``) go in before the GDS.

``make views-channel_group`` writes the routed partition's views for the top
to ``build/flow/channel_group/views/``:

=============================== ==============================================
File                            Content
=============================== ==============================================
``channel_group.lef``           abstract, pins and obstructions
``channel_group_slow.lib``      timing model at the slow corner
``channel_group_typ.lib``       timing model at the typical corner
``channel_group_fast.lib``      timing model at the fast corner
``6_final.v``                   final netlist
``6_final.gds``                 layout
``channel_group_routed.sdc``    constraints as the flow last wrote them
=============================== ==============================================

Each timing model is written in an openroad session with only that corner's
Liberty loaded, from the functional SDC without its driving cells, with the
flow's extracted parasitics (one set for all three corners). The top's own
antenna protection at the partition's pins is its job, since the abstract
carries no antenna values.

Top clock tree
--------------

The top's tree must meet three aims at once. The top memories must see their
clock well before the flops on their address, data and enable pins, because
their input hold (0.7 to 1.05 ns at the slow corner) exceeds a flop's
clock-to-output and the memory nets take no buffer. Each partition's clock
pin must lead the top's flops by the partition's own insertion delay, so
that the flops on both sides of its ports are balanced. And the flops behind
the top's clock gates must meet the free flops. The flow does this in three
steps around the tree builder:

1. ``flow/machias_bf/clock_prepare.tcl`` takes the clock pins of the three
   memories and the four partitions off ``clk_core`` before the tree is built.
2. The tree builder builds the register tree from ``sg13g2_buf_4`` and
   ``sg13g2_buf_8`` with buffers 300 um apart and leaves of at most 8 sinks,
   the kit's fanout limit. It counts the trees below the clock gates, so the
   gated flops meet the free ones without delay cells at the leaves. With
   buffers every 100 um the top's tree was 29 stages and 8 ns deep at the
   slow corner.
3. ``flow/machias_bf/clock_finish.tcl`` then builds one trunk from the clock
   port for the partitions, the memories and the register tree, and times
   it at the slow corner with placement parasitics.

The trunk is laid from the floorplan. It runs down from the port
(x = 1,585 um on the north edge) to a band 150 um below the memories' pins,
east along that band to the centre of the four partition pins, and down to
a spine 40 um above the partition row. From the spine's centre two matched
arms of two stages each run to the midpoints between the pin pairs, where
each partition pin has a buffer of its own. Every trunk stage is an
``sg13g2_buf_16`` at most 900 um from the next. The trunk's nets take the
layers' own width and spacing, since the detailed router can't bring a wider
wire onto a cell's Metal1 pin or a partition's clock pin, and global routing
puts every non-leaf clock net on Metal4 to TopMetal1
(``flow/machias_bf/route_prepare.tcl``). The four partition pins lie on
equal paths of seven stages.

The register tree's root hangs on a branch from the trunk buffer nearest to
it, and the memories each on a branch from the trunk buffer nearest to their
clock pins. The hook delays the register tree at its branch's head until the
mean arrival of the top's flops equals the latest partition pin plus the
partition's insertion delay from its timing view (``max_clock_tree_path``),
and each memory's branch until the memory leads the earliest flop on its
inputs by ``MEMORY_CLOCK_LEAD`` (1.5 ns). The lead covers the memory's hold
of up to 1.05 ns and the 5% derates on a feed that shares only the trunk
with the tree, less a flop's clock-to-output.

Leaves far below the trunk reach their flops late. The receive flops of
``u_sequencer`` lie along the south edge, under the partitions, at the end
of 1.4 mm of tree down a channel between partitions, and arrived 1.2 to
1.4 ns after the mean. Each leaf whose flops lie more than 0.3 ns after the
mean gets a branch of its own from the nearest trunk buffer, down the
nearest channel, with delay cells at the branch's head until its flops meet
the mean, and the tree buffers that fed only such leaves are taken out.

The platform's clock wire is right for the register tree on the lower
layers but nearly four times too resistive for the trunk. The hook therefore
reads the trunk's arrivals with a wire of the platform's Metal4 and Metal5
figures, and adds the register tree's own delay, from its root to each flop, as the
platform's wire gives it.

After that the hook reads the SDC again with the tree built, so the port
budgets follow the tree, and repairs setup and hold at both corners.

You can check the result in the hook's own lines in the flow's log
(``4_1_cts.log``), for example::

  Partition u_group3: clock pin at 1.403 ns
  Top tree delayed by 2 cells at its branch: core flops at 3.468 ns, latest partition pin 1.406 ns, target 3.446 ns

The project's skew target for the top's ``clk_core`` registers is 0.30 ns
from their mean arrival at the slow corner after the tree stage, on
placement parasitics. Sign-off allows the port registers 0.5 ns from that
mean on the extraction, so 0.30 ns leaves 0.2 ns for the move between the
tree stage's estimate and the extraction. The target is not met. The
present tree spreads the top's flops from 5.19 to 6.96 ns after the tree
stage (1.03 ns from the mean) on signoff-all-3's placement, and two other
trees did no better: a trunk from the data flow with equal partition feeds
(clock-1) and every clock gate cloned to eight flops (clock-2,
``runs/closure_3.rst``). The late end is the receive registers of
``u_sequencer`` at the south edge, 1.1 to 1.8 mm of tree wire below the
branch above the partition row, and the early end is free flops on leaves
that also drive clock gates, which the hook does not delay. Sign-off's port
skew passes regardless, at 0.452 ns in signoff-all-4 and signoff-all-5,
because the ECO delays the early port registers on the extraction. The
target stands in ``signoff/pending`` as a project row, with the present
tree's 1.029 ns on signoff-all-5's tree stage (skew-5,
``runs/closure_4.rst``). A fourth attempt (clock-3 in the same record)
delays the free flops that share a leaf with other cells and feeds late free
flops from the port as the partition pins are fed. It reached 0.404 ns at
the tree stage and waits on the branch ``clock-3`` for a complete run.

The flow's functional SDC leaves ``test_mode`` and ``scan_en`` free, so that
repair sees the shift paths. At the top both are bounded there by one shift
period (40 ns), which is how sign-off's shift mode times them. A core-clock
budget gave them paths that no repair can meet, such as ``test_mode``
through the reset bypass to ``ahb_hreadyout`` (-6.4 ns), and ``scan_en``
into the partitions, whose placed views ask up to 5.6 ns of setup there.

Top routing and finishing
-------------------------

Signals route on Metal2 to TopMetal1, and the keep-out's obstructions keep
them, like the cells, out of it up to TopMetal1. The partition's abstract
carries no antenna values, so the router's antenna repair can't see a long
top wire on a gate inside a partition, nor a top gate that only a higher
metal joins to a partition's driver. Before global routing,
``flow/machias_bf/partition_antennas.tcl`` therefore puts an
``sg13g2_antennanp`` beside each partition input (just outside the
partition's edge), beside each top gate that drives one, and beside each top
gate that a partition drives, 1,906 diodes in all, then legalizes them.

The fill has no decap cells, which break the kit's M1.b rule. The top's GDS
merges the partition's routed GDS from ``build/flow/channel_group/views``
once it exists. Until then ``make final-machias_bf`` leaves the partition's
cell empty, and the top's DRC and LVS can't be judged.

Port budgets
------------

The latency from the top's broadcast to the partial sums is 13 cycles: one
top launch flop, 11 cycles in the partition from its input register to its
output flop, and one top capture flop. Each crossing of the partition boundary
is therefore one full cycle, shared between a top flop with the top's wire and
a partition flop with its own wire. Of the 8.083 ns left after setup
uncertainty:

* The top's share is its clock-to-output (about 0.5 ns at the slow corner)
  and a wire of up to 1.5 mm. The partitions span 5,240 um and the broadcast
  launch sits over the row's centre, so the farthest partition pin lies about
  1.5 mm away. Buffered at 0.10 to 0.15 ns per 100 um this takes 1.5 to
  2.25 ns, and 2.4 ns with the 5% derate. With about 0.5 ns for the skew
  between the top's and the partition's registers the top needs about 3.4 ns,
  so it gets 4.0 ns.
* The partition keeps 4.08 ns, for its port buffer, the wire from its north
  edge to its input register (at most about 400 um) and the register's setup,
  or for its output flop's clock-to-output and the wire to its pin. Either
  takes about 1.2 ns.

The receive streams have no top logic. The top's own budget is 3.0 ns at its
ports, and the partition adds the top's port buffer and 11 um of wire, so it
takes 3.4 ns and keeps 4.68 ns for its input register at its south edge.

==================================================== ========= ============ ===========
Partition port                                       Direction Budget (ns)  Load or drive
==================================================== ========= ============ ===========
rx_valid, rx_first, rx_data                          in        3.4          sg13g2_buf_2
rst_n, group_index, cap_start, beam_*, bist_* inputs in        4.0          sg13g2_buf_2
cap_done, cap_error, sum_valid, sum_data, bist_fail  out       4.0          20 fF
test_mode, scan_en                                   in        2.0          sg13g2_buf_2
scan_in (func, mbist)                                in        4.0          sg13g2_buf_2
scan_out (func, mbist)                               out       4.0          20 fF
scan_in, scan_out (shift, 40 ns)                     in, out   12.0         as above
clk_core                                             in                     sg13g2_buf_8
==================================================== ========= ============ ===========

Every minimum delay is 0 except on the receive ports, where it is -0.4 ns.
The top holds its rx ports from 0.0 ns against the mean arrival at its own
registers, and the partition's registers lagged that mean by up to 0.27 ns
at the slow corner in signoff-all-2. With a minimum of 0 the top fixed that
hold with delay cells that cost 2.3 times as much at the slow corner and
broke the 3.4 ns budget, so the partition now fixes it inside, where the
cells stand behind its input buffers. The shift budgets are a quarter of
the 40 ns shift period at the top's scan ports plus 2.0 ns of top wire, as
in the functional mode. The tester holds test_mode and scan_en still around
every capture, so they get only the top's wire. The output load of 20 fF is
the first 100 um of top wire and a buffer input. The abstract views are
written from the same SDC without the drivers (``ABSTRACT_VIEW``), because a
timing model would count a driver into every arc.

At the top, the budgets of the statement of work apply: receive streams
3.0 ns, transmit events 3.3 ns, frames and ``frame_ready`` 3.75 ns with
20 fF, and AHB-Lite 10 ns on the fabric clock. ``irq`` gets the AHB-Lite
budget, because the interrupt controller samples it on the fabric clock.
test_mode and scan_en get 1.0 ns, since they must still cross the top to the
partitions' 2.0 ns budget, and each scan port gets 2.0 ns against the clock of
its chain's flops (10 ns in the shift mode).

Power grid
----------

The partition's grid has three layers. Metal1 rails (0.44 um) run under the
cell rows, horizontal Metal5 straps cross the logic, and vertical TopMetal1
straps, 2.2 um wide at a pitch of 75.6 um, join the rails by stacked vias.
The TopMetal1 straps are the partition's supply pins, and the top joins them
from its TopMetal2 straps with vias only.

The Metal5 straps over the logic are 2.2 um wide at a pitch of 75.6 um for
each net, with the VSS strap 37.8 um (10 rows) above the VDD strap. Each
strap is centred in a cell row, 1.89 um from the rails on either side, so it
covers no rail and keeps 0.48 um from the Metal5 landing of every rail's
stacked via. The straps join the TopMetal1 straps where they cross, so the
two layers form a mesh with square cells of 75.6 um. Note that the straps
never touch a rail. A strap laid over a rail makes the grid generator drop
that rail's stacked vias and stop with an unconnected channel (PDN-0178,
PDN-0179), and it makes no vias between parallel Metal1 and Metal5 shapes.

The memories' supplies (VDD!, VDDARRAY! and VSS!) are vertical Metal4 stripes
across the macro. VDD! covers only the 38.8 um periphery band at the pin
edge, and VDDARRAY! the array above it. Horizontal Metal5 straps 2.2 um wide
at a pitch of 18.9 um therefore cross the macros, so that at least one VDD
strap lands on the periphery band in either orientation, and they join the
TopMetal1 straps above.

The top adds horizontal TopMetal2 straps 4.0 um wide at 75.6 um pitch, the
chip's power, which carry its supply pins. Its own TopMetal1 straps and the
same Metal5 memory grid serve the banks and the seed memory.

Signals route on Metal2 to Metal5 in the partition and up to TopMetal1 at the
top. Both levels put every signal layer on the cells' grid (0.48 um across,
0.42 um up) and reserve 65% of Metal2, 50% of Metal3 and 15% above for global
routing.

Cost and effect of the Metal5 straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each strap blocks six Metal5 tracks (0.42 um pitch, 0.24 um spacing to a
wide strap), so a pair takes 12 of the 180 tracks in every 75.6 um over the
logic. The global router reports 6.3% less Metal5 capacity. The table
compares the partition of signoff-all-1 with run m5-grid-1, which rebuilt it
from the floorplan to GDS with only the grid changed. The grid generator
reported no warning in either run.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-all-1
     - m5-grid-1
   * - Metal5 resources at global route (derated)
     - 295,477
     - 276,759
   * - Metal5 usage
     - 12.0%
     - 13.2%
   * - Overflow, every layer
     - 0
     - 0
   * - Global route wire length
     - 2,159,092 um
     - 2,202,343 um
   * - Setup WNS / TNS at global route
     - -0.049 / -0.081 ns
     - -0.011 / -0.011 ns
   * - Hold WNS at global route
     - -0.027 ns
     - +0.053 ns
   * - Setup / hold WNS in the flow's final report
     - +0.328 / -0.004 ns
     - +0.233 / +0.018 ns
   * - Routed wire length
     - 1,656,831 um
     - 1,697,840 um
   * - Router violations after routing
     - 0
     - 0

The placer's own wire length estimate rose by 1.7% between the two runs, so
most of the 2.0% at global route and 2.5% after routing comes from a
different placement rather than from detours around the straps.

The straps do not lower the static drop inside the partition. The rails are
fed only at their TopMetal1 crossings, as before, and the worst drop lies on
rail ends between the memories and the first TopMetal1 strap. You should
expect the straps to help only at the top, where TopMetal2 feeds the
TopMetal1 straps at 75.6 um intervals and the Metal5 straps spread current
between them. The sign-off check feeds every TopMetal1 pin along its whole
length and reads the workload's power.

.. list-table::
   :header-rows: 1

   * - Static drop
     - signoff-all-1
     - m5-grid-1
   * - Power of the workload
     - 23.9 mW
     - 24.2 mW
   * - VDD worst drop
     - 0.90 mV (0.07%)
     - 1.02 mV (0.08%)
   * - VSS worst drop
     - 1.37 mV (0.11%)
     - 1.02 mV (0.09%)

The change comes from the different placement.
With one placement (the global-routed database of signoff-all-1) and only the
grid rebuilt, OpenROAD's analyze_power_grid gave the same worst drop for
both grids: 3.86 and 3.87 mV on VDD, 6.90 mV on VSS (0.32% and 0.58%). That
comparison is an estimate, at the typical corner with vectorless activity
(88.8 mW) and placement parasitics.

The kit's DRC decks on m5-grid-1 ran the main, front-end and back-end rules
with no marker. The maximal deck had not finished after 48 minutes when the
run was stopped. In every complete run since signoff-all-3 the partition's
sign-off run included the maximal deck and passed (862 rules in
signoff-all-5); density was not checked.

Scan
----

Flops become scan flops after the floorplan and before the grid, because
``scan_replace`` crashes on IHP once the grid is built. After global placement
``flow/common/scan_stitch.tcl`` stitches them by location, in a serpentine
through 30 um stripes, on the scan ports that the RTL declares:

* The partition has six chains on ``scan_in[5:0]`` and ``scan_out[5:0]``.
* The top has nine core chains on ports 24 to 32 and one fabric chain on
  port 33, and ports 0 to 23 pass to the partitions. No chain mixes clocks.

A memory band enters the order as one piece: first the flops whose outputs
drive the macro (their nets take no buffer, so each hands the chain to a close
neighbour), then back along the capture flops. A chain never ends on such a
flop nor on a synchronizer's first stage, and it reaches its output port
through the port buffer, which stands at the pin. The stitcher stops the flow
if a chain would exceed 700 flops.

The placer runs without timing, as the chains are stitched afterwards. Setup
repair follows detailed placement (``flow/common/place_repair.tcl``), then
the cells are legalized again and joined to the supplies.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed database, the synthesized
netlist and the level's flow settings, and fails on any of these:

* utilization of the synthesized netlist over the placed core off the target
  (52% in the partition, 50% at the top) by more than 1.5 points, or a core
  that differs from the settings,
* a macro turned by 90 degrees, not fixed, outside the core, off the
  manufacturing grid, overlapping another, or with its pins facing away from
  the logic or within 20 um of the core edge,
* a supply pin off its net, or a supply net whose grid does not reach every
  pin,
* a pin on the wrong edge, over a partition memory, or a top receive pin not
  under its partition,
* a cell, or a wire below TopMetal2, inside the keep-out, or no routing
  blockage over it,
* a routing layer setting other than Metal5 (partition) or TopMetal1 (top),
  or a signal pin or wire above it,
* a scan chain that does not run from its input port to its output port, that
  holds more than 700 flops or leaves its level, or any scan flop off the
  chains.

A check that cannot read its inputs fails. Each script was seen to fail on a
bad input kept under ``tests/cases/``:

================================ ================================================ ===========================
Case                             Bad input                                        Failure
================================ ================================================ ===========================
``floorplan_moved_pin``          ``move_pin.tcl`` moves ``sum_valid`` to the       pin on the wrong edge
                                 west edge of a copy of the placed partition
``floorplan_wrong_outline``      settings with an outline for 45% utilization     core differs from settings
``memory_path_buffer``           ``insert_buffer.tcl`` puts a buffer on           cell between flop and macro
                                 ``u_mem0``'s A_ADDR[0] in a copy
================================ ================================================ ===========================

To repeat a case, run its Tcl with ``CASE_INPUT`` and ``CASE_OUTPUT`` set to
the placed database and a copy under ``build/``, then the check with
``CHECK_PLACED`` (floorplan) or ``STA_DATABASE`` (memory paths) pointing at the
copy. For the outline case, set ``CHECK_CONFIG`` to the case's settings.

Placed results
--------------

These figures come from the placed databases at the slow corner, with ideal
clocks, placement parasitics, scan flops, clock gates, OCV and uncertainty,
and the functional constraints. Hold is left to the clock tree, which must
clock each memory about 1 ns ahead of its flops, so the hold figures below
are not yet meaningful. The top's figures rest on the partition's placed
abstract and are estimates, and they leave out paths inside the partitions.

=========================== =================== ===================
Figure                      channel_group       machias_bf
=========================== =================== ===================
Utilization (synthesized)   52.42%              48.8%
Setup WNS                   -0.22 ns            -0.09 ns
Setup TNS                   -1.00 ns            -0.28 ns
Worst SRAM setup slack      0.98 ns             0.97 ns
Scan chains (flops)         6 x 601             9 x 553 to 557, 1 x 104
Flow run                    3 min, 8 threads    6 min, 4 threads
=========================== =================== ===================

The partition's worst setup paths start at ``u_capture/cap_start_q``: a
high-fanout select on the write data registers of M2 and M3 (depth 20 to 21,
-0.22 ns), of which about 3.4 ns is the repair's buffer tree. Next come
``u_read_scheduler/pixel_pipe`` to the memory enables (depth 27 to 29) and
``pixel_q`` to the delay generators (depth 21).

At the top the worst paths lie in ``u_compound/u_accumulator``, from
``fraction`` and ``phase`` to ``main_term`` and ``next_term`` (depth 35 to
39, -0.06 ns). The compound banks' address nets break the macros' 0.6 ns
input slew limit (up to 1.9 ns): each ``port_address`` flop drives a bank's
A_ADDR and also logic 1 mm away, and the net must stay unbuffered. An address
register of its own for each bank, loaded by nothing else, removes this.

The top's first routed run (``runs/machias_bf_route.rst``) reached GDS on
the partition's placed views and missed hold on the top memories' inputs by
up to 0.49 ns, because the memory clock feeds were tuned before routing.
The clock changes that followed (trunk and feeds buffered every 250 um,
a 1.5 ns memory lead, split nets, ``runs/machias_bf_route2.rst``) and the
end of the repair's rebuffer strings (``runs/machias_bf_strings.rst``)
took the top built from the frozen RTL through ``make signoff`` with hold
met at every corner and one setup endpoint at -0.013 ns
(``runs/signoff_all_1.rst``). That endpoint was bank 1's read-modify-write,
whose shared adder stood beside bank 0. With an adder for each bank, and
early port registers delayed by the ECO, signoff-all-2 met setup at
+0.145 ns and hold at +0.056 ns, and left port skew at 0.530 ns
(``runs/closure_1.rst``). The pending list holds what is still missed.

Routed partition
----------------

These figures come from sign-off's run on the routed partition
(``signoff run signoff/channel_group.toml``), with parasitics extracted by
sign-off at each corner, 5% OCV and the port budgets above. The memory
figures were measured on the same parasitics, one corner a session.

=================================== ==========================================
Figure                              channel_group
=================================== ==========================================
Die                                 1,280.00 x 1,364.58 um
Utilization (placed cells, macros)  62.0%
Setup WNS, func and mbist, slow     +0.347 ns
Hold WNS, every mode, fast          +0.013 ns
Hold WNS, every mode, slow          +0.117 ns (``u_mem0`` A_DIN)
Memory input hold, fast             +0.067 ns (``u_mem0`` A_DIN)
Memory clock lead, slow             0.96 to 1.16 ns before the earliest flop
Memory clock lead, fast             0.43 to 0.50 ns
Shift mode, setup and hold          +28.04 ns, +0.013 ns (fast)
Clock skew, latency (mean)          0.35 ns, 2.02 ns
Power on the workload, typical      23.95 mW (clock 9.85 mW)
Static IR drop, worst net           1.27 mV, 0.11% of 1.2 V
Global route overflow               0
Router violations                   0
Antenna violations                  0
Flow run, 6 threads                 25 min from synthesis to the views
=================================== ==========================================

The advance at the slow corner is counted from the earliest flop that drives
the memory's inputs. Against the mean of those flops it is 0.98 to 1.22 ns.

