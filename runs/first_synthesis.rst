First synthesis and the delay generator count
=============================================

Both levels were synthesized at full size with the project's flow (ORFS,
hierarchical synthesis, ABC area script, slow-corner Liberty) from commit
``a0a83a6``. The counts come from ``make cells-LEVEL``, which reads the
synthesized database.

==================================== ============== ============== ==========
Figure                               channel_group  channel_group  machias_bf
                                     16 generators  8 generators
==================================== ============== ============== ==========
Standard cells                       20,970         17,702         28,292
Logic cells, no buffers or inverters 14,212         10,624         18,833
Buffers and inverters                3,076          3,404          4,275
Flops                                3,606          3,606          5,087
Clock gates                          70             62             84
Standard-cell area (um2)             328,296        296,771        463,122
==================================== ============== ============== ==========

The specification plans 17,000 cells per partition. Eight delay generators,
each serving two channels in turn, bring the partition to 17,702 cells,
against 20,970 with sixteen, so ``DELAY_GENERATORS`` is set to 8. The
recurrence registers stay per channel, so only the adders are shared and the
flop count does not change. The unit bench of the partition gave identical
partial sums with both settings, and the top-level testbench passes all 12
runs with 8.

The top's own 28,292 cells lie above its planned 14,000 (the locked limit
allows 42,000 in the synthesized netlist). The compounding datapath takes
about 11,800 of them and the register file with its 16-entry angle table
about 4,100.

The 8-generator count was taken from a scratch copy of the RTL with only the
parameter changed, under ``build/``.
