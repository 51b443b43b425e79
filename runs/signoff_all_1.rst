make signoff, first complete run (signoff-all-1)
=================================================

``make signoff`` in a clean clone of commit ``7b8cbd5``, its build folder
empty, from 15:27 to 18:54 UTC (3 h 27 min) on the 15-core, 48 GB machine.
One change was made while it ran: before its top sign-off step began,
``signoff/machias_bf.toml`` and the top sign-off's core count in
``scripts/signoff_all.sh`` were brought to the content of commit
``6d00ad4`` (``[decks] extra_rules = false``, ``-j 3`` in place of
``-j 8``). The reason: a sign-off run of the top's decks at 4 cores beside
other work had gone past the machine's memory, and the kernel ended
signoff's main process and three KLayout decks. In this run the machine's
used memory stayed at or below 28 GB (sampled each minute).

Steps
-----

``build/signoff/summary.txt`` of the run, shortened:

=========================== ====== ========= ======================================
Step                        Result Time (s)  Line
=========================== ====== ========= ======================================
flow_channel_group          PASS   1498      partition to GDS and its views
signoff_channel_group       PASS   2364      SIGNOFF PASS channel_group: 27 passed
flow_machias_bf             PASS   2951      top to GDS
eco_machias_bf              PASS   1902      extraction, ECO, final report, GDS
signoff_machias_bf          FAIL   4956      SIGNOFF FAIL machias_bf: 22 passed;
                                             failed: rtl, drc, lvs, slack, clocks,
                                             electrical, levels
flat_timing                 FAIL   370       setup -0.117 ns at the slow corner
clock_report                PASS   221
utilization                 PASS   28
memory_paths_channel_group  PASS   9
memory_paths_machias_bf     PASS   46
check_floorplan             PASS   46        every scan flop (5,099) on a chain
reset_x                     PASS   1
scan_shift_channel_group    PASS   44        6 chains of 562 to 646 flops
scan_shift_machias_bf       PASS   156       34 chains of 104 to 646 flops
bad_scan_shift_machias_bf   PASS   179       the cut chain is found
=========================== ====== ========= ======================================

The partition's sign-off ran on 4 cores beside the top's flow.

Flow
----

============== =============== ========================================
Stage          channel_group   machias_bf
============== =============== ========================================
Place          207 s           383 s
Clock tree     81 s            241 s; WNS +0.16 ns, hold +0.11 ns
Global route   224 s           240 s; no overflow (6.98% of resources),
                               repair from -0.507 to +0.151 ns
Detailed route 835 s           1,591 s; 0 violations
Finish         91 s            447 s
ECO                            1,902 s with sign-off's extraction:
                               -0.137 ns (TNS -0.747) before, 17 cells
                               sized, 7 hold buffers, 96 nets rerouted
                               to 0 violations; +0.020 ns by the ECO's
                               estimate for its new nets
============== =============== ========================================

Sign-off of the partition
-------------------------

SIGNOFF PASS, the same figures as route-3: setup +0.221 ns (slow), hold
+0.005 ns (fast), 23.93 mW on the workload, IR drop 0.11%, 0 DRC markers,
61.9% utilization of the placed layout.

Sign-off of the top
-------------------

SIGNOFF FAIL. Of the seven failed checks, five failed only because the
pending list still held rows from the first routed top, under which nothing
failed any more: rtl, drc, lvs, levels, and electrical (slew and fanout).
``signoff/pending`` has lost those rows since. What did fail:

* slack: setup -0.013 ns at the slow corner in func and mbist, one of
  11,604 endpoints, ``g_bank[1].captured[48]`` to
  ``g_bank[1].write_data[60]`` (the compound bank's read-modify-write);
* clocks: port skew 0.703 ns against 0.5 ns at the slow corner in func and
  mbist, ``u_sequencer/tx_last_q`` at 4.015 ns against a mean of 4.718 ns,
  7 of 115 port registers.

Its other figures:

======================= ==============================================
Item                    Figure
======================= ==============================================
Setup, slow/typ/fast    -0.013, +1.753, +2.705 ns (func and mbist)
Hold, slow/typ/fast     +0.273, +0.146, +0.061 ns (all modes)
Power on the workload   130.8 mW (each partition at 23.93 mW of its run)
IR drop                 0.19% (2.26 mV), static, supplies at the pins
DRC                     0 markers, main rules; extra rules and density
                        not run
LVS                     passed, partitions and SRAMs as black boxes
Cells                   42,856 placed, 744,000 um2; 51.7% utilization
Wire                    3,281,740 um, 305,255 vias
Clock                   skew 1.165 ns, port skew 0.703 ns, slew 127 ps
======================= ==============================================

Project checks across the levels
--------------------------------

* Flat timing (``scripts/flat_timing.sh``): setup -0.117 ns (TNS
  -0.258 ns) at the slow corner in func and mbist, on
  ``u_compound/u_frame_output/beat_count[9]``, ``[4]`` and ``[6]``, and
  -0.01 ns on ``g_bank[1].write_data[60]``; hold +0.141 ns (slow) and
  +0.005 ns (fast); shift met. The frame output's counter paths are inside
  the top, which the top's own sign-off timed without a miss there; why
  the two disagree was not looked into in this run.
* Utilization (``scripts/utilization_report.tcl``, on the top's layout
  before the ECO): partition 52.14% starting and 61.91% laid out, top
  49.93% and 51.68%; the three channels are 40 um.
* Clock report (``scripts/clock_report.sh``), slow corner, func: the
  top's ``clk_core`` sinks (4,998 pins, memories among them) 3.065 to
  5.413 ns of insertion, its three memories 3.065 to 3.302 ns; the four
  partitions' sinks 3.698 to 5.520 ns, their memories 3.698 to 4.263 ns,
  so each memory clock leads its registers' mean by 1.2 to 1.8 ns.
* Memory paths on the routed levels, reset four-state simulation, scan
  shift at both levels and the floorplan check passed.

After the run: a second ECO round (eco-4)
-----------------------------------------

``scripts/eco_stage.sh`` on the run's ECO result as its input, with the
extraction that the run's top sign-off made of it (working tree of
``ce5083f``, 4 threads, 20 minutes): 4 cells sized up, 8 nets rerouted to
0 violations. A partial sign-off of the result (``signoff run
signoff/machias_bf.toml --only slack,clocks,electrical``, SIGNOFF FAIL as
a partial run) read setup +0.076 ns and hold +0.061 ns with every slack
and electrical item met; its one slack failure was the pending setup row
with nothing under it. Port skew stayed at 0.703 ns. make signoff runs one
ECO round; this second one is not in it yet, and the layout it made has had
no full sign-off run.
