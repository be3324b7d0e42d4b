================================
Imatra-UORA design specification
================================

.. sectnum::

Design
======

Imatra-UORA detects stations on the random-access resource units that an
802.11ax trigger frame offers. For each unit it reports idle, single or
collided, with the station's timing and frequency offset, before the
acknowledgment leaves. The block takes eight receive antennas. Each antenna
has a hardened partition, ``uora_ant``, placed eight times as ``u_ant0`` to
``u_ant7``. The top level, ``uora_top``, combines the partitions' sums,
computes the corrections and classifies the units. Ports, formats and
registers are given in the interface specification (``interface.rst``).

A detection runs in four phases:

1. The MAC writes a trigger descriptor. The top decodes its units, copies the
   configuration into a working set and arms the partitions.
2. Each partition autocorrelates its HE-STF samples for the arrival time and
   a coarse frequency offset.
3. Each partition captures both HE-LTF symbols from the FFT into its SRAMs.
4. Three passes run over every unit. In each pass every partition strips the
   LTF signs, rotates out the current offset estimate and accumulates
   delay-lag, symbol-lag and power sums. The top combines the eight
   partitions' sums and broadcasts new timing and frequency estimates. After
   the third pass the top classifies the unit and writes its report.

The processing rate is one tone per cycle per partition, set by the package
parameter ``CYCLES_PER_TONE`` (1, and the RTL is also correct at 2).

Arithmetic
==========

Every operation below is exact integer arithmetic on two's complement values.
``floor(x / 2^n)`` is an arithmetic right shift. Angles are binary angles of
16 bits, in which 65,536 is one turn, and wrap modulo 65,536. The reference
model (``model/uora_model.py``) implements this section bit for bit.

HE-STF autocorrelation
----------------------

A partition's STF window opens with the arm command and closes at its first
tone or at the STF request, whichever comes first. Samples outside the window
are ignored. The samples in the window are numbered ``n = 0, 1, ...`` and the
count saturates at 4,095. A sample ``x(n)`` has 14-bit parts, and ``x(m)`` is
taken as zero for ``m < 0``. After each sample the partition holds the
following running sums, which are exact:

=============== ================================================ ===========
Sum             Definition                                       Width
=============== ================================================ ===========
``c(n)``        sum over ``m = n-127 .. n`` of                   36 bits
                ``x(m) * conj(x(m-128))``
``p(n)``        sum over ``m = n-127 .. n`` of ``|x(m)|^2``      36 bits
=============== ================================================ ===========

Each is updated by one term in and one term out:
``c(n) = c(n-1) + x(n) conj(x(n-128)) - x(n-128) conj(x(n-256))`` and
``p(n) = p(n-1) + |x(n)|^2 - |x(n-128)|^2``. Sample ``n`` meets the plateau
test when both of the following hold::

    16 * (|Re c(n)| + |Im c(n)|) >= stf_thr * p(n)
    p(n) >= stf_pmin * 4096

The plateau is found at the first sample ``n`` that ends a run of
``max(stf_run, 1)`` consecutive samples that meet the test. The partition then
latches ``found = 1``, ``arrival = n`` and ``c(n)``, and keeps them until the
next arm command. Its STF beat carries ``floor(c / 16)`` for each part.

Tone capture
------------

After the arm command a partition numbers its tones ``i = 0 .. 1991``. Tone
``i`` is tone ``t = i mod 996`` of symbol ``s = i div 996`` (HE-LTF 1 for
``s = 0``). Later tones are ignored. The symbol's tone pair ``(2w, 2w+1)`` is
one 64-bit word, the even tone in bits 31:0. Word ``w`` lies in SRAM
``2s + w div 256`` at address ``w mod 256``.

Pass arithmetic
---------------

Each tone command names tone ``t`` and a slot. The slot holds a timing
estimate ``T`` and a frequency estimate ``F``. For tone ``t`` with subcarrier
``k``, captured tones ``Y1`` and ``Y2`` and LTF sign ``L`` (+1 or -1):

1. Sign strip: ``Z1 = L * Y1`` and ``Z2 = -L * Y2``. The extra negation of
   HE-LTF 2 removes the P-matrix sign of a single-stream station.
2. Phase: ``phi1 = (T * k) mod 65536`` and ``phi2 = (phi1 + F) mod 65536``.
3. Table: for ``j = floor(phi / 64)``, ``C = rnd(32767 cos(2 pi j / 1024))``
   and ``S = rnd(32767 sin(2 pi j / 1024))``, rounded to nearest with halves
   away from zero.
4. Rotation by ``-phi``::

       Re R = floor((Re Z * C + Im Z * S) / 2^15)
       Im R = floor((Im Z * C - Re Z * S) / 2^15)

   ``R1`` and ``R2`` fit in 17 bits.
5. Terms, with ``R1p`` and ``R2p`` the rotated values of the previous tone
   command::

       d = R1 conj(R1p) + R2 conj(R2p)      (0 where range_first is set)
       s = R2 conj(R1)
       p = |R1|^2 + |R2|^2

   and each part is rounded to ``floor((x + 2^12) / 2^13)`` before it is
   summed. Rounding rather than truncating matters for a weak unit, whose
   terms are only a few tens of units, because truncation alone would pull
   both angles low by up to a fifth of their value.
   The sequencer sets ``range_first`` on the first tone of every range,
   the unit's first tone included.
6. Sums: ``unit_first`` loads the slot's sums ``D``, ``S`` and ``P`` with the
   tone's terms, and every other tone adds them. ``last`` sends the slot's
   sums as a lag beat and a power beat. Each sum fits in 32 bits, because a
   term is at most ``2^20`` and a unit has at most 996 tones.

The LTF sign table holds a pseudo-random sign for each of the 996 tones: ``L``
is -1 where bit ``t`` of the sequence from the 9-bit register of
``x^9 + x^5 + 1``, started at all ones, is 1. The table stands in for the
standard's HE-LTF sequence (IEEE Std 802.11ax-2021, subclause 27.3.11.10),
which must replace it before the block is used on air. The hardware is the
same size either way.

Bit ``t`` of the sequence is the register's output at step ``t``. At each step
the output is the register's bit 8, and the register shifts left with
``bit8 xor bit4`` entering bit 0.

Angles
------

The top finds angles and magnitudes with a vectoring CORDIC of 15
iterations. Its input is first normalized to 20 bits, because the angle
needs no more and a 35-bit iteration cannot close two to a cycle. For an
input ``(X, Y)`` of 35 bits:

1. Normalize: ``U`` is the bitwise OR of ``X`` and ``Y``, each inverted
   where it is negative, and ``L`` is the bit length of ``U``. With
   ``s = max(L - 19, 0)``, set ``X = floor(X / 2^s)`` and
   ``Y = floor(Y / 2^s)``, which then fit in 20 bits.
2. If ``X < 0``, set ``X = -X``, ``Y = -Y`` and start from ``z = 32768``,
   else from ``z = 0``.
3. For ``i = 0 .. 14``: if ``Y >= 0``, set ``X = X + floor(Y / 2^i)``,
   ``Y = Y - floor(X / 2^i)`` (both from the old values) and
   ``z = z + A(i)``. Otherwise subtract and add the other way round and
   ``z = z - A(i)``. ``X`` and ``Y`` fit in 23 bits.
4. The angle is ``z mod 65536`` and the magnitude is the final ``X``
   times ``2^s``.

``A(i) = rnd(65536 atan(2^-i) / (2 pi))``, which gives 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 and 1.

Coarse offset
-------------

At the end of the STF phase the top adds the correlation fields of the
antennas that found a plateau into ``C``. The coarse angle ``a`` is the CORDIC
angle of ``C``, or 0 if no antenna found a plateau. The coarse frequency
estimate is ``F0 = floor(a * fscale / 4) mod 65536``, where ``a`` is taken
as signed. With the default ``fscale`` of 20 this is five times the lag-128
angle, the ratio of the 8 us HE-LTF symbol to the 1.6 us STF period.

Correction loop
---------------

Before its first pass a unit's slot is loaded with ``T = 0`` and ``F = F0``.
After each pass the top adds the partitions' lag sums into ``D`` and ``S``
(35 bits each) and updates ``T = T + angle(D)`` and ``F = F + angle(S)``.
After the third update the top classifies the unit from the third pass's
sums ``P`` (the eight power sums added) and ``|S|`` (the CORDIC magnitude of
``S``), for a unit of ``N`` tones:

============ ===============================================================
Class        Condition
============ ===============================================================
idle         ``P < idle_thr * N``
single       not idle, and ``256 * |S| >= single_thr * P``
collided     otherwise
============ ===============================================================

The report carries the final ``T`` and ``F`` (zero for an idle unit) and the
index of the highest set bit of ``P``.

Sequencing
==========

The top's sequencer runs the units in pairs (A, B), units 0 and 1 first, and
an odd last unit alone. A pair runs its passes in the order A1, B1, A2, B2,
A3, B3, and the next pair starts as soon as the last command of B3 is issued.
A pass issues one tone command every ``CYCLES_PER_TONE`` cycles, range by
range in rising tone order. The sequencer inserts bubbles where a unit's
correction from its previous pass is not yet in the broadcast register. A
command and the correction it needs travel the same two broadcast registers,
so the correction is in the partition's slot register by the cycle in which
the command sits in C1 and the phase product reads the slot.

The sequencer reserves two report FIFO entries when it starts a pair (one for
a lone unit) and releases one with each report read. It starts a pair only
when the free entries less those reserved cover it, so a stalled
``rpt_ready`` stops the block between pairs and never inside a pass.

The passes start once all eight antennas have delivered 1,992 tones and the
STF phase has ended. The top ends the STF phase with one STF request to all
partitions in one cycle, as soon as every antenna has delivered its first
tone. All eight STF beats therefore reach the adder tree together.

Partition pipeline
==================

The pass datapath runs the following pipeline, one command a cycle. C0 is the
command input register.

======== ====================================================================
Stage    Work
======== ====================================================================
C0       command input register
C1       word address, SRAM select and enable
C2       SRAM read of both symbols, phase product and slot correction
C3       half-word select, LTF sign and P-matrix sign
C4       sine and cosine tables
C5, C6   rotation of both symbols
C7, C8   delay-lag, symbol-lag and power products
C9       accumulation into the slot's sums
C10      sum output register (lag beat; the power beat follows a cycle later)
======== ====================================================================

Correction turnaround
=====================

The turnaround runs from a partition's last sum for a unit (C9) to that
unit's correction in every partition's correction input register. The
requirement bounds it at 18 cycles. The following table gives the 16 cycles
as built.

============================================================== ======
Step                                                           Cycles
============================================================== ======
partition sum output register                                  1
column combine of the north and south partitions               1
pair combine (columns 0 and 1, columns 2 and 3)                1
final combine at the spine centre                              1
normalization                                                  1
two CORDIC units in parallel, two iterations a cycle           8
correction update and broadcast register at the centre         1
column broadcast register, then partition correction register  2
total                                                          16
============================================================== ======

The plan had three CORDIC iterations a cycle and a turnaround of 12. One
iteration on ASAP7 at the slow corner takes about 845 ps unsized on 38-bit
values, so three a cycle cannot close. Normalized 20-bit values and two
iterations a cycle fit the clock and keep the turnaround within the bound.

With the last command of unit A at C0 in cycle 0 and a 26-tone unit B
following, B's commands occupy cycles 1 to 26, A's last sum is at C9 in cycle
9 and its correction in the partitions in cycle 25. A's next first command
enters C0 in cycle 27 and reads its slot for the phase product in cycle 28,
three cycles after its correction. At the 18-cycle bound the correction
would arrive in cycle 27 and be in the slot register in cycle 28, still in
time, so no bubble is needed for any pair. A lone unit waits for
its own correction between passes.

Detection time
==============

Three passes over 996 tones take 2,988 command cycles. The slowest
allocation is the 996-tone unit alone, which waits twice for its own
correction (18 cycles at the bound, 16 as built) and adds about 35 cycles of
start and report latency, for about 3,060 cycles against the bound of 3,200
from the last HE-LTF tone to the last report. At ``CYCLES_PER_TONE = 2`` the
same count gives about 6,050 cycles against 6,300. The testbench measures
the figure as ``detect_cycles``.

Clocking and resets
===================

The block has two clocks, ``clk`` at 850 MHz (SDC period 1,176 ps) and
``ring_clk`` at 100 MHz, asynchronous to each other. The partitions have only
``clk``. In the shift mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high.

Both resets are synchronous to their own clock after a three-stage
synchronizer, for assertion as well as release, because ASAP7 has no scan
flip-flop with an asynchronous reset and because an asynchronously forced
output could reach a neighbour's flip-flops at any time in its cycle. The
top passes the synchronized core reset to each partition through one
register. Datapath registers have no reset. The reset lengths and the ports'
behaviour in and after reset are given in the interface specification.

Memories
========

Every SRAM sits in a partition behind a wrapper, as the following table
lists. The kit's 128x64 ships only a stub, so the project writes its model.

================= =================== ===== ============== ==================================
Wrapper           Macro               Count Size (um)      Content
================= =================== ===== ============== ==================================
``sram_256x64``   ``fakeram_256x64``  4     16.72 x 42.0   HE-LTF 1 (0, 1), HE-LTF 2 (2, 3)
``sram_128x64``   ``fakeram7_128x64`` 1     16.72 x 21.6   sample history, two samples a word
================= =================== ===== ============== ==================================

The sample history keeps the last 256 samples. Sample ``n`` lies in word
``(n mod 256) div 2``, the even sample in bits 27:0 and the odd one in bits
59:32. For each sample the STF unit reads the words of ``n - 128`` and
``n - 256`` and, after an odd sample, writes the pair. Samples are at least
four cycles apart, which leaves room for the three accesses on the single
port. The capture writes before the passes start and never meets a pass read.
The IR-drop analysis charges 3.0 mW to each 256x64 and 2.0 mW to each
128x64. The SRAM Liberty views are typical only, so every timing and power
figure that rests on them is an estimate.

Port budgets
============

Every partition port but the test ports is registered inside the partition,
and every path between the top and a partition starts and ends at a top
register in the spine beside that partition. A port path therefore has one
register at each end, and the two levels share its usable cycle of 1,141 ps,
which is the 1,176 ps period less the 35 ps setup uncertainty. Each level is
given its estimated need, and the rest of the cycle is split equally between
them. The budgets count from the mean clock arrival at each level's registers,
and every minimum port delay is zero, so each level meets hold on its own.

The needs are taken from the LVT SS Liberty with the 5% late derate. A scan
flop has 50 ps from clock to output and 28 ps of setup, a BUFx4 stage takes
35 ps, and up to 100 um of wire between a partition pin and the spine adds
10 ps. A 32-bit Kogge-Stone adder mapped to the same library without sizing
takes 480 ps. The sum outputs pass through the column combine adder in the
spine before they reach the column register, so their budget leaves room for
that add and its wire. The port delay is the top's need and its share of the
spare, rounded down to 10 ps. The budgets are derived in the following table,
in ps.

============================================================ === ========= ==== ===== ==========
Ports                                                        Dir Partition Top  Spare Port delay
                                                                 need      need each  (max)
============================================================ === ========= ==== ===== ==========
``smp_``, ``tone_``, ``cmd_``, ``cor_``, ``cfg_``, ``rst_n`` in  77        100  482   580
``sum_``                                                     out 100       545  248   790
============================================================ === ========= ==== ===== ==========

The partition thus keeps 561 ps for an input path from its pin to its input
register and 351 ps for a sum path from its output register to its pin.

The scan ports are not registered and run from the die edge to the partition.
In the functional mode they are quiet, since ``scan_en`` is low, but they
stay timed. The top gives each scan port half the period of its clock
(588 ps on ``clk``), and its wiring from the south edge to a partition pin
takes about 200 ps, so ``scan_in`` and ``scan_out`` of the partition have
790 ps each way. In the shift mode the top has 2.5 ns on every port, and
0.5 ns is added for its wiring, so every partition port has 3.0 ns.
``scan_en`` and ``test_mode`` are held by case analysis in both modes and have
no budget.

The top's own feed paths are checked the same way. The south row's feeds
reach their spine registers over about 200 um of unbuffered M7, which adds
about 30 ps. With the BUFx4 driver on that wire and the register's setup, a
feed needs about 105 ps after its 530 ps input delay and keeps about 500 ps of
slack.
