Flat timing: port references and warnings (flat-2)
==================================================

This record is of run flat-2: the flat timing script of commit ``16b3407``
on the layouts and extractions of signoff-all-1. Flat timing links the
routed partition netlist into the top netlist four times, reads each level's
extraction from the sign-off run and times every mode at the slow and fast
corners. On signoff-all-1 it read a setup miss that the top's own sign-off
does not show, and each session printed about 2,500 warnings of a net
``NULL``.

Setup miss on the frame output counter
--------------------------------------

The flat run reported this at the slow corner in func and mbist::

   RESULT func slow_1p08V_125C setup_wns -0.117 setup_tns -0.258 hold_wns 0.141 hold_tns 0.000

The worst endpoints were ``u_compound/u_frame_output/beat_count[9,4,6]``,
reached from the input port ``frame_ready``. The top's sign-off times the
same endpoint at +0.085 ns. Both runs read the same top netlist (the export
of ``eco/6_final.odb``), the same SPEF (``slow_1p08V_125C``, max RC), the same
Liberty views, the same SDC with its 5% derates, 250 ps setup uncertainty and
case analysis, and both re-read the top's SPEF after the SDC. The path was
compared arc by arc in both sessions. Every data arc and the whole capture
clock path were equal to the picosecond. Only the start of the input delay
differed::

   flat:     5.1560 ^ u_group0/gen_generator[6].u_generator/gen_channel[0].first_q[13]$_DFF_PN0_/CLK
             3.7500    8.9060 ^ input external delay
   sign-off: 4.9540 ^ u_compound/u_line_buffer/g_entry[40].stored[13]$_DFF_PN0_/CLK
             3.7500    8.7040 ^ input external delay

The SDC places every port budget at the mean clock arrival of the registers
(``at_mean_arrival`` of the sign-off SDC helper). In the top's sign-off the
partitions and the memories are macros, which the helper leaves out, so the
mean is taken over the top's own registers (4.718 ns at the slow corner). In
the flat session the partitions' flops are leaf cells behind the
longer partition tree, and the helper cannot recognize memories without an
OpenROAD database. The mean rose to 4.916 ns, the reference moved into
``u_group0``, and every core-clock port budget moved 0.202 ns later. The
top's budgets are defined against the top's registers, and the outside
senders do not change when the chip is timed flat, so sign-off is right.

The flat session now hides the partitions' registers and the memories from
the helper's register search alone (``all_registers`` called from the
``::clock_arrival`` namespace). It fails when the helper measured the port
budgets without that filter or chose a reference inside a partition, and it
prints the reference and the mean of each clock. It also sets
``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` as sign-off does and
unsets ``FLOW_SCAN_FREE``, so that the func SDC keeps its case analysis. The
references now equal those in sign-off's ``effective.sdc`` in all six sessions.

Warnings of a net NULL
----------------------

Each session printed 1,247 pairs of these lines between reading the SPEF and
reading the SDC::

   Warning 101: flat_timing.tcl line 1, object 'NULL' not found.
   Warning 361: flat_timing.tcl line 1, net 'NULL' not found.

They came from the script's own annotation check, not from the link or from
``read_spef``. ``report_parasitic_annotation`` lists 1,275 drivers without
parasitics. 1,247 of them are the outputs of the tree's dummy loads
(``clkload*``, 203 in the top and 261 in each partition), which are left
open. For an open pin, ``get_nets -of_objects`` returns the null object, and
the following ``get_pins`` and ``get_ports -of_objects`` warned about it once
each. The other 28 are unused top inputs (``ahb_haddr[31:12]``, ``ahb_hburst``,
``ahb_hprot`` and ``ahb_htrans[0]``).
The check now reads the pin's net directly, counts open outputs apart, and
fails when the counts do not add up.

The shell script now fails on any warning or error in a session log, and in
an export log when a level is given as a database, other than those it
expects. The list holds one entry:

* ``Warning 1010: No common period was found between clocks clk_core and
  clk_fabric`` (14 in func and mbist), because the two clocks are
  asynchronous and every path between them is bounded by ``set_max_delay
  -ignore_clock_latency``.

The export of the partition database drew ``[WARNING ORD-2056]`` for the seed
memory and ``channel_group`` views, which that database has no master for.
Each level now reads only the views of its own cells.

Results
-------

Every figure is from signoff-all-1's layouts and extractions
(``build/signoff/*/layout/final.v``, ``build/signoff/*/parasitics``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS / TNS before (ns)
     - Setup WNS / TNS after (ns)
     - Hold WNS before (ns)
     - Hold WNS after (ns)
   * - func
     - slow
     - -0.117 / -0.258
     - -0.013 / -0.013
     - 0.141
     - 0.140
   * - mbist
     - slow
     - -0.117 / -0.258
     - -0.013 / -0.013
     - 0.141
     - 0.140
   * - shift
     - slow
     - 24.487 / 0
     - 24.487 / 0
     - 0.141
     - 0.140
   * - func
     - fast
     - 2.621 / 0
     - 2.705 / 0
     - 0.005
     - 0.005
   * - mbist
     - fast
     - 2.621 / 0
     - 2.705 / 0
     - 0.005
     - 0.005
   * - shift
     - fast
     - 27.825 / 0
     - 27.825 / 0
     - 0.005
     - 0.005

Hold TNS is 0 in every session. The warnings per session fell from about
2,500 to the 14 expected ones (none in shift).

The remaining setup miss is real and is the one that the top's sign-off
reports: ``u_compound/u_accumulator/g_bank[1].captured[48]`` to
``g_bank[1].write_data[60]``, -0.013 ns at the slow corner in func and mbist.
The worst hold (+0.005 ns at the fast corner) is inside the partitions on
``gen_capture[1].captured[63]/SCD``, as in the partition's own sign-off
(+0.005 ns). The earlier reference lowers hold across the receive ports, and
the worst hold across a partition edge is now ``rx1_data[56]`` into
``u_group1/u_capture``, +0.140 ns at the slow corner and +0.021 ns at the
fast corner (+0.304 and +0.065 ns before).

Checks on bad inputs
--------------------

The run was checked with these cases under ``tests/cases/``. Each passed by
failing the flat run as expected:

* ``flat_unexpected_warning`` adds a net (``stale_net``) that the partition
  netlist does not hold to its SPEF. The run fails on four ``Warning 1650
  ... net stale_net not found`` lines while every net stays annotated. The
  script before this change passed over them.
* ``flat_port_reference`` moves the helper's register search out of its
  namespace. The run fails on both new reference checks and reads -0.117 ns
  again from ``u_group0``.
* ``flat_missing_instance``, ``flat_missing_spef`` and ``flat_negative_slack``
  still fail as before.

Not checked
-----------

The typical corner was not run, as before. No case exercises the export
path with ``--estimate``. ``tests/ci.sh`` runs none of the flat cases,
because they need routed netlists and SPEF. The partitions' own port budgets
are not applied in the flat run (their ports are internal there), so it
checks the real cross-edge paths rather than the partition's budgets.
