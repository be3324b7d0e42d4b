==========================================================
 Run r12: top with unit branches, repeaters and fitted RC
==========================================================

This development run took the top again from the netlist of r10, with the
views of the r09 partition, through the changes that r10's paths called
for. It ran in a checkout of its own at six threads, stage by stage with
the flow's stage scripts, at commit 3c02114 plus the changes that were then
committed as 204a078 and db5924b. Its databases were not made by ``make``
and are not the repository's result.

Changes
=======

The following table gives each change and the r10 figure that called for
it.

================================= ================================================== ==========================
Change                            r10 figure                                         Where
================================= ================================================== ==========================
repeaters every 200 um at the top ``scan_in[24]`` to ``u_ant4`` on one 360 um wire,  flow/uora_top/setup.tcl
                                  its driver sized up to BUFx12f, 586 ps of slew
                                  once extracted
one register branch per unit      symbol-lag CORDIC stage 1 on column 1's branch,    flow/uora_top/clock.tcl
                                  stage 2 on column 2's, launched 155 ps after
                                  capture on the worst path (-247.1 ps)
layer R and C fitted to the top's M2 C +16% to M4 C -19% against the top's           flow/uora_top/layer_rc.tcl
own extraction                    extraction with the partition's table
ECO clock-slew threshold 58 ps    a clock pin at 61.7 ps at TT under the partition's flow/uora_top/eco.tcl
                                  66 ps threshold
================================= ================================================== ==========================

With ``max_wire_length`` the placement's repair reported 794 long wires,
and the feed of ``scan_in[24]`` now has a BUFx6f at the pin and a BUFx12f
that the legalizer put in the channel east of ``u_ant5``, 137 um up. The
unit grouping put the large units on these branches::

   trunk: unit u_seq to column 2, nearest columns 0 0 120 0
   trunk: unit u_report to column 3, nearest columns 0 0 0 448
   trunk: unit u_combine to column 1, nearest columns 16 142 77 77
   trunk: unit u_class to column 1, nearest columns 0 268 74 0
   trunk: unit u_angle to column 2, nearest columns 0 412 521 0

Stages
======

The figures come from the stage reports at the slow corner, as in r10. The
detailed route's figure is read from its SPEF at every corner, and the
router ended with 0 violations after 50 minutes at six threads.

============== ============ ============ ============== ============ ============ ===========
Stage          r10 WNS (ps) r10 TNS (ps) r12 WNS (ps)   r12 TNS (ps) r12 overflow r12 cells
============== ============ ============ ============== ============ ============ ===========
placement      -15.7        -43.5        -6.7           -6.7         773 (est.)   42,668
clock tree     -129.7       -4,539.6     -165.0         -7,115.8     n/a          43,980
global route   -247.1       -18,031.6    -87.7          -672.8       0            44,417
detailed route see r10       see r10      -61.1          -2,268.9     n/a          44,417
final (ECO)    -288.5       -21,841.8    -123.6         -9,018.4     n/a          44,869
============== ============ ============ ============== ============ ============ ===========

At the clock tree the setup repair left -105.3 ps (r10 -77.1), and the hold
repair then added 410 buffers (r10 236), two of them on the worst path. At
global route the setup repair reached +0.04 ps before the hold repair and
the last incremental route. The worst path left is in the delay CORDIC, on
one branch now, so the reconvergence credit is 52.8 ps, but the branch's
own tree launches 152 ps later than it captures::

   Startpoint: u_angle.u_cordic_d.g_stage[0].u_stage.y_out[3]$_DFF_P_
   Endpoint: u_angle.u_cordic_d.g_stage[1].u_stage.y_out[21]$_DFF_P_
     489.6 ^ clkbuf_2_0_0_clknet_reg_2/Y   (launch, 61.7 ps stage)
     597.2 ^ clkbuf_leaf_3_clknet_reg_2/Y
     454.1 ^ clkbuf_leaf_46_clknet_reg_2/Y (capture, at 1630.1 - 1176)
                            -87.7   slack (VIOLATED)

The worst hold end at FF is a scan input from ``u_angle`` (column 2) to
``u_correct`` (column 1), clocked 315.5 ps and 447.6 ps from ``clk``, which
is a spread inside the branches' trees rather than between their means.

The ECO gave 156 clock pins over 58 ps at SS a buffer of their own (r10:
71 over 66 ps), took hold from -28.4 ps to +4.0 ps with 296 buffers and
routed 750 nets again, with 0 violations. The final figures, read from the
final SPEF, are worse than the routed ones by 62 ps, because the worst path
is now an input port::

   Startpoint: trig_valid (input port clocked by clk)
   Endpoint: u_desc.intake[25]$_DFFE_PP_
      598.0 ^ u_class.level[1]$_SDFF_PP1_/CLK  (mean arrival, the ports' reference)
     1188.0 v input external delay (590)
     1664.1   data arrival time (six repeaters across the spine to column 3)
     1598.7 ^ u_desc.intake[25]$_DFFE_PP_/CLK  (422.7 ps after the edge)
                            -123.6   slack (VIOLATED)

``u_desc``'s port registers are clocked 175 ps before the mean arrival
that the port delays count from, through a tree of three levels where most
of the branch has four or five. The worst hold end at FF is -20.8 ps on a
scan input inside ``u_class`` (clocked 383.0 ps and 465.2 ps), left after
the ECO's reroute. 298 ends miss setup at SS. The layout was not run through
``signoff``, so its clocks, electrical and other checks are not known.

``signoff run --only slack,clocks,electrical`` on r12's final layout (a
partial run, so no verdict) gave:

=========== ================================================================
Check       Result
=========== ================================================================
slack       setup -103.9 ps at SS (238 ends), worst in the delay CORDIC from
            stage 0 to stage 1; hold -17.2 ps at SS and -20.8 ps at FF on
            scan inputs inside ``u_class``
clocks      port registers within the limit at every corner; clock-pin slew
            76.7 ps at TT on 15 of 4,642 pins, worst
            ``u_angle.u_cordic_s.g_stage[3]``, not traced
electrical  130 pins over 0.32 ns at SS, worst 444.8 ps at ``col_lanes[296]``
            SI and 428.8 ps at ``wire3166/A``
=========== ================================================================

The repeaters did not clear the slew misses, and the 58 ps clock threshold
did not clear the clock-pin slew, so both causes are still open.

A variant that also moved each register named after a top-level net (640
of them, Yosys names a unit's output registers so) to the unit of most of
its fan-in reached -1,013.6 ps at the clock tree, where the hold repair
strung seven hold buffers along ``magnitude_s[11]`` to ``u_class``, and
-177.5 ps with TNS -3,303.2 ps at global route. It was dropped.

Layer RC
========

The top's fitted table comes from r10's layout, so r12 is the first layout
that checks it without having supplied it. ``scripts/correlate_rc.py`` on
r12's routed database, 9,067 nets over 20 um:

====== =============== ===============
Layer  R median error  C median error
====== =============== ===============
M2     -0.02%          +0.06%
M3     +0.00%          +0.16%
M4     -0.03%          -0.90%
M5     -0.03%          -1.76%
M6     +0.02%          +0.39%
M7     -0.03%          -18.70%
====== =============== ===============

M7 C misses the 5% limit. M7 carries 0.75% of the wire, and 22 nets of r10
and 46 of r12 run mostly on it, so its figure rests on few nets. A fit over
both layouts is the next step.

Clock-tree trials on the same placement
=======================================

Three more clock-tree stages ran on r12's placement, at three threads,
judged at the tree. The per-branch spread comes from a script that traces
each register's clock pin up to its branch at the slow corner, with the
tree's estimated wires.

================================= ============== ============== ===================
Trial                             Before hold    After hold     Hold buffers
================================= ============== ============== ===================
r12 as run (unit branches)        -105.3 ps      -165.0 ps      410
clone of a branch buffer moved    -102.2 ps      -218.2 ps      401
one register tree for the top     -18.5 ps       -414.7 ps      hold left -100.8 ps
================================= ============== ============== ===================

In r12 the clock-net repair inside the tree builder had cloned
``clkbuf_reg_2`` from the trunk before the delay buffers went in, and the
clone clocked the core reset synchronizer at 212 ps against a mean of
about 525 ps, the same cause as the synchronizer's 207 ps in r10's
sign-off. The flow now moves such clones behind their branch's delay
buffers (commit 96606f1). On r12's tree the branches' own spread was
26.4 ps (column 0), 73.6 ps (1), 95.2 ps (2) and 41.0 ps (3), and column
1's registers averaged 585.0 ps where the balance had measured 523.9 ps
before legalization. A leaf buffer of column 1 sat 35 um from its 20
sinks, which lie nearer column 2, since a unit's branch now spans other
columns' ground.

The trial with the clone moved went on through global route: -129.7 ps
with TNS -9,929.2 ps (r12 -87.7 ps, -672.8 ps). Its worst 30 ends are all
``trig_valid`` into ``u_desc``, the input path that also limits r12 after
its ECO, so the port registers' early leaves now decide both.

With one tree for every top register the setup repair reached -18.5 ps,
but the tree's leaves spread so far at FF that the hold repair stopped at
-100.8 ps and put chains of hold buffers on setup paths.

What next
=========

The trees below the register branches now decide the top's setup and hold.
A branch that holds a spine unit as well as its column spans most of the
spine, and the tree builder leaves its leaves up to 175 ps apart. Each
branch tree must be balanced, or the spine units given branches of their
own, and the port registers kept near the mean arrival. The ECO's clock
buffers lift the arrival of the pins they serve by about 20 ps, which the
next pass must count in the balance.
