============================================================
 Run r18: the top with the balance measured on legal places
============================================================

This development run repeated r17 from r17's placement with one change,
cdbf552: at the clock tree stage each balance pass is measured after
legalization, so that the spread of a branch's stacked delay buffers is
in the figure. Everything else is as in r17: the RTL at f0e1a38, the flow
at the head, partition views written from r11's layout, five threads, the
flow's stage scripts run one by one in a checkout of its own.

Clock tree
==========

At the clock tree stage the nine branches came within 7 ps of each other,
as in r17, and the subtree balance left the register branches 10 to 49 ps
wide. At global route they now stood within 21 ps, so the second balance
added four delay buffers instead of r17's 95, and the latency stayed near
585 ps instead of rising to 800 ps::

   balance: 5_1_grt reg_4 from 581.7 to 581.7 ps with 0 delay buffers, target 584.3 ps
   balance: 5_1_grt reg_3 from 584.3 to 584.3 ps with 0 delay buffers, target 584.3 ps
   balance: 5_1_grt reg_1 from 563.1 to 579.8 ps with 1 delay buffers, target 584.3 ps

The branch spreads at global route before and after the subtree balance
are given in the following table, in ps at SS.

========= ======= ======= ======= ======= =======
Spread    reg_0   reg_1   reg_2   reg_3   reg_4
========= ======= ======= ======= ======= =======
before    30.2    15.6    11.1    156.5   57.0
after     18.3    15.6    11.1    25.3    42.2
========= ======= ======= ======= ======= =======

Stages
======

The stage figures at SS are given in the following table beside r17's.

============== ============== ============== ==============
Stage          r17 WNS (ps)   r18 WNS (ps)   r18 TNS (ps)
============== ============== ============== ==============
placement      +82.9          +82.9 (r17's)  0
clock tree     +59.9          +30.6          0
global route   +51.4          +55.0          0
============== ============== ============== ==============

The clock tree stage reads lower than r17's, because its figure now
includes the legalized delay buffers that r17 met only at global route.
Global route met its 55 ps margin exactly and ended with 0 overflow. Hold
repair found 197 ends under 4 ps and placed 196 buffers, after which the
second setup repair held +55.0 ps.

Detailed route and ECO
======================

Detailed routing ended with 0 violations and +19.6 ps on its own
extraction. The ECO found no clock pin over its 58 ps threshold at SS, so
it added no clock buffer, and repaired hold from -28.5 to +4.0 ps with 36
buffers, routing 114 nets again. The final database reads::

   6_final: WNS 19.699464360756565 ps, TNS 0.0 ps, utilization 68.31%, 43851 cells, SLVT 2.6%

Skew on the built tree
======================

The clock arrivals of the 4,681 top registers on ``clk``, read from the
final database with its SPEF one corner at a time, are given in the
following table, in ps.

====== ======= ======= ======= ======= ====================================
Corner Minimum Median  Maximum Spread  Spread without the core reset
                                       synchronizer's two stages
====== ======= ======= ======= ======= ====================================
SS     517.5   537.6   590.6   73.1    47.8
FF     327.3   351.8   410.2   83.0    42.4
====== ======= ======= ======= ======= ====================================

Every register but two lies within the 60 ps budget of any other at both
corners. The core reset synchronizer's two stages (``u_core_reset``) sit
25 ps at SS and 37 ps at FF after the next latest register. They are
placed by the reset pin at the south edge, about 225 um from the spine,
below a clone of ``clkbuf_reg_3`` that the clock-net repair put beside
them. The subtree balance put 13 delay buffers ahead of that clone and
left it late; why it overshot was not traced. The spread covers every pair
of registers, so any register-to-register path sees less.

Sign-off's checks
=================

``signoff run signoff/uora_top.toml --only slack,clocks,electrical`` on the
final database, with the pending rows of r11, ended::

   SIGNOFF FAIL uora_top (not signed off): 0 passed; failed: clocks; open: slack, electrical

Clocks failed only on its pending row, under which nothing fails any more:
clock-pin slew 47.7 ps at TT (limit 60, r11: 61.6 ps) and port-register
skew 21.0 ps at SS (limit 58.8 ps). The other figures are given in the
following table.

============================== ================== =================
Item                           r11 (make signoff) r18
============================== ================== =================
setup, func, SS                -185.7 ps          +19.7 ps
setup, func, TT                -47.2 ps           +147.7 ps
setup, func, FF                +20.4 ps           +201.5 ps
hold, func, FF                 +2.6 ps            -2.3 ps, 1 end
hold, shift, FF                -7.0 ps            -78.8 ps, 3 ends
slew over 320 ps, SS           110 pins           66 pins
clock-pin slew, TT             61.6 ps            47.7 ps
============================== ================== =================

Setup is met at every corner. The functional hold miss is one SI pin
(``col_lanes[148]`` to ``u_combine.pair_lanes[86]``). The shift-mode hold
misses run from ``rst_n`` to ``u_core_reset.stage1``, the synchronizer
clocked late (above), which the ECO, repairing hold in the functional mode
only, does not see. Of the 66 slew pins, 55 are inputs of BUFx6f repeaters
that repair put in the channels on the north-edge feeds, hops of 159 to
188 um over the north partitions, read at up to 413.8 ps; the rest are six
INVx1 and three AND3x1 drivers on 68 to 75 um spine nets.

Not run
=======

Every other check of sign-off, flat timing, correlation and the scan
checks, and anything on the partition that the flow now builds (r19),
whose views the top did not use.
