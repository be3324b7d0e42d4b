=====================================
Run r04: top placement, 64 um spine
=====================================

The top was placed again from commit 2b8bcd6 after three changes. Synthesis
now keeps each column's broadcast and partition reset registers, which it
had merged into one copy (40 command tone registers instead of 10, 4,642
flops instead of 4,408). The loop's centre units are held with their logic
between columns 1 and 2 at a density of 0.6, and the spine was raised from
32 um to 64 um to hold them, so the die grew to 571.104 x 456.570 um. The
partitions were timed through the Liberty views of the r05 clock-tree
database with placement parasitics, so paths into and out of the partitions
were timed for the first time. Those views are estimates of the routed ones.

r03 read its 78.9% utilization as the spine's use. That figure counts the
partitions' area with the top's cells, and the top's cells fill about 11% of
the free area. The real cause of r03's CORDIC misses was the centre's
registers held in a 44 um box while their 25,000 logic cells were kept out
of it and spread along the spine.

The placement log ends as follows::

   3_place: repair pass 1, worst slack -64.53504423328042 ps
   3_place: repair pass 2, worst slack -76.95621948241923 ps
   3_place: WNS -76.12488447825805 ps, TNS -277.62281473630253 ps, utilization 68.17%, 42882 cells, SLVT 1.7%

The figures before and after are compared in the following table.

=========================== ============= ============== ==============
Figure                      Target        r03            r04
=========================== ============= ============== ==============
worst setup slack           -59 ps        -460.6 ps      -76.1 ps
total negative slack                      -169,924.5 ps  -277.6 ps
failing endpoints                         thousands      6
cells                                     42,887         42,882
cell area                                 5,859.9 um2    5,881.1 um2
SLVT share of cells         32% at most   14.4%          1.7%
congestion estimate                       not run        768 on M2
=========================== ============= ============== ==============

Six endpoints fail. Five are bits 18 to 22 of the second stage of the
symbol-lag CORDIC (``u_angle.u_cordic_s.g_stage[1]``), whose path is 27
cells of adder logic from ``g_stage[0].u_stage.y_out[2]``; the largest wire
share on it is one rebuffer of 57 ps. The sixth runs from ``trig_valid`` to
``u_cross.pending[2]``, which is placed near the ring node on the west side,
so the port's east-edge net crosses the die through two wire buffers of
122 ps and 78 ps. The second repair pass lost 12 ps in legalization, and
the stage stopped there. The top's placement target is therefore still
missed, by 17 ps, and both causes are left to the clock-tree stage's repair
(r06) and, if they remain, to the RTL.

The congestion estimate from a global route of the placed database shows
768 overflowing M2 edges and no overflow on other layers.

Not run: the partitions' routed views at the top, flat timing.
