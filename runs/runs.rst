Runs
====

One row for each run that decided something. Slacks are at the slow corner
in the functional mode unless a column says otherwise. A run's record, where
it has one, is the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - ``a0a83a6``
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 20,970 and 28,292 cells
     - ``first_synthesis.rst``
   * - place-1
     - ``a0a83a6``
     - channel_group
     - detailed placement
     - -0.22
     - -1.00
     - -0.72 (ideal clock)
     - not routed
     - not routed
     - 52.4%, 1280 x 1402 um
     - ``first_synthesis.rst``
   * - place-1
     - ``a0a83a6``
     - machias_bf
     - detailed placement
     - -0.06 (estimate, placed partition views)
     - -0.28
     - -0.68 (ideal clock)
     - not routed
     - not routed
     - 50.0%, 5685 x 2843 um
     - ``first_synthesis.rst``
   * - grt-1
     - working tree after ``dc736a4``
     - channel_group
     - global route (failed)
     - -0.04 (placed)
     - -0.11
     -
     - 1,007
     -
     - 298,298 um2 synthesized
     - ``channel_group_global_route.rst``
   * - route-1
     - working tree after ``dc736a4``
     - channel_group
     - GDS
     - +0.387 (flow report)
     - 0
     - -0.066 (TNS -2.17)
     - 0
     - router 0
     - 1,048,140 um2 placed
     - ``channel_group_route.rst``
   * - route-2
     - working tree after ``dc736a4``
     - channel_group
     - GDS and full sign-off
     - +0.347
     - 0
     - +0.013 (fast)
     - 0
     - router 0; kit deck 1,290 M2.b and 258 NW.b1 where M1 and M2 abut
     - 467,696 um2 cells, 62.0%
     - ``channel_group_route.rst``
   * - place-2
     - working tree after ``dc736a4``
     - machias_bf
     - detailed placement
     - -0.09
     - -0.28
     - ideal clock
     - not routed
     - not routed
     - 48.8%, 5685 x 2843 um
     - ``machias_bf_clock_tree.rst``
   * - cts-3
     - working tree after ``dc736a4``
     - machias_bf
     - clock tree
     - +0.07 (estimate)
     - 0
     - -0.74 (memory inputs)
     -
     -
     -
     - ``machias_bf_clock_tree.rst``
   * - route-1
     - working tree after ``dc736a4``
     - machias_bf
     - GDS, sign-off without function and decks
     - -0.199 (estimate)
     - -4.03
     - -0.493 slow, -0.250 fast
     - 0
     - router 0, KLayout not run
     - 684,690 um2 cells, 50%
     - ``machias_bf_route.rst``
   * - route-3
     - ``d141be2``
     - channel_group
     - GDS and full sign-off, SIGNOFF PASS
     - +0.221
     - 0
     - +0.005 (fast)
     - 0
     - 0 (router and kit deck)
     - 466,615 um2 cells, 61.9%
     - ``channel_group_signoff.rst``
   * - signoff-1
     - ``d141be2``
     - machias_bf
     - sign-off without function and decks, on the route-1 top
     - -0.199 (estimate)
     - -4.03
     - -0.493
     - 0
     - not run
     - 684,690 um2 cells, 50.2%
     - ``machias_bf_route.rst``
   * - route-2
     - ``de23181``
     - machias_bf
     - GDS on the routed partition views; sign-off stopped in its decks
     - -0.209 (sign-off extraction)
     - see record
     - -0.048 (fast)
     - 0
     - router 0
     - 50% starting utilization, 5,624.64 x 2,812.32 um
     - ``machias_bf_route2.rst``
   * - eco-1
     - ``2ca86a1`` on route-2
     - machias_bf
     - timing ECO to GDS
     - +0.059 (ECO report, new nets estimated)
     - 0
     - +0.051
     - 0
     - router 0
     - 12 cells sized, 15 hold buffers
     - ``machias_bf_route2.rst``
   * - flat-1
     - ``6406969`` on eco-1 and route-3
     - both, flat
     - flat timing, each level's extraction
     - -0.014
     - -0.015
     - +0.005 (fast)
     -
     -
     -
     - ``machias_bf_route2.rst``
   * - clean-1
     - clean clone of ``2ca86a1`` (flow of ``0495a78``)
     - machias_bf
     - GDS from the frozen RTL, then its ECO (eco-2)
     - -0.619 before the ECO (sign-off extraction), -0.245 after (ECO
       report)
     - -2.806, -0.653
     - +0.009, +0.058
     - 0
     - router 0
     -
     - ``machias_bf_strings.rst``
   * - cts-4
     - working tree of ``7b8cbd5``
     - machias_bf
     - global route, setup repair without its buffer move
     - +0.16 at the tree, +0.125 after global route repair (estimates)
     - 0
     - +0.11
     - 0
     - not routed
     - 43 rebuffer cells (197 in clean-1)
     - ``machias_bf_strings.rst``
   * - eco-3
     - working tree of ``7b8cbd5`` on clean-1
     - machias_bf
     - timing ECO with rebuffer strings taken out, to GDS
     - +0.056 (ECO report)
     - 0
     - +0.058
     - 0
     - router 0
     - 139 rebuffer cells out, 11 sized, 7 hold buffers
     - ``machias_bf_strings.rst``
   * - signoff-all-1
     - clean clone of ``7b8cbd5`` (top sign-off settings of ``6d00ad4``)
     - channel_group
     - ``make signoff``: GDS and full sign-off, SIGNOFF PASS
     - +0.221
     - 0
     - +0.005 (fast)
     - 0
     - 0
     - 466,615 um2 cells, 61.9%
     - ``signoff_all_1.rst``
   * - signoff-all-1
     - clean clone of ``7b8cbd5`` (top sign-off settings of ``6d00ad4``)
     - machias_bf
     - ``make signoff``: GDS, ECO and full sign-off, SIGNOFF FAIL (setup,
       port skew, stale pending rows)
     - -0.013
     - -0.013
     - +0.061 (fast)
     - 0
     - 0 (router and main rules)
     - 744,000 um2 cells, 51.7%
     - ``signoff_all_1.rst``
   * - signoff-all-1
     - clean clone of ``7b8cbd5``
     - both, flat
     - flat timing on the run's layouts and extractions
     - -0.117
     - -0.258
     - +0.005 (fast)
     -
     -
     -
     - ``signoff_all_1.rst``
   * - eco-4
     - working tree of ``ce5083f`` on signoff-all-1's top
     - machias_bf
     - second ECO round to GDS, partial sign-off (slack, clocks,
       electrical)
     - +0.076 (sign-off extraction)
     - 0
     - +0.061 (fast)
     - 0
     - router 0
     - 4 cells sized
     - ``signoff_all_1.rst``
   * - eco-5
     - ``2cc8443`` on signoff-all-1's top
     - machias_bf
     - timing ECO with port register delays, to GDS, no sign-off
     - +0.020 (ECO report)
     - 0
     - +0.061
     - 0
     - router 0
     - 8 port registers delayed by 16 cells
     - ``closure_1.rst``
   * - clock-1
     - clock hook of a working tree of ``7df305a`` on signoff-all-1's
       placement
     - machias_bf
     - global route, tree from the data flow (not adopted)
     - +0.189 (grt repair, estimate)
     - 0
     - +0.036 (fast, estimate)
     - 0
     - not routed
     - 0 delay cells in the tree (422 before); port skew 0.80 ns estimated
     - ``closure_1.rst``
   * - m5-grid-1
     - working tree of ``7df305a`` with the grid of ``589b196``
     - channel_group
     - GDS, sign-off grid, routing, power and IR only
     - +0.233 (flow report)
     - 0
     - +0.018 (flow report)
     - 0
     - router 0, maximal deck unfinished
     - IR 0.08% VDD, 0.09% VSS
     - ``closure_1.rst``
   * - flat-2
     - ``16b3407`` on signoff-all-1
     - both, flat
     - flat timing with the top's port references
     - -0.013
     - -0.013
     - +0.005 (fast)
     -
     -
     -
     - ``flat_ports_warnings.rst``
   * - signoff-all-2
     - working checkout of ``f85b220``, stages from ``6405785``
     - channel_group
     - GDS and full sign-off, SIGNOFF PASS
     - +0.221
     - 0
     - +0.005 (fast)
     - 0
     - 0
     - 466,615 um2 cells, 61.9%
     - ``closure_1.rst``
   * - signoff-all-2
     - working checkout of ``f85b220``, stages from ``6405785``
     - machias_bf
     - GDS, ECO and full sign-off, SIGNOFF FAIL (port skew 0.530 ns, a stale
       pending row)
     - +0.145
     - 0
     - +0.056 (fast)
     - 0
     - 0 (router and main rules)
     - 743,948 um2 cells, 51.7%
     - ``closure_1.rst``
   * - signoff-all-2
     - working checkout of ``f85b220``, flat script of ``16b3407``
     - both, flat
     - flat timing on the run's layouts and extractions
     - +0.145
     - 0
     - +0.005 (fast)
     -
     -
     -
     - ``closure_1.rst``
   * - eco-6
     - ``f9405c0`` on signoff-all-2's top
     - machias_bf
     - timing ECO to GDS, partial sign-off (parasitics, slack, clocks,
       electrical)
     - +0.145
     - 0
     - +0.056 (fast)
     - 0
     - router 0
     - 9 port registers delayed by 18 cells; port skew 0.444 ns
     - ``closure_1.rst``
   * - bench-1
     - ``1cb76cd``
     - channel_group
     - function checks on the partition's own testbench, gate-level
       simulation on signoff-all-2's netlists
     -
     -
     -
     -
     -
     - mutants 30 of 30, 20 of 20
     - ``closure_2.rst``
   * - budget-1
     - ``37f341e`` on signoff-all-2's layouts
     - both, flat
     - boundary paths of the failing port budget groups
     -
     -
     -
     -
     -
     - receive -1.492 / -0.167 ns, shift -1.331 / -1.892 ns
     - ``closure_2.rst``
   * - drc-extra-1
     - ``37f341e`` on eco-6's GDS
     - machias_bf
     - extra DRC rules, stopped after 28 minutes at 24 GB
     -
     -
     -
     -
     - not finished
     -
     - ``closure_2.rst``
   * - eco-7
     - ``0832bfa`` on signoff-all-2's top (two tries)
     - machias_bf
     - timing ECO to GDS, partial sign-off, port budget report
     - +0.145
     - 0
     - +0.056 (fast)
     - 0
     - router 0
     - 31 stem hold cells removed; receive late -0.787 ns
     - ``closure_2.rst``
   * - budget-2
     - ``0832bfa``
     - channel_group
     - global routing
     - -0.016
     -
     -
     - 0
     -
     - 491 hold cells, against 332
     - ``closure_2.rst``
   * - signoff-all-3
     - clean clone of ``37f341e``, top sign-off at ``1cb76cd``
     - both, flat
     - ``make signoff``: every stage from synthesis, the ECO, both sign-off
       runs and the project's checks
     - partition +0.119, top +0.069, flat +0.069
     - 0
     - partition +0.031, top +0.057, flat +0.034 (fast)
     - 0
     - 0 (router and main rules)
     - 745,022 um2 cells, 51.7%; top FAIL on clock slew 155.19 ps
     - ``closure_2.rst``
   * - release-1.0
     - ``1cb76cd`` on signoff-all-3's layouts
     - both
     - ``signoff run --release`` at each level
     - as signoff-all-3
     - 0
     - as signoff-all-3
     -
     -
     - partition SIGNOFF PASS, top SIGNOFF FAIL on clock slew (30 passed)
     - ``closure_2.rst``
   * - eco-8
     - ``0b028d3`` on signoff-all-3's top
     - machias_bf
     - timing ECO to GDS, partial sign-off (parasitics, clocks)
     -
     -
     -
     -
     -
     - clock slew 132.3 ps, clk_fabric port skew 0.344 ns
     - ``closure_2.rst``
   * - clock-2
     - clock hook of a working tree of ``9b1a2ea`` on signoff-all-3's
       placement
     - machias_bf
     - global route, clock gates cloned to eight flops (not adopted)
     - +0.182 (grt repair, estimate)
     - 0
     - +0.110 (fast, estimate)
     - 0
     - not routed
     - 84 gates to 380; farthest flop 1.012 ns from the mean (0.892 before)
     - ``closure_3.rst``
   * - drc-extra-2
     - ``1cb76cd`` on signoff-all-3's top GDS
     - machias_bf
     - extra DRC rules, two decks at a time; maximal deck stopped after
       1 h 45 min at 16 GB
     -
     -
     -
     -
     - wells, front end and back end 0; maximal not finished
     -
     - ``closure_3.rst``
   * - signoff-all-4
     - clean clone of ``9b1a2ea``, top sign-off repeated at ``26b8cfb``
     - both, flat
     - ``make signoff``: every stage from synthesis, the ECO, both sign-off
       runs and the project's checks
     - partition +0.264, top +0.073, flat +0.073
     - 0
     - partition +0.010, top +0.024, flat +0.018 (fast)
     - 0
     - 0 (router and main rules)
     - 741,937 um2 cells, 51.7%; both SIGNOFF PASS; port budgets FAIL
       (receive -0.279 ns)
     - ``closure_3.rst``
   * - eco-9
     - ECO of ``d360e19`` (one comment aside) on signoff-all-4's top
     - machias_bf
     - timing ECO to GDS, partial sign-off (parasitics, electrical, slack,
       clocks), flat timing and the port budget report
     - +0.073
     - 0
     - +0.024 (fast)
     -
     - 0 (router)
     - 6 stem hold cells moved; receive budget +0.336 ns, port budget
       report PASS
     - ``closure_3.rst``
   * - drc-extra-3
     - ``26b8cfb`` on signoff-all-4's top GDS
     - machias_bf
     - extra DRC rules, two decks at a time, beside signoff-all-5; maximal
       deck stopped after 1 h 36 min by the memory guard
     -
     -
     -
     -
     - wells, front end and back end 0; maximal not finished
     -
     - ``closure_4.rst``
   * - signoff-all-5
     - clean clone of ``ecb79de``
     - both, flat
     - ``make signoff``: every stage from synthesis, the ECO, both sign-off
       runs, the project's checks and the views
     - partition +0.264, top +0.073, flat +0.073
     - 0
     - partition +0.010, top +0.024, flat +0.018 (fast)
     - 0
     - 0 (router and main rules)
     - 741,805 um2 cells (sign-off); both SIGNOFF PASS; every project
       check PASS, receive budget +0.336 ns
     - ``closure_4.rst``
   * - skew-5
     - ``ecb79de``, signoff-all-5's tree stage
     - machias_bf
     - clock measurement session on ``4_cts.odb``, placement parasitics,
       slow corner
     - +0.100 (estimate)
     - 0
     - +0.234 (slow, estimate)
     -
     -
     - top registers 1.029 ns from their mean, 915 of 4,995 over 0.30 ns
     - ``closure_4.rst``
   * - clock-3
     - ``a0f17ab`` with variant 1 (branch ``clock-3``) and variant 2
     - machias_bf
     - ``cts`` and ``grt`` on signoff-all-5's placement, 4 threads
     - v1 +0.184, v2 +0.092 (global route, estimates)
     - 0
     - v1 +0.120, v2 +0.104 (fast, global route, estimates)
     - 0
     - not routed
     - top registers 0.404 and 0.308 ns from their mean at the tree stage,
       0.505 and 0.364 ns at global route; target not met
     - ``closure_4.rst``
   * - drc-extra-4
     - ``ecb79de``, signoff-all-5's top GDS
     - machias_bf
     - extra DRC rules, two decks at a time, after signoff-all-5; maximal
       deck stopped by hand after 2 h 14 min
     -
     -
     -
     -
     - wells, front end and back end 0; maximal not finished
     -
     - ``closure_4.rst``
   * - rebuild-1.1
     - ``8d7d17c``, clean clone
     - both
     - ``make eco-machias_bf``; power check alone at each level
     -
     -
     -
     -
     -
     - power: partition 24.917 mW (clock 10.230), top's own 34.259 mW (clock 18.383)
     - ``closure_5.rst``
   * - cgcts-1 to cgcts-7
     - working trees on rebuild-1.1's placement
     - channel_group
     - clock tree stage; cgcts-3 to GDS and timing checks
     - -0.05 to +0.08 (tree stage)
     -
     - +0.13 to +0.27 (tree stage); cgcts-3 -0.085 at sign-off (fast)
     -
     -
     - clock power 16.9 to 6.5 mW (estimate); cgcts-3 fanout 16 on 10 gated roots
     - ``closure_5.rst``
   * - trunk-1 to trunk-4
     - working trees on rebuild-1.1's placement
     - machias_bf
     - clock tree stage and global route
     - +0.17 (trunk-4, global route)
     -
     - +0.12 (trunk-4, global route)
     - 0
     -
     - partition pins 1.21 ns, top register mean 3.37 ns (trunk-4, estimates)
     - ``closure_5.rst``
   * - regfile-1
     - ``27d028e``
     - machias_bf
     - unit synthesis, unit testbench, locked function checks
     -
     -
     -
     -
     -
     - register file 9,574 to 5,131 cells; top 25,062 standard cells
     - ``closure_5.rst``
   * - signoff-all-6a
     - clean clone of ``47113a1``
     - both
     - ``make signoff``, stopped by hand after the partition's flow
     -
     -
     -
     -
     -
     - u_mem0 fast lead 0.385 ns at the tree stage
     - ``closure_5.rst``
   * - trunk-5 to trunk-7
     - working trees on rebuild-1.1's placement
     - machias_bf
     - clock tree stage and global route (trunk-5, trunk-6); tree stage (trunk-7)
     - +0.17 (trunk-5, global route)
     -
     - +0.12 (trunk-5, global route)
     - 0
     -
     - late leaves fed from the trunk; farthest flop 0.38 ns from the mean at global route (estimate)
     - ``closure_5.rst``
   * - cgcts-8
     - working tree on rebuild-1.1's placement
     - channel_group
     - GDS and views; sign-off timing, clock and power checks alone
     - +0.491
     -
     - +0.032 (fast)
     -
     -
     - clock network 6.571 mW, total 21.213 mW
     - ``closure_5.rst``
   * - signoff-all-6
     - clean clone of ``faf334c``
     - both
     - ``make signoff``; the top's sign-off run had not ended when recorded
     - partition +0.373, top +0.361
     -
     - partition -0.060 (fast, FAIL), top +0.031 (typical)
     - 0
     - top LVS: 6 opens on trunk nets
     - partition 441,191 um2 cells, 21.196 mW
     - ``closure_5.rst``
   * - signoff-7
     - ``3c1b17e``
     - both
     - every step of ``make signoff``, one at a time in one checkout
     - partition +0.491, top +0.343, flat +0.360
     - 0
     - partition +0.032, top +0.061, flat +0.032 (fast)
     - 0
     - 0; SIGNOFF PASS at both levels; port budgets FAIL (receive -1.214 ns)
     - partition 441,699 um2 cells, 21.213 mW; top 102.9 mW
     - ``closure_6.rst``
