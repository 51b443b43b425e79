Partition signed off
====================

The partition was rebuilt from synthesis with the one-row gap between
memories M1 and M2 that the kit's DRC deck asks for where their Metal2 and
n-well shapes abut, and with the RTL assertions armed on reset. The flow
(``make views-channel_group``, 6 threads) ran in a clean copy of the working
tree that became commit ``d141be2``, and sign-off ran there in full:

.. code-block:: text

   signoff run signoff/channel_group.toml -j 8 --record --out build/signoff/channel_group
   PASS  slack        63 of 63 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc
   SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

=========================================== ============== ==============
Figure                                      route-2        route-3
=========================================== ============== ==============
Setup WNS, slow corner, func and mbist      +0.347 ns      +0.221 ns
Hold WNS, fast corner, every mode           +0.013 ns      +0.005 ns
Hold WNS, slow corner                       +0.117 ns      +0.127 ns
Gate-level simulation                       0 of 24        24 of 24
Kit deck markers at the M1 and M2 abutment  1,548          none
Power on the workload                       23.95 mW       23.93 mW
Static IR drop                              0.11%          0.11%
Clock skew, mean latency                    0.35, 2.02 ns  0.34, 2.04 ns
Port skew                                                  0.19 ns
Utilization, placed                         62.0%          61.9%
Router violations                           0              0
=========================================== ============== ==============

The figures were recorded in ``runs/signoff.csv``. The gap moved M2 and M3
up by one row and took some setup margin from the read paths of the upper
memories, which stay positive. The top has not yet been built on these
views.
