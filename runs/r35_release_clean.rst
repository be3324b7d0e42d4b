======================================================================
 Run r35: one make signoff on a clean clone, both levels signed off
======================================================================

``make signoff THREADS=8`` on a clean clone of e29f5e6, started at 00:26
with ``make synth-top THREADS=4`` beside it in the same checkout, as in
r24 and r32. Development runs r36 to r38 shared the machine with it. It is
the first single ``make signoff`` from a clean checkout that signs off
both levels: the partition after 6,197 s and the top after 14,995 s. The
project's own checks and the hand-off views followed, and the run ended
after 6 h 46 min:

.. code-block:: text

   PASS flat-timing, 1189 s
   FAIL correlate-ant, 62 s
   FAIL correlate-top, 82 s
   PASS turnaround, 13 s
   PASS scan-sim-top, 422 s
   PASS scan-port-proof-top, 220 s
   PASS views, 316 s
   make signoff: 17 passed, 2 failed

Every check with a bad input (flat timing, correlation, final checks,
turnaround, scan shift, scan-port proof) rejected it. The turnaround
bench measured 18 cycles in each of 466 turnarounds, and the scan shift
passed 6 of 6 chains in the partition and 54 of 54 at the top.

Results
=======

.. code-block:: text

   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uora_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   5_3_eco: 0 clock pins buffered, 109 nets buffered for slew, 516 new cells, 1005 nets routed again, worst hold -25.3 ps before, 10.0 ps on the old parasitics after
   TRIM: hold u_combine.pair_found[7]$_DFF_P_/D -2.1 -> 7.4 ps, col_found\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   flat func   SS  setup  slack      12.3 ps  TNS         0.0 ps
   flat func   FF  hold   slack       2.7 ps  TNS         0.0 ps
   FAIL margins uora_ant: 3_place: 1 endpoints lose more than the 65.0 ps margin, worst 68.2 ps
   FAIL rc uora_top: M5 C: median error -7.41%, limit 5%
   FAIL rc uora_top: M7 C: median error +20.08%, limit 5%
   FAIL margins uora_top: 3_place: 7 endpoints lose more than the 115.0 ps margin, worst 161.3 ps
   FAIL margins uora_top: 4_cts: 3 endpoints lose more than the 95.0 ps margin, worst 111.6 ps
   FAIL margins uora_top: 5_1_grt: 3 endpoints lose more than the 65.0 ps margin, worst 66.3 ps

The partition rebuilt as in r27 and r32, stage by stage. The top's
placement database is byte for byte r27's, which r30 used, and from there
every stage gave r30's figures: clock tree +74.6 ps, global route +41.0 ps,
detailed route +31.9 ps, and the ECO's worst hold -25.3 ps before repair.
The trim then made the one swap that r31 made on r30's database. So the
top of r35 is r30's layout with r31's trim, now signed off in full.

r32's first pass, from the same inputs, had placed the top differently
(a different database with equal figures, +116.9 ps and 43,213 cells) and
parted from r30 at the clock tree (43,863 against 43,862 cells). Why r32's
placement differs was not traced; both ran with eight threads beside
other runs.

Requirement 8 fails at both levels, as in r27 (partition) and r30 (top),
with the same ends: the partition's ``u_pass.sum_d_re_slot[4]`` behind the
320-load clear, and at the top the report FIFO's room flags,
``u_report.committed[1]`` to ``[3]``, and three CORDIC registers. The
top's M5 C reads 7.41% off and M7 C 20.08% off (24 nets). The layer table
fitted over r32, r27 and r34 (now on main, 0.1492 and 0.1760 fF/um) would
read this layout's M5 C (0.1451 fF/um) 2.8% off and its M7 C (0.1505
fF/um) 17% off.

Figures
=======

The top's figures against r32 are given in the following table.

================================ ============================ ============================
Figure                           r32                          r35
================================ ============================ ============================
setup at SS / TT / FF            +5.7 / +171.4 / +222.1 ps    +12.3 / +157.3 / +207.2 ps
hold at SS / TT / FF             +22.2 / +17.1 / +6.1 ps      +23.8 / +15.9 / +6.2 ps
flat setup SS, hold FF           +5.7, +2.5 ps                +12.3, +2.7 ps
clock-pin slew at TT             50.1 ps                      48.4 ps
port registers' skew at SS       33.5 ps                      35.7 ps
clock latency at SS              514.8 ps                     513.7 ps
static IR drop (estimate)        1.35% (VSS)                  1.35% (VSS), 1.33% (VDD)
power at TT (estimate)           296.5 mW                     296.5 mW
routed cells, utilization        44,781, 68.34%               44,816, 68.34%
ends over 115 / 95 / 65 ps       6 / 1 / 1                    7 / 3 / 3
================================ ============================ ============================

The partition's figures equal r32's: setup +21.9 ps at SS, hold +7.4 ps
at FF, clock-pin slew 55.0 ps at TT, 63,085 cells, 35.57 mW.
