MACHIAS-BF integration guide
============================

You integrate ``machias_bf`` as one hard block of 5,624.64 x 2,812.32 um in
IHP SG13G2. It holds four placed instances of the hardened partition
``channel_group`` (1,280 x 1,364.58 um each) in a row along its south edge,
three SRAMs of its own, and the MBIST controller for all 19 SRAMs. Signals
route up to TopMetal1 inside the block, and TopMetal2 carries its power.
The block is not signed off. The views below belong to release 1.0 and were
built by ``make views`` from the final layouts and extractions of
signoff-all-3, a complete ``make signoff`` from a clean checkout. In that run
the partition passed sign-off (setup +0.119 ns, hold +0.031 ns). The top met
setup (+0.069 ns), hold (+0.057 ns) and port skew (0.464 ns against 0.5 ns)
and failed one check only: the clock slew at four AHB flops of
``clk_fabric`` read 155.19 ps against 150 ps at the typical corner
(MACHIAS-BF, What is open).

Every figure in this guide comes from signoff-all-3 unless its run is named.
Main carries later changes that have not been through a complete run and are
not in the views: the top's ECO takes unneeded hold cells off the input
stems (eco-7) and buffers clock sinks over the slew limit (eco-8), and the
partition's receive and shift budgets are new (budget-2).

Views
-----

``make views`` writes the views of each level into ``build/views/LEVEL/``.
The views are not kept in the repository, so you build them from a checkout.
The views of release 1.0 come from a checkout of its commit ``1cb76cd``.
The target takes the final layouts as they stand
(``results/.../base/6_final.odb`` of the partition, ``results/.../eco/6_final.odb``
of the top) and builds one only where it is missing. It takes sign-off's
extraction from ``build/signoff/LEVEL/parasitics/`` where sign-off has run on
that layout, and runs sign-off's extraction alone where it has not.

=============================== ===============================================
File                            Content
=============================== ===============================================
``LEVEL.gds``                   layout, the top's with the partition merged
``LEVEL.lef``                   abstract with pins and whole-die obstructions
``LEVEL_CORNER.lib``            timing model at one corner
``LEVEL.v``                     netlist without supply pins or physical cells
``LEVEL_supplies.v``            netlist with supply pins and every cell
``LEVEL_CORNER.spef``           sign-off's extraction at one corner
``LEVEL_MODE_CORNER.sdc``       stand-alone constraints of one mode and corner
=============================== ===============================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the modes are ``func``, ``shift`` and ``mbist``.
Each timing model is written in an openroad session of its own corner, from
the final layout with that corner's extraction and the functional SDC. The
session leaves out the SDC's driving cells, leaves ``test_mode`` and
``scan_en`` free so that the scan arcs are modelled, and sets the clock
source latency to 0, so the block's clock tree lies inside every arc. The
top's timing models rest on the partition's own timing models, so their
figures are estimates. Neither the timing models nor the abstracts were
compared with the layout by any check.

The top's abstract obstructs the whole die on every layer, except that the
keep-out is open on every layer below TopMetal2. It carries no antenna
figures, so the top's sign-off could not check the partition inputs for
antennas either, and you must protect your own long wires to the block's
inputs.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

Each level's SDC in ``sdc/`` counts its port budgets from the clock's mean
arrival at the level's registers. It finds the register whose arrival lies
nearest that mean at every corner with a helper of the sign-off command
(``at_mean_arrival``), and gives the port delays that register as reference
pin. The hand-off SDC has the arrival of that register written into the
figures, so it needs no helper and names no inner pin. A ``-max`` input delay
is the budget plus the register's late arrival, and a ``-min`` input delay
the budget plus its early arrival. An output delay has the same arrival taken
off. For example, the top's 3.0 ns receive budget becomes
``set_input_delay -clock clk_core -max 8.688`` at the slow corner.

================ ========== ============ ========== ========== ==========
Level            Clock      Corner       Late (ns)  Early (ns) Mean (ns)
================ ========== ============ ========== ========== ==========
machias_bf       clk_core   slow         5.688      5.146      5.417
machias_bf       clk_core   typ          3.615      3.270      3.443
machias_bf       clk_core   fast         2.475      2.240      2.357
machias_bf       clk_fabric slow         1.604      1.451      1.533
machias_bf       clk_fabric typ          1.074      0.972      1.024
machias_bf       clk_fabric fast         0.769      0.696      0.733
channel_group    clk_core   slow         2.120      1.918      2.019
channel_group    clk_core   typ          1.357      1.228      1.292
channel_group    clk_core   fast         0.935      0.846      0.891
================ ========== ============ ========== ========== ==========

Late and early are the reference register's arrival with the 5% derates,
and the mean is that of all registers of the clock (``make views`` on
signoff-all-3's layouts, equal in all three modes). The reference registers
are the ones that sign-off's own timing sessions of signoff-all-3 used.

Both forms were timed on the top of signoff-all-1 at the slow corner in the
functional mode, and the comparison was not repeated on signoff-all-3's
views. Setup and hold WNS came out at -0.0131 ns and +0.2731 ns in both,
and the worst slack at each of the 647 timed ports agreed within 0.001 ns,
except at ``rst_fabric_n``. Its path to ``ahb_hreadyout`` is bounded by
``set_max_delay -ignore_clock_latency``, under which the timer drops the
reference pin's arrival, so the hand-off form gives it 8.045 ns of slack and
sign-off's form 6.439 ns. On the partition the two forms agreed within
0.001 ns on the six ports that were compared. The typical and fast corners were
not compared.

Pins
----

Every signal pin is on Metal4, 0.3 um wide and 1 um deep, at the north or
south edge. The pin order tables give each signal pin of a level with its
edge, layer, order along the edge and centre along the edge (um). The order
runs from west to east. Supply pins are not in the tables.

============================== ============= =======================================
Table                          Pins          Edges
============================== ============= =======================================
``doc/pins/machias_bf.tsv``    782           520 south (receive), 262 north
``doc/pins/channel_group.tsv`` 256           130 south (receive), 126 north
============================== ============= =======================================

Each receive stream ``rxN_*`` enters on the south edge right below
partition ``u_groupN``. ``rx0_valid`` is at x = 999.36 um and
``rx3_data[127]`` at x = 5,415.36 um. Every other pin is on the north edge,
from ``rst_core_n`` at x = 35.52 um to ``scan_out[33]`` at x = 5,589.12 um.

``scripts/pin_order.tcl`` writes the tables from the routed layouts
(``make pin-order``). ``make check-floorplan`` compares the committed table
with the placed layout and, once it is built, the routed layout, and fails on
any pin that differs in edge, layer, order or position. If you change the
pins, rebuild the layouts and the tables together.

Power
-----

============== ====== ========== ===============================================
Level          Net    Layer      Pins
============== ====== ========== ===============================================
machias_bf     VDD    TopMetal2  horizontal straps 4.0 um wide, 75.6 um pitch
machias_bf     VSS    TopMetal2  as VDD, 37.8 um from the VDD straps
channel_group  VDD    TopMetal1  vertical straps 2.2 um wide, 75.6 um pitch
channel_group  VSS    TopMetal1  as VDD
============== ====== ========== ===============================================

The top's TopMetal2 straps run the full width of the die, so you join them at
the west and east edges. TopMetal2 is the kit's top metal, and nothing of the
chip can pass over the block. Inside the block, the TopMetal2 straps land on
the partitions' TopMetal1 straps with vias only, and on the top's own
TopMetal1 grid, which reaches the cell rails by stacked vias and the SRAMs
through Metal5 straps across their Metal4 supply pins. Inside each partition
the TopMetal1 straps also join horizontal Metal5 straps over the logic, and
signoff-all-3 is the first complete run with those straps.

The static IR drop with ideal supplies at the pins is shared between the
levels, 1.5% each of the 3% per rail.

============== ================== ==================
Level          VDD                VSS
============== ================== ==================
machias_bf     0.112% (1.34 mV)   0.183% (2.19 mV)
channel_group  0.085% (1.02 mV)   0.085% (1.02 mV)
============== ================== ==================

The two levels together drop at most 0.27%. Your own grid's drop up to the
top's supply pins adds to this, so the rail stays within 3% while it is below
2.7%. Dynamic drop was not analysed.

On the sustained workload of the top-level testbench the block draws
133.9 mW at the typical corner, with each partition counted at the 24.91 mW
of the partition's own workload run. The figure is an estimate, since it
rests on the typical corner alone and its activity comes from a simulation
without cell delays, which leaves out glitch power.

Keep-out
--------

The die's process and temperature monitor has a 200 x 200 um keep-out at
x = 1,480 to 1,680 um and y = 1,800 to 2,000 um, counted from the block's
lower left corner. It holds no cell and no wire of the block below TopMetal2,
and a placement blockage and routing obstructions up to TopMetal1 cover it
(``make check-floorplan``). The top's TopMetal2 power straps cross it. The
abstract leaves it open below TopMetal2, so you can place the monitor there.

Clocks
------

============ ===================== ============= =============== =========
Pin          Place                 Period (ns)   Driver in SDC   Load (fF)
============ ===================== ============= =============== =========
clk_core     north, x = 1,585.44   8.333         sg13g2_buf_8    25.8
clk_fabric   north, x = 47.52      20            sg13g2_buf_8    111.6
============ ===================== ============= =============== =========

Both clocks run at 40 ns in the shift mode. The load is the pin capacitance
of the slow timing model. The clocks are asynchronous to each other, and
sign-off's crossing check passed at both levels.

The insertion delay is the mean clock arrival at the registers, in the table
of the stand-alone constraints above, and every port budget counts from it.
At the slow corner in the functional mode, with derates, the top's
``clk_core`` registers see the clock from 3.579 to 6.210 ns after the pin,
the partitions' registers from 4.523 to 6.061 ns and the ``clk_fabric``
registers from 1.431 to 1.840 ns (``scripts/clock_report.sh``). The earliest
of these clock pins are SRAMs, which the report counts with the registers.
Sign-off measured a clock skew of 1.187 ns at the top, and a clock pin slew
of 155.19 ps at the typical corner, over the 150 ps limit on four of the
5,099 clock pins.

Each SRAM is clocked ahead of the flops on its address, data and enable pins,
because its input hold (0.7 to 1.05 ns at the slow corner) exceeds a flop's
clock-to-output and those nets take no buffer. The hold at every SRAM input
rests on this lead.

=========================== ================== ==================
SRAMs                       Lead, slow (ns)    Lead, fast (ns)
=========================== ================== ==================
Partition memories (16)     0.978 to 1.273     0.422 to 0.561
Compound banks, seed memory 1.428 to 2.120     0.659 to 0.921
=========================== ================== ==================

The lead is the mean arrival of the SRAM's flops less the SRAM's clock
arrival (``scripts/clock_report.sh``, functional mode). Time the block only
with propagated clocks and its own extraction, and do not rebuild or balance
its clock tree. The timing models carry the lead inside their arcs.

Port budgets
------------

Each top port is constrained against the mean arrival of its clock. All
minimum delays are 0, inputs are driven by ``sg13g2_buf_2``, and outputs
carry 10 fF unless the table says otherwise.

==================================== ========== =============== ===========
Ports                                Clock      Max delay (ns)  Load (fF)
==================================== ========== =============== ===========
rx0 to rx3 (valid, first, data)      clk_core   3.0
tx_valid, tx_angle, tx_first,        clk_core   3.3
tx_last
frame_valid, frame_data, frame_last  clk_core   3.75            20
frame_ready                          clk_core   3.75
ahb_* inputs                         clk_fabric 10.0
ahb_hreadyout, ahb_hresp,            clk_fabric 10.0            10
ahb_hrdata, irq
test_mode, scan_en                   clk_core   1.0
scan_in, scan_out 0 to 32            clk_core   2.0, 10.0 shift
scan_in, scan_out 33                 clk_fabric 2.0, 10.0 shift
==================================== ========== =============== ===========

``rst_core_n`` and ``rst_fabric_n`` have no budget. Each reset's assertion
is bounded to one period of its own clock (one shift period in the shift
mode) with ``set_max_delay -ignore_clock_latency``, and their hold checks are
removed, since the release is synchronized inside. ``test_mode`` and
``scan_en`` are held by case analysis in every mode, so their budget is timed
only where the flow leaves them free.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's budgets against the mean arrival at its own registers are
kept in ``sdc/channel_group_budgets.tsv``, with the top's share that each was
derived from (MACHIAS-BF implementation, Port budgets). A crossing of the
partition boundary is one cycle, split between the top's flop and wire and
the partition's flop and wire. The table gives the budgets of release 1.0,
which signoff-all-3 was built with and which the partition's hand-off SDC
carries.

============== ========== ======== ======== ==================================
Group          Direction  Max (ns) Min (ns) Derived from
============== ========== ======== ======== ==================================
receive        in         3.4      0.0      top rx ports 3.0 ns, buffer and
                                            wire
top_inputs     in         4.0      0.0      top share 4.0 ns of 8.083 ns
top_outputs    out        4.0      0.0      top share 4.0 ns of 8.083 ns
test_controls  in         2.0      0.0      top ports 1.0 ns, 1.0 ns of wire
scan_inputs    in         4.0      0.0      top share, 2.0 ns at the top ports
scan_outputs   out        4.0      0.0      top share, 2.0 ns at the top ports
shift_inputs   in         10.0     0.0      a quarter of the 40 ns shift
                                            period, as at the top ports
shift_outputs  out        10.0     0.0      a quarter of the 40 ns shift
                                            period, as at the top ports
============== ========== ======== ======== ==================================

Main carries new figures for two groups. The receive minimum is -0.4 ns,
because the partition's registers can lag the top's mean by up to 0.4 ns,
and the shift groups get 12.0 ns, which adds 2.0 ns of top wire to the
tester's quarter period. These budgets have not been through a complete run,
so the views of release 1.0 do not carry them and the report below has not
run on them (Closure, second round, Partition budgets).

``scripts/port_budget_report.sh`` links both levels as flat timing does and
holds the boundary of each partition instance to these budgets. For an input
it measures the arrival at the first cell inside the partition, and for an
output the required time at the partition's driver, both against the mean
register arrival of that instance (late for max, early for min). It first
checks that the file and the partition's SDC of the mode give the same
figures. Pins that are constant, unused at the top or reached only from an
unclocked port are listed apart. ``tests/cases/port_budget_tight`` cuts the
receive budget to 1.0 ns and expects the report to fail, and it failed as
expected in signoff-all-3.

On signoff-all-3's layouts and extractions, with the budgets of release 1.0,
the report fails. The worst margins at the slow corner in the functional
mode, with the pin of the worst max margin:

============== ================= ========================= ================
Group          Max margin (ns)   Pin                       Min margin (ns)
============== ================= ========================= ================
receive        -1.501            u_group0/rx_first         -0.081
top_inputs     +0.395            u_group3/rst_n            +0.155
top_outputs    +0.297            u_group3/cap_error        +0.265
scan_inputs    +0.617            u_group0/scan_in[5]       +0.349
scan_outputs   +0.071            u_group0/scan_out[2]      +0.428
shift_inputs   -1.383 (shift)    u_group0/scan_in[5]       +0.349
shift_outputs  -1.929 (shift)    u_group0/scan_out[2]      +0.428
============== ================= ========================= ================

At the fast corner the receive group misses by 0.385 ns (max) and 0.044 ns
(min), and the shift groups by 0.562 and 0.806 ns. Every other group meets
its budgets at both corners, except that ``test_controls`` has no timed pin.
Its pins are constant in the functional and mbist modes, and the group is
not constrained in the shift mode.

On ``rx0_first`` the top put three ``sg13g2_dlygate4sd3_1`` cells (1.9 ns at
the slow corner) for hold. The early receive miss (``u_group1/rx_data[63]``)
comes from the partitions' registers, which lag the top's mean by 0.12 to
0.20 ns at the slow corner, while the top holds its rx ports from 0.0 ns
against its own mean. The shift budgets cannot be met as derived, because
the top gives the tester 10 ns at its own scan ports and leaves no time for
its wire. The paths themselves meet timing in flat timing on the same data
(``rx0_first`` to its capture flop +1.445 ns at the slow corner, and at
least +0.040 ns of hold on every path across a partition boundary at the
fast corner), because the partition uses less than its share. Three
partition outputs (``sum_valid`` of ``u_group1`` to ``u_group3``) are unused
at the top.

Resets
------

============== ============================= ====================================
Reset          Release                       Minimum length
============== ============================= ====================================
rst_core_n     two flops on clk_core         8 cycles of clk_core and 3 of
                                             clk_fabric
rst_fabric_n   two flops on clk_fabric       4 cycles of clk_fabric
============== ============================= ====================================

Both resets are asynchronous and active low. No order between them is
required, and either can be asserted alone or both together. The partitions
receive the synchronized core reset as a registered input. After a core
reset, a transmit event is accepted only if ``tx_valid`` is high at least
three cycles after the first cycle in which the synchronized reset is
released, all 19 memories hold undefined data, and firmware must write every
seed again. After a fabric reset, ``ahb_hreadyout`` is low from the release of
the pin until the slave leaves reset on the second rising edge of
``clk_fabric``. The behaviour of each reset is given in the MACHIAS-BF
specification, Resets.

Scan
----

========== ==================================================================
Port       Function
========== ==================================================================
test_mode  1 bypasses the reset synchronizers, so the reset pins reach every
           flop directly
scan_en    1 shifts the chains and opens every clock gate
scan_in    chain inputs, 34
scan_out   chain outputs, 34
========== ==================================================================

The chains shift at 25 MHz, both clocks at 40 ns, with ``test_mode`` and
``scan_en`` at 1. Every flop of both levels is a scan flop (19,611 in all),
and no chain mixes clocks or leaves its level.

========= ========================== ========== ===========================
Chains    Flops                      Clock      Length (flops)
========= ========================== ========== ===========================
0 to 23   partition ``u_group g``:   clk_core   605, 605, 605, 605, 565, 643
          chains 6g to 6g + 5
24 to 32  top                        clk_core   555 each
33        top                        clk_fabric 104
========= ========================== ========== ===========================

Every chain was shifted through in two and four states on signoff-all-3's
routed netlists (``scripts/scan_shift_check.sh``). No mode times a capture
cycle (``test_mode`` 1, ``scan_en`` 0), and no test patterns were generated
here.

MBIST
-----

The MBIST controller at the top reaches all 19 SRAMs through their BIST
ports and runs March C- at speed on ``clk_core``, with ``test_mode`` at 0.
Firmware drives it over AHB-Lite.

============ ============== ==============================================
Address      Register       Use
============ ============== ==============================================
0x018        MBIST_CONTROL  write 1 to bit 0 to start
0x008        STATUS         bit 4 mbist_done, bit 3 mbist_refused (W1C)
0x010        STATE          bit 1 mbist_busy
0x01C        MBIST_RESULT   bits 18:0 memory failed, bit 31 all passed
0x020        MBIST_CYCLES   cycles of the last run
0x040 + 4m   MBIST_FAIL_m   bits 8:0 first failing address, bit 31 failed
============ ============== ==============================================

A run takes 5,147 cycles (testbench ``mbist`` in signoff-all-3), within the
12,000 that the specification allows. In the same run
``scripts/mbist_check.sh`` ran the controller on the RTL, the routed top and
partition netlists and both together, and all 19 memories passed and
reported a planted fault with its address. A start while an angle is busy,
the compound pipeline is not empty or a frame is draining is refused.
Memory ``4g + m`` is memory ``m`` of partition ``g``, 16 and 17 are the
compound banks and 18 is the seed memory. The mbist mode is timed at 120 MHz with the BIST enable of every
SRAM held at 1.

What the chip must add
----------------------

* Metal fill over the whole block, and the density checks. Neither level has
  fill, and density was not checked.
* The kit's extra DRC rules on the top. In signoff-all-3 the top's sign-off
  ran the main rules only (590 rules), and the partition's ran 862 with the
  extra rules included. A separate run of the extra rules on an earlier top
  layout was stopped before its end, when one deck alone held 24 GB, so no
  extra rule has reported on the top.
* LVS of the whole chip. The top's LVS treated the partitions and the SRAMs
  as black boxes, and the partition's LVS the SRAMs.
* Antenna protection of your wires into the block, since the abstract has no
  antenna figures.
* The supply connection at the west and east edges of the TopMetal2 straps,
  and the monitor in the keep-out.

What was not checked
--------------------

* The top fails its clock slew check in signoff-all-3, as stated above, and
  the views carry that layout. The ECO on main that buffers those sinks
  (eco-8) passed every clock item in a partial sign-off run on
  signoff-all-3's top (132.3 ps), but it has not been through a complete run.
* The partition port budgets are not met by the top, as shown above, and
  main's new budgets and the ECO that takes hold cells off the input stems
  (eco-7) have not been timed in a complete run.
* The kit's extra DRC rules on the top did not run to the end, and density
  was not checked at either level (What the chip must add).
* The timing models and abstracts were not compared with the layout, and the
  top's timing models rest on the partition's models.
* The stand-alone SDC was compared with sign-off's form at the slow corner in
  the functional mode only, on signoff-all-1's views.
* Dynamic IR drop, and timing of a scan capture cycle.
