Closure, fourth round
=====================

Complete run from a clean checkout (signoff-all-5)
--------------------------------------------------

``make signoff`` ran in a clean clone of ``ecb79de``, the first complete run
with the timing ECO that moves stem hold cells off the partition pins
(``d360e19``). Every stage was rebuilt from synthesis, on the pinned thread
counts of the Makefile.

The partition's routed layout and the top's routed layout before the ECO
came out identical to signoff-all-4's: their ``6_final.def`` files have the
same MD5 sum (``e3731d50...`` for the partition, ``10a60b16...`` for the top
before the ECO). None of their inputs had changed since ``9b1a2ea``. The ECO
then did what eco-9 had done on signoff-all-4's top:

* 31 of 48 hold cells on input stems removed, as in signoff-all-4;
* 6 hold cells moved off the partition stems of ``rx0_first`` to
  ``rx2_first`` and ``rx0_valid`` to ``rx2_valid``, each re-inserted ahead
  of ``u_sequencer``'s own hold cell on that net (``hold10897_branch_0``
  ahead of ``u_sequencer/hold10898/A``, and five more);
* 9 of 117 ``clk_core`` port registers delayed by 18 cells against a mean of
  5.675 ns;
* 2 clock slew buffers (7 sinks of ``net10361``, 5 sinks of a
  ``clk_fabric`` leaf);
* 125 nets rerouted. Estimated worst slack after the edits: setup
  +0.071 ns, hold +0.075 ns.

Both sign-off runs ended SIGNOFF PASS, and every project check passed.
``signoff/pending`` held one row, ``port_budgets``, for the project's own
port budget report. The sign-off command treats a row whose key is not
``NAME:CHECK`` as the project's own, so neither verdict rested on it. The
report passed in this run, and the row was removed after it. The skew
target's row was added then (skew-5 below), so ``signoff/pending`` holds
that project row only. The tool's last lines::

   SIGNOFF PASS channel_group: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record
   SIGNOFF PASS machias_bf: 30 passed; not applicable: frozen, rebuilt,
   faults, record

============================== =================== ===================
Figure                         signoff-all-4       signoff-all-5
============================== =================== ===================
Partition verdict              SIGNOFF PASS        SIGNOFF PASS
Partition setup, hold (ns)     +0.264, +0.010      +0.264, +0.010
Partition IR drop              0.09%               0.09%
Partition power (mW)           24.9                24.9
Top verdict                    SIGNOFF PASS        SIGNOFF PASS
                               (repeated run)      (first run)
Top setup (slow), hold (fast)  +0.073, +0.024      +0.073, +0.024
Top port skew, clk_core (ns)   0.452               0.452
Top port skew, clk_fabric (ns) 0.370               0.370
Top clock slew, typical (ps)   132                 132
Flat setup, hold (ns)          +0.073, +0.018      +0.073, +0.018
Top power (mW)                 133.9               133.9
Top IR drop                    0.18%               0.18%
Receive budget, late (ns)      -0.279              +0.336
Receive budget, early (ns)     +0.322              +0.322
Shift budgets (ns)             +0.041              +0.041
Project checks                 all but budgets     all pass
============================== =================== ===================

The top's worst setup path is ``g_bank[1].captured[50]`` to
``g_bank[1].write_data[63]`` (+0.0726 ns, slow corner, functional mode).
Every figure of the table but the late receive budget equals
signoff-all-4's to the digits shown; the six moved cells sit on receive
input nets only.
The mutants caught are 27 of 30 and 19 of 20 on the top, 30 of 30 and 20 of
20 on the partition; coverage is 99.7% of lines and 97.7% of branches on
the top.

Port budgets
~~~~~~~~~~~~

``scripts/port_budget_report.sh`` at the slow corner in the functional mode,
with the pin of the worst max margin (``build/signoff/logs/port_budgets.log``):

============== ========== ================= ========================= ================
Group          Max (ns)   Max margin (ns)   Pin                       Min margin (ns)
============== ========== ================= ========================= ================
receive        3.4        +0.336            u_group3/rx_first         +0.322
top_inputs     4.0        +0.402            u_group3/rst_n            +0.188
top_outputs    4.0        +0.445            u_group3/cap_error        +0.224
scan_inputs    4.0        +0.675            u_group0/scan_in[2]       +0.405
scan_outputs   4.0        +0.041            u_group0/scan_out[2]      +0.371
shift_inputs   12.0       +0.675 (shift)    u_group0/scan_in[2]       +0.405
shift_outputs  12.0       +0.041 (shift)    u_group0/scan_out[2]      +0.371
============== ========== ================= ========================= ================

At the fast corner the thinnest margins are +0.055 ns (``top_outputs`` min,
``u_group3/sum_data[19]``) and +0.070 ns (``top_inputs`` min). The receive
group's worst late pin moved from ``u_group0/rx_first`` (-0.279 ns) to
``u_group3/rx_first`` (+0.336 ns), whose stem never had a shared hold cell.
``test_controls`` has no timed pin in any mode, as before.

Steps
~~~~~

The steps of ``build/signoff/summary.txt``, with their times on 15 cores:

============================== ======= =========
Step                           Result  Time (s)
============================== ======= =========
flow_channel_group             PASS    1,589
signoff_channel_group          PASS    1,901
flow_machias_bf                PASS    2,272
eco_machias_bf                 PASS    1,663
signoff_machias_bf             PASS    4,639
flat_timing                    PASS    275
clock_report                   PASS    222
utilization                    PASS    21
memory_paths (both levels)     PASS    43
check_floorplan                PASS    47
reset_x                        PASS    1
mbist                          PASS    418
scan_shift (both levels)       PASS    178
bad_scan_shift_machias_bf      PASS    157
port_budgets                   PASS    198
bad_port_budget_tight          PASS    66
views                          PASS    767
============================== ======= =========

The run started at 12:38 and ended at 16:14, 3 h 36 min in all. The
top's sign-off run overlapped for its first minutes with drc-extra-3 below,
which the memory guard stopped.

Top register skew on signoff-all-5's tree (skew-5)
--------------------------------------------------

The project's skew target for the top's ``clk_core`` registers is 0.30 ns
from their mean at the slow corner after the tree stage, on placement
parasitics (MACHIAS-BF implementation, Top clock tree). clock-2's
measurement session (OpenROAD, ``estimate_parasitics -placement``, the
functional SDC with the tree built and propagated clocks, the slow corner
alone) read signoff-all-5's ``4_cts.odb``. The session is a work script of
that experiment, not a project check, so the figures are estimates:

================================== ==========================================
Figure                             signoff-all-5, tree stage
================================== ==========================================
Top flops on ``clk_core``          4,995, 5.193 to 6.964 ns, mean 5.935 ns
Farthest from the mean             1.029 ns, ``u_sequencer/rx_first_q[0]``
Flops beyond 0.30 ns               915
Gated flops (2,989)                5.832 to 6.455 ns
Free flops (2,006)                 5.193 to 6.964 ns
Port registers, farthest           0.980 ns (``u_sequencer/rx_first_q[0]``)
Tree cells                         1,352 buffers, 414 delay cells, 84 gates
================================== ==========================================

The figures equal clock-2's baseline, the present tree on signoff-all-3's
placement, to the digits shown. After three attempts (the present tree,
clock-1 and clock-2) the target stays unmet, and ``signoff/pending`` now
carries it as a project row with this best figure and its cause: the eight
receive flops of ``u_sequencer`` at the south edge (6.54 to 6.96 ns) and the
free flops on leaves that also drive clock gates, which ``clock_finish.tcl``
does not delay (147 early flops of ``u_regs``, from 5.19 ns).

Top register skew, receive feeds and shared leaves (clock-3)
-------------------------------------------------------------

The project's skew target for the top's ``clk_core`` registers is 0.30 ns
from their mean at the slow corner after the tree stage, on placement
parasitics (MACHIAS-BF implementation, Top clock tree). On signoff-all-5's
tree (skew-5) the top's 4,995 flops spread from 5.193 to 6.964 ns, and the
farthest is 1.029 ns from the mean. clock-2 named both ends. The late end is
the eight ``u_sequencer`` receive flops at the south edge, fed through 1.1
to 1.8 mm of tree wire below the branch above the partition row. The early
end is free flops that ``clock_finish.tcl`` never delays, because they are
not alone on a ``clkbuf_leaf`` net.

Cause
~~~~~

A read of signoff-all-5's ``4_cts.odb`` showed three kinds of free flop
that the free-leaf step misses: flops on leaves that also drive the tree
builder's dummy loads (171 flops on 41 leaves), flops on leaves split by
the fanout step, which then drive split buffers instead of flops (95 flops),
and flops hung directly on inner tree buffers beside delay cells and gates
(the earliest flop, ``u_regs/seed_write_data[30]``, sits on
``clkbuf_6_5_0_clk_core`` at 5.19 ns). The step also counted all of these
as gated when it took the mean of the gated flops, so its target was
0.29 ns too early. Each receive flop pair has its own leaf at the end of a
long wire (for example ``clkbuf_leaf_298_clk_core`` at x = 1431 um,
y = 23 um, with ``rx_valid_q[0]`` and ``rx_first_q[0]`` and one dummy load).

Change
~~~~~~

Variant 1 changes ``flow/machias_bf/clock_finish.tcl`` in three places:

* The gated mean is taken only over flops whose clock passes a gate.
* Free flops that are still early by more than half a delay step after the
  free-leaf step are moved, eight at most per group, onto a new
  ``sg13g2_buf_16`` at the group's centre, with ``sg13g2_dlygate4sd1_1``
  cells ahead of it.
* After the partition feeds, every free flop later than the mean by more
  than a delay step is taken off the tree. Each group within 250 um gets a
  chain of ``sg13g2_buf_16`` from the port and delay cells at its head, as a
  partition pin does, with the mean as its target. The old leaf and its
  dummy load are removed once they drive nothing else.

Variant 1 left the late end at the gated flops of ``u_frame_output``
(5.765 to 5.809 ns), because the gated flops alone span 0.62 ns. Variant 2
adds one step ahead of the others. The target becomes the mean of the
latest gate's flops less a third of a step, and delay cells go ahead of
the clock pin of every gate whose flops are earlier (72 of 84 gates, one
cell each). The free flops then meet the same target.

Results
~~~~~~~

Both variants ran the ``cts`` and ``grt`` stages in a work clone of
``a0f17ab`` seeded with signoff-all-5's databases, on 4 threads. Figures
come from clock-2's measurement session (OpenROAD,
``estimate_parasitics -placement`` or ``-global_routing``, functional SDC
with propagated clocks), so they are estimates. The baseline's global-route
figures were measured here on signoff-all-5's ``5_1_grt.odb``:

==================================== ============ ============ ============
Figure                               skew-5       Variant 1    Variant 2
==================================== ============ ============ ============
Tree stage, min to max (ns)          5.193, 6.964 5.069, 5.809 5.349, 5.891
Tree stage, farthest from mean (ns)  1.029        0.404        0.308
Tree stage, flops over 0.30 ns       915          61           8
Tree stage, port register farthest   0.980        0.362        0.284
Tree stage, fast, farthest (ns)      0.974        0.300        0.512
Tree buffers, delay cells            1,352, 414   1,538, 760   1,655, 1,097
Tree stage, setup (slow), hold       +0.100,      +0.191,      +0.168,
(fast) (ns)                          +0.057       +0.027       +0.027
Clock hook's own worst setup, hold   +0.18, +0.06 +0.19, +0.03 +0.18, -0.07
Global route, farthest (ns)          0.896        0.505        0.364
Global route, flops over 0.30 ns     386          116          66
Global route, port register farthest 0.853        0.481        0.321
Global route, setup (slow), hold     +0.128,      +0.184,      +0.092,
(fast) (ns)                          +0.087       +0.120       +0.104
Overflow                             0            0            0
Free flop clock slew, slow (ns)      0.152        0.043        0.050
==================================== ============ ============ ============

The hook's log shows the new steps, for example from variant 1::

   Free flops on shared nets: 734 on 119 new leaves with 112 delay cells, from 3.191 to 3.445 ns against gated 3.528 ns
   Late flops group 0: 2 flops from 6.137 ns, u_sequencer/rx_valid_q\[0\]$_DFF_PN0_/CLK at 5.269 ns for 5.307 ns, 13 buffers, 7 delay cells, 2 tree cells removed

Neither variant meets the target. Variant 1 cuts the farthest flop from
1.029 to 0.404 ns and the port registers from 0.980 to 0.362 ns, with
better setup at both stages and better hold at global route. Hold at the
fast corner after the tree stage drops from +0.057 to +0.027 ns. Variant 2
comes within 0.008 ns of the target at the tree stage, but its setup at
global route drops from +0.128 to +0.092 ns, the hook's own hold repair
ends at -0.07 ns, and it adds 683 delay cells and 303 buffers to the
baseline's tree. Variant 2 is therefore not proposed as it stands.

Open points
~~~~~~~~~~~

* The receive feeds end later than the hook measured them: in variant 1
  ``rx_first_q[0]`` reads 5.571 ns after the tree stage against the feed's
  5.269 ns, and ``rx_first_q[2]`` reads 5.958 ns at global route, which sets
  variant 1's farthest flop there. The cause was not found. The delay cells
  were legalized within 50 um of the port.
* The free-leaf step counts 0.3 ns for each delay cell and falls short by
  0.13 to 0.27 ns, so the shared-net step then puts a second buffer under
  most free leaves (1,998 flops in variant 2). Adding cells until the leaf
  meets its target would need fewer cells.
* In variant 2 the receive flops of lanes 2 and 3 stayed on the tree,
  because the later mean brought them within one step of it. They are the
  farthest flops at the fast corner (0.512 ns).
* No variant was routed or extracted. Sign-off's port skew, equivalence
  and clock gate items, the port budget report and the ECO did not run.

Variant 1 is kept on the branch ``clock-3`` (commit ``a410e86``), not on
main, because main's layouts are the ones signoff-all-5 signed off. It is
meant for the next complete run.

Extra DRC rules on the top, third try (drc-extra-3)
----------------------------------------------------

``scripts/drc_extra_rules.sh 2`` ran on signoff-all-4's top GDS, two decks at
a time, beside signoff-all-5's partition flow, partition sign-off, top flow
and ECO. The layout differs from signoff-all-5's only by the ECO's six moved
hold cells.

============================== ============ =================
Deck                           Result       Time
============================== ============ =================
Wells (``nwell``, ``nbulay``)  0 items      50 min
Front end, recommended rules   0 items      17 min
Back end, recommended rules    0 items      12 min
Maximal deck                   not finished stopped at 1 h 36 min
============================== ============ =================

The maximal deck held 11 GB eleven minutes after its start. When the top's
sign-off run of signoff-all-5 began, free memory fell from 17 GB to 3 GB in
half a minute, and the memory guard stopped the deck, as it was set to do.

Extra DRC rules on the top, fourth try (drc-extra-4)
----------------------------------------------------

``scripts/drc_extra_rules.sh 2`` ran on signoff-all-5's final top GDS, two
decks at a time, from the end of that run's project checks. Only the views
step of signoff-all-5, two runs of ``make ci`` and clock-3's tree stages ran
beside it, and free memory never fell below 14 GB.

============================== ============ =================
Deck                           Result       Time
============================== ============ =================
Wells (``nwell``, ``nbulay``)  0 items      48 min
Front end, recommended rules   0 items      16 min
Back end, recommended rules    0 items      12 min
Maximal deck                   not finished stopped at 2 h 14 min
============================== ============ =================

The maximal deck started at 16:08 and held 16 GB after two hours. It writes
no progress, and it was stopped by hand at 18:22, before the end of the
working session, with no result. The three other decks found nothing on the
final layout. The maximal deck therefore has not reported on the top; it
needs a window of more than 2 h 14 min with nothing after it.
