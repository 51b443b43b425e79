Rebuffer strings on the top's read-modify-write paths
=====================================================

The top built from the frozen RTL (run clean-1: a clean clone of
``2ca86a1``, flow of ``0495a78``, 8 threads) missed setup on the compound
bank's read-modify-write path: -0.619 ns on sign-off's extraction before the
ECO and -0.245 ns after it (the ECO's own report, new nets estimated). These
runs found the cause and removed it.

Cause
-----

A timing session on clean-1's ECO result (routed database, the flow's
extraction, propagated clocks, slow corner) read -0.374 ns on
``g_bank[1].captured[18]`` to ``g_bank[0].write_data[18]``. Of the path's
8 ns, 5 ns were a string of 50 rebuffer cells (``sg13g2_buf_8``, each
driving the next and nothing else, 0.11 ns each) between the sum's XOR and
the saturation logic::

  u_compound/u_accumulator/_8152_/X (sg13g2_xor2_1)        6.780
  rebuffer10698 ... rebuffer10566 (50 cells)               11.819
  u_compound/u_accumulator/_8304_/X (sg13g2_or2_1)         11.999
  g_bank[0].write_data[18]/D                               12.935  slack -0.374

Rebuffer cells in clean-1's layouts, counted by an odb query:

=================== ========= ============================
Database            rebuffer  of them in u_accumulator
=================== ========= ============================
3_place             107       107
4_1_cts, 4_cts      197       195
5_1_grt             277       273
=================== ========= ============================

``clock_finish.tcl`` takes the strings that placement repair leaves (64
cells) out before its repair, but that repair put them back: its log shows
the buffer move inserting ten buffers at a time over 30-iteration spans in
which the worst slack stood still (+0.057 ns against the 0.2 ns margin), and
the stage ended at -0.85 ns. Global routing's repair added 80 more.

Fix in the flow
---------------

``SETUP_MOVE_SEQUENCE = sizeup,swap,clone,split`` in the top's settings
(commit ``7b8cbd5``), which the repairs after the tree and at global routing
use. Run cts-4 (placement again, then clock tree and global route, 4
threads, working tree of ``7b8cbd5``):

=================== ================= ==================
Stage               clean-1           cts-4
=================== ================= ==================
Clock tree WNS      -0.85 ns          +0.16 ns
Clock tree hold     +0.11 ns          +0.11 ns
Rebuffer cells      197               43
Global route repair -1.197 to         -0.507 to
                    -0.001 ns         +0.125 ns
Global route        no overflow       no overflow
=================== ================= ==================

Fix in the ECO
--------------

``flow/eco/timing.tcl`` now takes out any rebuffer cell that drives one
other rebuffer cell and nothing else before it repairs. The global router
can't follow a routed net that loses a buffer (GRT-0703 on the first try),
so the strings' nets lose their wires and the cells go before the
incremental global route starts; the merged nets are routed again with the
repair's. Run eco-3, on clean-1's routed layout and sign-off's extraction of
it (4 threads, 19 minutes):

* 139 rebuffer cells taken out: worst setup -0.619 to -0.130 ns before any
  sizing (merged nets by wire load estimate);
* 11 cells sized up and 7 hold buffers: +0.056 ns setup and +0.058 ns hold
  in the ECO's report;
* 99 nets rerouted to 0 routing violations;
* the timing session above on its result (flow extraction) read no setup
  violation in any path group.

Eco-3 had no sign-off run: the full run of ``make signoff`` at ``7b8cbd5``
builds the top with the flow fix and takes it through the ECO and
sign-off instead.
