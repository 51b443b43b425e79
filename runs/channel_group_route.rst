Partition routed: memory hold and slews
=======================================

The first complete run of the partition (8 delay generators, memories on
their own clock chains tuned against the mean clock of their flops) routed
with no violation left after antenna repair, and its final report read:

.. code-block:: text

   finish__timing__setup__ws 0.387041
   finish__timing__hold__ws -0.0663498
   finish__timing__hold__tns -2.16558
   finish__timing__drv__max_slew 111
   finish__timing__drv__max_slew_limit -0.559876

Every hold miss was at a memory input at the slow corner, for example:

.. code-block:: text

   1.779   clock network delay (propagated)
   2.079 ^ u_capture/first_data[46]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   2.079 ^ u_mem0/u_macro/A_DIN[46] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   1.126   clock network delay (propagated)
   0.970   library hold time
  -0.066   slack (VIOLATED)

The chains had put each memory 0.94 to 1.04 ns ahead of the mean clock of its
flops, but the register tree spreads its sinks by about 0.65 ns at the slow
corner, and the earliest write data flop of ``u_mem0`` was clocked 0.23 ns
before the mean. Routing also added 0.06 ns to the chain. The chains are now
tuned against the earliest flop that drives the memory's inputs, with a lead
of 1.0 to 1.2 ns, and the register tree's root is delayed if a chain cannot
be made early enough.

The slew misses were of two kinds. Capture nets that the antenna repair at
global route loaded with diodes after the last slew repair reached up to
1.56 ns against the SDC's 1.0 ns, so slews are now repaired with a 50% margin
(``SLEW_MARGIN``) and capacitance with 20%. Three tie cells of ``u_mem1``'s
``A_BIST_BM`` pins had been placed in channel B, across the memories from
their pins, and broke the memory's own 0.38 ns limit (0.61 ns), so those tie
cells now join the memory band like the other tie cells.

The partial sign-off run on this database passed lock, design, size,
structure, equiv, placement, antenna, crossings, grid and bench before it was
stopped for the next run.

The next run took one buffer of delay at the register tree's root and two to
three pads on the chains of M2 and M3. Its final report and sign-off's own
run, with parasitics extracted at each corner:

=================================== ============== ==============
Figure                              Before         After
=================================== ============== ==============
Setup WNS, flow report              +0.387 ns      +0.228 ns
Hold WNS, flow report               -0.066 ns      -0.001 ns
Hold TNS, flow report               -2.17 ns       0.00 ns
Slew violations, flow report        111            0
Setup WNS, sign-off, func slow      not run        +0.347 ns
Hold WNS, sign-off, every mode      not run        +0.013 ns (fast)
Memory input hold, sign-off slow    -0.066 ns      +0.117 ns
Memory input hold, sign-off fast    not run        +0.067 ns
Memory clock lead, slow (earliest)  0.65 ns        0.96 to 1.16 ns
Router violations                   0              0
=================================== ============== ==============

The flow's own report times both corners with one set of parasitics, so its
last hold figure (-0.001 ns) differs from sign-off's, which passed every
hold check.

Sign-off's drc passed (3 of 3 items), since it reads the kit's memories as
black boxes and leaves out what lies inside them. The deck's own reports in
its folder still hold two rules broken at the shared edge of M1 and M2,
which the memory placement had abutted:

.. code-block:: text

   'M2.b'   1290 markers, edge pairs at y = 681.275 and 681.325 um
   'NW.b1'   258 markers, x = 787.26 to 788.92 um, y = 535.4 to 827.2 um

The two macros' own Metal2 and n-well shapes come within 0.05 um of each
other across that edge. The memory placement now leaves one row (3.78 um)
between M1 and M2, which was checked at the floorplan only (M1 at 486.18 um,
M2 at 681.30 um). The partition has not been routed and checked again with
the gap, and its figures are not yet recorded in ``runs/signoff.csv``.

Sign-off also failed gatesim on all 24 runs, which stands in the pending
list: from random starts every run stops on the top RTL's motion estimator
assertion at 4,000 ns, and the MBIST fault run on ``u_group2.u_mem1`` finds
no memory of that path in the flattened partition netlist, so no fault is
planted.
