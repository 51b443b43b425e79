MACHIAS-BF interface
====================

This document lists every port of the two levels and every register, with
what you see at them. The behaviour behind them is given in the
specification (MACHIAS-BF specification).

Top-level ports
---------------

All ports are synchronous to ``clk_core`` except the AHB-Lite slave and
``irq``, which are synchronous to ``clk_fabric``.

=================== ====== ===== =========================================
Port                Dir    Width Function
=================== ====== ===== =========================================
clk_core            in     1     core clock, 120 MHz
rst_core_n          in     1     core reset, asynchronous, active low
clk_fabric          in     1     fabric clock, 50 MHz
rst_fabric_n        in     1     fabric reset, asynchronous, active low
rx0_valid ...       in     1     receive beat valid, streams 0 to 3
rx0_first ...       in     1     first beat of a sample period
rx0_data ...        in     128   eight samples
tx_valid            in     1     transmit event strobe
tx_angle            in     4     angle table entry
tx_first            in     1     first angle of a frame
tx_last             in     1     last angle of a frame
frame_valid         out    1     frame beat valid
frame_data          out    64    four pixels, position 4w + j in bits 16j+15:16j
frame_last          out    1     last beat of the frame
frame_ready         in     1     frame beat accepted
ahb_hsel            in     1     AHB-Lite slave select
ahb_haddr           in     32    address, bits 11:0 decoded
ahb_htrans          in     2     transfer type
ahb_hwrite          in     1     write
ahb_hsize           in     3     size, word (2) only
ahb_hburst          in     3     burst, not used
ahb_hprot           in     4     protection, not used
ahb_hwdata          in     32    write data
ahb_hready          in     1     bus ready
ahb_hreadyout       out    1     slave ready
ahb_hresp           out    1     ERROR response
ahb_hrdata          out    32    read data
irq                 out    1     interrupt, level, active high
test_mode           in     1     test mode
scan_en             in     1     scan shift enable
scan_in             in     34    scan chain inputs
scan_out            out    34    scan chain outputs
=================== ====== ===== =========================================

Scan chains: chains 0 to 23 run through the partitions, six each
(``u_group g`` has chains ``6g`` to ``6g + 5``), chains 24 to 32 through the
top's core flops and chain 33 through the top's fabric flops. The RTL ties
``scan_out`` low until the chains are stitched.

Partition ports
---------------

Every input of ``channel_group`` is registered at its boundary and every
output comes from a flop. Cycles are counted at the partition's ports.

==================== ====== ===== ==========================================
Port                 Dir    Width Function
==================== ====== ===== ==========================================
clk_core             in     1     core clock
rst_n                in     1     core reset, synchronous to clk_core
rx_valid             in     1     receive beat valid
rx_first             in     1     first beat of a sample period
rx_data              in     128   eight samples
group_index          in     2     instance number, tied at the top
cap_start            in     1     capture start pulse
cap_done             out    1     capture end pulse, cap_start + 1540
cap_error            out    1     capture error, valid with cap_done
beam_pixel           in     1     pixel strobe, at least 4 cycles apart
beam_line_start      in     1     first pixel of a line, with beam_pixel
beam_tx_delay        in     24    transmit delay of the pixel, with beam_pixel
beam_seed_valid      in     1     seed beat valid
beam_seed_index      in     7     beat index: group, local channel, half
beam_seed_data       in     32    seed half
sum_valid            out    1     partial pixel valid, beam_pixel + 11
sum_data             out    20    partial pixel, signed
bist_enable          in     1     memories' BIST enable
bist_address         in     9     BIST address
bist_write           in     1     BIST write of the background
bist_read            in     1     BIST read
bist_background      in     1     data written, or expected on a read
bist_compare         in     1     compare this read
bist_fail            out    4     mismatch of memory m, command + 4
test_mode            in     1     test mode
scan_en              in     1     scan shift enable
scan_in              in     6     scan chain inputs
scan_out             out    6     scan chain outputs
==================== ====== ===== ==========================================

Partition timing
~~~~~~~~~~~~~~~~

* ``beam_pixel`` in cycle ``t`` gives ``sum_valid`` with that pixel's partial
  sum in cycle ``t + 11``.
* ``beam_line_start`` acts only together with ``beam_pixel``. It loads every
  channel's seed from the next-line buffer before pixel 0's delay is used.
  The pixel count that the aperture is compared with wraps after 127. Seed beats for the next line are sent only
  after the current line's ``beam_line_start``.
* Seed beat ``k`` carries half ``k[0]`` (0 for bits 31:0, 1 for bits 63:32)
  of the seed for local channel ``k[4:1]`` of partition ``k[6:5]``. A
  partition keeps the beats whose ``k[6:5]`` equals ``group_index``.
* ``rst_n`` is registered at the boundary like every other input, so an
  input in the first cycle in which ``rst_n`` is high is dropped.
* A read with ``bist_compare`` low leaves ``bist_fail`` low.
* ``cap_error`` holds its value until the next ``cap_done``. A ``cap_start``
  during a capture restarts it.
* A BIST command in cycle ``t`` (``bist_read`` or ``bist_write``, with
  address and background) reaches all four memories. For a read with
  ``bist_compare`` high, ``bist_fail[m]`` in cycle ``t + 4`` is high if
  memory ``m``'s word differs in any bit from the background.
* ``bist_enable`` drives the memories' BIST enable through the input register
  only. The top keeps commands off for two cycles on both sides of each
  change.

Registers
---------

The slave decodes ``ahb_haddr[11:0]``. Only word transfers are supported; a
transfer of another size or an unaligned address ends with a two-cycle ERROR
response and has no effect. Addresses not listed read as zero, ignore writes
and respond OKAY. Bits outside the listed fields read as zero and ignore
writes. Each access ends within 10 wait states at the rated clocks, with
``ahb_hreadyout`` low while it passes to the core domain.

============ ============== ==== ===============================================
Address      Name           Type Fields
============ ============== ==== ===============================================
0x000        ID             RO   0x4D42_0001
0x004        CONTROL        RW   [2:0] scale_shift
0x008        STATUS         W1C  [0] overrun, [1] capture_error,
                                 [2] frame_discarded, [3] mbist_refused,
                                 [4] mbist_done, [5] frame_sent
0x00C        IRQ_ENABLE     RW   [5:0], one per STATUS bit
0x010        STATE          RO   [0] angle_busy, [1] mbist_busy,
                                 [2] frame_open, [3] drain_pending
0x014        ANGLE_CYCLES   RO   [15:0] cycles of the last finished angle,
                                 saturating at 65,535
0x018        MBIST_CONTROL  WO   [0] start (write 1), reads as zero
0x01C        MBIST_RESULT   RO   [18:0] memory failed, [31] run finished
                                 with every memory passing
0x020        MBIST_CYCLES   RO   [15:0] cycles of the last run, start to done
0x040 + 4m   MBIST_FAIL_m   RO   [8:0] first failing address, [31] failed
                                 (m = 0 to 18)
0x100 + 16a  ANGLE_T0_a     RW   [23:0] T0 of angle a (a = 0 to 15)
0x104 + 16a  ANGLE_TL_a     RW   [23:0] TL of angle a
0x108 + 16a  ANGLE_TP_a     RW   [23:0] TP of angle a
0x200 + 8o   SEED_LO_o      WO   bits 31:0 of seed o, staged (o = 0 to 63)
0x204 + 8o   SEED_HI_o      WO   bits 63:32 of seed o; writes the whole seed
============ ============== ==== ===============================================

``STATE.frame_open`` is high from the acceptance of a frame's first angle
until its ``tx_last`` event is accepted. ``STATE.drain_pending`` is high from
then until the beat with ``frame_last`` is transferred, which sets
``STATUS.frame_sent``.

``irq`` is high while any STATUS bit and its IRQ_ENABLE bit are both set.
``irq`` follows STATUS and IRQ_ENABLE within two cycles of ``clk_core`` and
three of ``clk_fabric``. A STATUS bit whose event occurs in the same cycle as
a write of 1 to it stays set. Write-only registers read as zero.

MBIST_RESULT, MBIST_CYCLES and every MBIST_FAIL_m are cleared when a run
starts. During a run MBIST_CYCLES counts up and failures are recorded as they
are found. The first failing address is that of the earliest failing read.
Reset values are zero for every register except ID. The angle table holds its
values through a core reset only if firmware writes them again; they reset to
zero.

A seed is written whole when its high half is written, using the low half
most recently written to any SEED_LO address. A seed written while an angle
captures or forms takes effect on each channel that uses it from a line that
is not defined, so the two channels of a line that share the seed can switch
on different lines. An angle's table entry is latched when its event is
accepted, so firmware must not change it while a transmit of that angle can
arrive.

The angle table has one read port, which the sequencer and the host share,
and the sequencer wins. When a transmit event is accepted in the core cycle in
which a host read of any ANGLE word would be performed, the read is performed
in the next core cycle instead. It returns the word's current value, and you
see at most one more fabric cycle with ``ahb_hreadyout`` low. Because an event
is never accepted in two consecutive cycles, a read waits at most once. Writes
to the table never wait. A write performed in the cycle in which the same
entry's event is accepted takes effect after the load, so that angle uses the
old value.
