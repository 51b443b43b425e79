Top clock tree
==============

These runs took the placed top through the clock tree, on the partition's
placed views (``build/flow/channel_group/abstract``), so every figure here is
an estimate with placement parasitics. The flow ran on 4 threads.

Stock tree
----------

The first tree had the macros' clock pins on it and buffers every 100 um
(``CTS_BUF_DISTANCE = 100``). The hook's own lines at the slow corner showed
a tree a whole period deep::

  u_compound/u_accumulator/u_bank0/u_macro  flops 148 at 8.265 ns
  u_group0   clock pin 5.772 ns, 2 top flops on its ports at 9.274 ns

A trace from the latest flop back to the port found 29 buffers in series,
0.17 ns each, and the tree builder had added about 30 delay buffers at the
root to balance its macro tree (the partitions and the 84 clock gates)
against the register tree. The flops behind the clock gates arrived 0.6 to
1.1 ns after the free ones. Repair then started at -14.15 ns on
``ahb_hreadyout``, a path from ``test_mode`` through the fabric reset bypass,
which the flow's free ``test_mode`` timed against one core period.

Fixes
-----

* Buffers 300 um apart, leaves of 8 sinks, ``-no_insertion_delay``, and the
  partitions and memories off the tree (``clock_prepare.tcl``).
* Delay cells ahead of the free leaves, so that their flops meet the gated
  ones (``clock_finish.tcl``).
* A chain from the port to each partition's clock pin, with the register
  tree delayed at its root until every partition can lead the top's flops by
  its view's insertion delay (1.66 ns).
* A chain to each memory, leading its flops.
* In the flow's SDC only, ``test_mode`` and ``scan_en`` bounded by one shift
  period.
* ``clk_core`` moved next to bank 0, near the centre of the north edge.

The second run stopped in the hook (``can't read "::port_y"``), because the
flow sources hooks inside a procedure, and the chains' settings were made
global.

Memory lead
-----------

The third run led each memory by 1.0 ns against the mean of all its flops.
After repair the slow corner still missed hold on the bank's address::

  u_compound/u_accumulator/port_address[11]$_DFF_PN0_/CLK   4.508 (early)
  u_compound/u_accumulator/u_bank0/u_macro/A_CLK            4.806 (late)
  library hold time                                          0.727
  slack (VIOLATED)                                          -0.735

The address flops hang on free leaves and arrive before the gated write data
and capture flops that set the mean, and the chain shares no clock path with
the tree, so the 5% derates take about 0.47 ns. The lead now counts from the
earliest flop on the memory's inputs and is 1.3 ns. The fourth run gave:

========================== =============== =============== ==============
Figure, slow corner        Stock tree      Third run       Fourth run
========================== =============== =============== ==============
Core flops, mean arrival   about 8.2 ns    5.59 ns         5.59 ns
Free against gated flops   0.6 to 1.1 ns   0.07 ns         0.07 ns
Partition pins             5.7 to 6.2 ns   3.86 to 3.97    3.86 to 3.97
Bank 0 clock pin           7.29 ns         4.67 ns         3.67 ns
Setup WNS after repair     not reached     +0.07 ns        +0.07 ns
Hold WNS after repair      not reached     -0.74 ns        -0.11 ns
Hold buffers               not reached     794             786
========================== =============== =============== ==============

The remaining hold misses are three scan inputs (``SCD``) of flops in the
banks' capture and write data registers, -0.11 ns at the fast corner. Each
is fed by a flop whose output drives a memory pin, and that net takes no
buffer.
