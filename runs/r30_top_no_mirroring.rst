==============================================
 Run r30: the top without mirroring after CTS
==============================================

A development run of the top from its clock tree on r27's placement, at
ac74d54 with eight threads in a worktree of its own. Its clock-tree stage
leaves out the mirroring that gave r27 and r28 different layouts, and its
ECO repairs hold with buffers only and a 65 ps setup margin (run r29).
The partition is r27's, which r28 rebuilt byte for byte.

Repeatability
=============

A second copy of the run, started at the same moment from the same files,
stopped after global route. Both clock-tree databases were byte for byte
the same. Both global-route stages ended at +41.0 ps with the same cells,
the same placement and the same number of route guides, although their
database files differ in some bytes. Detailed route and the later stages
ran once.

Stages
======

The run's stage figures are given in the following table, beside r27's.

============== ============ ============ ===========================
Stage          r27 WNS (ps) r30 WNS (ps) r30 cells, utilization
============== ============ ============ ===========================
placement      +116.9       +116.9       43,213, 68.24% (r27's)
clock tree     +78.0        +74.6        43,862, 68.30%
global route   +28.2        +41.0        44,300, 68.32%
detailed route +27.7        +31.9        44,300, 68.32%
final (ECO)    -143.9       +12.3        44,816, 68.34%
============== ============ ============ ===========================

The ECO buffered 109 nets for slew and repaired hold from -25.3 ps to
+10.0 ps with 407 buffers, 516 new cells in all. Its detailed route
stopped once with DRT-1231 on ``u_report.entry[103]/SI`` and ended clean
on the next start.

Sign-off
========

``signoff run signoff/uora_top.toml --record`` on this layout ended
``SIGNOFF FAIL uora_top (not signed off): 27 passed; failed: slack``. Setup passes at every corner and mode. Hold fails
at FF in both modes on one endpoint:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 2143 s
         fail hold/func/FF: -0.002078 ns (at least 0), col_found[7]$_DFF_P_/QN to u_combine.pair_found[7]$_DFF_P_/D; 1 of 11000 endpoints miss

The ECO had read that endpoint's hold within its 10 ps margin on its own
extraction, on the nets as they were before it routed its changes again.
Like the -14.6 ps of r29, the miss comes from the ECO's own routing, which
no stage times before sign-off. The flow needs a second extraction after
the ECO, with a repair of hold and setup on it that adds no unrouted net,
and it does not have one yet.

Every other check passed. The figures are given in the following table,
beside r24's (release 1.1).

================================== ======================== ========================
Figure                             r24                      r30
================================== ======================== ========================
setup at SS / TT / FF (ps)         +20.1 / +197.2 / +251.4  +12.3 / +157.3 / +207.2
hold at SS / FF (ps)               +14.5 / +6.8             +23.8 / -2.1
clock-pin slew at TT (ps)          47.5                     48.4
port registers' skew at SS (ps)    33.2                     35.7
clock latency at SS (ps)           519.9                    513.7
static IR drop, VSS (estimate)     2.006%                   1.354%
power at TT (mW, estimate)         296.7                    296.5
placed cells                       44,261                   44,816
================================== ======================== ========================

The IR drop rests on the SRAMs' typical views and on each partition's own
sign-off power, so it is an estimate; with straps every 2.7 um the worst
drop now lies inside ``u_ant3`` and ``u_ant5`` rather than at the channel
foot of r24. The run's figures were recorded in ``runs/signoff.csv``.

Correlation
===========

``make correlate-top`` on this layout (its stage databases are r27's
placement and r30's clock tree and global route) read the following.

.. code-block:: text

   M5     C       0.1344     0.1451      -7.41    28.04    502     9.46
   M7     C       0.1807     0.1505     +20.08    23.79     24     0.41
   3_place      115.0     161.3      34.4      1000         7        0
   4_cts         95.0     111.6       2.9      1000         3        0
   5_1_grt       65.0      66.3      -3.3      1000         3        0

None of ``u_report``'s entry registers is over a margin any more, where
r25 had all twelve of its placement ends there. The ends over are now
the FIFO's two room flags and ``u_report.committed[1]`` to ``[3]`` (up to
161.3 ps), ten of the thirteen, which still close a loop through the
sequencer in the spine: the room flags go to ``u_seq``, whose pair
reservation comes back to the reservation count that sets them. Three
CORDIC registers make up the rest, one of them ``g_stage[5].y_out[19]``
of the slow-corner CORDIC, whose path through the ECO is not traced.
The layer table misses on M5 C by 7.4% and on M7 C by 20.1%, with 24
nets on M7. Flat timing was not run on this layout.
