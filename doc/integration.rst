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

Release 1.1 is commit b133ba4. Its release run is r24, one ``make signoff
THREADS=8`` on a clean clone at that commit, and every figure below comes
from r24 unless it names r20 or r11. Release 1.0 was commit ce2880a, with
r20 as its release run, and r11 is the earlier ``make signoff`` at commit
3c02114. Pins, power shapes, placements and clock arrivals were read from
r24's final databases and SPEF with OpenROAD, the scan chains from its final
netlists and the views from its hand-off folder, without writing them.

In r24 the partition ends SIGNOFF PASS and the top SIGNOFF FAIL, so the
views of the top describe a layout that is not signed off. Setup and hold
are met at every corner in both modes, with a setup slack at SS of +25.1 ps
in the partition and +20.1 ps at the top, and the flat timing of the top
with the partitions reads the same +20.1 ps. The checks that do not pass are
given in the following table, as the top's ``report.json`` gives them.

============ ================== ========================================================
Level        Check              Result in r24
============ ================== ========================================================
``uora_top`` ir (open)          VSS drop 2.006% (limit 2.0%, Static IR drop), a miss
                                that ``signoff/pending`` lists
``uora_top`` record             cell area, exceptions, excepted ends, setup slack, timed
                                ends and wire length, against r11's figures in
                                ``runs/signoff.csv``
============ ================== ========================================================

The misses of r20 that r24 no longer has are these. The partition's two
data pins at 321 ps of slew are repaired by its ECO, and r24 reads no pin
over 320 ps at either level, with the worst at 305.6 ps in the partition
and 299.4 ps at the top (both at SS). The top's 48 paths from ``scan_in[0]``
to ``[47]`` into the partitions are listed as a static crossing, so its
crossings check passes. Its slack check has no pending row left, and its
levels check passes on the partition's verdict.

Of the 19 steps of ``make signoff``, 16 pass. Besides the top's sign-off
run, the correlation checks of both levels fail, which concern the flow's
estimates rather than the hand-off.

The RTL of release 1.1 is that of release 1.0. It has ten-stage CORDICs,
with a correction turnaround of 18 cycles, and a descriptor intake whose
input paths end in ``u_desc`` (``plan.rst``, Correction turnaround and
Sequencing). The ports, formats, registers and reset behaviour are as the
interface specification gives them. Release 1.1 differs from release 1.0
in the ECO of both levels, which now also repairs data slew, in the top's
crossing list and in the top's layer table.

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
196.29 to 260.29 um, with 10.152 um channels. Their places in r24, which are
those of r20, are given in the following table, as the lower-left corner of
each instance.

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
are listed in the following table as read from r24's final database, which
places every pin as r20's did. Pins on M7 are 0.032 um wide and 0.256 um
deep, and pins on M6 0.256 um deep and 0.032 um wide. Within a group the
pins run in the order given, each bus from bit 0, west to east on the north
and south edges and south to north on the east and west edges.

====== ===== ================================================== ======================= ====
Edge   Layer Ports, in order                                    Place (um)              Pins
====== ===== ================================================== ======================= ====
north  M7    ``antN_smp_data``, ``antN_smp_valid``,             over the partition of   496
             ``antN_tone_data``, ``antN_tone_valid``, antenna   antenna ``N``
             0 to 7 from west to east
east   M6    ``trig_data``, ``trig_ready``, ``trig_valid``,     y = 262.288 to 327.760  132
             ``rpt_data``, ``rpt_ready``, ``rpt_valid``
west   M6    ``ring_clk``, ``ring_in``, ``ring_out``,           y = 67.024 to 176.272   18
             ``ring_rst_n``
south  M7    ``scan_in`` and then ``scan_out``, bits ``12c``    x = 67.088 to 127.056,  96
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

The MAC pins are packed from 2 um above the spine at a step of 0.5 um, so
that they lie beside the descriptor intake and the report outputs at the
lower end of the north-east strip. In r11 they were spread over y = 270.288
to 445.520 um.

Partition pins
--------------

The partition has 287 signal pins, all on its north edge on M5, 0.024 um
wide and 0.192 um deep, placed by ``flow/uora_ant/setup.tcl``
(``pin_groups``). They are listed in the following table as read from r24's
final database, west to east in R0, and are placed as in r20. In the north
row (MX) the same edge faces south, so in both rows it faces the spine.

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
abstract LEF obstructs M1 to M9 over its whole outline, so a chip router
sees no free track over the block. The partition's obstructs M1 to M6 from
(0.499, 1.057) um to (110.592, 190.080) um. Both read the same in r20 and
r24.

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

The positions of the stripes in r24's final database, the same as in r20's,
are given in the following table as the centre line of each stripe, for
``k`` from 0.

===== ===================================== =====================================
Layer VSS                                   VDD
===== ===================================== =====================================
M9    27 stripes, x = 6.480 + 21.6k um      26 stripes, x = 9.680 + 21.6k um
M8    21 stripes, y = 6.480 + 21.6k um      21 stripes, y = 9.680 + 21.6k um
M7    53 stripes, x = 3.780 + 10.8k um,     1.088 um east of each VSS stripe of
      and one more at x = 366.672 um        the series, and two more at x =
                                            2.768 and 365.584 um
===== ===================================== =====================================

The M7 stripes run over the partitions too, where they pick up each
partition's M6 supply pins through vias from M6 to M7. The three M7 stripes
outside the series run only north of y = 256.1 um, one west of ``u_ant0``
and a pair in the channel between ``u_ant4`` and ``u_ant6``. The partition's own
supply pins are 35 M6 straps a net, 0.288 um wide, across the whole core
width (x = 1.080 to 110.592 um), with VSS at y = 2.430 + 5.4k um and VDD at
y = 2.814 + 5.4k um in R0.

Static IR drop
--------------

The specification allows a static drop of 3% a rail and shares it as 2.0%
at the top and 1.0% in the partition, since the drops of the two levels add.
``signoff`` analyses both at the typical corner (0.70 V) on the testbench's
``test=workload`` run, with ideal supplies on the level's own supply pins. The
r24 results are given in the following table.

=================== ============================ =================== =================== =====
Level               Fed at                       VDD drop            VSS drop            Limit
=================== ============================ =================== =================== =====
``uora_ant``        35 M6 pins a net             0.30% (2.09 mV)     0.34% (2.38 mV)     1.0%
``uora_top``        26 VDD and 27 VSS M9 pins    1.40% (9.83 mV)     2.006% (14.04 mV)   2.0%
both levels                                      1.70% (11.92 mV)    2.35% (16.42 mV)    3.0%
left of the 3%                                   1.30% (9.08 mV)     0.65% (4.58 mV)
=================== ============================ =================== =================== =====

The top's VSS drop exceeds its share by 0.006% (0.005% in r20), so
sign-off's IR check of the top reads a miss, which stays open on its row of
``signoff/pending``, while the sum of both levels stays within the 3%. As in
r20, the worst drop in the partition is at ``u_hist.u_ram`` on VDD and at
``hold20634`` (21.8, 71.8 um) on VSS. At the top it is at two leaf buffers
of the centre units' clock branch beside the spine,
``clkbuf_leaf_160_clknet_reg_4`` on VDD (288.1, 195.8 um, between ``u_ant3``
and ``u_ant5``) and ``clkbuf_leaf_59_clknet_reg_4`` on VSS (242.2, 261.4 um,
between ``u_ant2`` and ``u_ant4``). The top's analysis charges each of the
eight partition instances with that partition's own sign-off power of r24,
35.56 mW at TT, which is 284.4 mW of the top's 296.7 mW. Of each partition's
35.56 mW, 26.10 mW is its five SRAMs, each charged its typical Liberty power
(2.42 mW) plus the specification's figure (3.0 mW for a 256x64, 2.0 mW for a
128x64), which the partition's limits add. By the level budgets the 3% is
used up, so nothing is left to the chip. Measured in r24, 1.30% of the 3%
(9.1 mV) on VDD and 0.65% (4.6 mV) on VSS is left for the chip's grid up to
the M9 pins, if the chip counts the 3% from its bumps. These figures rest on
the SRAMs' typical-only views and are estimates. The partition's analysis
feeds its M6 pins along their whole length, while the top lands on them only
under its M7 stripes, so the drop along up to 5.4 um of M6 strap between two
landings is counted at neither level.

Clocks
======

Insertion delay
---------------

Each level's port budgets count from the mean clock arrival at its own
registers. The ``views`` stage writes that arrival for every corner into
``build/<block>/views/<block>_<corner>.latency``. The r24 figures are given
in the following table, in ps from the clock pin.

============ ============ ======= ======= =======
Level        Clock        SS      TT      FF
============ ============ ======= ======= =======
``uora_top`` ``clk``      528.87  410.90  334.05
``uora_top`` ``ring_clk`` 97.40   76.06   56.07
``uora_ant`` ``clk``      237.64  181.94  143.37
============ ============ ======= ======= =======

The chip's tree must treat the top's ``clk`` pin as a sink with the
insertion delay of this table (528.9 ps at SS) and clock its own registers
at the antenna, descriptor and report ports at that arrival, because the
top's port budgets assume it. The same holds for ``ring_clk`` with 97.4 ps.
Read again from the top's final database and SPEF, one corner a run of the
tool, its arrivals come out identical. In r20 the top's ``clk`` arrival was
531.37, 413.13 and 336.07 ps and the partition's 238.21, 182.33 and
143.68 ps. Sign-off's clocks check reads the mean arrival of the top's ``clk``
registers as 519.9, 403.2 and 338.1 ps, and of the partition's as 247.7,
186.5 and 152.7 ps. The difference lies in the drive of the clock pin. The
views set 76 ps of slew there at SS and TT and none at FF, while sign-off
keeps the constraints' ``BUFx4_ASAP7_75t_L`` driving cell. Read on the final
databases with that cell in place of the slew, the arrivals equal sign-off's
at every corner.

In r11 the top's ``clk`` arrival was 491.9, 388.8 and 330.1 ps. Since then
the timing views are built at 76 ps of slew on the clock pins at SS and TT
(Views), which slows each level's first clock buffers, and the top's
balanced trees (Top clock tree) lengthen its ``clk`` tree.

The top's Liberty views give ``clk`` a ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising edge of 280.5 to 321.6 ps at SS, 225.5
to 256.6 ps at TT and 184.1 to 209.6 ps at FF. This is close to the arrival
at the partitions' clock pins below and 207 to 248 ps short of the registers'
mean at SS. A chip tree that takes its insertion delay from those Liberty
values would clock the top's registers up to 248 ps after its own, which the
port budgets do not allow. Which sinks the timing model's clock-tree path
covers was not established. For a falling edge the typical view of r24
gives 243.1 to 275.8 ps. In r20 that view gave a larger minimum (415.5 ps)
than maximum (276.6 ps), which was not traced.

Top clock tree
--------------

``clk`` runs from its pin through an entry buffer, a repeater halfway up the
channel and a root buffer at the spine centre to one buffer for the west pair
and one for the east pair of columns. Each column has a partition branch and
a register branch at its tap, and delay buffers bring every branch to one
target, the latest mean arrival among them at SS, where a partition branch
counts the partition's own insertion delay (``plan.rst``, Clock trees). The
loop's centre units (``u_angle``, ``u_seq``, ``u_combine``, ``u_class`` and
the centre's own registers) hang from a fifth register branch at the root.
Each register tree is grown in leaf clusters of at most 12 sinks within
20 um, every subtree is delayed to its latest sibling, and the nine branches
are balanced at the clock tree stage and again at global route
(``flow.rst``, Clock trees). In r24 the target was 552.9 ps at the clock
tree stage and 598.2 ps at global route (558.6 and 602.6 ps in r20), both
late arrivals on estimated wires. The arrival at the partitions' clock pins
in r24's final layout is given in the following table, as the late arrival
with the 5% derate from r24's SPEF, read with OpenROAD on the final database
under the set-up of the timing views (76 ps of slew at the ``clk`` pin at SS
and TT).

====== ================ ================ ================
Corner Earliest (ps)    Latest (ps)      Partition
                                         latency (ps)
====== ================ ================ ================
SS     303.8 (u_ant6)   337.7 (u_ant5)   237.64
TT     244.4 (u_ant6)   269.5 (u_ant5)   181.94
FF     199.9 (u_ant6)   220.1 (u_ant3)   143.37
====== ================ ================ ================

The spread between the partitions is 33.9 ps at SS, against 18.8 ps in
r20 (319.5 to 338.3 ps), because ``u_ant6`` and ``u_ant7`` now arrive 19 ps
earlier. Port registers of the top lie within 33.2 ps of the mean at SS in
the functional mode (limit 58.8 ps), against 19.7 ps in r20. The
``ring_clk`` tree is the tree builder's own.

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
asynchronous.

The functional constraints of both levels cut setup from every ``scan_in``
port and to every ``scan_out`` port. The port delays of the table, the hold
check and the shift mode are not affected. With ``scan_en`` low no flop
loads SI, but the kit's scan flop keeps an SI setup arc that case analysis
leaves in place. In r11, which still timed these ports at half the period,
that arc timed the long scan wires from the south edge at 850 MHz
(``scan_in[41]`` to ``u_ant6``, -47.2 ps at TT). In r24 the top's worst
functional setup slack at TT is +197.2 ps, from ``ant4_smp_data[7]``
(+157.4 ps from ``ant4_smp_data[6]`` in r20).
``make scan-port-proof`` proves on the final netlists that, with
``scan_en`` low, no register, output or SRAM input depends on ``scan_in``,
and that a partition's ``scan_out`` reaches only the top's ``scan_out``. It
passed at both levels in r24. The chip must therefore hold ``scan_en`` and
``test_mode`` low in functional operation and read no ``scan_out`` bit
there, as the interface specification requires (section 1, Top-level
ports). Because of the cut, sign-off's crossings check takes ``scan_in[0]``
to ``[47]`` as asynchronous inputs of the partitions. In r20 it failed on
these 48 paths. The top's sign-off configuration now lists them as a
static crossing, with the proof as its reason, and in r24 the check passes.

Partition
---------

The partition's budgets split the cycle between a partition register and a
top register in the spine (``plan.rst``, Port budgets). They are given in the
following table and count from the mean clock arrival at the partition's
registers. The partition's functional constraints cut setup on its scan
ports in the same way as the top's.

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
late derates on cells and nets, with 10% on the SRAMs. Each functional file
also holds the setup cuts on the scan ports (Top). No capture mode
(``test_mode`` = 1, ``scan_en`` = 0 at speed) is constrained or checked.
``make views`` writes each file with ``write_sdc`` from the final database,
so each port delay names a register clock pin at the mean arrival as its
reference pin. In r24's shift file of the top these are
``u_angle.u_cordic_d.g_stage[0].u_stage.x_in[20]$_DFF_P_/CLK`` for ``clk``
(``u_combine.pair_lanes[130]$_DFF_P_/CLK`` in r20) and, as in r20,
``reg_address[0]$_DFFE_PP_/CLK`` for ``ring_clk``. The partition's files
name ``command_last$_DFF_P_/CLK``, as in r20. The hand-off folder of
r11 held the SDC files of ``constraints/`` instead, which source the
sign-off command's ``sdc.tcl`` (``at_mean_arrival``) and can be read only
where that command is installed. The hand-off folders of r20 and r24 hold
the written files.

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

Every flop is a scan flop, every clock gate opens with ``test_mode``, and
the chains are stitched by location after global placement. The top has 54
chains, listed in the following table with their lengths as traced in the
final netlists of run r45. Chain ``6p + i`` of the top is chain ``i`` of
``u_antp`` and passes through the top without a register.

============================== ============ ====== ======== =============================
Top chains                     Clock        Flops  Output   Pins
============================== ============ ====== ======== =============================
``6p``, ``6p+2``, ``6p+4``     ``clk``      495    inverted south edge, under the south
(``u_antp`` chains 0, 2, 4)                                 partition of the column of
                                                            ``u_antp``
``6p+1``, ``6p+3``, ``6p+5``   ``clk``      496    true     as above
(``u_antp`` chains 1, 3, 5)
48 to 52                       ``clk``      940    true     south edge, channel between
                                                            ``u_ant3`` and ``u_ant5``
53                             ``ring_clk`` 239    inverted as above
============================== ============ ====== ======== =============================

Each flop passes QN to the next scan input, so every stage inverts the
shifted bit, and a chain with an odd count of flops returns its input
inverted. The longest chain needs 940 shift cycles. The shift mode runs
``clk`` and ``ring_clk`` at 100 MHz with ``scan_en`` and ``test_mode`` high.
No chain ends on a synchronizer stage that feeds another stage, so no such
flop reaches a scan output. ``make scan-sim`` shifts a pattern through every
chain of the final netlists, simulated with the kit's cell models, and checks
each chain's length and inversion. In r45 it passed 6 of 6 partition chains
and 54 of 54 chains of the top with the partitions, and it rejected its bad
input.

The top's own 4,939 flops fill chains 48 to 52 with 940 each and chain 53
with 239. The top's chains are walked in 4 um bands, which sets the order
of the flops within a chain but not the pins at its ends.

Keep-out
========

The 45 um square at the south-west corner of the top (x and y from 0 to
45 um) is for the chip's process monitor. The square and a 2 um halo around it
hold no cells, taps or macros of the top, and M1 to M4 are obstructed from 0
to 47 um in x and y. The rows that pass the square start at x = 47.034 um. In
r24's final layout (read from its DEF) the square holds no signal wire of
the top, and above M4 it holds the top's power grid, the VDD and VSS stripes
on M5 to M9. In the halo one net runs on M5 and M6, the buffered input of
chain 0 (``scan_in[0]``) on its way from the south edge to a repeater north
of the square, as in r20. ``make check-final-top`` holds these rules on the
final layout and passed in r24.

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
into every arc. Their arcs are scalar.

The slow and typical models of both levels are built at an input slew of
320 ps on every data pin and 76 ps on the clock pins, and the fast model,
which times hold, at zero slew. 320 ps is the kit's slew limit, so a setup
arc at a data pin holds for any slew within it. The 76 ps was the slew of
the top's tree at the partitions' clock pins in r11 (66 to 76 ps at SS). In
r45 it is 68.1 to 79.6 ps at SS and over 76 ps at ``u_ant1`` only, so there
the partition's arcs from its clock pin assume an edge 3.6 ps faster than
the top delivers. Every data input pin of every model also carries a
``max_transition`` of 320 ps, which the r11 models lack, so that the chip's
timing checks the slew that it drives into the block. r24's models carry it
on all 148 data inputs of the partition and all 628 of the top, as r20's
did. The change of the mean clock arrivals is given under Insertion delay.
