Design review
=============

The plan of MACHIAS-BF was reviewed before design work against the statement
of work by readers who had no part in it. Each finding below is a fault that
was shown with a concrete failing case. The table gives the case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Test names are runs of the top-level testbench (``+test=``)
unless a row names the channel group testbench; run names refer to the
records in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The four identical partitions all kept seed beats 0 to 31, so three
       of them formed pixels with another partition's delays.
     - serious
     - Strap input ``group_index``, compared with ``beam_seed_index[6:5]``.
     - ``workload``: every channel has its own seed, frames compared with
       the model.
   * - R2
     - The first angle of a frame correlated against the previous frame's
       compound (or X after reset), took a shift and erased pixels of its
       own segment 0.
     - serious
     - An angle is first on ``tx_first`` or when no frame is open. Its shift
       is zero, it reads no reference and writes its own eight words.
     - ``frames``: two frames with an axial offset, a frame after MBIST and
       after a core reset.
   * - R3
     - A transmit event while an angle waited for the drain rewrote the
       partition memories without an overrun.
     - serious
     - An angle is busy through the cycle in which its last partial sums
       reach the top. Events meanwhile set
       ``STATUS.overrun``.
     - ``frames``: an event while an angle waits for a stalled drain.
   * - R4
     - With the DMA stalling, the first angle of the next frame waited for
       the whole drain and missed 16,600 cycles.
     - serious
     - The first angle forms during the drain and waits only at lines that
       the drain has not yet read.
     - ``frames``: ``frame_ready`` at 1/8 duty with ``angle_cycles``
       measured, and held low for about 4,500 cycles with no word lost.
   * - R5
     - A stopped or skewed receive stream hung capture, or shifted channels
       against each other.
     - serious
     - Capture lasts a fixed 1,540 cycles. Missing samples read as zero, and
       misplaced beats or disagreeing streams set the capture error.
     - ``capture_errors``: a stream that stops, one that starts mid-pair, a
       one-cycle skew, a dropped second beat.
   * - R6
     - An AHB access in flight when the core reset asserted held
       ``ahb_hreadyout`` low for the whole reset.
     - serious
     - The slave watches a synchronized core-reset flag and ends such an
       access with ERROR.
     - ``reset_min``: core reset in every cycle of an access.
   * - R7
     - The three lag sums had 30, 31 and 31 terms, which biased every shift.
     - minor
     - All three lags over segment positions 2 to 30.
     - Model unit test of a zero-motion segment, and ``workload``.
   * - R8
     - A forwarding path across segments could never fire.
     - minor
     - No forwarding path. The order is stated, and an assertion checks that
       no bank read meets a pending write.
     - RTL assertion in the compound accumulator, active in every run.
   * - R9
     - A 64-bit seed written as two halves could be read torn.
     - minor
     - The low half is staged and the seed is written whole with the high
       half.
     - ``seed_change``: seed 5 written once with a new value while an angle
       forms; each line of the frame must match the old-seed or the new-seed
       frame, and no line may return to the old seed after the first that
       changed. A write that splits a line is not tested.
   * - R10
     - A capture write could follow the last March read at a memory within
       its guard cycle.
     - minor
     - Enables held low for two cycles at each memory around every change of
       the BIST enable, done after the pipelines empty.
     - ``mbist``: enables checked at every memory's pins, and a transmit
       event offered in every cycle until one is accepted after done.
   * - R11
     - A transmit event just after reset release reached partitions still in
       reset.
     - minor
     - Events are refused for the reset pipeline depth plus two cycles.
     - ``reset_core``: an event in each cycle after release.
   * - R12
     - An MBIST start and a transmit event could both be accepted in one
       cycle.
     - minor
     - One arbiter, transmit event first, a refused start sets a status bit.
     - ``arbiter``: an event swept over 48 cycles against a start;
       ``mbist``: a start while MBIST runs.
   * - R13
     - The SRAM input hold (0.7 to 1.05 ns at the slow corner) was not
       budgeted.
     - minor
     - The clock tree reaches each memory clock pin about 1 ns before the
       flops around it.
     - Routed hold reports at both corners and the memory-path report.
   * - R14
     - 20 um2 per cell was needed, the plan's figure was too small.
     - minor
     - Outline derived from the first synthesis's real area.
     - Synthesis records in ``runs/``.
   * - R15
     - The broadcast-to-sum latency was 13 cycles, not 14.
     - minor
     - 13 cycles exactly, equal in all four partitions.
     - RTL assertions at the partition (11 cycles port to port) and at the
       top (four ``sum_valid`` equal).
   * - R16
     - Partition pins lay over a memory whose obstruction covers Metal1 to
       Metal4.
     - minor
     - Every pin on the east column's edges.
     - Floorplan check, routed DRC of the partition.
   * - R17
     - No top grid layer crossed the top memories' Metal4 supply pins.
     - minor
     - Horizontal Metal5 straps over the top memories.
     - Top grid and IR checks.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A frame's openness during its drain was undefined, so an event
       without ``tx_first`` during the drain could read, add to and overwrite
       the draining compound, and ``tx_first`` then reported a discard that
       lost nothing.
     - serious
     - A frame closes when its ``tx_last`` event is accepted. The next
       accepted event is always a first angle, and ``tx_first`` during a
       drain does not set ``frame_discarded``.
     - ``frames`` and ``seed_change``: ``tx_first`` into a closed, draining
       frame, and an event without ``tx_first`` after a closed frame.
   * - S2
     - MBIST could start while a finished frame drained, or before the last
       compound write, and overwrite the frame.
     - serious
     - A start is accepted only with no angle busy, the compound pipeline
       empty, and no frame draining or waiting to drain.
     - ``frames``: a start during a drain is refused and the frame arrives
       intact.
   * - S3
     - An asynchronous core reset clears the seed memory's address flops
       inside its hold window, so stored seeds can change while firmware
       expects them to survive.
     - serious
     - A core reset leaves every memory's contents undefined, and firmware
       must reload every seed before the next transmit event.
     - ``reset_core`` and ``frames`` reload the seeds after each core reset.
       The memory models do not corrupt contents at reset, so the case
       itself is covered by the specification only.
   * - S4
     - A fabric reset during a register write cleared the slave's address and
       data flops while the core still sampled them, writing a wrong
       register.
     - serious
     - Address, direction and write data are held in flops without reset,
       changed only when a new request may be raised. The minimum fabric
       reset lets the core finish.
     - ``reset_min``: fabric reset in each cycle of a write; the entry
       holds its old or new value and no other entry changes.

Closure review
--------------

The first complete run of ``make signoff`` (signoff-all-1) was read class by
class against its reports, the placement of the cells on its worst paths and
its layout picture. Each finding below names the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - One read-modify-write adder served both compound banks and stood
       beside bank 0, so bank 1's carry crossed 1.1 mm of wire and back:
       setup -0.013 ns on ``g_bank[1].captured[48]`` to
       ``write_data[60]``.
     - serious
     - Each bank adds its own captured word at its own pins.
     - signoff-all-2: setup +0.145 ns at the slow corner, before and after
       the ECO; ``runs/closure_1.rst``.
   * - C2
     - Free leaves were balanced against gated ones on placement
       parasitics, and on the extraction ``u_sequencer/tx_last_q`` came
       0.703 ns ahead of the mean of the core registers.
     - serious
     - The timing ECO delays each port register that is more than 0.3 ns
       early, measured on sign-off's extraction, and counts the last flops
       of the scan chains as sign-off does.
     - signoff-all-2: 0.530 ns (1 of 115 over, a chain's last flop, which
       the ECO of that run did not count); eco-6 with the chains' last flops
       counted: 0.444 ns in a partial sign-off run.
   * - C3
     - The top's tree is 4.7 to 5.7 ns long, with 422 delay cells, and
       every branch leaves at the port, so 5% derates act on all of it.
     - serious
     - A trunk to a hub above the partition row with equal partition feeds
       removed every delay cell but left port skew at 0.80 ns, because the
       frame output's gated flops hang 1 ns late under one leaf. Cloning
       every clock gate to eight flops took those flops to 0.11 ns from the
       mean but moved the mean, and the receive registers at the south edge
       and free flops on mixed leaves still set both ends. Neither hook was
       adopted.
     - clock-1 in ``runs/closure_1.rst``, clock-2 in
       ``runs/closure_3.rst``, skew-5 in ``runs/closure_4.rst`` (1.029 ns
       on signoff-all-5's tree); clock-3 (0.404 ns at the tree stage, on
       branch ``clock-3``); open, in ``signoff/pending``.
   * - C4
     - Flat timing read -0.117 ns on ``u_frame_output/beat_count``: its port
       budgets counted from a partition register, because the mean clock
       arrival took in the partitions' registers. Its 2,500 NULL warnings
       came from its own annotation check.
     - moderate
     - Port budgets count from the top's own registers, as in the top's
       sign-off, and the run fails on any unexplained warning. Since release
       1.2 flat timing reads the top's hand-off SDCs, whose port delays
       carry the reference register's arrival as written numbers, and fails
       where that register's flat arrival is more than 0.010 ns off.
     - flat-2 and signoff-all-2 (setup +0.145 ns, hold +0.005 ns);
       ``flat_unexpected_warning``, ``flat_port_reference`` (a written
       arrival 2 ns late).
   * - C5
     - The partition's grid had Metal5 only over the memories.
     - moderate
     - Metal5 straps centred in cell rows over the logic join TopMetal1.
     - m5-grid-1: no overflow, no router violation, IR 0.08% and 0.09%.
       In every complete run since signoff-all-3; in signoff-all-5 the
       partition's IR drop was 0.09% and its sign-off DRC, extra rules and
       maximal deck included (862 rules), passed.
   * - C6
     - The planned top size of 14,000 cells was wrong by half.
     - minor
     - The specification's size plan gives 29,798 cells by unit. The angle
       table's two read multiplexers and its per-bit enables take most of
       the register file; a change that shares one multiplexer, gates the
       table words and drops an unused copy of the seed's low half would
       save about 4,500 cells, and is not applied.
     - ``doc/specification.rst`` (Size plan).
   * - C7
     - At a release the top bench alone catches 25 of 30 partition mutants.
     - moderate
     - The partition has a testbench of its own as its main bench, which
       drives its ports alone: workload, lines, ports, capture errors,
       resets and MBIST with planted faults, from cases that the model
       generates. It catches 30 of 30 and 20 of 20.
     - channel group testbench, ``runs/closure_2.rst``.
   * - C8
     - The top's DRC ran the main rules only.
     - moderate
     - ``scripts/drc_extra_rules.sh`` runs the extra rules alone, two decks
       at a time.
     - drc-extra-2 in ``runs/closure_3.rst``, drc-extra-3 and drc-extra-4
       (signoff-all-5's GDS) in ``runs/closure_4.rst``: three decks found
       nothing, the maximal deck did not finish any time; open.
   * - C9
     - The flat boundary arrivals break the partition's own port budgets:
       hold delay cells on ``rx0_first`` at the top and a 3.5 ns path from
       ``cap_error``, although the flat paths meet.
     - moderate
     - The ECO takes out hold cells on input stems that the extraction
       does not need. The receive minimum budget is -0.4 ns, so that the
       partition fixes that hold inside, and the shift budgets allow 2.0 ns
       of top wire.
     - signoff-all-4 (``runs/closure_3.rst``): the early receive and shift
       budgets pass, the late receive budget misses by 0.279 ns, from a
       stem cell that only the top's receive register needs. The ECO now
       moves such cells ahead of the top's own loads: signoff-all-5
       (``runs/closure_4.rst``), every group passes, receive +0.336 ns
       late and +0.322 ns early.
   * - C10
     - Four AHB flops behind one long ``clk_fabric`` net of a wire
       repeater read 155.19 ps of clock slew at the typical corner,
       against 150 ps (signoff-all-3).
     - moderate
     - The timing ECO gives clock sinks over 170 ps at the slow corner a
       buffer of their own.
     - signoff-all-4: 132 ps, no clock pin over.

Release 1.2 review
------------------

The changes proposed for release 1.2 were reviewed against the statement of
work and the plan. They are a top clock trunk on the upper metals with
matched partition feeds, a register file whose angle table has word clock
gates and one shared read multiplexer, and a study of the partitions' clock
power. The cases were worked from release 1.1's recorded
figures (signoff-all-5, skew-5 and clock-3 in ``runs/closure_4.rst``) and the
proposal's targets. Arrivals that the records do not give were estimated with
a model of each buffer chain in OpenSTA, on the kit's Liberty and the flow's
layer resistance and capacitance scaled by 1.11 for the slow corner and 0.89
for the fast corner, so they are estimates and not figures of a project run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The proposal performs a host read of an angle word only in a core
       cycle in which no event can be accepted. While the sequencer is idle,
       with the partitions out of reset and MBIST idle, an event can be
       accepted in every cycle, because ``accept_event`` then waits only for
       ``tx_valid_q``. A read of ``ANGLE_T0_0`` after the table is loaded and
       before the first transmit is therefore never performed.
       ``ahb_hreadyout`` stays low without limit, the slave has no time-out,
       and only a core reset ends the access, with ERROR.
     - serious
     - Hold the read only in the cycle in which an event is accepted, the
       one cycle in which the sequencer uses the multiplexer. The next event
       can be accepted at the earliest 1,540 cycles later, so a read waits
       one core cycle (8.333 ns) at most, which adds at most one fabric
       cycle with ``ahb_hreadyout`` low. The proposal's wording must change.
     - A unit testbench of the register file: a read of every angle word
       with the sequencer idle and ``tx_valid`` low completes. It must be
       seen to hang once on a register file built to the present wording.
   * - D2
     - One multiplexer takes the event's angle (``tx_angle_q``) as its
       select in the accept cycle and the host's entry
       (``host_address[7:4]``, held in fabric flops) in every other cycle.
       Its outputs feed ``line_step``, ``pixel_step``, ``line_delay`` and
       ``pixel_delay``, so ``u_ahb.host_address`` reaches 96 sequencer flops
       whose clock gates are enabled by ``accept_event`` and ``issue``.
       Nothing there follows from ``u_regs.u_request_sync``. Sign-off's
       crossing check accepts held data only where the destination's select,
       enable or clock gate follows from a listed synchronizer, so the top
       fails it on these paths, although they never carry a host value into
       the sequencer.
     - serious
     - Copy the host's entry and term (``host_address[7:2]``) into core
       flops loaded when the synchronized request is first seen, and take
       the multiplexer's host select from that copy. ``host_address`` then
       reaches only flops whose enable follows from the synchronizer, and
       the shared multiplexer lies wholly in the core domain. The crossing's
       reason in the top's sign-off configuration names the copy.
     - Sign-off's crossing check on the synthesized top, with no path from
       ``u_ahb.host_address`` into ``u_sequencer``.
   * - D3
     - A read of ``ANGLE_TL_5`` is due in the core cycle in which an event
       for angle 2 is accepted. The sequencer must latch T0, TL and TP of
       angle 2 and the host must get TL of angle 5. If the read data is
       still captured in that cycle, as ``read_access`` does today, the host
       gets TL of angle 2. If the host's select wins instead, angle 2 forms
       with the terms of angle 5. A read of ``ANGLE_TL_2`` in the accept
       cycle of angle 2 needs the same entry and is right either way. The
       interface document states no outcome for these cases, because
       release 1.1 reads the table through two multiplexers.
     - serious
     - The hold of D1 delays the read's data capture and its acknowledge
       together, so ``host_read_data`` is loaded on the same core edge that
       raises ``host_acknowledge``. The data is then still before the
       acknowledge reaches the fabric through its two synchronizer flops,
       and it stays still until the next request, as the crossing's reason
       states today. The interface states the order: the sequencer wins, the
       read returns the addressed word one core cycle later, and you see at
       most one more fabric cycle of wait.
     - The unit testbench of the register file: a read request swept from
       three cycles before to three after an accept, for another entry and
       for the same entry, each term, checking the terms latched by the
       sequencer and the read data. It must be seen to fail once with the
       read captured in the accept cycle.
   * - D4
     - A host write of ``ANGLE_TP_3`` is performed in the core cycle in
       which an event for angle 3 is accepted. The interface document gives
       firmware a rule (the entry must not change while its transmit can
       arrive) but no outcome, which the statement of work asks for where
       two requests meet on one resource. With word clock gates the outcome
       rests on one clock edge, at which the gated word flops and the
       sequencer's gated step and delay registers all change. The event
       latches the old word only if hold is met between them at the fast
       corner.
     - minor
     - The interface states that the event latches the old word and that
       later events use the new one. Writes to the table never wait.
     - The unit testbench of the register file (a write of each term of the
       entry in its accept cycle), and the top's sign-off hold at the fast
       corner on the paths from the word flops to the step and delay
       registers.
   * - D5
     - Stages 800 to 1,000 um apart give the trunk about 1 ns only on the
       upper metals with the wide rule. In the chain model, six
       sg13g2_buf_16 stages 1,000 um apart on double-width Metal5 (0.34 ohm
       and 0.10 fF per um) take 1.06 ns at the slow corner and 0.48 ns at
       the fast corner, with 85 ps of slew at the slow corner and 59 ps at
       the typical one. On the flow's signal wire (2.07 ohm and 0.173 fF per
       um), which is how release 1.1's feeds were routed, each stage takes
       0.45 ns, 2.70 ns in all, with 431 ps of slew at the slow corner and
       345 ps at the typical one, over the 150 ps limit. The hook makes the
       trunk's nets after the tree builder, so the tree builder's rule
       option does not reach them, and the proposal checks no routed layer.
     - serious
     - The hook gives its trunk and tap nets the rule and the Metal5 to
       TopMetal1 range by name. A layer range for every clock net is not
       used, because it would also move the register tree's inner nets and
       the ``clk_fabric`` tree onto Metal5 and TopMetal1. The trunk is built
       to 150 ps at the slow corner.
     - The clock report, with the slew at every trunk buffer input at each
       corner and the layers and width of every routed trunk net, failing on
       a stage over 150 ps at the slow corner or a trunk segment below
       Metal5. Sign-off's clock slew at the typical corner.
   * - D6
     - Putting free and gated sinks on shared levels cannot bring the top's
       registers within 0.30 ns of their mean after the tree stage. The
       gated flops alone span 0.623 ns on signoff-all-5's tree (2,989 flops
       from 5.832 to 6.455 ns, skew-5), so whatever the mean, one of them
       lies at least 0.31 ns from it. Level balancing moves only the free
       flops. The 48 word gates add 1,152 gated flops in groups of 24, each
       group behind an sg13g2_slgcp_1 and leaves of its own, and release
       1.1's gated flops hang 0.6 to 1.1 ns behind their gates.
     - moderate
     - Balance the gates against each other too, by delaying the clock pin
       of every gate whose flops are early, as clock-3's second variant did
       (72 of 84 gates, one cell each, 0.308 ns), with the 48 word gates
       included. Until then the target stays in ``signoff/pending`` with its
       figure.
     - The skew measurement after the tree stage (the pending skew row), and
       sign-off's port skew on the extraction.
   * - D7
     - The partition's memories kept +0.067 ns of hold at the fast corner,
       and their input hold grows with the clock slew at ``A_CLK``. In the
       kit's fast 512x64 view, ``A_ADDR`` needs 0.392 ns at 66 ps of clock
       slew, 0.431 ns at 112 ps and about 0.46 ns at 150 ps (4 ps of data
       slew). A memory feed rebuilt with weaker buffers to save clock power,
       whose slew at ``A_CLK`` rises from 66 to 150 ps at the fast corner,
       costs an address input about 0.07 ns with its lead unchanged, more
       than the least margin left. The record does not name the pin of that
       margin. The memory nets take no cell, so repair cannot fix it.
     - moderate
     - A change to a partition memory feed keeps both the lead and the
       ``A_CLK`` slew of each memory no worse than release 1.1's at both
       corners. The top's partition pin and register targets are taken
       again from the new partition's slow view, since its insertion delay
       is made of the memory feed and lead.
     - The partition's sign-off hold at the fast corner, the memory-path
       report, and the clock report of lead and ``A_CLK`` slew at every
       memory, before and after.

The following cases were worked and showed no fault. In the chain model the
trunk scales from the slow to the fast corner nearly as the cell trees do
(0.45 for the trunk and 0.43 for delay cells, against 0.435 for the top's
registers and 0.441 for the partition's in release 1.1's views). With the
partition pins at 1.5 ns and the top's registers at 3.5 ns at the slow
corner, the partition's registers come about 0.02 ns after the top's at the
fast corner, where the model puts release 1.1's at about 0.12 ns. The lower
arrivals cut the pessimism of the 5% derates across each partition port by
about 0.09 ns, so hold from a partition flop to a top flop changes by about
-0.01 ns and from a top flop to a partition flop by about +0.18 ns, before
the credit for the trunk that both now share. A top memory led by 1.5 ns at
the slow corner is led by about 0.65 ns at the fast corner, against about
0.38 ns that ``A_DIN`` needs there (its hold of 0.37 ns, 0.11 ns of derates
and 0.05 ns of uncertainty, less about 0.15 ns of clock-to-output and wire).
Dropping ``seed_write_data[31:0]`` is
safe, because no access is performed while a seed write waits. The word
gates open on ``scan_en`` in shift, and their flops reset asynchronously
without a clock. No mode times a scan capture cycle, as in release 1.1, and
the proposal's cell saving was not recomputed here.

The register file change that C6 proposed is applied with the fixes of D1 to
D4, and D2's copy holds the host's entry in five core flops. Its unit
testbench (``tests/register_file/run_register_file.sh``) covers D1, D3 and D4,
and must see three register files built to rejected rules fail: one that
holds a read while an event can be accepted (D1), one that captures the read
in the accept cycle (D3), and one whose host select wins. The top's crossing
check (D2) and fast-corner hold (D4) wait for the next synthesis and layout of
the top. A synthesis of the register file alone gives 5,131 cells against
9,574 for release 1.1's (specification, Size plan).

The clock changes follow D5 to D7 with three departures. The trunk's nets
carry no wide rule: under double width and spacing the detailed router left
trunk nets open at the cells' Metal1 pins and at the partitions' clock pins,
so they take the layers' own width, 0.66 ohm and 0.13 fF per um in the
hook's estimate, whose Elmore wire delay over a 900 um stage is about 35 ps
(an estimate). This OpenROAD sets a routing layer range
only for all clock nets together (``set_routing_layers -clock``), which
global routing applies to the non-leaf clock nets. Metal5 to TopMetal1
stopped global routing (``GRT-0229``, vertical edge usage 65,439 against
3,100), so the range is Metal4 to TopMetal1 and takes in the register tree's
inner nets too. The clock report does not yet check the trunk's layers and
slews, so D5's coverage is the layers seen in trunk-4's global route and
sign-off's clock slew. D6's balancing of the gates against each other is not
built. Instead each leaf more than 0.3 ns late is fed from the trunk
(trunk-5 in ``runs/closure_5.rst``), and the skew target stays in
``signoff/pending``. For D7 the partition's memory feeds keep their
``sg13g2_buf_16`` chains and their ``A_CLK`` slew, and the memories lead
their flops by 1.2 ns instead of 1.0 ns at the slow corner, which keeps the
fast-corner lead above release 1.1's at every memory (cgcts-7 and cgcts-8).
