Top routing opens and memory pin slew (signoff-7)
=================================================

signoff-7 is every step of ``scripts/signoff_all.sh`` on commit ``3c1b17e``,
run one step at a time in one checkout with the Makefile's targets and
thread counts, on this machine: ``make views-channel_group``, the
partition's sign-off run (4 threads, ``--record``), ``make eco-machias_bf``,
the top's sign-off run (3 threads, ``--record``), ``make views`` and the
project checks with the commands that ``scripts/signoff_all.sh`` gives
them. The partition's flow and the top's synthesis and placement started on
``255ace1``, whose files for those stages are the same as ``3c1b17e``'s;
the top's flow from the clock tree stage on ran on ``3c1b17e``'s files.
It is not one ``make signoff`` call, so ``build/signoff/summary.txt`` was
not written; its steps' lines are below.

What changed
------------

A clean-checkout run of ``255ace1`` failed the top's sign-off on 16 trunk
nets (open in routing and LVS, without parasitics, a Metal5 spacing and a
Metal2 minimum-area marker on trunk nets) and on the slew of the seed
memory's ``A_ADDR[2]`` and ``A_ADDR[3]``, 0.679 ns at the slow corner
against the memory's 0.595 ns limit.

* The trunk's nets carry no wider rule now. They take the layers' own width
  and spacing on Metal4 to TopMetal1, and the tree stage's trunk estimate
  uses the platform's Metal4 and Metal5 figures.
* The seed memory's address flops (``sg13g2_sdfrbpq_1``) stood 210 to
  330 um from their pins on dont_touch nets. ``memory_scan.tcl`` gives
  every flop more than 100 um from its memory input pin its drive-2
  variant before the tree is built: 26 flops in this run, the seed
  memory's six address flops and the compound banks' address, enable and
  one data flop. On placement parasitics of a trial placement the seed
  address pins went from 0.586 to 0.327 ns.

Flow
----

=============================== =============================================
Step                            Result
=============================== =============================================
Partition flow to views         6 threads, about 27 minutes
Top tree stage                  trunk of 12 buffers, 31 trunk nets; partition
                                pins at 1.498 to 1.505 ns, register tree
                                target 4.006 ns (estimates)
Top global route                no overflow (6.45% of resources)
Top detailed route              0 violations
Timing ECO                      before: setup +0.343, hold +0.049 ns on the
                                extraction; 9 hold cells, 3 clock slew
                                buffers, 52 nets rerouted
=============================== =============================================

Sign-off
--------

Partition::

  SIGNOFF PASS channel_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.491 ns, hold +0.032 ns, 21.213 mW (clock network 6.571 mW),
441,699 um2 of cells, IR drop 0.07%, clock latency 2.327 ns, clock slew
91 ps.

Top::

  SIGNOFF PASS machias_bf: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================== ============================================
Check                           Top, signoff-7
=============================== ============================================
Routing                         0 of 36,575 signal nets open, 0 rule
                                violations, 0 shorts
LVS                             0 opens, 0 shorts; 2,087,820 instances,
                                36,757 nets, 784 ports compared
Parasitics                      0 of 36,541 loaded nets without parasitics,
                                each corner
DRC (kit's main rules)          0 markers
Slew, all modes                 0 pins over; the seed memory's ``A_ADDR[4]``
                                is the worst pin at the typical (0.208 ns,
                                at most 0.476) and fast corners
Setup (slow), hold (fast)       +0.343 ns, +0.061 ns
Port skew                       ``clk_core`` 0.240 ns, ``clk_fabric``
                                0.222 ns (slow)
Clock slew, typical             97.8 ps
Power, typical, workload        102.9 mW with four partitions at 21.21 mW;
                                the top's own clock network 8.311 mW,
                                registers 6.920 mW, combinational 2.608 mW
IR drop                         0.11%
=============================== ============================================

The clock networks of the top and its four partitions come to
4 x 6.571 + 8.311 = 34.6 mW by sign-off's power groups (typical corner,
workload activity without glitch power: an estimate).

Project checks
--------------

One line a step, as ``scripts/signoff_all.sh`` writes them::

  utilization PASS in 26 s: utilization report: PASS
  memory_paths_channel_group PASS in 10 s: PASS u_mem3/u_macro: no cell between the macro and its flops
  memory_paths_machias_bf PASS in 36 s: PASS u_sequencer/u_seed_mem/u_macro: no cell between the macro and its flops
  check_floorplan PASS in 44 s: PASS every scan flop (5072) is on a chain
  reset_x PASS in 1 s: RESET_X PASS: machias_bf channel_group
  mbist PASS in 461 s: MBIST PASS: 19 memories pass and report a planted fault in rtl, top, partition, both
  scan_shift_channel_group PASS in 45 s: SCAN_SHIFT PASS channel_group: 6 chains of 565 to 643 flops, ...
  scan_shift_machias_bf PASS in 180 s: SCAN_SHIFT PASS machias_bf: 34 chains of 104 to 643 flops, ...
  bad_scan_shift_machias_bf PASS in 174 s: scan_shift_top_cut: PASS
  views PASS in 737 s: handoff_views: machias_bf PASS, 19 views in build/views/machias_bf
  flat_timing PASS in 244 s: flat_timing: PASS
  clock_report PASS in 182 s: clock_report: PASS
  bad_flat_missing_instance PASS in 2 s: flat_missing_instance: PASS
  bad_flat_missing_spef PASS in 25 s: flat_missing_spef: PASS
  bad_flat_negative_slack PASS in 55 s: flat_negative_slack: PASS
  bad_flat_unexpected_warning PASS in 45 s: flat_unexpected_warning: PASS
  bad_flat_port_reference PASS in 30 s: flat_port_reference: PASS
  port_budgets FAIL in 170 s: port_budget_report: FAIL
  bad_port_budget_tight PASS in 48 s: port_budget_tight: PASS

``reset_x`` built and simulated each level's RTL in under a second; its log
holds both levels' result lines. Flat timing::

  RESULT func slow_1p08V_125C setup_wns 0.360 setup_tns 0.000 hold_wns 0.157 hold_tns 0.000
  RESULT func fast_1p32V_m40C setup_wns 2.801 setup_tns 0.000 hold_wns 0.032 hold_tns 0.000

(shift and mbist give the same hold figures, and setup +22.926 ns in shift).
The clock report puts the top's 115 ``clk_core`` port registers at a mean
of 3.643 ns (slow corner), all 4,971 top ``clk_core`` clock pins, memories
included, at a mean of 3.825 ns (2.363 to 4.142 ns), and the partitions'
registers at means of 3.595 to 3.632 ns. The top memories' clocks lead
their flops by 1.380 to 1.421 ns.

Port budgets: a miss
~~~~~~~~~~~~~~~~~~~~

The partition's port budgets failed in three groups, the worst figures
across the modes (functional, shift and MBIST give the same):

=============== ======= ================================ ==================
Group           Corner  Worst margin                     Pin
=============== ======= ================================ ==================
receive (max)   slow    -1.214 ns                        ``u_group2/rx_valid``
receive (max)   fast    -0.233 ns                        ``u_group2/rx_valid``
top_outputs     slow    -0.431 ns (max)                  ``u_group3/cap_done``
top_outputs     slow    -0.268 ns (min)                  ``u_group2/sum_data[17]``
top_outputs     fast    -0.077 ns (min)                  ``u_group2/sum_data[16]``
=============== ======= ================================ ==================

Flat timing passes on the same paths: a flat session of this run's
layouts (``scripts/flat_timing.sh --report``, slow corner, functional mode)
gives them +1.187 ns, +3.202 ns and +0.475 ns (hold) of slack. The misses
are against the budgets that the partition was closed with:

* ``rx2_valid`` reaches ``u_group2/rx_valid`` through two
  ``sg13g2_dlygate4sd3_1`` hold cells on the top's stem, 1.24 ns at the
  slow corner: ``hold10146`` from the repair at global routing, and
  ``hold10310``, which the ECO's hold repair put back on the stem after
  the ECO had taken the stem's hold cells off. Both serve the top's own
  ``u_sequencer/rx_valid_q[2]``, which shares the stem.
* ``u_group3/cap_done`` runs to ``u_sequencer/cap_error_q`` through two
  strings of eight wire repeaters, 4.0 ns after the partition's pin.
* ``u_group2/sum_data[17]`` is captured by ``u_compound/u_pixel_sum`` at
  3.783 ns against the partition flop's 3.211 ns, so the top's path needs
  more minimum delay than the budget allows for.

No fix was run. Each needs the ECO and the top's sign-off again.
