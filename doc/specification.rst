MACHIAS-BF specification
========================

MACHIAS-BF is the receive beamformer of a 64-channel shear-wave elastography
probe. It captures one transmit of the probe's 64 channels, forms 32 lines of
128 pixels by delay-and-sum, estimates each 32-pixel segment's axial motion
against the running compound image, shifts the segment to cancel it, and adds
it into the compound. After the last angle of a frame the compound leaves on a
64-bit stream. The design runs on a 120 MHz core clock in IHP SG13G2.

The design has two levels. The partition ``channel_group`` holds 16 channels
and is placed four times (``u_group0`` to ``u_group3``). The top
``machias_bf`` holds the sequencer, the compounding datapath, the register
file, the MBIST controller and three memories. This document gives the
behaviour bit by bit. The ports and registers are listed in the interface
document (Interface), and the floorplan and clocking in the implementation
document (Implementation).

Terms
-----

Cycle
   One period of ``clk_core`` (8.333 ns).

Sample period
   Three cycles, one sample of every channel (40 MSPS).

Angle
   One transmit event and the image formed from it.

Frame
   The angles from one with ``tx_first`` to one with ``tx_last``, compounded
   into one image.

Line, pixel, segment
   An angle forms 32 lines of 128 pixels. Pixel ``p`` of line ``l`` is at
   position ``p``. A segment is 32 consecutive pixels (``s = p / 32``).

All arithmetic below is two's complement. ``sext`` sign-extends, ``>>>`` is an
arithmetic shift right (rounding towards minus infinity), and a result
"modulo 2^n" keeps the low n bits.

Normal operation
----------------

Firmware loads the delay seeds and the angle table over AHB-Lite, sets the
scale shift, and enables the interrupts it wants. The transmit controller then
sends one transmit event per angle on ``tx_valid``. For each accepted event the
design

1. captures 512 sample periods of all 64 channels into the partition memories
   (1,536 cycles),
2. forms the 4,096 pixels of the angle at one pixel every four cycles,
3. estimates and applies each segment's shift and adds the segment into the
   compound, and
4. after an angle that carried ``tx_last``, sends the compound on the frame
   stream.

A new transmit event is accepted once the previous angle's last partial sums
have reached the top, so capture of the next angle overlaps the end of the
previous angle's compounding and the frame drain.

Capture
-------

Receive streams
~~~~~~~~~~~~~~~

Each partition receives one stream (``rx0`` to ``rx3`` at the top, ``rx_*``
at the partition) carrying its 16 channels. A sample period is two beats on
two of its three cycles:

======= ============ ==============================================
Beat    ``rx_first`` ``rx_data[16k+15:16k]``, k = 0 to 7
======= ============ ==============================================
first   1            channel k of the partition
second  0            channel 8 + k of the partition
======= ============ ==============================================

A beat is a cycle with ``rx_valid`` high. Samples are signed 16-bit values.
Global channel ``c`` is local channel ``c mod 16`` of partition ``c / 16``.

Capture window
~~~~~~~~~~~~~~

Let ``t`` be the cycle in which ``tx_valid`` is high at the top's ports. The
event is registered there and accepted or refused in cycle ``t + 1``. The
partitions see ``cap_start`` in cycle ``t + 2`` (cycle ``c`` below,
counted at the partition's ports, where the receive stream arrives unchanged
from the top's ports).

* Sample 0 starts with the first beat that has ``rx_first`` high in cycles
  ``c``, ``c + 1`` or ``c + 2``. Call that cycle ``s``. If there is none,
  ``cap_error`` is set and ``s = c``.
* Sample period ``i`` (0 to 511) occupies cycles ``s + 3i`` to ``s + 3i + 2``.
  Its first beat must arrive in cycle ``s + 3i``. Exactly one second beat must
  arrive in cycle ``s + 3i + 1`` or ``s + 3i + 2``.
* A first beat in any other cycle, a missing first or second beat, or a
  second beat in both cycles sets ``cap_error``. A beat in a wrong place is
  not stored. If two second beats arrive, the first of them is stored.
* Every sample not received is stored as zero, so each channel memory holds
  exactly 512 defined samples after capture.
* A beat in cycles ``c`` to ``s - 1`` belongs to the sample period before
  sample 0. It is dropped and sets no error, because a continuous stream
  can carry such a beat.
* The window runs from cycle ``c`` to cycle ``s + 1535``. Beats after it,
  and all beats while the core is in reset, are dropped without an error.
* ``cap_done`` is a one-cycle pulse at the partition's output in cycle
  ``c + 1540``, whatever the stream did. ``cap_error`` is valid in the same
  cycle and refers to this capture only.

At the top, the four streams must carry each sample period in the same cycles.
The top compares ``rx0_first`` to ``rx3_first``, each qualified by its
``rx*_valid``, in every cycle from ``c`` to ``c + 1537``, the last cycle
that a sample period can occupy. Any difference, and ``cap_error`` from any
partition, set the capture error status when capture ends (cycle
``t + 1543``).

Channel memories
~~~~~~~~~~~~~~~~

Each partition has four 512x64 memories. Memory ``m`` (0 to 3) holds local
channels ``4m`` to ``4m + 3``. Word ``i`` holds sample ``i``, and lane ``j``
(bits ``16j + 15`` to ``16j``) holds local channel ``4m + j``. The first beat
is written to memories 0 and 1, and the second to memories 2 and 3.

Beamforming
-----------

Delay seeds
~~~~~~~~~~~

The seed memory holds 64 seeds, one per lateral offset ``o`` between a line
and an element. Line ``l`` lies halfway between elements ``2l`` and
``2l + 1``, so channel ``c`` uses the seed at offset

``o(l, c) = 2l - c`` if ``c <= 2l``, else ``c - 2l - 1``.

A seed is 64 bits:

=========== ======= ============= =====================================
Bits        Field   Format        Meaning
=========== ======= ============= =====================================
63 to 57    ``a``   unsigned      aperture start pixel
56 to 40    ``d0``  unsigned      receive delay at pixel 0, 2^-8 sample
39 to 24    ``d1``  signed        first difference, 2^-12 sample
23 to 10    ``d2``  signed        second difference, 2^-18 sample
9 to 0      ``d3``  signed        third difference, 2^-20 sample
=========== ======= ============= =====================================

Receive-delay recurrence
~~~~~~~~~~~~~~~~~~~~~~~~

Each channel keeps four registers in units of 2^-20 sample, loaded from its
seed at the start of every line:

* ``D`` (32 bits) = ``d0 * 2^12``
* ``A1`` (28 bits) = ``sext(d1) * 2^8``
* ``A2`` (24 bits) = ``sext(d2) * 2^2``
* ``A3`` (10 bits) = ``d3``

Pixel ``p`` of the line uses the value of ``D`` after ``p`` updates. After
every pixel the registers are updated at once, each modulo its width:

* ``D  = D  + sext(A1)``
* ``A1 = A1 + sext(A2)``
* ``A2 = A2 + sext(A3)``

Transmit delay
~~~~~~~~~~~~~~

The angle table holds, for each of 16 angles, three signed 24-bit terms in
units of 2^-12 sample: ``T0``, ``TL`` (per line) and ``TP`` (per pixel). The
angle is selected by ``tx_angle`` and its entry is latched when the event is
accepted. Pixel ``p`` of line ``l`` uses

``T(l, p) = (T0 + l * TL + p * TP) modulo 2^24``, read as signed.

Sample address and aperture
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For pixel ``p`` of line ``l`` and channel ``c``:

* ``S = (D >>> 8) + sext(T(l, p))``, a 25-bit signed sum in units of 2^-12
  sample,
* ``addr = (S + 2048) >>> 12``, the nearest sample, rounding halves up.
  ``S + 2048`` is computed without overflow.

The channel contributes the stored sample ``addr`` if ``0 <= addr <= 511``
and ``p >= a``. Otherwise it contributes zero.

Partial and full pixel
~~~~~~~~~~~~~~~~~~~~~~

Each partition adds the contributions of its 16 channels into a 20-bit signed
partial pixel, which cannot overflow. The top adds the four partials into a
22-bit signed pixel ``P`` and scales it by the shift ``k`` in
``CONTROL.scale_shift``:

* ``k = 0``: ``y = sat16(P)``
* ``k > 0``: ``y = sat16((P + 2^(k-1)) >>> k)``

where ``sat16`` clamps to -32768 and 32767. An angle uses the scale shift
that ``CONTROL`` holds in cycle ``t + 1544``, when its forming starts.

Motion compensation
-------------------

Shift estimate
~~~~~~~~~~~~~~

Let ``x[i]`` (``i`` = 0 to 31) be segment ``s``'s new pixels of line ``l``
and ``r[i]`` the compound's value at position ``32s + i`` when the segment is
estimated. The three lag sums are

``C(τ) = Σ x[i] * r[i + τ]`` over ``i`` = 2 to 30, for ``τ`` = -1, 0, +1,

so reference positions 1 to 31 of the segment are used and position 0 never
is. With ``n = C(-1) - C(+1)`` and ``den = C(-1) - 2 C(0) + C(+1)``:

* if ``den >= 0`` (no peak), the shift is ``δ = 0``,
* otherwise, with ``d = -den``,
  ``m = min(16, floor((16 |n| + d) / (2 d)))`` and ``δ = -m`` if ``n > 0``,
  ``δ = m`` if ``n < 0``, and 0 if ``n = 0``.

``δ`` is the segment's shift in sixteenths of a pixel (-16 to 16). The first
angle of a frame uses ``δ = 0`` for every segment and reads no reference.

Shift and accumulation
~~~~~~~~~~~~~~~~~~~~~~

Write ``δ = 16 n + f`` with ``n = floor(δ / 16)`` and ``f`` = 0 to 15. Pixel
``i`` of the segment, with value ``v`` and position ``q = 32s + i``,
contributes

* ``(v * (16 - f) + 8) >>> 4`` to position ``q + n``, and
* ``(v * f + 8) >>> 4`` to position ``q + n + 1``.

Contributions to positions outside 0 to 127 are dropped. Each position adds
the sum of the contributions it receives from the segment (at most two) to
its compound value, saturating to 16 bits:

``compound(l, q) = sat16(compound(l, q) + contributions(q))``

A first angle writes ``sat16(contributions(q))`` without reading, which for
``δ = 0`` is the new pixel itself. Segments are applied in order, so where
adjacent segments overlap (positions ``32s - 1`` and ``32s``) each update
saturates in turn.

Compound memory
~~~~~~~~~~~~~~~

The compound holds 32 lines of 128 signed 16-bit pixels in two 512x64 banks.
Line ``l`` lies in bank ``l mod 2`` at words ``(l / 2) * 32`` to
``(l / 2) * 32 + 31``. Word ``w`` of a line holds positions ``4w`` to
``4w + 3``, position ``4w + j`` in bits ``16j + 15`` to ``16j``.

Each bank has one port. Per segment it serves at most 8 reference reads and
9 reads and 9 writes, against the segment's 128 cycles. A segment's write
burst ends about 50 cycles after its last pixel, before the next segment's
burst starts. Reference word 0 of a segment is read while pixels 28 to 31 of
the previous segment arrive, before that segment's write-back starts, so no
read meets a pending write to the same word and the datapath has no
forwarding path. An assertion in the compound accumulator
checks this.

Frames
------

First angle
~~~~~~~~~~~

A frame is open from its first accepted angle until an event with ``tx_last``
is accepted, which closes it. An accepted angle is first when it carries
``tx_first`` or when no frame is open (after reset, after MBIST, or after a
``tx_last`` event). A ``tx_first`` event accepted while a frame is open
discards that frame and sets ``STATUS.frame_discarded``. An accepted MBIST
start closes an open frame without setting ``STATUS.frame_discarded``. A
frame that was closed by ``tx_last`` is never discarded, whether or not its
drain has finished.

Drain
~~~~~

After the last compound write of an angle that carried ``tx_last``, the
compound leaves on the frame stream as 1,024 beats, line 0 first, word 0 first
within a line. Beat ``32l + w`` carries word ``w`` of line ``l``.
``frame_last`` is high on beat 1,023. A beat transfers in a cycle where
``frame_valid`` and ``frame_ready`` are both high. Once ``frame_valid`` is
high, it and ``frame_data`` and ``frame_last`` hold until the transfer.

The next frame's first angle may capture and form while the frame drains. Its
pixels for line ``l`` are not formed until the drain has read line ``l``, so
with ``frame_ready`` held low the angle waits at that line and then resumes,
and no word of the draining frame is overwritten. The wait counts towards the
angle's cycles.

Sequencing
----------

Transmit events
~~~~~~~~~~~~~~~

``tx_valid`` is a one-cycle event strobe, sampled with ``tx_angle``,
``tx_first`` and ``tx_last``. One arbiter decides in each cycle whether a
transmit event or an MBIST start is accepted. A transmit event is accepted
when the previous angle is no longer busy, MBIST is idle, and the partitions
have left reset. An angle is busy from its acceptance through the cycle in
which its last pixel's partial sums reach the top, which follows its last
partition read, so that the next event is accepted if its ``tx_valid`` is at
the ports in cycle ``t + 17,936`` or later when no line waited for the drain.
The partitions count as in reset for four cycles after the sequencer
leaves reset (one launch stage and the partition's input register, plus two),
so an event is accepted only if ``tx_valid`` is high at the ports at least
three cycles after the first cycle in which the synchronized core reset is
released. An event in the cycles in which the core reset synchronizer still
holds the sequencer in reset is dropped and sets nothing. Any other event
that is not accepted is ignored and sets ``STATUS.overrun``.

Timing of an angle
~~~~~~~~~~~~~~~~~~

The partitions give ``cap_done`` in cycle ``t + 1542``, and capture ends in
cycle ``t + 1543``, when the top has registered it. Forming starts in cycle
``t + 1544``. Pixel ``n = 128 l + p`` reaches the partitions in cycle
``t + 1545 + 4n`` and its partial sums reach the top in cycle
``t + 1556 + 4n``, unless a line waits for the drain. The seeds for line 0 are
broadcast during capture, the first beat reaching the partitions in cycle
``t + 6``, and those for line ``l + 1`` during line ``l``. The angle's cycle
count runs from cycle ``t + 1544`` to its last compound write, both included,
and is kept in ``ANGLE_CYCLES``. It is at most 16,600 at full rate.

Latencies fixed by the architecture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* From the top's broadcast launch of a pixel to its four partial sums
  captured at the top: 13 cycles, equal for all four partitions (one top
  launch stage, 11 cycles in the partition from port to port, one top capture
  stage).
* From a segment's last pixel at the motion estimator to its applied shift:
  at most 18 cycles. The line buffer holds 48 pixels.

Both are checked by assertions in the RTL.

MBIST
-----

Firmware starts MBIST by writing ``MBIST_CONTROL.start``. The start is
accepted only when MBIST is idle, no angle is busy, the compound pipeline is
empty, and no frame is draining or waiting to drain. A start that is refused
sets ``STATUS.mbist_refused`` and does nothing else. A transmit event and a
start in the same cycle: the event wins and the start is refused.

The controller runs March C- with solid backgrounds and every mask bit set,
on all eighteen 512x64 memories in parallel and on the 64x64 seed memory
alongside:

``⇕(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0) ⇕(r0)``

It holds every memory enable low for two cycles, as seen at each memory, on
both sides of every change of the memories' BIST enable, and reports done
after the partitions' pipelines have emptied. It records for each memory
whether it failed and the address of its first failing read. The run takes at
most 12,000 cycles, kept in ``MBIST_CYCLES``. It takes 5,147: 16 cycles
with the BIST enable low, 2 guard cycles, 5,120 March C- operations, 2 guard
cycles, 6 drain cycles and the cycle that raises done. The seed memory is
tested on addresses 0 to 63 of each march element, in the same cycles as the
512-word memories. After every run the memory contents are undefined and no
frame is open. A seed written while ``STATE.mbist_busy`` is high may be lost,
so write the seeds after ``STATUS.mbist_done``. A core reset during MBIST
drops the memories' BIST enable at once, without guard cycles, since the
memory contents are undefined after a core reset anyway.

Memory index for results: partition ``g`` memory ``m`` is ``4g + m`` (0 to
15), compound banks 0 and 1 are 16 and 17, and the seed memory is 18.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous and active low, each
released synchronously in its own domain. The partitions receive the core
reset as a synchronous input through the same number of stages.

Core reset alone
~~~~~~~~~~~~~~~~

* Every core register returns to its reset value. Capture, forming, drain,
  MBIST and any open frame are abandoned, ``frame_valid`` is low and receive
  beats and transmit events are dropped.
* The contents of all 19 memories are undefined afterwards. Firmware must
  reload every seed before the next transmit event.
* The AHB slave sees a synchronized core-reset flag. While it is set, every
  new access ends with an ERROR response and is not passed on, and an access
  already waiting for its acknowledge drops its request and ends with ERROR.
  Whether such an aborted write took effect is not defined. A read that
  ends with OKAY returns the value read by the core. No new request is
  raised until the flag has cleared and the acknowledge has been seen low.
* The flag is seen within 3 cycles of ``clk_fabric`` after ``rst_core_n``
  falls and clears within 5 after it rises, so an access started in that
  time can still end with ERROR.
* Minimum length: 8 cycles of ``clk_core`` and 3 cycles of ``clk_fabric``.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* Every register keeps its value.
* The AHB slave returns to idle with ``ahb_hreadyout`` high, and ``irq``
  falls until the core's status is seen again.
* A write cut by a fabric reset has taken effect as issued or not at all. An
  access whose request had reached the core completes in the core exactly
  as issued, because the slave holds address, direction and write data in
  flops without reset, changed only when a new request may be raised.
* If the interrupted access was a SEED_HI write still waiting for the seed
  memory, the seed is written as issued, and the next access waits until
  that write is done.
* ``ahb_hreadyout`` is high while ``rst_fabric_n`` is low. The slave leaves
  reset on the second rising edge of ``clk_fabric`` after ``rst_fabric_n``
  rises, and ``ahb_hreadyout`` is low from the release of the pin until
  then, so a transfer started in the first cycle after the reset waits and is
  then performed.
* Minimum length: 4 cycles of ``clk_fabric``, long enough for the core to see
  the request fall and drop its acknowledge.

Modes
-----

=========== ============================ ====================================
Mode        Clocks                       Held
=========== ============================ ====================================
func        core 8.333 ns, fabric 20 ns  ``test_mode`` 0, ``scan_en`` 0, BIST 0
shift       both 40 ns                   ``test_mode`` 1, ``scan_en`` 1
mbist       core 8.333 ns, fabric 20 ns  ``test_mode`` 0, ``scan_en`` 0, BIST 1
=========== ============================ ====================================

In test mode the reset synchronizers are bypassed, so the reset pins control
every flop directly, and the clock gates are open while ``scan_en`` is high.

Size plan
---------

The top ``machias_bf`` holds about 29,800 standard cells of its own, not
counting the four partitions and its three memories. The earlier estimate of
14,000 is replaced by the count below, taken unit by unit from a synthesis of
the top with its own flow settings (hierarchical, ABC area script, slow-corner
Liberty, the partition as a black box from its views) on the RTL of commit
``6405785``.

=============================== ========================= ====== ======
Unit                            Largest content           Flops  Cells
=============================== ========================= ====== ======
Register file (``u_regs``)      angle table, read muxes   1,302  9,513
Compound accumulator            weighting, bank adders    713    6,306
Motion estimator                multiplier, divider       807    6,246
Line buffer                     48 pixels                 780    2,539
Sequencer                       transmit delay, seeds     358    1,433
MBIST controller                fail addresses            327    1,266
Frame output                    five 64-bit entries       421    1,157
Pixel sum                       adders, saturation        203    959
AHB slave                       held request              104    262
Broadcast stage                 launch flops              82     89
Reset and interrupt syncs, top                            6      28
Total                                                     5,103  29,798
=============================== ========================= ====== ======

Most of the flops follow directly from the function. The angle table holds
16 x 3 x 24 = 1,152 bits, the line buffer 48 x 16 = 768, the frame output
6 x 64 = 384 with its output register, and the estimator's reference window
4 x 64 = 256. In that synthesis the register file is the largest unit,
because every angle table flop has its own write enable and the table is read
through two 16-way multiplexers, one for the sequencer's load at each accepted
event and one for firmware reads. The table takes about 8,400 of its cells.

The register file has been reworked since. Each angle table word is clocked
through its own clock gate, so its 24 flops need no enable. The sequencer's
load and firmware reads share one 16-way multiplexer of the three terms, with
the order given in the interface document (Registers). Firmware's entry
reaches that multiplexer from a copy in five core flops, taken when the
request is first seen, so that no fabric flop drives the sequencer. The
staged low half of a seed goes to the sequencer straight from its staging
flops, which drops a 32-bit copy. Until the top is synthesized again, the
register file's size rests on a synthesis of the unit alone with the top's
settings (``tests/register_file/synth_cells.tcl``, Yosys 0.69), so the
figures below are estimates. On release 1.1's register file this synthesis
gives 61 cells more than the top synthesis above.

========================== ====== =========== ====== ======= ==========
Register file              Flops  Clock gates Cells  Buffers Area (um2)
========================== ====== =========== ====== ======= ==========
Release 1.1 (``8d7d17c``)  1,302  0           9,574  963     135,537
Reworked                   1,275  48          5,131  397     100,183
========================== ====== =========== ====== ======= ==========

The cell counts include the buffers, which the floorplan stage removes. With
the unit's saving of 4,443 cells the top is estimated at about 25,360 cells,
and the sign-off's count without buffers and tie cells at about 23,830
(27,706 less the unit's 3,877).

The specification's limit for the top is 28,000 cells. The sign-off counts
the synthesized netlist without buffers and tie cells against it and fails
above 1.5 times the limit. It counts 27,706 cells on the synthesis above.
You get the totals by kind from ``make cells-machias_bf`` and the split by
unit from the per-module statistics of the same synthesis.
