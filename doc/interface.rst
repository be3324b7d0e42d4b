=====================================
Imatra-UORA interface specification
=====================================

.. sectnum::

Top-level ports
===============

``uora_top`` takes eight antenna streams from the receiver's FFT, a trigger
descriptor from the MAC, and returns one report for each random-access
resource unit. All ports but the ring ports and ``ring_rst_n`` belong to
``clk``. Antenna ``N`` runs from 0 to 7. The ports are listed in the
following table.

============================ ===== ======= =====================================================
Port                         Dir   Width   Function
============================ ===== ======= =====================================================
``clk``                      in    1       Core clock, 850 MHz
``rst_n``                    in    1       Core reset, active low
``antN_smp_data``            in    28      HE-STF sample, I in bits 13:0, Q in bits 27:14
``antN_smp_valid``           in    1       Sample qualifier
``antN_tone_data``           in    32      FFT tone, I in bits 15:0, Q in bits 31:16
``antN_tone_valid``          in    1       Tone qualifier
``trig_data``                in    64      Trigger descriptor
``trig_valid``               in    1       Descriptor offered
``trig_ready``               out   1       Descriptor taken when valid and ready are high
``rpt_data``                 out   64      Unit report
``rpt_valid``                out   1       Report offered
``rpt_ready``                in    1       Report taken when valid and ready are high
``ring_clk``                 in    1       Register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``               in    1       Ring reset, active low
``ring_in``                  in    8       Ring byte from the previous node
``ring_out``                 out   8       Ring byte to the next node
``scan_en``                  in    1       Scan shift enable
``test_mode``                in    1       Test mode, opens every clock gate
``scan_in``                  in    54      Scan chain inputs
``scan_out``                 out   54      Scan chain outputs
============================ ===== ======= =====================================================

All numbers are two's complement unless a field is called unsigned. Samples
and tones carry no reset value and are read only in a cycle with their valid
high. Samples arrive at most once every four cycles on each antenna. Tones may
arrive in every cycle. ``trig_valid`` and ``trig_data`` may change in any
cycle in which ``trig_ready`` is low, and a take uses the descriptor that
``trig_data`` holds in that cycle.

``scan_en`` and ``test_mode`` must be held low in functional operation and
high while the chains shift. In functional operation every ``scan_in`` bit is
ignored, and every ``scan_out`` bit follows the last flop of its chain and
must not be read.

The parameter ``RING_NODE`` (default 0) sets the node number that the ring
header must carry.

Partition ports
===============

``uora_ant`` is instantiated eight times as ``u_ant0`` to ``u_ant7``. Every
port except the test ports is registered inside the partition, and every path
from the top to a partition starts and ends at a top register beside that
partition. The ports are listed in the following table.

============================ ===== ======= =====================================================
Port                         Dir   Width   Function
============================ ===== ======= =====================================================
``clk``                      in    1       Core clock
``rst_n``                    in    1       Synchronous reset, active low, registered in the top
``smp_data``                 in    28      Sample feed
``smp_valid``                in    1       Sample qualifier
``tone_data``                in    32      Tone feed
``tone_valid``               in    1       Tone qualifier
``cmd_valid``                in    1       Command qualifier
``cmd_kind``                 in    2       0 tone, 1 arm, 2 STF request
``cmd_tone``                 in    10      Tone index t, 0 to 995
``cmd_slot``                 in    1       Unit slot, 0 (A) or 1 (B)
``cmd_unit_first``           in    1       First tone of the unit in this pass
``cmd_range_first``          in    1       First tone of a tone range
``cmd_last``                 in    1       Last tone of the unit in this pass
``cor_valid``                in    1       Correction qualifier
``cor_slot``                 in    1       Slot that the correction is for
``cor_timing``               in    16      Timing estimate, binary angle per subcarrier
``cor_freq``                 in    16      Frequency estimate, binary angle per symbol
``cfg_stf_thr``              in    4       Plateau threshold, sixteenths
``cfg_stf_run``              in    6       Plateau run length in samples
``cfg_stf_pmin``             in    16      Plateau minimum power, units of 4096
``sum_valid``                out   1       Sum beat qualifier
``sum_beat``                 out   2       0 lag sums, 1 power sum, 2 STF result
``sum_slot``                 out   1       Slot of a lag or power beat
``sum_data``                 out   128     Beat payload
``scan_en``                  in    1       Scan shift enable, never registered
``test_mode``                in    1       Test mode, never registered
``scan_in``                  in    6       Scan chain inputs
``scan_out``                 out   6       Scan chain outputs
============================ ===== ======= =====================================================

The ``cfg_`` inputs are held by the top for the whole detection. Scan chain
``6p + i`` of the top belongs to chain ``i`` of ``u_antp``. Chains 48 to 52
are the top's ``clk`` chains and chain 53 its ``ring_clk`` chain. In the RTL
every ``scan_out`` bit is driven low and the chains are stitched after
synthesis.

Sum beats
---------

A tone command with ``cmd_last`` set produces a lag beat ten cycles after it
enters the partition's command register, and a power beat in the following
cycle. An STF request produces an STF beat with the same latency. The beats
are laid out as in the following table, with unused bits at zero.

======== =============== ==================================================
Beat     Bits            Field
======== =============== ==================================================
lag      31:0            D, real part of the delay-lag sum
lag      63:32           D, imaginary part
lag      95:64           S, real part of the symbol-lag sum
lag      127:96          S, imaginary part
power    31:0            P, power sum, unsigned
stf      31:0            STF correlation, real part, ``c >> 4``
stf      63:32           STF correlation, imaginary part, ``c >> 4``
stf      75:64           Arrival, sample index at which the plateau was found
stf      76              Found
======== =============== ==================================================

An antenna that found no plateau sends found low with zero correlation and
zero arrival.

Trigger descriptor
==================

The MAC writes one 64-bit descriptor for each trigger frame. It offers up to
two groups of consecutive random-access resource units of one size each, in
the encoding of the RU allocation subfield for an 80 MHz channel (IEEE Std
802.11ax-2021, subclause 9.3.1.22.5). The fields are listed in the following
table.

=========== ========== ====================================================
Bits        Field      Meaning
=========== ========== ====================================================
6:0         a_ru       First RU index of group A
12:7        a_count    Units in group A, 0 leaves the group unused
19:13       b_ru       First RU index of group B
25:20       b_count    Units in group B, 0 leaves the group unused
39:32       tag        Returned in every report of this trigger
31:26,63:40 reserved   Ignored
=========== ========== ====================================================

The units of a detection are group A's RUs ``a_ru`` to ``a_ru + a_count - 1``
followed by group B's, numbered from 0. A descriptor is malformed in the
following cases, checked in this order, and the first that holds gives its
error code.

====== ========= ==============================================================
Code   Name      Case
====== ========= ==============================================================
1      empty     ``a_count`` and ``b_count`` are both 0
2      group     A used group starts above RU 67, or its last RU leaves the
                 size class of its first
3      overlap   Both groups are used and their tone hulls intersect
====== ========= ==============================================================

The tone hull of a group runs from the lowest tone of its first RU to the
highest tone of its last RU. A malformed descriptor is taken, answered with
one error report and the status bit ``desc_error``, and starts no detection.

Resource units
--------------

The block takes the 2x HE-LTF with its 1.6 us guard interval, so an HE-LTF
symbol lasts 8 us. The FFT delivers all 996 tones on the 78.125 kHz grid,
interpolating those between the subcarriers that the 2x HE-LTF fills. Tone
index ``t`` numbers these tones in subcarrier order. Subcarrier ``k`` is
``t - 500`` for ``t`` up to 497 and ``t - 495``
from 498 on. The RU index gives the unit's one or two subcarrier ranges as in
the following table (IEEE Std 802.11ax-2021, subclause 27.3.2.2, 80 MHz). RUs
19 to 36, 45 to 52 and 57 to 60 mirror those below them: RU ``r`` covers the
negated range of RU ``36 - r``, ``89 - r`` and ``113 - r`` respectively.

======= ======== ==========================================================
RU      Tones    Subcarrier ranges
======= ======== ==========================================================
0 - 18  26       -499:-474, -473:-448, -445:-420, -419:-394, -392:-367,
                 -365:-340, -339:-314, -311:-286, -285:-260, -257:-232,
                 -231:-206, -203:-178, -177:-152, -150:-125, -123:-98,
                 -97:-72, -69:-44, -43:-18, and RU 18 is -16:-4 with 4:16
37 - 44 52       -499:-448, -445:-394, -365:-314, -311:-260, -257:-206,
                 -203:-152, -123:-72, -69:-18
53 - 56 106      -499:-394, -365:-260, -257:-152, -123:-18
61 - 64 242      -500:-259, -258:-17, 17:258, 259:500
65 - 66 484      -500:-17, 17:500
67      996      -500:-3 with 3:500
======= ======== ==========================================================

RU 18 and RU 67 have two ranges. Every other unit has one.

Unit report
===========

The top writes one report for each unit, in unit order, into an eight-entry
FIFO behind ``rpt_data``. A report written into an empty FIFO is offered on
``rpt_valid`` in the next cycle, which is also the cycle in which
``trig_ready`` rises after a detection's last report. The fields are listed
in the following table.

=========== =========== ==================================================
Bits        Field       Meaning
=========== =========== ==================================================
63:56       tag         The descriptor's tag
55:54       kind        0 unit result, 1 descriptor error, 2 tone timeout
53:48       unit        Unit number
47:41       ru          RU index
40          reserved    0
39:38       class       0 idle, 1 single, 2 collided
37:32       level       Index of the highest set bit of the power sum, 0 for
                        a zero sum
31:16       timing      Timing estimate, binary angle per subcarrier
15:0        freq        Frequency estimate, binary angle per symbol
=========== =========== ==================================================

An idle unit reports zero timing and frequency. An error report carries the
tag, kind 1 and the error code in bits 15:0, with every other field zero. A
timeout report carries the tag and kind 2, with every other field zero.

A binary angle of 65,536 is one turn. A timing estimate ``T`` is the phase
slope across subcarriers, and a station that arrives ``d`` late has
``T = -d / 12.8 us * 65536``, because a delay turns the phase of each higher
subcarrier back. A frequency estimate ``F`` is an offset of
``F / 65536 / Tsym``, where ``Tsym`` is the HE-LTF symbol period with its
guard interval (8 us for the 2x HE-LTF with a 1.6 us guard). STF_ARRIVAL is
0 when no antenna found a plateau, and an idle unit still reports its power
level.

Register ring
=============

The ring is a chain of 8-bit nodes on ``ring_clk``. A byte with bit 7 low is
payload and carries seven bits. A byte with bit 7 high is a control code, so
no payload byte can be taken for a header or an idle code. The codes are
listed in the following table.

============== ========================================================
Code           Meaning
============== ========================================================
``0x80``       Idle
``0x81``       End of frame, not handled
``0x82``       End of frame, handled by the addressed node
``0x83``       End of frame, refused by the addressed node
``0b11wnnnnn`` Header: ``w`` is 1 for a write, ``nnnnn`` the node number
``0x84-0xbf``  Reserved, treated as idle
============== ========================================================

A frame is six bytes: header, register address (7 bits), three data bytes
and the end code. The value goes out most significant first, bits 15:9 in the
first data byte, 8:2 in the second and 1:0 in the low bits of the third.
Bits 6:2 of the third data byte are ignored in a write and zero in a read. A
read frame carries zero data, and a read of an unknown address returns zero
data. A header always opens a new frame. The node forwards every byte with
a latency of
two ``ring_clk`` cycles. When the header carries its own node number, the
node replaces a read frame's data bytes with the register value, and
replaces the end code of a read or a write with ``0x82``, or with ``0x83`` for
an unknown address or a write to a read-only register. A write takes effect
only when its end code arrives after exactly three data bytes. A control code
in any other position ends the frame, which is then dropped, and the byte is
forwarded unchanged.

Registers
---------

Registers are 16 bits wide and live in the ring domain. They are listed in
the following table.

======= =============== ===== ========== ===================================
Address Name            Type  Reset      Fields
======= =============== ===== ========== ===================================
0x00    ID              RO    0x5541     Block identifier
0x01    STF_CTRL        RW    0x520c     3:0 stf_thr, 9:4 stf_run, 14:10 fscale
0x02    STF_PMIN        RW    0x0040     stf_pmin
0x03    IDLE_THR        RW    0x0100     idle_thr
0x04    SINGLE_THR      RW    0x009a     7:0 single_thr
0x05    TIMEOUT         RW    0x0100     11:0 timeout, in units of 16 cycles
0x10    STATUS          W1C   0x0000     0 desc_error, 1 timeout, 2 done, 3 stf_none
0x11    STF_FOUND       RO    0x0000     7:0 antennas that found a plateau
0x12    STF_ARRIVAL     RO    0x0000     11:0 earliest arrival among them
0x13    DET_COUNT       RO    0x0000     Detections completed, wrapping
======= =============== ===== ========== ===================================

Unused bits of a writable register read as zero. ``STATUS`` bits are sticky
and clear where a write carries a one. Since the last ring reset,
``STF_FOUND`` and ``STF_ARRIVAL`` hold the values of the last detection that
ended its STF phase, and each detection whose unit reports were all
written sets ``done`` and adds one to ``DET_COUNT``. A malformed descriptor
or a timeout sets only its own bit. A ``TIMEOUT`` of 0 times out every detection
at once.

Configuration and status crossing
---------------------------------

The ring side republishes the six configuration registers continuously, in
a loop of 8 ``ring_clk`` cycles. Each transfer holds the data, raises a
request, waits for the core's acknowledge, drops the request and waits for
the acknowledge to fall. The core keeps the last configuration received, and
takes none while ``ring_rst_n`` is low. It copies that configuration into a
working set in the cycle after it takes a descriptor, so a register write
during a detection takes effect at the next trigger. At the rated clocks, a
write reaches the core within 10 ``ring_clk`` cycles of the edge that samples
its end code, and every descriptor taken after that uses it.

Status crosses back by the same handshake. Events that occur during a
transfer are kept as pending bits in the core and sent with the next one, so
no event is lost. A core reset drops the events that have not yet been
sent.

Reset
=====

Both resets are sampled by three-stage synchronizers in their own clock
domain, for assertion as well as release, and the synchronizer's output is
registered once more before it reaches the logic. Every register with a
reset therefore clears at the 5th clock edge that samples its reset low. The
partitions clear one edge later, at the 6th ``clk`` edge, because the top
passes the core reset to each of them through one more register. The port
controls ``trig_ready``, ``rpt_valid`` and ``ring_out`` clear from the
synchronizer's output itself, at the 4th edge, so no transfer completes at the
edge where the logic behind the port clears. The minimum reset lengths are
listed in the following table.

================ ========================== ==================================
Reset            Minimum low time           Reason
================ ========================== ==================================
``rst_n``        6 ``clk`` cycles           3 synchronizer stages, 1 reset
                                            register, 1 partition register,
                                            1 cycle of margin
``ring_rst_n``   6 ``ring_clk`` cycles      3 synchronizer stages, 1 reset
                                            register, 2 cycles of margin
================ ========================== ==================================

A reset of one domain leaves the other domain running. The following table
gives the ports during a reset and in the first cycles after it.

================ ============================================ ==============================================
Port             During ``rst_n`` reset                       After ``rst_n`` rises
================ ============================================ ==============================================
``trig_ready``   Low from the 4th edge                        Low until the core takes a configuration that
                                                              the ring side sent after its own reset, when
                                                              ``ring_rst_n`` fell before ``rst_n`` rose.
                                                              With the ring side running, at least 4 and
                                                              typically about 30 cycles
``rpt_valid``    Low from the 4th edge, and the report FIFO   Low until the next report
                 is emptied at the 5th
samples, tones   Ignored from the 5th edge                    Ignored until a descriptor arms the partitions
``ring_out``     Unaffected                                   Unaffected
================ ============================================ ==============================================

A ring reset holds ``ring_out`` at the idle code from the 4th ``ring_clk``
edge, returns every register to its reset value, and drops any frame in
progress. After ``ring_rst_n`` rises the node ignores every byte up to the
next header. Counting the ``ring_clk`` edges that sample ``ring_rst_n`` high
from 1, a frame whose header is sampled at the 1st to 4th edge is lost but
never taken for another, and a frame whose header is sampled at the 5th edge
or later is taken. ``ring_out`` carries the idle code in place of each byte
sampled at the 1st to 4th edge. The core keeps its last configuration and
working set through a ring reset, and receives the reset values with the
next transfer. When the two resets overlap, the first detection after them
uses the reset values, whichever reset is released first. A ring reset
asserted after ``rst_n`` has risen acts as a ring reset alone.

Requests that meet
==================

The outcome wherever two requests can meet on one resource is listed in the
following table.

=============================================== =====================================================
Case                                            Outcome
=============================================== =====================================================
Descriptor during a detection                   ``trig_ready`` is low from a descriptor's transfer until
                                                its last report is in the FIFO, so the next waits
Back-to-back descriptors                        The second is taken in the cycle after the first
                                                detection's last report is written
Malformed or empty descriptor                   One error report, ``desc_error`` set, no detection
Overlapping groups                              Error code 3, as above
Register write during a detection               Takes effect at the next descriptor
Ring reset during a detection                   The detection finishes with its working set
Ring read of a status register during an update Returns the value of the last completed transfer;
                                                the order of the read and the update is free
Write to a read-only or unknown address         Refused with ``0x83``, no register changes
``rpt_ready`` low                               Reports wait in the FIFO; with too few free entries
                                                the sequencer waits before starting the next unit
                                                pair, never inside a pass
Too few tones                                   After ``timeout * 16`` cycles without a restart of the
                                                count, one timeout report, ``timeout`` set, and the
                                                block returns to idle. The count starts two cycles
                                                after the descriptor transfer and restarts on every
                                                tone that the detection captures and, until the first
                                                tone on any antenna, on each of the first 4,095 cycles
                                                with a sample on any antenna. It stops once every
                                                antenna has delivered 1,992 tones. With no report
                                                waiting, the timeout report is offered on
                                                ``rpt_valid`` exactly ``timeout * 16 + 7`` cycles
                                                after the descriptor transfer when nothing restarts
                                                the count, and ``timeout * 16 + 5`` cycles after
                                                the cycle of the last tone or sample that restarts
                                                it
No STF plateau on an antenna                    That antenna adds nothing to the coarse offset
No STF plateau on any antenna                   Coarse frequency offset 0, ``stf_none`` set, and the
                                                detection goes on
Tones after the 1,992nd of a detection          Ignored until the next descriptor
Samples or tones before a descriptor            Ignored. The partitions are armed at most six cycles
                                                after a descriptor transfer, so a source starts its
                                                samples at least eight cycles after it
=============================================== =====================================================
