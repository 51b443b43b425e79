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
