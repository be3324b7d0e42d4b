==================================
Imatra-UORA integration notes
==================================

.. sectnum::

Design
======

Imatra-UORA is handed to chip integration as one hard block, ``uora_top``,
which holds eight instances of the hardened partition ``uora_ant`` (``u_ant0``
to ``u_ant7``). Its function, ports, formats and registers are given in the
interface specification (``interface.rst``), and its floorplan and clocking in
the design specification (``plan.rst``).

Every figure below, except in the notes on the next release, comes from run
r11, one ``make signoff`` on a clean clone at commit 3c02114, and names that
run so that a later release run can replace it. In r11 the partition ends
SIGNOFF PASS and the top SIGNOFF FAIL. The top misses setup by 185.7 ps at
SS and still has the clock-pin slew and electrical misses listed in
``signoff/pending``, so its views describe a layout that is not signed off. Pins, power shapes and placements were read
from r11's final databases with OpenROAD, without writing them.

The head of the repository changes the block in a few points for the next
release, and each is noted in the section that it concerns. The RTL has
ten-stage CORDICs, with a correction turnaround of 18 cycles, and a
descriptor intake whose input paths end in ``u_desc`` (``plan.rst``,
Correction turnaround and Sequencing). The ports, formats, registers and
reset behaviour stay as the interface specification gives them. A note
gives a figure only where one was measured, and says on what. Every other
figure of the next release is left to that release's own run.

Outlines
========

Both levels have their origin at the lower-left corner of the outline, (0, 0),
and a core margin of 1.08 um on every side. The partition outline is sized for
52% utilization of its core, and the die follows from the partition outline,
the channels and the spine (``plan.rst``, sections Partition floorplan and
Top floorplan). The outlines are given in the following table.

============ ===================== ========================== =====================
Level        Outline (um)          Core (um)                  Area (um2)
============ ===================== ========================== =====================
``uora_ant`` 111.672 x 190.080     1.080, 1.080 to            21,227
                                   110.592, 189.000
``uora_top`` 571.104 x 456.570     1.080, 1.080 to            260,749
                                   570.024, 455.490
============ ===================== ========================== =====================

The partitions stand in two rows of four about a horizontal spine at y =
196.29 to 260.29 um, with 10.152 um channels. Their places in r11 are given in
the following table, as the lower-left corner of each instance.

=========== ============ ===================== ========
Instance    Orientation  Lower left (um)       Column
=========== ============ ===================== ========
``u_ant0``  MX           6.048, 260.290        0
``u_ant1``  R0           47.088, 6.210         0
``u_ant2``  MX           127.872, 260.290      1
``u_ant3``  R0           168.912, 6.210        1
``u_ant4``  MX           249.696, 260.290      2
``u_ant5``  R0           290.736, 6.210        2
``u_ant6``  MX           371.520, 260.290      3
``u_ant7``  R0           412.560, 6.210        3
=========== ============ ===================== ========

Pins
====

Top pins
--------

The top has 758 signal pins, placed by ``flow/uora_top/floorplan.tcl``. They
are listed in the following table as read from r11's final database. Pins on
M7 are 0.032 um wide and 0.256 um deep, and pins on M6 0.256 um deep and
0.032 um wide. Within a group the pins run in the order given, each bus from
bit 0, west to east on the north and south edges and south to north on the
east and west edges.

====== ===== ================================================== ======================= ====
Edge   Layer Ports, in order                                    Place (um)              Pins
====== ===== ================================================== ======================= ====
north  M7    ``antN_smp_data``, ``antN_smp_valid``,             over the partition of   496
             ``antN_tone_data``, ``antN_tone_valid``, antenna   antenna ``N``
             0 to 7 from west to east
east   M6    ``trig_data``, ``trig_ready``, ``trig_valid``,     y = 270.288 to 445.520  132
             ``rpt_data``, ``rpt_ready``, ``rpt_valid``
west   M6    ``ring_clk``, ``ring_in``, ``ring_out``,           y = 67.024 to 176.272   18
             ``ring_rst_n``
south  M7    ``scan_in`` and then ``scan_out``, bits ``12c``    x = 67.088 to 127.060,  96
             to ``12c+11``, for column ``c`` = 0 to 3           plus 121.824 um a
                                                                column
south  M7    ``scan_in[48]`` to ``[53]``, ``scan_en``,          x = 281.104 to 290.256  16
             ``rst_n``, ``clk``, ``test_mode``,
             ``scan_out[48]`` to ``[53]``
====== ===== ================================================== ======================= ====

Each antenna's 62 feed pins enter over its own partition, and where the
partitions of a column overlap in x their groups split the overlap at its
midpoint. The spans are given in the following table.

======= =========== =====================
Antenna Partition   Pin span x (um)
======= =========== =====================
0       ``u_ant0``  8.080 to 80.400
1       ``u_ant1``  84.432 to 141.328
2       ``u_ant2``  145.296 to 202.256
3       ``u_ant3``  206.224 to 263.120
4       ``u_ant4``  267.152 to 324.048
5       ``u_ant5``  328.080 to 384.976
6       ``u_ant6``  388.944 to 445.904
7       ``u_ant7``  449.872 to 522.256
======= =========== =====================

``clk`` is at x = 285.968 um on the south edge, in the channel between
``u_ant3`` and ``u_ant5`` and below the spine centre.

In the next release the MAC pins are packed from 2 um above the spine at a
step of 0.5 um, in the same order, at y = 262.29 to 327.76 um on the east
edge, so that they lie beside the descriptor intake and the report outputs
at the lower end of the north-east strip. The span was read from a
development placement of the top with the current floorplan script. The
other pin rows do not change.

Partition pins
--------------

The partition has 287 signal pins, all on its north edge on M5, 0.024 um wide
and 0.192 um deep, placed by ``flow/uora_ant/setup.tcl`` (``pin_groups``).
They are listed in the following table, west to east in R0. In the north row
(MX) the same edge faces south, so in both rows it faces the spine.

=================================================== ================= ====
Ports                                               x (um)            Pins
=================================================== ================= ====
``smp_data``, ``smp_valid``                         1.980 to 12.012   29
``cfg_stf_pmin``, ``cfg_stf_run``, ``cfg_stf_thr``  13.020 to 20.988  26
``tone_data``, ``tone_valid``                       21.996 to 33.996  33
``cmd_*``                                           35.004 to 42.012  17
``rst_n``                                           43.500            1
``cor_freq``, ``cor_slot``, ``cor_timing``,         44.988 to 54.012  34
``cor_valid``
``clk``                                             55.836            1
``sum_valid``, ``sum_beat``, ``sum_slot``,          57.516 to 103.500 132
``sum_data``
``scan_en``, ``test_mode``, ``scan_in``,            104.508 to        14
``scan_out``                                        109.500
=================================================== ================= ====

Layers
------

The levels use the metal layers as the following table gives. The top's
abstract LEF obstructs M1 to M9 over its whole outline, so a chip router sees
no free track over the block. The partition's obstructs M1 to M6 from x =
0.463 um and y = 1.021 um to its north-east corner.

============ ============== ============= =============== ============ ==============
Level        Signal routing Clock routing Signal pins     Supply pins  LEF obstructs
============ ============== ============= =============== ============ ==============
``uora_ant`` M2 to M6       M4 to M6      M5              M6           M1 to M6
``uora_top`` M2 to M7       M4 to M7      M7 (north,      M9           M1 to M9
                                          south), M6
                                          (east, west)
============ ============== ============= =============== ============ ==============

Power
=====

Pins and mesh
-------------

The top's supply pins are its M9 stripes, which run north to south over the
whole core (y = 1.071 to 455.499 um). The chip's bumps or its pad-layer
connections must land on these stripes. The abstract obstructs M1 to M9 over
the outline, so no chip wiring crosses the block (the Keep-out section gives
the exception for the process monitor). The top's grid from M5 upward is drawn
by ``flow/uora_top/pdn.tcl`` and listed in the following table.

===== ========= ========== ============ ========== ==========================
Layer Direction Width (um) Spacing (um) Pitch (um) Extent
===== ========= ========== ============ ========== ==========================
M9    N-S       1.600      1.600        21.6       whole die, supply pins
M8    E-W       1.600      1.600        21.6       whole die
M7    N-S       0.544      0.544        10.8       whole die
M6    E-W       0.288      0.096        5.4        spine and strips
M5    N-S       0.120      0.072        5.4        spine and strips
===== ========= ========== ============ ========== ==========================

The positions of the stripes in r11's final database are given in the
following table as the centre line of each stripe, for ``k`` from 0.

===== ===================================== =====================================
Layer VSS                                   VDD
===== ===================================== =====================================
M9    27 stripes, x = 6.480 + 21.6k um      26 stripes, x = 9.680 + 21.6k um
M8    21 stripes, y = 6.480 + 21.6k um      21 stripes, y = 9.680 + 21.6k um
M7    54 stripes, x = 3.780 + 10.8k um      1.088 um east of each VSS stripe, and
                                            one more at x = 2.768 um
===== ===================================== =====================================

The M7 stripes run over the partitions too, where they pick up each
partition's M6 supply pins through vias from M6 to M7. The partition's own
supply pins are 35 M6 straps a net, 0.288 um wide, across the whole core
width (x = 1.080 to 110.592 um), with VSS at y = 2.430 + 5.4k um and VDD at
y = 2.814 + 5.4k um in R0.

Static IR drop
--------------

The specification allows a static drop of 3% a rail and shares it as 2.0%
at the top and 1.0% in the partition, since the drops of the two levels add.
``signoff`` analyses both at the typical corner (0.70 V) on the testbench's
``test=workload`` run, with ideal supplies on the level's own supply pins. The
r11 results are given in the following table.

=================== ============================ =================== =================== =====
Level               Fed at                       VDD drop            VSS drop            Limit
=================== ============================ =================== =================== =====
``uora_ant``        35 M6 pins a net             0.30% (2.09 mV)     0.29% (2.06 mV)     1.0%
``uora_top``        26 VDD and 27 VSS M9 pins    1.33% (9.28 mV)     1.35% (9.45 mV)     2.0%
both levels                                      1.62% (11.37 mV)    1.64% (11.51 mV)    3.0%
left of the 3%                                   1.38% (9.63 mV)     1.36% (9.49 mV)
=================== ============================ =================== =================== =====

The worst drop in the partition is at ``u_hist.u_ram`` and at the top over
``u_ant5`` (VDD, 346.6, 100.8 um) and ``u_ant3`` (VSS, 224.7, 100.4 um).
The top's analysis charges each of the eight partition instances with that
partition's own sign-off power of r11, 35.45 mW at TT, which is 283.6 mW of
the top's 293.4 mW. Of each partition's 35.45 mW, 26.10 mW is its five SRAMs,
each charged its typical Liberty power (2.42 mW) plus the specification's
figure (3.0 mW for a 256x64, 2.0 mW for a 128x64), which the partition's
limits add. By the level budgets the 3% is used up, so nothing is left to the
chip. Measured in r11, 1.36% of the 3% (9.5 mV) is left for the chip's grid up
to the M9 pins, if the chip counts the 3% from its bumps. These figures rest
on the SRAMs' typical-only views and are estimates. The partition's analysis
feeds its M6 pins along their whole length, while the top lands on them only
under its M7 stripes, so the drop along up to 5.4 um of M6 strap between two
landings is counted at neither level.

Clocks
======

Insertion delay
---------------

Each level's port budgets count from the mean clock arrival at its own
registers. The ``views`` stage writes that arrival for every corner into
``build/<block>/views/<block>_<corner>.latency``. The r11 figures are given in
the following table, in ps from the clock pin.

============ ============ ======= ======= =======
Level        Clock        SS      TT      FF
============ ============ ======= ======= =======
``uora_top`` ``clk``      491.91  388.81  330.12
``uora_top`` ``ring_clk`` 80.91   64.19   54.79
``uora_ant`` ``clk``      217.20  168.09  141.25
============ ============ ======= ======= =======

The chip's tree must treat the top's ``clk`` pin as a sink with the insertion
delay of this table (491.9 ps at SS) and clock its own registers at the
antenna, descriptor and report ports at that arrival, because the top's port
budgets assume it. The same holds for ``ring_clk`` with 80.9 ps. Sign-off's
clocks check reads the mean arrival of the top's ``clk`` registers as 499.7,
394.1 and 334.1 ps (r11), within 8 ps of the views' figures. The difference
was not traced.

Two changes move these figures in the next release. First, its timing
views are built at 76 ps of slew on the clock pins at SS and TT (Views),
which slows each level's first clock buffers. The current view script,
run on r11's final databases with its output kept apart from the run,
gives the mean arrivals in the following table, in ps. FF is built at zero
slew as before.

============ ============ ======= ============== ======= ==============
Level        Clock        SS, r11 SS, current    TT, r11 TT, current
                                  views                  views
============ ============ ======= ============== ======= ==============
``uora_top`` ``clk``      491.91  508.57         388.81  401.69
``uora_top`` ``ring_clk`` 80.91   95.16          64.19   74.43
``uora_ant`` ``clk``      217.20  230.87         168.09  177.82
============ ============ ======= ============== ======= ==============

Second, the top's balanced trees (Top clock tree) lengthen its ``clk`` tree.
A development run of the top with the current clock flow, on r11's
partition under the current views, brought every branch to 651 to 661 ps
at SS at global route, on estimated wires (target 656.4 ps). This is not a
final figure: in r11 the clock tree stage's target was 566.3 ps, and the
final layout read 491.9 ps. The insertion delay of the next release will be
measured on its final layout, and the chip's tree must take it from that
release's ``.latency`` files.

The top's Liberty views give ``clk`` a ``min_clock_tree_path`` and
``max_clock_tree_path`` of 298.7 to 323.7 ps at SS, 244.5 to 270.5 ps at TT and
213.3 to 238.6 ps at FF, which is close to the arrival at the partitions'
clock pins below and 170 to 190 ps short of the registers' mean. A chip tree
that takes its insertion delay from those Liberty values would clock the
top's registers up to 190 ps after its own, which the port budgets do not
allow. Which sinks the timing model's clock-tree path covers was not
established.

Top clock tree
--------------

``clk`` runs from its pin through an entry buffer, a repeater halfway up the
channel and a root buffer at the spine centre to one buffer for the west pair
and one for the east pair of columns. Each column has a partition branch and
a register branch at its tap, and delay buffers bring every branch to one
target, the latest mean arrival among them at SS, where a partition branch
counts the partition's own insertion delay (``plan.rst``, Clock trees). In r11
the target was 566.3 ps at the clock-tree stage, with estimated wires. The
arrival at the partitions' clock pins in r11's final layout is given in the
following table, as the late arrival with the 5% derate from r11's SPEF
(OpenROAD on the final database).

====== ================ ================ ================
Corner Earliest (ps)    Latest (ps)      Partition
                                         latency (ps)
====== ================ ================ ================
SS     284.9 (u_ant6)   313.7 (u_ant3)   217.20
TT     230.8 (u_ant6)   256.8 (u_ant3)   168.09
FF     199.8 (u_ant6)   224.0 (u_ant3)   141.25
====== ================ ================ ================

Port registers of the top lie within 37.7 ps of the mean at SS in the
functional mode (limit 58.8 ps). The ``ring_clk`` tree is the tree builder's
own.

In the next release the loop's centre units (``u_angle``, ``u_seq``,
``u_combine``, ``u_class`` and the centre's own registers) hang from a
fifth register branch at the root. Each register tree is grown in leaf
clusters of at most 12 sinks within 20 um, every subtree is delayed to its
latest sibling, and the nine branches are balanced at the clock tree stage
and again at global route (``flow.rst``, Clock trees). The arrivals at the
partitions' clock pins and the skew at the port registers will be measured
on that release.

Port budgets and constraints
============================

Top
---

Every port delay counts from the mean clock arrival at the top's registers of
the port's clock. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output loaded with 5 fF. The port delays are given in the following table,
with every minimum at 0 ps. An input delay is the time that the chip's path
takes to the pin, and an output delay the time that the chip's path needs
after the pin.

===================================================== ====== ========== ======================
Ports                                                 Dir    Functional Shift (10 ns)
                                                             (max, ps)  (max, ps)
===================================================== ====== ========== ======================
``antN_smp_*``, ``antN_tone_*``                       in     530        2,500
``trig_data``, ``trig_valid``, ``rpt_ready``          in     590        2,500
``trig_ready``, ``rpt_data``, ``rpt_valid``           out    590        2,500
``scan_in[0]`` to ``[52]``, ``scan_out[0]`` to        in,    588        2,500
``[52]``                                              out
``ring_in``, ``ring_out`` (``ring_clk``)              in,    4,000      2,500
                                                      out
``scan_in[53]``, ``scan_out[53]`` (``ring_clk``)      in,    5,000      2,500
                                                      out
``rst_n``, ``ring_rst_n``                             in     0, bounded 2,500
                                                             to 1,176
===================================================== ====== ========== ======================

``rst_n`` and ``ring_rst_n`` have no phase relation to their clocks, since
each feeds only a three-stage synchronizer. Their setup is bounded to one
core period (1,176 ps) and their hold check is dropped. The same bound and
exception apply to every path between ``clk`` and ``ring_clk``, which are
asynchronous. In r11 the scan ports are quiet in the functional mode but
kept timed at half the period.

In the next release the functional constraints of both levels cut setup
from every ``scan_in`` port and to every ``scan_out`` port. The port delays
of the table, the hold check and the shift mode do not change. With
``scan_en`` low no flop loads SI, but the kit's scan flop keeps an SI setup
arc that case analysis leaves in place, and in r11 that arc timed the long
scan wires from the south edge at 850 MHz (``scan_in[41]`` to ``u_ant6``,
-47.2 ps at TT). ``make scan-port-proof`` proves on the final netlists
that, with ``scan_en`` low, no register, output or SRAM input depends on
``scan_in``, and that a partition's ``scan_out`` reaches only the top's
``scan_out``. The chip must therefore hold ``scan_en`` and ``test_mode``
low in functional operation and read no ``scan_out`` bit there, as the
interface specification requires (section 1, Top-level ports).

Partition
---------

The partition's budgets split the cycle between a partition register and a
top register in the spine (``plan.rst``, Port budgets). They are given in the
following table and count from the mean clock arrival at the partition's
registers. In the next release the partition's functional constraints cut
setup on its scan ports in the same way as the top's.

===================================================== ====== ========== =============
Ports                                                 Dir    Functional Shift
                                                             (max, ps)  (max, ps)
===================================================== ====== ========== =============
``smp_*``, ``tone_*``, ``cmd_*``, ``cor_*``,          in     580        3,000
``cfg_*``, ``rst_n``
``sum_*``                                             out    790        3,000
``scan_in``, ``scan_out``                             in,    790        3,000
                                                      out
===================================================== ====== ========== =============

Constraint files
----------------

Each mode has its own SDC, and the chip's timing uses the one that matches
its test state. The files are listed in the following table.

=========== ================================ ===================================================
Mode        File (``build/handoff/``)        Clocks and case analysis
=========== ================================ ===================================================
functional  ``uora_top/uora_top.func.sdc``   ``clk`` 1,176 ps, ``ring_clk`` 10 ns,
                                             ``scan_en`` = 0, ``test_mode`` = 0
scan shift  ``uora_top/uora_top.shift.sdc``  ``clk`` and ``ring_clk`` 10 ns each, from separate
                                             tester channels, ``scan_en`` = 1, ``test_mode`` = 1
functional  ``uora_ant/uora_ant.func.sdc``   ``clk`` 1,176 ps, ``scan_en`` = 0, ``test_mode`` = 0
scan shift  ``uora_ant/uora_ant.shift.sdc``  ``clk`` 10 ns, ``scan_en`` = 1, ``test_mode`` = 1
=========== ================================ ===================================================

Both modes use 35 ps of setup and 8 ps of hold uncertainty and 5% early and
late derates on cells and nets, with 10% on the SRAMs. In the next release
each functional file holds two more exceptions, the setup cuts on the scan
ports (Top). No capture mode
(``test_mode`` = 1, ``scan_en`` = 0 at speed) is constrained or checked.
``make views`` writes each file with ``write_sdc`` from the final database,
so each port delay names a register clock pin at the mean arrival as its
reference pin (in r11's shift file of the top, ``cfg_core[11]$_DFFE_PP_/CLK``
for ``clk`` and ``reg_address[0]$_DFFE_PP_/CLK`` for ``ring_clk``). Note that
the hand-off folder of r11 holds the SDC files of ``constraints/`` instead,
which source the sign-off command's ``sdc.tcl`` (``at_mean_arrival``) and can
be read only where that command is installed.

Resets
======

Both resets are asynchronous at the pins, and each is sampled by a three-stage
synchronizer in its own clock domain, for assertion as well as release. Their
minimum lengths are given in the following table. What a reset of one domain
does alone, and the ports' behaviour during and after it, are given in the
interface specification, section 6 (Reset), and the outcome of a reset during
a detection in section 7 (Requests that meet).

================ ====================== ================================================
Reset            Minimum low time       Alone
================ ====================== ================================================
``rst_n``        6 ``clk`` cycles       returns the core and the partitions to idle,
                                        while the ring and its registers keep running
``ring_rst_n``   6 ``ring_clk`` cycles  returns the ring node and the registers to
                                        their reset values, while a detection in
                                        progress finishes with its working set
================ ====================== ================================================

Scan
====

Every flop is a scan flop, every clock gate opens with ``test_mode``, and the
chains are stitched by location after global placement. The top has 54
chains, listed in the following table with their lengths in r11. Chain
``6p + i`` of the top is chain ``i`` of ``u_antp`` and passes through the
top without a register.

============================== ============ ====== ======== =============================
Top chains                     Clock        Flops  Output   Pins
============================== ============ ====== ======== =============================
``6p``, ``6p+2``, ``6p+4``     ``clk``      495    inverted south edge, under the south
(``u_antp`` chains 0, 2, 4)                                 partition of the column of
                                                            ``u_antp``
``6p+1``, ``6p+3``, ``6p+5``   ``clk``      496    true     as above
(``u_antp`` chains 1, 3, 5)
48, 50                         ``clk``      880    true     south edge, channel between
                                                            ``u_ant3`` and ``u_ant5``
49, 51, 52                     ``clk``      881    inverted as above
53                             ``ring_clk`` 239    inverted as above
============================== ============ ====== ======== =============================

Each flop passes QN to the next scan input, so every stage inverts the
shifted bit, and a chain with an odd count of flops returns its input
inverted. The longest chain needs 881 shift cycles. The shift mode runs
``clk`` and ``ring_clk`` at 100 MHz with ``scan_en`` and ``test_mode`` high.
No chain ends on a synchronizer stage that feeds another stage, so no such
flop reaches a scan output. ``make scan-sim`` shifts a pattern through every
chain of the final netlists, simulated with the kit's cell models, and checks
each chain's length and inversion. In r11 it passed 6 of 6 partition chains
and 54 of 54 chains of the top with the partitions, and it rejected its bad
input.

In the next release the ten-stage CORDICs raise the top's flops to 4,920 at
synthesis (commit e05b23a), so chains 48 to 52 will hold 936 or 937 flops,
and the longest chain will need about 937 shift cycles. The inversion of
each chain follows from its final count. The top's chains are also walked
in 4 um bands, which changes the order of the flops within a chain but not
the pins at its ends. The lengths of the next release will be measured on
its final netlists.

Keep-out
========

The 45 um square at the south-west corner of the top (x and y from 0 to
45 um) is for the chip's process monitor. The square and a 2 um halo around it
hold no cells, taps or macros of the top, and M1 to M4 are obstructed from 0
to 47 um in x and y. The rows that pass the square start at x = 47.034 um. In
r11's final layout the square holds no signal wire of the top, and above M4 it
holds the top's power grid, the VDD and VSS stripes on M5 to M9. In the halo
two nets of chain 48's scan input run on M5 and M6. ``make check-final-top``
holds these rules on the final layout and passed in r11.

The monitor may therefore use M1 to M4 inside the square. The top has no pins
on the west edge below y = 67.0 um or on the south edge west of x = 67.1 um.
Note that the abstract LEF obstructs M1 to M4 over the square as well, so the
chip must cut the square out of those obstructions before it places or routes
the monitor there.

Estimates
=========

The SRAM Liberty views of the kit are typical only, and every corner reads the
same view with a 10% derate. The following figures rest on those views and
are estimates:

- every timing figure of the partition, and of the top, which times the
  partitions through their Liberty views
- the Liberty views of both levels in the hand-off, at every corner
- the power of both levels, since each SRAM counts its typical Liberty power
  plus the specification's figure
- the IR drop of both levels and the drop left to the chip

The clock insertion delays depend on the SRAMs only through the load of
their clock pins.

Views
=====

``make views`` (``flow/handoff.mk``) builds the hand-off views of both levels
from their final databases into ``build/handoff/<block>/``. They are listed in
the following table, and ``MANIFEST`` holds the SHA-256 of each. Views are
built, never committed.

=============================== ===========================================================
File                            Content
=============================== ===========================================================
``<block>.gds``                 layout, with the partitions' GDS in the top's
``<block>.lef``                 abstract, pins and obstructions
``<block>_slow.lib``            timing model at SS, from the final netlist and SPEF
``<block>_typical.lib``         timing model at TT, from the kit's TT Liberty
``<block>_fast.lib``            timing model at FF
``<block>.v``                   final netlist, without fillers and taps
``<block>_slow.spef``,          parasitics of the final layout, one file under each
``<block>_typical.spef``,       corner's name
``<block>_fast.spef``
``<block>.func.sdc``            functional constraints, port budgets resolved
``<block>.shift.sdc``           scan shift constraints, port budgets resolved
``MANIFEST``                    file list with SHA-256
=============================== ===========================================================

The kit has one extraction rule set, so the three SPEF files of a level carry
the same parasitics. The timing models are written one corner a run of the
tool and without the clock port's driving cell, which would otherwise count
into every arc. Their arcs are scalar, and in r11 they were built at zero
input slew.

In the next release the slow and typical models of both levels are built at
an input slew of 320 ps on every data pin and 76 ps on the clock pins, and
the fast model, which times hold, at zero slew. 320 ps is the kit's slew
limit, so a setup arc at a data pin holds for any slew within it, and 76 ps
is the slew of the top's tree at the partitions' clock pins (66 to 76 ps at
SS in r11). The arcs from a clock pin assume 76 ps there. Every data input
pin of every model also carries a ``max_transition`` of 320 ps, which the
r11 models lack, so that the chip's timing checks the slew that it drives
into the block. The change of the mean clock arrivals is given under
Insertion delay.
