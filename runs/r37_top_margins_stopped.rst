============================================================
 Run r37: the top at margins of 170 / 120 / 75 ps, stopped
============================================================

A development run of the top alone, with four threads, on branch
``topm`` at 540da93 and r32's partition views. The branch sets the top's
stage margins from the worst losses of r30 and r32 with about 5 ps in
hand (placement 161.3 ps and clock tree 111.6 ps in r30, global route
67.8 ps in r32), and carries r36's layer table fitted over r32, r27 and
r34. Each stage repairs to its margin.

The run was stopped twice in detailed routing by the machine's memory
(r35's and r36's routing and ECO took 13 to 20 GB each beside it) and a
third time by hand, so that the partition trial r38 could finish. It was
taken up once more from its global-route database and stopped by hand at
70% of detailed routing, since r41 repeats its settings on the partition
at main's head with stage lists of every endpoint. It has no routed
figure, and no correlation.

Results
=======

The stages up to global route, against r32's, are given in the following
table.

===================== =========================== ===========================
Stage                 r32 (115 / 95 / 65 ps)      r37 (170 / 120 / 75 ps)
===================== =========================== ===========================
placement             +116.9 ps, 43,213 cells     +115.7 ps, 43,286 cells
clock tree            +74.6 ps, 43,863 cells      +98.8 ps, 43,943 cells
global route          +42.6 ps, 44,279 cells      +75.7 ps, 44,359 cells
===================== =========================== ===========================

Placement repair stopped at +115.7 ps after its two passes (+72.9 and
+111.4 ps), as on r30's placement, where three passes in memory ended at
123.0 ps. The clock-tree stage, repairing to 120 ps, ended at +98.8 ps
for 80 more cells than r32, and global route met its 75 ps target for 80
more. Repair to higher targets after placement raises the slack that
reaches extraction, which lowers each stage's loss as the check counts
it, but whether r32's ends over the margins would stay under the new ones
is not known from this run.

Not run: detailed routing onward, sign-off and correlation.
