Closure, third round
====================

Complete run from a clean checkout (signoff-all-4)
--------------------------------------------------

``make signoff`` ran in a clean clone of ``9b1a2ea``, the first complete run
with the partition's new receive and shift budgets (``0832bfa``), the ECO's
removal of input-stem hold cells and its clock slew buffers (``0b028d3``).
Every stage was rebuilt from synthesis. The ECO removed 31 of 48 hold cells
on input stems, delayed 9 port registers with 18 cells and gave two groups of
clock sinks a buffer of their own (7 sinks of ``net10361`` and 5 of a
``clk_fabric`` leaf).

The top's sign-off run then failed on one item only::

   FAIL  clocks       24 of 25 items passed
         fail pending/slew/*: nothing fails under the pending row
         machias_bf:clocks:slew/*: remove the row

The row came from signoff-all-3's clock slew miss, which the ECO had
cleared (132 ps at the typical corner, against 155.19 ps). Commit
``26b8cfb`` removes it and changes nothing else. The clone was brought to
that commit, and the top's sign-off run was repeated on the same layout,
with ``--record``, in ``build/signoff/machias_bf_final``.
It ended SIGNOFF PASS in 5,389 s::

   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS machias_bf: 30 passed; not applicable: frozen, rebuilt,
   faults, record

The project's checks of the run read the first sign-off run's extraction
and netlist, of the same layout, in ``build/signoff/machias_bf``.

============================== =================== ===================
Figure                         signoff-all-3       signoff-all-4
============================== =================== ===================
Partition verdict              SIGNOFF PASS        SIGNOFF PASS
Partition setup, hold (ns)     +0.119, +0.031      +0.264, +0.010
Partition IR drop              0.09%               0.09%
Partition power (mW)           24.9                24.9
Top verdict                    FAIL (clock slew)   SIGNOFF PASS
Top setup (slow), hold (fast)  +0.069, +0.057      +0.073, +0.024
Top port skew, clk_core (ns)   0.464               0.452
Top port skew, clk_fabric (ns) 0.219               0.370
Top clock slew, typical (ps)   155.19, 4 pins      132, none over
Flat setup, hold (ns)          +0.069, +0.034      +0.073, +0.018
Top power (mW)                 133.9               133.9
Top IR drop                    0.18%               0.18%
Receive budget, late (ns)      -1.501              -0.279
Receive budget, early (ns)     -0.081              +0.322
Shift budgets (ns)             -1.929              +0.041
============================== =================== ===================

The partition's worst hold is a reset removal check at the fast corner,
from ``rst_n_q`` to the reset pin of ``u_channel_sum/pair_high[11]``, at
+0.010 ns. The new minimum receive budget of -0.4 ns made the partition's
hold repair insert 424 cells after the tree and 67 at global routing (189
and 143 in signoff-all-3), as budget-2 had found, and its setup slack rose
from +0.119 to +0.264 ns.

The steps of ``build/signoff/summary.txt``, with their times on 15 cores:

============================== ======= =========
Step                           Result  Time (s)
============================== ======= =========
flow_channel_group             PASS    1,610
signoff_channel_group          PASS    1,730
flow_machias_bf                PASS    2,142
eco_machias_bf                 PASS    1,625
signoff_machias_bf             FAIL    5,192
flat_timing                    PASS    335
clock_report                   PASS    230
utilization                    PASS    23
memory_paths (both levels)     PASS    56
check_floorplan                PASS    55
reset_x                        PASS    1
mbist                          PASS    478
scan_shift (both levels)       PASS    200
bad_scan_shift_machias_bf      PASS    160
port_budgets                   FAIL    225
bad_port_budget_tight          PASS    84
views                          PASS    886
signoff_machias_bf, repeated   PASS    5,389
============================== ======= =========

Receive budget after signoff-all-4
----------------------------------

The port budget report now fails only on the late receive budget at the
slow corner, the same in all three modes::

   BOUNDARY func slow_1p08V_125C receive in 520 pins max 3.4 ns
            margin -0.279 ns at u_group0/rx_first
   FAIL receive: max budget missed by 0.279 ns at u_group0/rx_first

A timing session on the ECO's database and sign-off's extraction traced
each ``rx*_first`` stem. Three of the four still start with one
``sg13g2_dlygate4sd3_1`` (``hold10897`` for ``rx0_first``) ahead of the port
buffer, whose loads are the partition pin, a further hold cell of
``u_sequencer`` and two antenna diodes. At the fast corner the partition pin
keeps +0.844 ns of hold slack with the stem cell, and the sequencer's branch
+0.229 ns, so the ECO kept the cell, which would have left the branch
without its 0.15 ns margin. The register behind that branch is one of the
receive registers that clock-2 found about 1 ns later than the top's mean
(below). ``rx3_first``'s stem has no such cell, and its partition pin passes.

The ECO (eco-9, ``flow/eco/timing.tcl``) now looks behind each stem hold cell
that it cannot remove. Where the cell's loads, through buffers, include
partition pins that keep the margin without it, the cell is removed and the
same cell is put ahead of the other loads alone, so that the top's register
keeps its delay and the partition pin loses it.

eco-9 ran the new ECO on signoff-all-4's routed top in a clone of its own,
with that run's extraction, and then a partial sign-off run (parasitics,
electrical, slack, clocks) and the port budget report on the ECO's GDS. The
ECO moved six cells, one on each of ``rx0_first`` to ``rx2_first`` and
``rx0_valid`` to ``rx2_valid``, each ahead of a ``u_sequencer`` hold cell::

   ECO: hold cell hold10897 moved off the partition stem, hold10897_branch_0 ahead of u_sequencer/hold10898/A
   ECO: 6 hold cells moved off partition stems

The detailed route of the 125 touched nets ended with no violation, and
every item of the partial run passed. The port budget report passed::

   BOUNDARY func slow_1p08V_125C receive in 520 pins max 3.4 ns
            margin +0.336 ns at u_group3/rx_first
   port_budget_report: PASS

============================== =============== ===============
Slow corner unless stated      signoff-all-4   eco-9
============================== =============== ===============
Receive budget, late (ns)      -0.279          +0.336
Receive budget, late, fast     +0.125          +0.405
Receive budget, early (ns)     +0.322          +0.322
Top setup (slow), hold (fast)  +0.073, +0.024  +0.073, +0.024
Port skew, clk_core (ns)       0.452           0.452
Clock slew, typical (ps)       132             132
Flat setup, hold (ns)          +0.073, +0.018  +0.073, +0.018
============================== =============== ===============

The flat timing run (``scripts/flat_timing.sh``) on eco-9's layout passed
in all three modes. eco-9 is not a complete run: DRC, LVS, equivalence and
the other sign-off checks did not run on its GDS, nor did the other project
checks, and the change is on main for the next
complete run.


Clock gate clones at the top (clock-2)
--------------------------------------

The project's skew target for the top's ``clk_core`` registers is 0.30 ns
from their mean at the slow corner after the tree stage. The present tree
and the data-flow tree of clock-1 (``closure_1.rst``) both missed it, and
clock-1 named the late end as the gated flops of ``u_frame_output``. This
third attempt splits every clock gate of the top before the tree is built.

The placed top holds 84 ``sg13g2_slgcp_1`` gates on ``clk_core`` (the RTL's
``clock_gate`` cells) with 16 to 130 flops each, 2,989 flops in all. A new
step in the clock hook halved each gate's flops across the longer side of
their spread until every group had eight or fewer, and gave every group
after the first a clone with the gate's clock, enable and test enable,
placed at the group's centre. The 84 gates became 380. Three variants ran
through the ``cts`` and ``grt`` stages on signoff-all-3's placement, on 4
threads, in a work clone of ``9b1a2ea``. The tree stage had the same input
digest as signoff-all-3's own, so that run's databases are the baseline.

* Variant 1: clones only. The tree builder still built two levels of
  ``sg13g2_buf_16`` below each clone.
* Variant 2: clones, and ``-clk_nets`` so that no tree is built below a
  gate. Clock slew at the gated flops rose to 0.47 ns at the typical
  corner, since ``sg13g2_slgcp_1`` is the kit's only clock gate.
* Variant 3: as 2, with one ``sg13g2_buf_8`` beside each gate.

Slow corner, late arrivals at the top's 4,995 ``clk_core`` flops, from
placement parasitics after the tree stage and from global-route parasitics
(estimates, since no variant was routed or extracted):

==================================== ============ ============ ============
Figure                               Baseline     Variant 1    Variant 3
==================================== ============ ============ ============
Tree stage, min to max (ns)          5.19, 6.96   5.16, 6.98   5.14, 6.93
Tree stage, farthest from mean (ns)  1.029        1.216        1.294
Tree stage, flops over 0.30 ns       915          476          357
Tree stage, port register farthest   0.980        1.158        1.232
``u_frame_output`` gated, mean (ns)  6.307        5.926        5.750
Tree delay cells                     414          234          235
Global route, farthest (ns)          0.892        0.877        1.012
Global route, port register farthest 0.849        0.835        0.964
Global route, setup, hold (ns)       +0.168,      +0.191,      +0.182,
                                     +0.106       +0.099       +0.110
Overflow                             0            0            0
==================================== ============ ============ ============

Cloning took ``u_frame_output`` from 0.37 ns after the mean to 0.11 ns
after it, and the flops more than 0.30 ns from the mean from 915 to 357. No
variant meets the target. Both ends are set by flops that are not behind a
gate, and since cloning moves the mean 0.3 ns earlier, the farthest flop and
the farthest port register got worse:

* the eight ``u_sequencer/rx_valid_q`` and ``rx_first_q`` flops at the south
  edge between the partitions, 1.1 to 1.8 mm of tree wire from the branch
  above the partition row (up to 6.93 ns), and the farthest port register
  in every variant;
* 78 gated flops of ``u_pixel_sum`` behind one long-wire buffer;
* 271 early flops (5.14 to 5.34 ns), 174 of them in ``u_regs``, of which 242
  sit on 54 leaves that also drive gates and therefore get no delay cell
  from ``clock_finish.tcl``.

The change was not adopted, because it raises the port register spread
that sign-off's port skew item reads. A fourth attempt would need the
receive flops fed like the partitions' clock pins and the free flops of
mixed leaves delayed in ``clock_finish.tcl``, together with the clones.
Every clone variant also gave 35 enable and ``scan_en`` nets more fanout
than the kit allows, which the global-route repair buffered with about 166
cells. Sign-off's equivalence and clock gate items were not run on any
variant.

Extra DRC rules on the top (drc-extra-2)
----------------------------------------

``scripts/drc_extra_rules.sh 2`` ran the drc check with the kit's extra
rules on signoff-all-3's top GDS, two decks at a time, beside the partition's
flow and sign-off run of signoff-all-4. The extra rules ran as four decks:

============================== ============ ========= ==========
Deck                           Result       Time      Memory
============================== ============ ========= ==========
Wells (``nwell``, ``nbulay``)  0 items      47 min    5.7 GB
Front end, recommended rules   0 items      17 min    5.0 GB
Back end, recommended rules    0 items      12 min    3.7 GB
Maximal deck                   not finished stopped   16 GB
============================== ============ ========= ==========

The kit's maximal deck runs flat on one thread and writes no progress. It
had run for 1 h 45 min and held 16 GB when the top's sign-off run of
signoff-all-4 started, and the memory guard stopped it at 6 GB of free
memory, as it was set to do, so that the sign-off run would not run out.
The three finished decks reported nothing. They read signoff-all-3's top,
not signoff-all-4's, which was placed and routed anew around the rebuilt
partition.

The maximal deck therefore has still not run to the end on the top. It
needs more than 1 h 45 min with the machine to itself, which no session
window has had after a complete run.
