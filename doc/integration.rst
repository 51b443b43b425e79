MACHIAS-BF integration guide
============================

You integrate ``machias_bf`` as one hard block of 5,624.64 x 2,812.32 um in
IHP SG13G2. It holds four placed instances of the hardened partition
``channel_group`` (1,280 x 1,364.58 um each) in a row along its south edge,
three SRAMs of its own, and the MBIST controller for all 19 SRAMs. Signals
route up to TopMetal1 inside the block, and TopMetal2 carries its power.
The block is signed off. The views below belong to release 1.1 and were
built by ``make views`` from the final layouts and extractions of
signoff-all-5, a complete ``make signoff`` from a clean checkout of
``ecb79de``. In that run both levels ended SIGNOFF PASS: the partition with
setup +0.264 ns and hold +0.010 ns, the top with setup +0.073 ns, hold
+0.024 ns, port skew 0.452 ns against 0.5 ns and clock slew 132 ps against
150 ps. Flat timing across both levels and every project check passed,
the partition port budgets included.

Every figure in this guide comes from signoff-all-5 unless its run is named.

Views
-----

``make views`` writes the views of each level into ``build/views/LEVEL/``.
The views are not kept in the repository, so you build them from a checkout.
The views of release 1.1 come from signoff-all-5's checkout of ``ecb79de``.
Release 1.1 is commit ``8d7d17c``, whose design files, flow and constraints
equal ``ecb79de``'s, so a checkout of either rebuilds them.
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
``set_input_delay -clock clk_core -max 8.674`` at the slow corner.

================ ========== ============ ========== ========== ==========
Level            Clock      Corner       Late (ns)  Early (ns) Mean (ns)
================ ========== ============ ========== ========== ==========
machias_bf       clk_core   slow         5.674      5.134      5.404
machias_bf       clk_core   typ          3.607      3.263      3.435
machias_bf       clk_core   fast         2.471      2.236      2.353
machias_bf       clk_fabric slow         1.634      1.478      1.556
machias_bf       clk_fabric typ          1.091      0.987      1.038
machias_bf       clk_fabric fast         0.782      0.707      0.743
channel_group    clk_core   slow         2.100      1.900      2.000
channel_group    clk_core   typ          1.344      1.216      1.280
channel_group    clk_core   fast         0.926      0.838      0.882
================ ========== ============ ========== ========== ==========

Late and early are the reference register's arrival with the 5% derates,
and the mean is that of all registers of the clock (``make views`` on
signoff-all-5's layouts, equal in all three modes). The reference registers
are the ones that sign-off's own timing sessions of signoff-all-5 used.

Both forms were timed on the top of signoff-all-1 at the slow corner in the
functional mode, and the comparison was not repeated on later views. Setup and hold WNS came out at -0.0131 ns and +0.2731 ns in both,
and the worst slack at each of the 647 timed ports agreed within 0.001 ns,
except at ``rst_fabric_n``. Its path to ``ahb_hreadyout`` is bounded by
``set_max_delay -ignore_clock_latency``, under which the timer drops the
reference pin's arrival, so the hand-off form gives it 8.045 ns of slack and
sign-off's form 6.439 ns. On the partition the two forms agreed within
0.001 ns on the six ports that were compared. The typical and fast corners were
not compared.

Flat timing (``scripts/flat_timing.sh``) reads the top's hand-off SDCs of
each mode at the slow and fast corners, so it times both levels with the
constraints that you receive. Before timing, it checks that every port delay
equals the budget of the project's SDC with the written arrival added or
taken off, and that the reference register's flat arrival lies within
0.010 ns of the written one. The top's own session saw each partition as its
timing model, whereas the flat run links the partition's netlist and
extraction, so only the partitions' clock pin loads can set the two
arrivals apart. With ideal clocks the flat run reads the project's SDC
instead, since the written arrivals belong to the routed tree.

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
the TopMetal1 straps also join horizontal Metal5 straps over the logic.

The static IR drop with ideal supplies at the pins is shared between the
levels, 1.5% each of the 3% per rail.

============== ================== ==================
Level          VDD                VSS
============== ================== ==================
machias_bf     0.114% (1.37 mV)   0.183% (2.20 mV)
channel_group  0.086% (1.03 mV)   0.083% (0.99 mV)
============== ================== ==================

The two levels together drop at most 0.27%. Your own grid's drop up to the
top's supply pins adds to this, so the rail stays within 3% while it is below
2.7%. Dynamic drop was not analysed.

On the sustained workload of the top-level testbench the block draws
133.9 mW at the typical corner, with each partition counted at the 24.92 mW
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
``clk_core`` registers see the clock from 3.574 to 6.174 ns after the pin,
the partitions' registers from 4.486 to 6.047 ns and the ``clk_fabric``
registers from 1.434 to 2.022 ns (``scripts/clock_report.sh``). The earliest
of these clock pins are SRAMs, which the report counts with the registers.
Sign-off measured a clock skew of 1.161 ns at the top, and a clock pin slew
of at most 132 ps at the typical corner, against the 150 ps limit, on the
5,099 clock pins.

Each SRAM is clocked ahead of the flops on its address, data and enable pins,
because its input hold (0.7 to 1.05 ns at the slow corner) exceeds a flop's
clock-to-output and those nets take no buffer. The hold at every SRAM input
rests on this lead.

=========================== ================== ==================
SRAMs                       Lead, slow (ns)    Lead, fast (ns)
=========================== ================== ==================
Partition memories (16)     0.934 to 1.253     0.400 to 0.557
Compound banks, seed memory 1.427 to 2.116     0.661 to 0.918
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
the partition's flop and wire. The table gives the budgets of release 1.1,
which signoff-all-5 was built with and which the partition's hand-off SDC
carries.

============== ========== ======== ======== ==================================
Group          Direction  Max (ns) Min (ns) Derived from
============== ========== ======== ======== ==================================
receive        in         3.4      -0.4     top rx ports 3.0 ns, buffer and
                                            wire; min: the partition's
                                            registers may lag the top's mean
                                            by up to 0.4 ns
top_inputs     in         4.0      0.0      top share 4.0 ns of 8.083 ns
top_outputs    out        4.0      0.0      top share 4.0 ns of 8.083 ns
test_controls  in         2.0      0.0      top ports 1.0 ns, 1.0 ns of wire
scan_inputs    in         4.0      0.0      top share, 2.0 ns at the top ports
scan_outputs   out        4.0      0.0      top share, 2.0 ns at the top ports
shift_inputs   in         12.0     0.0      a quarter of the 40 ns shift
                                            period, as at the top ports, and
                                            2.0 ns of top wire
shift_outputs  out        12.0     0.0      a quarter of the 40 ns shift
                                            period, as at the top ports, and
                                            2.0 ns of top wire
============== ========== ======== ======== ==================================

``scripts/port_budget_report.sh`` links both levels as flat timing does and
holds the boundary of each partition instance to these budgets. For an input
it measures the arrival at the first cell inside the partition, and for an
output the required time at the partition's driver, both against the mean
register arrival of that instance (late for max, early for min). It first
checks that the file and the partition's SDC of the mode give the same
figures. Pins that are constant, unused at the top or reached only from an
unclocked port are listed apart. ``tests/cases/port_budget_tight`` cuts the
receive budget to 1.0 ns and expects the report to fail, and it failed as
expected in signoff-all-5.

On signoff-all-5's layouts and extractions the report passes. The worst
margins at the slow corner in the functional mode, with the pin of the worst
max margin (the shift groups in the shift mode):

============== ================= ========================= ================
Group          Max margin (ns)   Pin                       Min margin (ns)
============== ================= ========================= ================
receive        +0.336            u_group3/rx_first         +0.322
top_inputs     +0.402            u_group3/rst_n            +0.188
top_outputs    +0.445            u_group3/cap_error        +0.224
scan_inputs    +0.675            u_group0/scan_in[2]       +0.405
scan_outputs   +0.041            u_group0/scan_out[2]      +0.371
shift_inputs   +0.675 (shift)    u_group0/scan_in[2]       +0.405
shift_outputs  +0.041 (shift)    u_group0/scan_out[2]      +0.371
============== ================= ========================= ================

At the fast corner the thinnest margins are +0.055 ns (``top_outputs`` min,
``u_group3/sum_data[19]``) and +0.070 ns (``top_inputs`` min,
``u_group1/beam_seed_valid``). ``test_controls`` has no timed pin: its pins
are constant in the functional and mbist modes, and the group is not
constrained in the shift mode. Three partition outputs (``sum_valid`` of
``u_group1`` to ``u_group3``) are unused at the top.

The top's timing ECO keeps hold delay cells off the partitions' receive
pins: where ``u_sequencer``'s late-clocked receive register needs hold on a
net that it shares with a partition pin, the cell stands on the branch to
that register only.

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

Every chain was shifted through in two and four states on signoff-all-5's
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

A run takes 5,147 cycles (testbench ``mbist`` in signoff-all-5), within the
12,000 that the specification allows. In the same run
``scripts/mbist_check.sh`` ran the controller on the RTL, the routed top and
partition netlists and both together, and all 19 memories passed and
reported a planted fault with its address. A start while a run is going, an
angle is busy, the compound pipeline is not empty or a frame is draining is
refused.
Memory ``4g + m`` is memory ``m`` of partition ``g``, 16 and 17 are the
compound banks and 18 is the seed memory. The mbist mode is timed at 120 MHz with the BIST enable of every
SRAM held at 1.

What the chip must add
----------------------

* Metal fill over the whole block, and the density checks. Neither level has
  fill, and density was not checked.
* The kit's extra DRC rules on the top. In signoff-all-5 the top's sign-off
  ran the main rules only (590 rules), and the partition's ran 862 with the
  extra rules included. Separate runs of the extra rules on the top, the
  last on signoff-all-5's GDS, found nothing in the wells, front-end and
  back-end decks, but the maximal deck was stopped each time before its
  end, so it has not reported on the top.
* LVS of the whole chip. The top's LVS treated the partitions and the SRAMs
  as black boxes, and the partition's LVS the SRAMs.
* Antenna protection of your wires into the block, since the abstract has no
  antenna figures.
* The supply connection at the west and east edges of the TopMetal2 straps,
  and the monitor in the keep-out.

What was not checked
--------------------

* The kit's extra DRC rules on the top (What the chip must add), and density
  at either level.
* The timing models and abstracts were not compared with the layout, and the
  top's timing models rest on the partition's models.
* The stand-alone SDC was compared with sign-off's form at the slow corner in
  the functional mode only, on signoff-all-1's views.
* Dynamic IR drop, and timing of a scan capture cycle.
