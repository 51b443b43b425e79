Partition global route: capture nets across the memories
=========================================================

The first global route of the partition with 8 delay generators, on the
outline derived from 52% (1,280 x 1,364.58 um), ended with congestion on
the vertical layers:

.. code-block:: text

   Metal2          101867         53858           52.87%             0 /  1 / 318
   Metal4          250332         56580           22.60%             0 /  1 / 689
   Total           823883        230948           28.03%             0 /  2 / 1007
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell (19 nets) lay over M1 and M2, the back-to-back pair in
the middle of the memory column, where the macros block Metal2 and Metal4 and
no vertical track is left. All 19 nets were repair buffers between a register
of ``u_capture/second_data`` in channel B and its driver in channel A, for
example ``u_capture/net846`` from a buffer at (133, 446) um to a register at
(123, 1156) um. Each receive beat is written to memories in both channels,
and the placer had pulled the capture registers into the channels.

A placement region for the capture unit over the east column was tried
first. Detailed placement then failed (DPL-0036) on the receive port
buffers and other cells, because it keeps every cell that is not in a region
out of it. The fix that stayed, ``flow/common/east_cells.tcl``, moves every
capture cell that global placement left west of the memory column's edge
(551 cells) back to the east column, and detailed placement legalizes them.

=================================== ============ ============
Figure                              Before       After
=================================== ============ ============
Global route overflow (Metal2)      318          0
Global route overflow (Metal4)      689          0
Metal2 usage                        52.87%       52.34%
Setup WNS after placement (slow)    -0.04 ns     -0.04 ns
Setup WNS at global route           not reached  +0.015 ns
Hold WNS at global route            not reached  -0.006 ns
=================================== ============ ============

At global route 30 pins were over the SDC's 1.0 ns slew limit, mostly capture
nets that received antenna diodes after the last repair of slews, and
three ``A_BIST_BM`` pins of ``u_mem1``, which are tied high, were over the
memory's own 0.38 ns limit. These were left for the routed run.
