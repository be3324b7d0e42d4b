================================
Imatra-UORA design specification
================================

.. sectnum::

Design
======

Imatra-UORA detects stations on the random-access resource units that an
802.11ax trigger frame offers. For each unit it reports idle, single or
collided (stations whose frequency offsets differ widely), with the
station's timing and frequency offset, before the acknowledgment leaves. The block takes eight receive antennas. Each antenna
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
tone or at the STF request, whichever comes first. A sample in the cycle of
the antenna's first tone is still inside the window. Samples outside the
window are ignored. The samples in the window are numbered ``n = 0, 1, ...`` and the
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

Only a difference in frequency offset separates two stations. At the
default ``single_thr``, two stations of equal power read collided only when
their offsets differ by more than about a quarter turn per symbol, so a
collision of stations that pre-correct their offset as IEEE Std
802.11ax-2021 requires reads single.

Sequencing
==========

A detection starts when the descriptor unit ``u_desc``, placed beside the
MAC pins, takes a descriptor into its intake register. The sequencer reads
only ``taken``, the take registered in ``u_desc``. Every path from the
descriptor port, which arrives 590 ps into the cycle, therefore ends at
``u_desc``'s own registers (the intake, ``taken`` and ``trig_ready``) and
never crosses to the spine. The sequencer is still idle in the cycle after
a take, and it holds its request for the next descriptor (``open_next``)
low in that cycle, so that no second descriptor is taken. The decode needs
three cycles after the take in any case, so the extra cycle costs nothing,
and the arm command follows the take by four cycles. The cycles from a take
at cycle ``t`` are given in the following table.

========= ============================================================
Cycle     Event
========= ============================================================
``t``     ``trig_valid`` and ``trig_ready`` high, the intake is loaded
``t + 1`` ``taken`` high and ``trig_ready`` low, the fields and the
          working set are loaded from the intake, the sequencer is idle
``t + 2`` the sequencer decodes, the error checks run
``t + 3`` ``decode_done`` high with the error code
``t + 4`` ``start`` high and the arm command issued, or the error state
          entered
========= ============================================================

The top's sequencer runs the units in pairs (A, B), units 0 and 1 first, and
an odd last unit alone. A pair runs its passes in the order A1, B1, A2, B2,
A3, B3, and the next pair starts as soon as the last command of B3 is
issued, except that each of its units waits, as a pass does, until the
previous unit in its slot has had its last update.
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
requirement bounds it at 18 cycles, and the loop takes all 18 as the
following table gives.

============================================================== ======
Step                                                           Cycles
============================================================== ======
partition sum output register                                  1
column combine of the north and south partitions               1
pair combine (columns 0 and 1, columns 2 and 3)                1
final combine at the spine centre                              1
normalization                                                  1
two CORDIC units in parallel, iterations 0 to 4, one a cycle   5
two CORDIC units in parallel, iterations 5 to 14, two a cycle  5
correction update and broadcast register at the centre         1
column broadcast register, then partition correction register  2
total                                                          18
============================================================== ======

The plan had three CORDIC iterations a cycle and a turnaround of 12. One
iteration on ASAP7 at the slow corner takes about 845 ps unsized on 38-bit
values, so three a cycle cannot close. Normalized 20-bit values and two
iterations a cycle gave a turnaround of 16, but a stage of two iterations
exceeds the register stage budget, and the symbol-lag CORDIC missed setup
at the top by 185.7 ps in run r11. The two cycles left under the bound now
take iterations 0 to 4 one a cycle. Fifteen iterations in ten stages still
need five stages of two, and these take the last iterations, whose shifted
terms are mostly sign bits.

With the last command of unit A at C0 in cycle 0 and a 26-tone unit B
following, B's commands occupy cycles 1 to 26 and A's last sum is at C9 in
cycle 9. The angle result is valid in cycle 24, and the sequencer's ready
flag for A's slot and the correction broadcast register are set in cycle
25. The sequencer issues A's next first command in cycle 25, and it passes
three registers to enter C0 in cycle 28, so cycle 27 is a bubble. A's
correction reaches the partitions' correction registers in cycle 27 and
A's first read (C1) is in cycle 29, one cycle to spare. A pair of 26-tone
units thus loses two one-cycle bubbles a pass, and a new pair's slot load
waits two cycles for the old unit's update in the same way. A lone unit
waits for its own correction between passes.

The bubbles are kept. Letting the sequencer issue in the update cycle
removes them but leaves the first read of a pass no cycle to spare, and the
detection time stays within its bound with them (next section).

Detection time
==============

Three passes over 996 tones take 2,988 command cycles. The slowest
allocation is the 996-tone unit alone, which waits 27 idle cycles at each of
its two pass boundaries (nine cycles from its last command to its last sum,
then the 18-cycle turnaround) and adds about 34 cycles of start and
report latency, for about 3,076 cycles against the bound of 3,200 from the
last HE-LTF tone to the last report. At ``CYCLES_PER_TONE = 2`` the same
allocation measures 6,061 cycles against 6,300. The testbench measures the
figure as ``detect_cycles``, which reads 3,077 on the bench's slowest case
at ``e05b23a``; with pairs of 26-tone units the bubbles of the previous
section raise the bench's workload from 2,968 to 3,046 cycles.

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

Since ``rst_n`` and ``ring_rst_n`` feed nothing but the synchronizers' first
stages, the constraints of both modes bound their setup to one core period
and drop their hold check. The bench's reset runs release them in every
cycle of a transfer, which is what the synchronizers must absorb.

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

Planned size
============

The specification estimates 28,000 cells for a partition and 14,000 for the
top. The design is two to three times as large, as the following table gives, and the
planned size is corrected to the measured one: about 61,000 cells a partition
and 39,000 at the top after synthesis, or about 528,000 for the block against
the specification's 238,000. The estimates are the specification's and are not
met, neither by padding nor by cutting function.

================================================ ============ ============
Figure                                           ``uora_ant`` ``uora_top``
================================================ ============ ============
specification's estimate                         28,000       14,000
first synthesis (r01)                            58,382       38,623
synthesized, as built (r11)                      61,092       38,899
routed, as built (r11)                           63,028       43,617
sign-off count without buffers and ties (r11)    55,651       36,534
locked count in the limits files                 56,000       28,000
sign-off bar, 1.5 times the locked count         84,000       42,000
================================================ ============ ============

Two parts of the design make the difference. To meet the 1,176 ps period,
every multiplier of the partition's pass and STF units is split into two half
products by one operand's halves, each registered, and added in the next stage
(``ant_product``, ``ant_dot2``, ``ant_square2``). A complex product takes
three such real multipliers. At the top the two CORDICs are pipelined at two
iterations a cycle on normalized 20-bit values, with both directions of the
later steps computed in parallel, and they hold about 45% of the top's cells
(run r01). The rise from 58,382 to 61,092 partition cells came from the
changes that closed the partition's timing at synthesis (run r01).

The half rate that the specification accepts does not change the partition as
built. Only the top's sequencer reads ``CYCLES_PER_TONE``, to pace its tone
commands, and the partition keeps one set of multipliers a tone at either
rate. ``make synth CYCLES_PER_TONE=2`` synthesizes a copy of the package with
the value replaced. In run r01 it gave the same 58,382 partition cells, and
39,374 top cells against 38,623, a difference of mapping alone. A partition that shares its
multipliers between two tones at half rate would need RTL of its own and has
not been built, so the planned rate of one tone a cycle is kept.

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

The top's own feed paths are checked the same way. The south row's feeds
reach their spine registers over about 200 um of unbuffered M7, which adds
about 30 ps. With the BUFx4 driver on that wire and the register's setup, a
feed needs about 105 ps after its 530 ps input delay and keeps about 500 ps of
slack.

The scan ports are not registered and run from the die edge to the
partitions. In the shift mode the top has 2.5 ns on every port, and 0.5 ns is
added for its wiring, so every partition port has 3.0 ns. In the functional
mode they keep budgets of half the period of their clock at the top (588 ps
on ``clk``) and 790 ps at the partition, which leaves about 200 ps for the
top's wiring from the south edge, but only their hold check is timed.
``scan_en`` is held low there, so every scan flop loads D and ignores SI, and
``scan_out`` carries chain data only in shift. The kit's SDFH has an SI setup
arc with no condition on SE, which the case analysis does not remove, so the
functional constraints of both levels cut setup from ``scan_in`` and to
``scan_out``. Timed at 850 MHz, the long wires from the south edge to the
north row missed (``scan_in[41]`` to ``u_ant6``, -47.2 ps at TT in run r11)
and gave the worst flat path of run r10. Hold stays timed, because it is the
same check as in shift and the flow repairs hold in the functional mode only.
``make scan-port-proof`` proves on the final netlists that, with ``scan_en``
low, no register, output or SRAM input depends on a ``scan_in`` port, and
that the top reads a partition's ``scan_out`` only into its own
``scan_out``, which the interface specification has read only in shift. The
budgets are kept because the sign-off command requires one above zero on
every top input that enters a partition.

``scan_en`` and ``test_mode`` are static in each mode and are held by case
analysis, low in the functional mode and high in shift, so they have no port
delay. The change of ``scan_en`` between shift and capture is therefore timed
in neither mode. On the placed databases of run r14 (SS, estimated wires) it
reaches the top's last SE pin 2.02 ns after the port and a partition's pin
after at most 1.23 ns, and inside the partition it takes 1.31 ns more, so
every flop sees it within about 2.5 ns, a quarter of the 10 ns shift period.

Register stage budget
=====================

Budget
------

A path between two top registers has one clock period, less the setup
uncertainty, the skew between its two clocks, the derates and the setup
time of the capturing flop. Sign-off derates clock and data by 5% (late
1.05, early 0.95). The top's registers are clocked about 525 ps after the
clock pin (run r12), so on two clock paths that share no buffer the derates
take 5% of 525 ps from each of launch and capture. The clock tree must hold
the skew between any two top registers to 60 ps at the slow corner. The
kit's SS LVT Liberty gives the scan flop ``SDFHx1`` a setup time of 25 ps
and 84 ps from clock to output, at 40 ps of clock and data slew and a load
of 4 fF. The budget is derived in the following table.

================================================ ==========
Item                                             Delay (ps)
================================================ ==========
clock period                                     1,176
setup uncertainty                                -35
skew budget of the clock tree                    -60
late derate on the launch clock, 0.05 x 525      -26.25
early derate on the capture clock, 0.05 x 525    -26.25
setup time of ``SDFHx1``                         -25
data path with the late derate                   1,003.5
data path without derate, 1,003.5 / 1.05         955
================================================ ==========

A top register-to-register stage may therefore take 955 ps at SS as the
timer reports it without derates, clock to output included, which leaves
about 870 ps for logic and wire. The credit for a clock path that launch
and capture share is not counted, so the budget holds between two clock
branches as well.

Measured stages
---------------

``make stage-delays-top`` (``scripts/stage_delays.tcl``) times every path
between two top flops in OpenSTA at SS, with ideal clocks and without
uncertainty or derate, and reports the worst path into each register
group. A group is a register without its bit index, and the x, y and z
registers of one CORDIC stage form one group. On the final netlist and SPEF
of run r11, 60 of the top's 236 groups exceed 955 ps. They are given by
unit in the following table, with the same registers in the synthesized
netlist (``make synth-top``, no wires) before the CORDICs were changed, at
``2bc2cb0``, and after, at ``e05b23a``.

============================================ ====== ================== ================ ===============
Unit and stages                              Groups r11, routed (ps)   Synthesis,       Synthesis,
                                                                       before (ps)      after (ps)
============================================ ====== ================== ================ ===============
symbol-lag CORDIC, normalization             1      1,025.4            978.2            923.9
symbol-lag CORDIC, 7 stages of 2 iterations  7      1,043.4 to 1,149.7 963.6 to 1,023.4 see below
symbol-lag CORDIC, iteration 14 (magnitude)  1      1,000.3            892.1            880.6
delay-lag CORDIC, normalization              1      1,050.2            1,015.8          914.6
delay-lag CORDIC, 7 stages of 2 iterations   7      979.1 to 1,065.8   955.1 to 1,010.4 see below
final combine, sign bits included            6      972.1 to 1,018.9   923.5 to 961.0   816.3 to 870.3
pair combine                                 1      1,031.7            979.3            881.3
classification thresholds                    4      1,008.1 to 1,044.4 903.0 to 999.6   749.0 to 913.0
correction update and broadcast              12     957.4 to 1,028.3   842.7 to 904.5   794.3 to 871.9
sequencer                                    13     977.3 to 1,035.0   750.8 to 860.3   708.1 to 849.4
descriptor                                   4      972.8 to 1,040.2   525.0 to 907.1   491.9 to 866.0
report FIFO and report register              3      1,052.7 to 1,112.8 585.3 to 878.1   499.9 to 846.7
============================================ ====== ================== ================ ===============

The stages of two iterations are over the budget in every measurement, and
the routed symbol-lag stage of iterations 4 and 5 is the worst at
1,149.7 ps. The CORDICs now run in ten stages as the correction turnaround
gives, and every step computes both directions before it selects one
through a mask. Behind a multiplexer, synthesis had shared one adder
between the two directions and put the sign of y in front of it. The new
stages synthesize as the following table gives.

=============== ====================== ================= ==================
CORDIC stage    Work                   Symbol-lag (ps)   Delay-lag (ps)
=============== ====================== ================= ==================
0               normalization          923.9             914.6
1 to 5          iterations 0 to 4,     848.0 to 895.0    846.2 to 874.2
                one a stage
6 to 9          iterations 5 to 12,    881.4 to 899.9    893.5 to 901.2
                two a stage
10              iterations 13 and 14   880.6             775.7
=============== ====================== ================= ==================

The synthesized figures of the other units follow the slowest stage,
because the mapper recovers area on every path up to that delay. With no
change of their own, the combine and classification stages came down by 85
to 100 ps once the CORDICs did. After the change the slowest synthesized
stage is the symbol-lag normalization at 923.9 ps, and no group exceeds the
budget.

Routing added up to 165 ps to the CORDIC stages in r11 and up to 105 ps to
the combine and classification stages, so the CORDIC stages of two
iterations, the normalization and the classification thresholds can still
exceed 955 ps once routed. The correction, sequencer, descriptor and report
stages synthesize to at most 872 ps and lost up to 530 ps in r11 to wire
and repeaters, from ``u_desc`` in the north-east strip to the spine centre
and from the report FIFO's pointers to its entries. Their excess is
placement, not logic depth, and no RTL change is made for them. No routed
layout of the new RTL has been timed yet.

Partition floorplan
===================

Outline
-------

The partition is 111.672 um wide and 190.08 um tall, with a core margin of
1.08 um on every side. Its core of 109.512 x 187.92 um (2,028 sites by 696
rows) holds 20,579.5 um2. The outline is sized so that the placed standard
cells, the SRAMs and the tap cells fill 52% of the core. Utilization is
(cell + SRAM + tap area) / core area, as the following table gives for the
placed and the globally routed partition.

=============================== ============ ==================
Area (um2)                      Placement    Global route
=============================== ============ ==================
standard cells                  7,448.0      7,601.0
SRAMs (4 x 702.24 + 361.15)     3,170.1      3,170.1
tap and end-cap cells (2,418)   70.5         70.5
total                           10,688.6     10,841.6
utilization of 20,579.5         51.94%       52.68%
=============================== ============ ==================

The floorplan check holds a placed or routed partition between 50% and 54%.

SRAMs
-----

Every fakeram has its signal pins on its west edge in R0. The two HE-LTF 1
SRAMs stand mirrored (MY) in a column on the west core edge and the two
HE-LTF 2 SRAMs in R0 on the east core edge, so both columns turn their pins
toward the pass datapath between them. The sample history stands mirrored on
the west edge under the pin row, 8.64 um below the north core edge, beside
the STF logic. Macro origins lie on the 0.054 um site grid in x and on a
2.16 um grid in y, a common multiple of the row height and the M4 pitch, so
that the SRAMs' M4 pins land on tracks. Every SRAM has a 2 um halo. The
placements are given in the following table.

================== =================== ====== ===================
Instance           Macro               Orient Origin (um)
================== =================== ====== ===================
``u_ltf0.u_ram``   ``fakeram_256x64``  MY     1.080, 2.160
``u_ltf1.u_ram``   ``fakeram_256x64``  MY     1.080, 45.360
``u_ltf2.u_ram``   ``fakeram_256x64``  R0     93.852, 2.160
``u_ltf3.u_ram``   ``fakeram_256x64``  R0     93.852, 45.360
``u_hist.u_ram``   ``fakeram7_128x64`` MY     1.080, 157.680
================== =================== ====== ===================

The columns step by 43.2 um, the SRAM height rounded up to the 2.16 um grid,
and end at 87.36 um. Between them the datapath has 76.05 um of width, or
72.05 um inside the halos.

Pins
----

All 287 signal pins lie on the north edge on M5, so that in both rows of the
top the pin edge faces the spine. The groups run from west to east as the
following table lists. ``clk`` is at the middle of the edge.

===================================================== ========= ========= ====
Ports                                                 From (um) To (um)   Pins
===================================================== ========= ========= ====
``smp_*``                                             2.0       12.0      29
``cfg_*``                                             13.0      21.0      26
``tone_*``                                            22.0      34.0      33
``cmd_*``                                             35.0      42.0      17
``rst_n``                                             43.5                1
``cor_*``                                             45.0      54.0      34
``clk``                                               55.836              1
``sum_*``                                             57.5      103.5     132
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` 104.5     109.5     14
===================================================== ========= ========= ====

The supply pins are the partition's M6 power straps.

Top floorplan
=============

Rows and die
------------

The eight partitions stand in two rows of four about a horizontal spine.
The north row holds ``u_ant0``, ``u_ant2``, ``u_ant4`` and ``u_ant6`` from
west to east, mirrored about the x axis (MX). The south row holds ``u_ant1``,
``u_ant3``, ``u_ant5`` and ``u_ant7`` in R0. Every partition's pin edge thus
faces the spine. Column ``c`` is ``u_ant(2c)`` above ``u_ant(2c+1)``.

The die follows from the partition outline as derived in the following
table. Positions are rounded up to 0.432 um in x, a common multiple of the
site and the M5 pitch, and to the 0.27 um row grid in y. The edge margin is
6 um, the minimum channel 10 um and the spine 64 um.

=============== ======================================== ===================
Figure          Derivation                               Value (um)
=============== ======================================== ===================
pitch           111.672 + 10, rounded up                 121.824
channel         121.824 - 111.672                        10.152
south row, y    6, rounded up                            6.21 to 196.29
spine, y        196.29 + 64                              196.29 to 260.29
north row, y    260.29 + 190.08                          260.29 to 450.37
die height      450.37 + 6, rounded up                   456.57
die width       1.25 x 456.57, rounded up                571.104
north row, x    6, rounded up, then 3 pitches + 111.672  6.048 to 483.192
south row, x    45 + 2 (keep-out and halo), rounded up   47.088 to 524.232
=============== ======================================== ===================

Both rows advance by the same pitch, so every channel is 10.152 um against
the limit of 12 um. The floorplan reports the result as follows::

    partitions 111.67 x 190.08 um, pitch 121.824 um, channels 10.152 um, die 571.104 x 456.570 um

The north row ends 87.9 um short of the east die edge, which leaves a strip
in the north-east corner for the descriptor and report units beside the MAC
pins.

Keep-out
--------

The chip's process monitor occupies a 45 um square at the south-west corner.
The square and its 2 um halo (0 to 47 um in x and y) hold no cells, taps or
macros, and M1 to M4 are obstructed over them. The rows that pass the square
are cut back to start at x = 47.034 um, the first site east of the halo,
which also keeps tap and end-cap cells out. A placement blockage is not used,
because the global placer charges it to every placement region as well.

The keep-out displaces ``u_ant1``, so the whole south row starts at 47.088 um
and keeps the pitch of the north row. The strip above the keep-out (x = 1.08
to 45.09 um, y = 49.0 to 195.29 um) holds the ring node and register file
beside the ring pins.

Spine
-----

The spine holds every register between the top and the partitions and the
correction loop's centre units: the sequencer, the angle unit with both
CORDICs, the correction, the classification and the final combine. At the
floorplan of runs r44 and r45 the centre units hold 2,096 registers and
23,662 logic cells, or 3,305.4 um2. They are placed with their logic
between the midlines of columns 1 and 2 at a density of 0.6, which needs
5,509 um2. The span between the register boxes of columns 1 and 2 there is
about 114 um wide (207.9 to 322.4 um), so the centre needs about 48 um of
height. The spine is set to 64 um. The regions keep 1 um from each
partition edge, which leaves a placeable frame of 62 um (y = 197.29 to
259.29 um) in which the centre region is 88.9 um wide.

The top's trial placement with a 32 um spine missed by 460.6 ps. Apart from
the descriptor's input path, since fixed in the RTL, the CORDIC stages
missed by up to 316 ps because their logic was spread along a spine whose
free area was 79% used.

Each region takes its registers by instance name and the logic that feeds
them back to the previous registers, and is placed about its anchor at the
region's density. Column ``c`` holds the feed registers of its two
partitions, its column combine and its broadcast registers. The pair
regions hold the combines of columns 0 and 1 and of columns 2 and 3. The
regions of the floorplan of runs r44 and r45 are given in the following
table, in the order in which they take their cells.

========== ===================================== ======= ========= ====== ==========
Region     Anchor (um)                           Density Registers Logic  Area (um2)
                                                                   cells
========== ===================================== ======= ========= ====== ==========
column0    x = 82.4 in the spine                 0.5     406       964    255.8
column1    x = 204.2 in the spine                0.5     376       785    233.0
column2    x = 326.1 in the spine                0.5     376       773    231.9
column3    x = 447.9 in the spine                0.5     376       789    233.0
pair0      x = 143.3 in the spine                0.5     154       693    145.1
pair1      x = 387.0 in the spine                0.5     154       673    142.4
centre     x = 265.1 in the spine                0.6     2,096     23,662 3,305.4
ring       west edge above the keep-out          0.5     264       933    181.7
mac        north-east strip, next to the spine   0.5     620       3,139  538.8
========== ===================================== ======= ========= ====== ==========

Synthesis names an output register of a unit after the top-level net that
it drives, so the regions list such registers by those names too. The mac
region takes the report FIFO's room flags ``report_room_one`` and
``report_room_two`` in this way, beside the reservation count that they are
computed from. Each path of the room-flag loop then makes two trips
between the strip and the centre: from the flags, or from the descriptor's
registers, to the sequencer, and from the sequencer's pair reservation back
to the count. A flag that no pattern takes is placed in the centre beside
the sequencer, and the path from the descriptor's unit count then makes
three trips.

Pins
----

The top's pins lie on the die edges as the following table lists. The
ring pins stay 20 um clear of the keep-out's halo and of the spine. The MAC
pins start 2 um above the spine and follow each other at 0.5 um, so that the
descriptor intake and the report outputs, which sit at the lower end of the
north-east strip, lie beside their pins. Spread over the strip's whole
height as in r12, ``trig_valid`` ran 96 um down to the intake over six
repeaters.

===== ===== ================================================ ==========================================
Edge  Layer Ports                                            Place (um)
===== ===== ================================================ ==========================================
north M7    ``antN_smp_*``, ``antN_tone_*``                  over the partition of antenna ``N``
east  M6    ``trig_*``, ``rpt_*``                            y = 262.29 to 327.76
west  M6    ``ring_*``                                       y = 67.00 to 176.29
south M7    ``scan_in``, ``scan_out`` bits ``12c`` to        20 to 80 from the west edge of the south
            ``12c+11``                                       partition of column ``c``
south M7    ``scan_in``, ``scan_out`` bits 48 to 53,         x = 281.08 to 290.24, the channel between
            ``scan_en``, ``rst_n``, ``clk``, ``test_mode``   ``u_ant3`` and ``u_ant5``
===== ===== ================================================ ==========================================

Each antenna's 62 feed pins enter over its own partition, in antenna order
from west to east. Where the north and south partitions of a column overlap
in x, their groups split the overlap at its midpoint, and neighbouring
groups keep 4 um apart. The spans are given in the following table.

======= =========== ===================== =====================
Antenna Partition   Partition x (um)      Pin span x (um)
======= =========== ===================== =====================
0       ``u_ant0``  6.048 to 117.720      8.05 to 80.40
1       ``u_ant1``  47.088 to 158.760     84.40 to 141.32
2       ``u_ant2``  127.872 to 239.544    145.32 to 202.23
3       ``u_ant3``  168.912 to 280.584    206.23 to 263.14
4       ``u_ant4``  249.696 to 361.368    267.14 to 324.05
5       ``u_ant5``  290.736 to 402.408    328.05 to 384.96
6       ``u_ant6``  371.520 to 483.192    388.96 to 445.88
7       ``u_ant7``  412.560 to 524.232    449.88 to 522.23
======= =========== ===================== =====================

Layers
------

The levels use the metal layers as the following table gives. M1 carries
only cell pins and rails, and M8 and M9 carry only power.

============ ============== ============= ================== ===========
Level        Signal routing Clock routing Signal pins        Supply pins
============ ============== ============= ================== ===========
``uora_ant`` M2 to M6       M4 to M6      M5                 M6
``uora_top`` M2 to M7       M4 to M7      M7 (north, south), M9
                                          M6 (east, west)
============ ============== ============= ================== ===========

Power grid
==========

Grid
----

Both levels build the grid for the standard cells on M1, M2, M5 and M6, the
top with twice the partition's M5 straps. The partition adds a denser M5
grid over its SRAMs, and the top adds M7 stripes and an M8 and M9 mesh. The stripes are given in the following table. The
pitch runs from one VDD stripe to the next, and the VSS stripe follows at the
spacing given.

====== ======================= ========== ============ ========== =========== ============
Layer  Use                     Width (um) Spacing (um) Pitch (um) Offset (um) Levels
====== ======================= ========== ============ ========== =========== ============
M1     rails                   0.018                   0.54       0           both
M2     rails                   0.018                   0.54       0           both
M5     straps                  0.120      0.072        5.4        2.7         ``uora_ant``
M5     straps                  0.120      0.072        2.7        1.35        ``uora_top``
M5     straps over SRAMs       0.120      0.072        2.7        1.0         ``uora_ant``
M6     straps                  0.288      0.096        5.4        1.35        both
M7     stripes                 0.544      0.544        10.8       2.7         ``uora_top``
M8     mesh                    1.6        1.6          21.6       5.4         ``uora_top``
M9     mesh                    1.6        1.6          21.6       5.4         ``uora_top``
====== ======================= ========== ============ ========== =========== ============

In the partition M2 doubles the M1 rails and carries the via stack up to M5.
The SRAMs' supply pins are M4 bars across their width, which the SRAM grid
reaches with M5 straps inside a 2 um halo and joins to the M6 straps. The M6
straps are the partition's supply pins, 35 for each net.

The top's M5 straps lie every 2.7 um because of its channels. The rows of a
channel between two partitions are 6.04 um wide, and with straps every
5.4 um a channel could hold one strap of a net while the other fell on a
partition's halo, outside the rows. The cells at that channel's far edge
were then fed over 5 um of M1 and M2 rails 18 nm wide. In r20 a cluster of
clock leaf buffers at the foot of the channel between ``u_ant2`` and
``u_ant4`` read 14.0 mV on VSS (2.005%), against at most 3 mV anywhere in
the spine, where no cell is more than 2.7 um from a strap of each net. With
the straps every 2.7 um each channel holds two straps of each net, and the
development run r25 on r20's netlist read 5.57 mV on VSS (0.80%) and
5.38 mV on VDD (0.77%), estimates as every IR figure here. Global route used
4.4% of M5 at the top in r20, and the straps took 5.8% of M5's routing
resource in r25, with no overflow.

At the top, M6 and M8 both run east to west, so no M8 stripe could meet the M6
pins of both the R0 and the MX row. The top therefore runs its M7 stripes
north to south over the whole die, partitions included, and joins them to each
partition's M6 pins and to the M8 and M9 mesh. Over a partition the top draws
only M7, M8, M9 and the vias from M6 upward, and its own grid below M7 covers
the spine and the strips. The M7 stripes are narrow and sparse (1.088 um of
metal in every 10.8 um), because the south row's feeds cross the north row on
M7. The vias from M6 to M7 and from M8 to M9 use cut pitches of 0.078 um and
0.114 um, because the kit's rule deck needs wider cut spacing above M6 than
the default via arrays give.

Static IR drop
--------------

The specification allows a static drop of 3% of the supply on each rail.
The drops of the two levels add, so the limit is shared between them as the
following table gives.

============ ========= =========================================
Level        IR limit  Feed in the analysis
============ ========= =========================================
``uora_ant`` 1.0%      its M6 supply pins
``uora_top`` 2.0%      its M9 supply pins
total        3.0%
============ ========= =========================================

With the SRAM power given under Memories, a partition's SRAMs draw
14.0 mW and the eight partitions' SRAMs 112 mW. Those figures rest on
typical-only SRAM views, so every IR result is an estimate. The partition's
analysis feeds each net along the whole length of its M6 pins, while the top
lands on those pins only under its M7 stripes, every 10.8 um. The drop along
M6 between two landings, at most 5.4 um of strap, is therefore not counted
in the partition's share.

Scan
====

Every flop is a scan flop, and the chains are built in the flow. After the
floorplan each DFFHQN from synthesis is rebuilt as the SDFH of the same drive
and Vt under the same name, with SE on ``scan_en``. After global placement
the flops of each clock are stitched by location into chains of at most
1,000 flops of one clock. A clock's flops are cut into as many vertical slabs
as it has chains, and each chain runs down one half of its slab and back up
the other, so both of its ends lie at the edge with the scan ports (north in
the partition, south at the top). In the partition a half slab is walked by
height. At the top, whose half slabs are about 57 um wide in a spine 64 um
high, a half slab is walked in bands 4 um high, west to east and back in
turn, so that neighbours in a chain lie side by side. Walked by height,
r12's top chains stepped across whole half slabs, and the scan net of
``col_lanes[296]`` reached 445 ps of slew at its SI pin.

SDFH has only a QN output, and each flop passes QN to the next SI, so every
stage inverts the shifted bit. A bit reaches ``scan_out`` after as many shift
cycles as the chain has flops, inverted when that count is odd.

No chain ends on a synchronizer's first stage, because that flop's output
would then reach a port outside the synchronizer in the functional mode. Where
a chain would end on one, the stitch moves the chain's last other flop to the
end. The top has seven synchronizers (the two reset synchronizers, four
crossing bits and the copy of ``ring_rst_n`` in ``clk``), and the partition
has none.

Each partition has two clock gates, for the pass and STF units, each an
``ICGx1_ASAP7_75t_L`` behind ``clock_gate`` with ``test_mode`` on its test
enable, so every gate is open in shift. The top has no clock gates. The
shift constraints hold ``scan_en`` and ``test_mode`` at 1 by case analysis,
and the functional constraints hold both at 0.

The chains of the partition and those of the top's trial placement are given
in the following table.

============================ ======== ============ =============== =====
Level                        Chains   Clock        Flops a chain   Flops
============================ ======== ============ =============== =====
``uora_ant``                 0 to 5   ``clk``      495 or 496      2,973
``uora_top``, trial          48 to 52 ``clk``      826 or 827      4,133
``uora_top``, trial          53       ``ring_clk`` 238             238
============================ ======== ============ =============== =====

Since the trial the top keeps its four column broadcast registers, which
synthesis had merged, and holds 4,642 flops. A stitch of that netlist gives
880 or 881 flops on each ``clk`` chain and 239 on the ``ring_clk`` chain.
The ten-stage CORDICs of ``e05b23a`` raise the count to 4,920, so each
``clk`` chain will hold 936 or 937 flops, within the limit of 1,000.

Threshold voltages
==================

Synthesis maps only to LVT and RVT cells. Flops, clock gates and clock-tree
buffers are LVT. SLVT cells enter only through the repairs that follow
placement, the clock tree and global route, which may swap any cell to SLVT,
flops included. SLVT may be at most 32% of the standard cells of each level,
not counting taps, fillers and decaps. LVT is unrestricted. The measured
shares are given in the following table.

============ ===================== ====== ====== ====== ===== ==========
Level        Stage                 Cells  LVT    RVT    SLVT  SLVT share
============ ===================== ====== ====== ====== ===== ==========
``uora_ant`` placement             61,642                     7.8%
``uora_ant`` global route          62,795 21,154 36,372 5,269 8.4%
``uora_top`` trial placement       42,887                     14.4%
============ ===================== ====== ====== ====== ===== ==========

Clock trees
===========

In the partition, the tree builder grows one tree for ``clk`` from the
clock pin. The SRAMs' clock pins are taken off before it and joined after it
to the nearest leaf, because the builder would otherwise clock them from a
tree of their own ahead of the flops. Each SRAM clock pin (25 fF) joins the
leaf through a clock buffer of its own beside the leaf's driver, so that it
does not slow the leaf's flops. A flop whose clock pin lies more than 50 um
from its driver also gets a buffer of its own beside the driver.

At the top, ``clk`` enters at its pin on the south edge and runs through an
entry buffer at the pin and a repeater halfway up the channel between
``u_ant3`` and ``u_ant5`` to a root buffer at the spine centre, and from
there to one buffer at the middle of the west pair of columns and one at
the middle of the east pair. Each of those feeds two columns. A column has
two branches at its tap, at the midpoint of its two partitions' clock pins
in the spine: one drives the clock pins of its two partitions, the other
top registers under a tree that the builder grows for that branch alone.
Registers join branches by unit, the first part of their instance name:
each unit goes to the column nearest most of its registers, so that a
unit's own paths never cross between branches. A unit whose registers lie
on average between columns 1 and 2, more than 10 um from both, hangs instead
from a fifth register branch at the root, so that the loop's centre units
(``u_angle``, ``u_seq``, ``u_combine``, ``u_class`` and the centre's own
registers) share one branch below the root. On separate columns, as in r12,
their paths crossed the trunk's two sides, which drifted 28 ps apart at FF
once balanced at SS.

Below its branch buffer, each tree is grown in leaf clusters of at most 12
sinks within 20 um. The builder balances wire length, not delay, and where
the full spine pushes its buffers away from their clusters one subtree comes
out much later than its sibling: in the first run of these trees,
``u_cordic_d`` stages 3 and 4 were clocked 152 ps apart below
``clkbuf_reg_2``. So every load of a tree net, a buffer or a sink, is then
delayed by tree buffers at its input until its latest sink lies within half
a buffer's delay of the latest among its siblings, from the branch buffer
down to the leaves, a load's count rounded down so that no load passes its
latest sibling. The clones that the clock-net repair makes of a branch
buffer are balanced with it. A buffer on a short load adds 22 to 25 ps,
less than the kit's smallest clock buffer (about 34 ps), so the tree's own
cell gives the finer step.

Every branch is then brought to one target arrival by delay buffers at its
root: the target is the latest of the eight branches' mean late arrivals at
the slow corner, where a partition branch counts the mean clock arrival at
the partition's registers, measured from its clock pin in the views stage
(``uora_ant_CORNER.latency``), and a register branch the mean arrival at its
registers. A branch stops within half a buffer's delay of the target. The
register clocks of the top and of each partition are thus balanced, as the
port budgets assume. Both steps run at the clock tree stage on placement
estimates, each pass measured after legalization because the legalizer
spreads a branch's stacked delay buffers, and again at global route on
routed estimates, because in r12
register branch 1 came out 64 ps later once routed than its estimate, and
the other branches up to 18 ps earlier. The ``ring_clk`` tree is the
builder's own.

The partition's own insertion delay, from its clock pin to the mean of its
registers, is 230.9 ps at SS and 177.8 ps at TT on r11's
layout with the top tree's 76 ps clock slew at the pin, and 141.3 ps at FF
with the fast view's zero slew. It no longer sets
the top's latency: in r17 the partition branches needed 11 to 14 delay
buffers at global route to reach the top's own centre branch, so a
shallower partition tree would not shorten the top's clock.

The top's registers have a skew budget of 60 ps at SS between the launch and
capture clocks of any register-to-register path, which the register stage
budget counts. Hold is repaired at global route, after the balance and the
setup repair, and not at the clock tree stage, because in r12 that stage's
hold repair put 410 buffers in before the branches were balanced, some on
paths that then missed setup. Setup is repaired once more after the hold
buffers are placed and routed, because they slow down once legalized and
the cells they displace move: in the first run with hold repaired at global
route, that step took the stage from -23.4 to -190.4 ps. Global route's
repair of slew and capacitance keeps 20% in hand at the top, because
extraction read slews above its estimates (130 pins over 320 ps at SS in
r12, most of them x1 flops and inverters on 105 to 155 um nets in the
spine).

Timing ECO
==========

After detailed routing, each level runs a timing ECO on its routed database.
It extracts the database in a session of its own, because extraction drops
the router's patches from the wires, then reads that extraction, gives each
flop whose clock pin has a slow-corner slew over the block's threshold (66
ps in the partition, 58 ps at the top) a clock buffer of its own, repairs
hold to a margin of 10 ps in the partition and 4 ps at the top, places only
the new cells and routes again only the nets whose pins changed. Hold is
repaired with buffers only, at both levels, and in the partition at the
clock-tree and global-route stages too. The HB delay cells overshoot: in
r39 one of them, put on ``tone_data[19]`` for a miss of 0.3 ps, took 197
ps at SS once routed and left +92.3 ps of hold at FF. The top's
leaf wires are longer, and their slew changes little between corners, so a
lower threshold holds its pins under the limit at the typical corner. The
partition keeps the larger margin because flat timing across both levels
reads hold inside a partition a few ps worse than the partition alone.
The slew limit of 60 ps holds at the typical corner, and on the
routed partition the worst clock pin read 79.7 ps at SS and 67.5 ps at TT.

Correlation
===========

Every stage before detailed routing times its wires from per-layer R and
C, M2 to M7, which each block fits to its own extraction
(``flow/<block>/layer_rc.tcl``, written by ``make layer-rc-fit-ant`` and
``make layer-rc-fit-top``). For every routed net over 20 um that runs
mostly on one layer, the extracted total R and C, less the other layers'
share, gives that layer's unit value, and the table holds the median over
the block's runs. The partition's table comes from run r09. The top's comes
from runs r32, r27 and r34 together, because M7 carries under 1% of its
wire and one layout gives only 19 to 52 nets on it. Its M5 C moved from
0.1205 fF/um in r20 to 0.1336 fF/um in r24, 0.1451 fF/um in r30 and
0.1478 fF/um in r32 (M5 straps every 2.7 um from r25 on), so a table
fitted on older layouts read up to 9.07% off (r32), against the 5% that
the specification allows. The fitted M5 C is 0.1492 fF/um and M7 C 0.1760 fF/um. On r35's
layout, which was built with the table before it, the new table reads M5
C 2.8% and M7 C 17% off (24 nets). On r39's layout, the first that was
built with it, it reads M5 C 2.43% and M7 C 4.71% off (22 nets). A table pooled over r27, r32, r34 and r35 gives M7 C
0.1736 fF/um, 1.4% from the committed one, so adding layouts does not
settle M7.

The limit applies to a median over a few dozen nets, which scatters with
the choice of nets. ``scripts/correlate_rc.py`` reports, for each layer,
the range that holds 90% of the medians of 1,000 resamples of its nets.
On r35's top that range is -16.4% to +32.8% for M7 C (24 nets) and -3.8%
to +6.8% for M5 C (502 nets), against -1.1% to +1.7% for M2 C (1,607
nets), and on r39's -10.0% to +27.9% for M7 C. So no single value for M7 can be expected to fall within 5% of the
next layout's median, and M5 only just.

Each stage repairs setup to its own margin, and its hold repair keeps that
margin. The loss of an endpoint is the slack that it lost from the stage to
extracted timing, counted over the 1,000 worst endpoints at the stage and
the 1,000 worst after extraction, as ``make correlate-ant`` and ``make
correlate-top`` count it. A margin is the largest loss in the block's
earlier runs, rounded up to 5 ps, at the top with about 5 ps in hand. Up to
r25 the largest losses at the top came from one path class that no margin
carried: ``u_report``'s entry registers read about +155 ps at placement,
above any target, and lost 109 to 125 ps by extraction (runs r20, r24 and
r25), through the error and timeout write that ran from the FIFO's
reservation count to the sequencer in the spine and back. The FIFO now
takes that decision itself (RTL freeze), so the top's margins leave that
class out. The margins are given in the following table, in ps.

======== ========= ===== ======== ============================================
Block    Placement Clock Global   Source
                   tree  route
======== ========= ===== ======== ============================================
uora_ant 70        50    20       worst loss in r09, r11, r20, r24, r27 and
                                  r32: 68.2, 47.4, 18.6
uora_top 115       95    65       worst loss in r20, r24 and r25 outside the
                                  former report write, with about 5 ps in
                                  hand: 93.9, 87.9, 60.3
======== ========= ===== ======== ============================================

The losses were traced end by end, comparing the stage's worst path to an
endpoint with the extracted one. The clock part is the change in launch
less capture arrival, which at placement is the whole skew of the built
tree, since the clocks are ideal there. The wire part is the delay change
on cells that both paths hold, and the repair part is the delay of cells
that later stages added or took out. The causes are given in the following
table.

======== ========= ===================================================================
Block    Stage     Cause of the largest losses
======== ========= ===================================================================
uora_ant placement skew of the built tree, up to 58.7 ps, on the pass datapath's own
                   registers (the gated ``pass_clk`` leaves span 42 ps), and wire
                   estimates up to 40 ps
uora_ant all       hold buffers added later on nine input port paths (``scan_in`` to
                   the chain heads, ``tone_data``), up to 258 ps at SS; those on
                   ``tone_data`` came from the ECO, whose hold margin was 10 ps
                   against the stages' 6 ps
uora_top placement skew between register branches, up to 204 ps on the CORDIC
                   stages (r12)
uora_top placement about 100 ps on the feed registers: a port's delay counts from a
                   reference register's late arrival, the capture from its own
                   early arrival, and on a 500 ps insertion with no common path the
                   derates alone part them by about 70 ps
uora_top all       scan feeds from the south edge into the partitions, up to 323 ps
                   of wire (r11, before the repeaters)
uora_top all       hold buffers added later behind unbalanced branches (r12), up to
                   697 ps on ``angle_d``, ``magnitude_s`` and ``u_combine``
======== ========= ===================================================================

Setting the ideal latency of each register group at placement from an
earlier run's tree does not help the partition: its groups' means differ by
20 ps and the spread lies within them, so the 99th percentile of the
placement loss stays at 55.2 ps. The partition's nine port ends are not
covered by its margins. At the top the groups moved by up to 75 ps between
r11 and r12, as the tree changed, so an earlier run's latencies would not
hold either. The top's tail needs balanced branches, after which its
margins can be set again from that run.

RTL freeze
==========

The RTL was frozen at commit ``4e8954b`` (both directions of the later
CORDIC steps computed in parallel). Coverage runs in CI on every commit
through ``signoff run --only lock,design,bench,coverage,mutants``: 100% of
lines and 99.3% of branches in the partition (run r08), against the 90%
required. A later RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

Three changes have been made since. The reason for the first, at commit
``e05b23a``, is the sign-off report of run r11, which fails setup at SS by
185.7 ps on 304 ends, most of them in the symbol-lag CORDIC from stage 1 to
stage 2. The CORDICs now run in ten stages with both directions of every step selected
by a mask (Correction turnaround, Register stage budget). The arithmetic is
unchanged, so the reference model and the expected reports stand as they
were, and the partition's RTL is untouched. On that commit the top's bench
covers 99.8% of lines and 98.7% of branches, and the mutants check catches
28 of 30 and 19 of 20, the survivors being those of the following section.

The second, at commit ``f0e1a38``, keeps the descriptor port's input paths
inside ``u_desc``. Its reason is the final timing report of run r12, in
which ``trig_valid`` missed setup at SS by 104.3 ps to the sequencer's
``start`` register and by 30.7 ps to its state register, because the
sequencer left its idle state on the combinational take. A development
layout of the top with the MAC pins moved beside the intake still missed
``trig_valid`` to ``u_desc.intake`` by 74.5 ps at the clock tree, because
the fanout buffer of ``trig_valid`` was placed in the spine centre, about
260 um from the intake. The sequencer now leaves its idle state on
``taken`` (Sequencing). The registers that each MAC input reaches without
passing a register, traced on the flattened RTL, are given in the following
table.

============== ================================== ==========================
Input          Before ``f0e1a38``                 From ``f0e1a38``
============== ================================== ==========================
``trig_valid`` ``u_desc``: intake, ``taken``,     ``u_desc``: intake,
               ``trig_ready``; ``u_seq``: state,  ``taken``, ``trig_ready``
               ``start``
``trig_data``  ``u_desc``: intake                 unchanged
``rpt_ready``  ``u_report``: entries, count,      unchanged
               reservation count, ``rpt_valid``
============== ================================== ==========================

The ports behave as before. An SBY proof (PDR) of the former descriptor
unit and sequencer against the new pair, with the reset synchronizer and
every other input free, found every output of the pair equal at every step
from a zero start. It compares against the former RTL, so it was run once
and is not kept. With the idle term of ``open_next`` no longer held low by
``taken``, the same proof fails at step 6, where a second descriptor would
be taken. On that commit the bench passes with ``detect_cycles`` at 3,077
and a turnaround of 18 cycles, the top's bench covers 99.8% of lines and
98.7% of branches, and the mutants check catches 28 of 30 and 19 of 20,
with the survivors of the following section. ``make synth-top`` on that
commit gives a worst setup slack of 238.4 ps at SS with ideal clocks, in
the delay-lag CORDIC's normalization. Timed with their input delay of
590 ps on that netlist, ``trig_valid`` keeps 392.8 ps to the intake and
``rpt_ready`` 237.8 ps to the report FIFO, whose 513 registers it reaches
through the FIFO's shift select inside ``u_report``.

The third keeps the report FIFO's error and timeout write inside
``u_report``. Its reason is the correlation report of runs r20, r24 and
r25. ``u_report``'s entry registers lost up to 124.5 ps from placement to
extraction, over every margin. Their path ran from the reservation count
``u_report.committed`` through the free count to the sequencer in the spine,
which decided ``error_write`` and ``timeout_write``, and back to the entry
enables, about 460 um of wire. The FIFO now registers the two compares that
the sequencer reads, one entry free (``room_one``) and two entries free
(``room_two``), from the next reservation count. The sequencer sends its
error and timeout states and its pair reservation, and the FIFO decides the
write and adds the one-entry reservation itself. ``rpt_ready`` now also
reaches the two room flags.

The ports behave as before, and the proof has two parts. An SBY proof
(k-induction, smtbmc on z3) shows that from reset the room flags always equal
the compares on ``committed``. A Yosys induction (``equiv_make``,
``equiv_induct``) then shows the former sequencer and FIFO equal to the new
pair, with the flags replaced by those compares, in all 1,390 matched
signals. Each part fails when ``room_two`` compares against three entries.
Like the proof of the second change, it was run once and is not kept.

Mutation survivors
==================

The top's mutants check leaves three survivors that no input can catch. The
check does not try to prove survivors equivalent on a design of this size,
so the reasons are given in the following table, and ``make mutant-proofs``
proves mutants 28 and 92 equivalent, each with a control that must fail. A
fourth survivor, which
delayed ``trig_ready`` by a cycle at the end of a detection, is caught since
the testbench checks that handoff to the cycle.

======= ================================================ ==================================================
Mutant  Change                                           Why no output can differ
======= ================================================ ==================================================
26      ``u_ant4.u_hist`` address bit 3 inverted at the  The SRAM has one address port, so reads and writes
        SRAM pin                                         move by the same one-to-one map and every read
                                                         returns the word the design wrote. Only power-up
                                                         contents differ, and the STF unit never reads a
                                                         word it has not written in the same window.
28      bit 3324 of the RU table constant inverted       The bit is ``last1[2]`` of RU 81, which has one
                                                         range, and the sequencer reads ``last1`` only for
                                                         units with two. A descriptor naming RU 81 fails
                                                         the group check and starts no pass. A Yosys SAT
                                                         run over all 128 RU indices found every value the
                                                         sequencer uses unchanged.
92      ``u_desc.a_count`` reloaded in every cycle       ``intake`` changes only on a take, and ``taken``
                                                         is set at the edge after every take, because
                                                         ``trig_ready`` is high only once the synchronized
                                                         reset was released a cycle before. An SBY proof
                                                         (PDR) of the original against the mutant, with the
                                                         reset synchronizer, passes from a zero start.
======= ================================================ ==================================================
