Closure, first round (signoff-all-2)
====================================

signoff-all-1 left the top with two sign-off misses and flat timing with a
third. This round took them one class at a time. Each section gives the
cause that was read from the reports, the change, and its figures. The
complete run of the round is signoff-all-2: ``scripts/signoff_all.sh`` in the
working checkout at ``f85b220``, on a build whose flow stages were made there
by ``make grt-machias_bf`` and ``make final-machias_bf`` (the stamps of
``6405785``, whose flow inputs are the same). It is not a run from a clean
checkout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-all-1
     - signoff-all-2
   * - Partition verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
   * - Top verdict
     - SIGNOFF FAIL: setup, port skew, stale rows
     - SIGNOFF FAIL: port skew (0.530 ns, open), a stale setup row
   * - Top setup, slow (ns)
     - -0.013
     - +0.145
   * - Top hold, fast (ns)
     - +0.061
     - +0.056
   * - Top port skew, slow (ns)
     - 0.703 (7 of 115 over)
     - 0.530 (1 of 115 over)
   * - Flat setup / hold (ns)
     - -0.117 / +0.005
     - +0.145 / +0.005
   * - Top power, IR drop
     - 130.8 mW, 0.19%
     - 130.0 mW, 0.18%
   * - Top cells, utilization
     - 744,000 um2, 51.7%
     - 743,948 um2, 51.7%

The top's sign-off printed::

   FAIL  slack        60 of 61 items passed
           fail pending/setup/*: nothing fails under the pending row machias_bf:slack:setup/*: remove the row
   port_skew/func/slow_1p08V_125C/clk_core 0.53005 ns (at most 0.5), u_regs/seed_write_data[63]$_DFFE_PN0P_/CLK at 4.888, mean 5.418; 1 of 115 port registers over
   SIGNOFF FAIL machias_bf (not signed off): 28 passed; failed: slack; open: clocks

Setup on the compound bank's read-modify-write
----------------------------------------------

The last setup miss of signoff-all-1 ran from bank 1's capture register to its
write register::

   Startpoint: u_compound/u_accumulator/g_bank[1].captured[48]$_DFF_PN0_
   Endpoint:   u_compound/u_accumulator/g_bank[1].write_data[60]$_DFF_PN0_
   0.5766  5.6446 ^ .../g_bank[1].captured[48]$_DFF_PN0_/Q
   ...     (three wire buffers, 0.66 ns)
   ...     (the adder and its saturation, 5.0 ns)
   ...     (four wire buffers, 1.0 ns)
   -0.0131 slack (VIOLATED)

Bank 1 stands at x = 3,245 to 4,030 um and bank 0 at 1,596 to 2,380 um. The
adder cells stood at x = 2,440 to 2,500 um, beside bank 0, because one adder
served both banks: it added ``capture[line[0]]`` to the contribution and fed
both banks' write registers. The carry of bank 1's word crossed 1.1 mm to it
and back. A bank writes only the line that it read, so each bank now adds
its own captured word (``rtl/compound_accumulator.sv``, commit ``6405785``).
The adders cost 546 cells. The top bench passes unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-all-1
     - signoff-all-2
   * - Setup repair at global route, first iteration
     - -0.507 ns on ``g_bank[1].write_data[15]``
     - -0.423 ns on ``next_term[60]``
   * - Setup after the tree repair (placement parasitics)
     - +0.16 ns
     - +0.14 ns
   * - Setup on sign-off's extraction, before the ECO
     - -0.137 ns
     - +0.140 ns
   * - Setup after the ECO (its report)
     - +0.020 ns
     - +0.140 ns

Port skew
---------

sign-off holds every register on a port path within 0.5 ns of the mean
arrival of all ``clk_core`` registers (the midpoint of early and late
arrival). In signoff-all-1 ``u_sequencer/tx_last_q`` arrived at 4.015 ns
against a mean of 4.718 ns at the slow corner, 7 of 115 port registers over.
The tree hook balances free leaves against gated ones with placement
parasitics, and the extraction no longer matches that balance. The ECO now
measures the port registers on sign-off's extraction (timed paths from the
data inputs in functional mode, and the fan-in of the data outputs) and puts
one ``sg13g2_dlygate4sd1_1`` ahead of a register's clock pin for each 0.3 ns
that it is early (commit ``2cc8443``). On signoff-all-1's layout (eco-5) it
found 100 port registers and delayed 8 with 16 cells, tx_last_q among them.
In signoff-all-2 it delayed another 8, against a mean of 5.685 ns::

   ECO: port register u_sequencer/angle_select[3]$_DFF_PN0_ at 5.115 ns against a mean of 5.685 ns, 2 delay cells
   ECO: 100 clk_core port registers against a mean of 5.685 ns, 8 delayed by 16 cells

The ECO's own list of port registers has 100 entries, where sign-off's has
115, so a register that only sign-off counts is not moved.

Clock tree from the data flow (clock-1, not adopted)
----------------------------------------------------

A new clock hook was tried on signoff-all-1's placement (``cts`` and ``grt``
only, 4 threads). It runs one ``sg13g2_buf_16`` trunk from the port to a hub
above the partition row, halves the partition feed twice so that the four
clock pins are eight equal stages from the hub (within 20 ps), starts the
memories' feeds on the top's branch, and moves late gates up the tree in
place of delay cells. All 422 delay cells of the tree went. Port skew did not
improve, so the hook was not adopted:

.. list-table::
   :header-rows: 1

   * - Slow corner, global route
     - signoff-all-1
     - clock-1
   * - Top registers, min to max (ns)
     - 4.36 to 5.73
     - 3.98 to 5.56
   * - Top skew (ns)
     - 1.88
     - 2.06
   * - Port register farthest from the mean (ns)
     - 0.69
     - 0.80
   * - Partition clock pins (ns)
     - 3.16 to 3.35
     - 2.40 to 2.44
   * - Delay cells in the tree
     - 422
     - 0
   * - Fast hold WNS (ns)
     - +0.120
     - +0.036

The late end of the top's registers is ``u_frame_output``: six clock gates
with 64 flops each hang on one leaf below a four-level gated tree, about 1 ns
after the free flops, and no move within the fanout limit reaches them. They
need gates cloned to eight flops each. The early end is ``tx_last_q`` and
``angle_select``. The tree stays about 4.7 ns long because ``u_group3``'s
clock pin is 4.8 mm from the port, so the pins cannot arrive before about
2.4 ns, and the top's flops must follow them by the partition's 2.05 ns.
The proposed skew target for the top's registers is 0.30 ns from their mean
at the slow corner after the tree stage, which leaves 0.2 ns of the 0.5 ns
port limit for the extraction (0.563 to 0.703 ns in signoff-all-1). Neither
tree meets it.

Partition grid on Metal5 (m5-grid-1)
------------------------------------

The partition was rebuilt from its floorplan to GDS with Metal5 straps over
the logic, each centred in a cell row. Global route had no overflow, the
router ended with no violation, and sign-off's IR drop read 0.08% (VDD) and
0.09% (VSS), against 0.07% and 0.11% before. The figures are in
``doc/implementation.rst`` (Power grid). The change landed after
signoff-all-2 started (``589b196``), so signoff-all-2 has the old grid.

Partition mutants at a release
------------------------------

A release leaves the partition's own port bench out and counts the
partition's mutants on the top bench alone: 25 of 30 at ``7df305a`` and at
``6405785``, against a bar of 26. A new capture case (``late_beats``: sample 0
one and two cycles late, the second beats in the third cycle) now checks the
capture status and the frame after every capture, and it fails on a planted
fault that drops the hunting term of the phase-0 error rule. It catches none
of the five survivors, because none of them can be told apart at the top's
ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the top cannot see it
   * - ``seed_buffer.sv`` line 34, a seed half never reset
     - the sequencer sends all 128 seed halves during capture, before line 0
       loads them
   * - ``read_scheduler.sv`` line 56, a load taken from ``line_start`` alone
     - ``beam_line_start`` is never high without ``beam_pixel`` at the top
   * - ``channel_group.sv`` line 95, ``bist_compare_q`` stuck at 1
     - the top's MBIST controller takes failures only in cycles of a compared
       read, and every BIST read at the top is compared
   * - ``channel_group.sv`` line 92, ``test_mode`` inverted in the reset mux
     - in functional mode the partition leaves reset a cycle early while the
       top still holds its own; in test mode it shows only with a reset
       shorter than the specification's least reset length
   * - ``capture_unit.sv`` line 86, phase 1 also writing the high half
     - the extra write goes to the same word one cycle ahead of the real one,
       which always overwrites it

The partition's port bench catches 28 of 30 (20 of 20 control) in a normal
run. The bar at a release stays open.

Port skew with the scan chains' last flops (eco-6)
--------------------------------------------------

The ECO of ``f9405c0``, which counts the last flops of the scan chains, was
run again on signoff-all-2's routed top (its own clone, the run's extraction
reused, 6 threads, 1,025 s), and sign-off then ran its parasitics, slack,
clocks and electrical checks on the result. The ECO listed 117 port
registers and delayed 9 of them with 18 cells, ``u_regs/seed_write_data[63]``
among them. Port skew passed at every corner::

   pass port_skew/func/slow_1p08V_125C/clk_core 0.44379 ns (at most 0.5), u_compound/u_frame_output/frame_data[56]$_DFF_PN0_/CLK at 5.861, mean 5.418; 0 of 115 port registers over
   fail pending/port_skew/*: nothing fails under the pending row machias_bf:clocks:port_skew/*: remove the row

Setup stayed at +0.145 ns and hold at +0.056 ns, and electrical passed. The
pending row is therefore gone. The late end is now the frame output's gated
flops, 0.444 ns after the mean, so 56 ps of margin is left. This was a
partial sign-off run: the layout's other checks (DRC, LVS, IR and the rest)
were not run on eco-6.

Extra DRC rules on the top
--------------------------

``scripts/drc_extra_rules.sh 2`` was started on signoff-all-2's top after the
run's own checks ended. Sign-off streams the checked GDS (373 MB), then runs
the main deck in tiles and the extra decks, two at a time. After 20 minutes
the maximal deck held 10 GB and had not finished, and the run was stopped so
that the ECO check below had the memory. No result came out of it, so the
extra rules remain unchecked on the top. The next attempt should run alone on
the machine, at the start of a session.

Other checks of the round
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Record
   * - Flat timing on signoff-all-1 (flat-2)
     - -0.013 ns setup, +0.005 ns hold, as each level's sign-off
     - ``flat_ports_warnings.rst``
   * - MBIST on every memory (mbist-1, netlists of signoff-all-1)
     - 19 of 19 pass and report a planted fault, in RTL, top netlist,
       partition netlist and both
     - ``scripts/mbist_check.sh``
   * - Partition mutants at a release, top bench alone
     - 25 of 30 before and after a new capture case (late_beats); the five
       survivors cannot be told apart at the top's ports
     - this record
   * - Top size by unit
     - 29,798 cells at ``6405785`` (sign-off count 27,706)
     - ``doc/specification.rst`` (Size plan)
   * - Partition port budgets against flat arrivals
     - fail on signoff-all-1 (receive -1.698 ns, the top's inputs -1.152 ns,
       scan -1.777 ns) and on signoff-all-2 (receive -1.492 ns and
       -0.167 ns, scan in shift -1.892 ns; the top's inputs pass)
     - ``doc/integration.rst``
   * - MBIST on every memory, signoff-all-2's netlists
     - 19 of 19 pass and report a planted fault in all four views
     - ``scripts/mbist_check.sh``
