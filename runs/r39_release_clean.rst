===========================================================================
 Run r39: one make signoff on a clean clone, with complete stage lists
===========================================================================

``make signoff THREADS=8`` on a clean clone of 15f86f5, started at 07:49
with ``make synth-top THREADS=4`` beside it in the same checkout, as in
r35. Development runs r40 to r42, and r37 for its first hour, shared the
machine with it. It is the first run whose stages list the setup slack of
every constrained endpoint
(6,427 in the partition, 11,132 at the top), so that the correlation
reads each end's loss exactly. Both levels were signed off, the partition
after 6,375 s and the top after 14,449 s. The project's own checks and the
hand-off views followed:

.. code-block:: text

   PASS flat-timing, 1324 s
   FAIL correlate-ant, 73 s
   FAIL correlate-top, 96 s
   PASS turnaround, 16 s
   PASS scan-sim-top, 448 s
   PASS scan-port-proof-top, 208 s
   PASS views, 303 s
   make signoff: 17 passed, 2 failed

The run ended after 6 h 40 min. Every check with a bad input (flat
timing, correlation, final checks, turnaround, scan shift, scan-port
proof) rejected it. The turnaround bench measured 18 cycles in each of 466
turnarounds, and the scan shift passed 6 of 6 chains in the partition and
54 of 54 at the top. Flat timing read setup +12.0 ps at SS and hold +4.6
ps at FF.

Results
=======

.. code-block:: text

   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uora_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   5_3_eco: 0 clock pins buffered, 102 nets buffered for slew, 464 new cells, 915 nets routed again, worst hold -22.5 ps before, 10.0 ps on the old parasitics after
   6_final: WNS 11.966760963343992 ps, TNS 0.0 ps, utilization 68.34%, 44737 cells, SLVT 4.7%
   PASS rc uora_top
   3_place       70.0     262.0      22.8      1050        26        0
   4_cts         50.0     184.8       8.6      1042        22        0
   5_1_grt       20.0     192.6     -15.0      1054        12        0
   3_place      115.0     175.0      31.3      1164        69        0
   4_cts         95.0     113.6      -3.4      1161        24        0
   5_1_grt       65.0      81.3      -0.7      1077        25        0

The partition rebuilt r38's layout stage by stage (63,147 cells, +24.4
ps). The top's placement has r35's figures (+116.9 ps), and on the new
partition views its tree reads +68.6 ps against r35's +74.6 ps.

The top's layer table, fitted over r32, r27 and r34, passes on this
layout, the first that was built with it: M5 C +2.43% and M7 C +4.71% on
22 nets. The range that holds 90% of the medians of resampled nets is
-10.0% to +27.9% for M7 C, so the pass does not carry to the next layout.

Stage margins
=============

Every end over a margin in the partition is an input port register
(``tone_value``, ``stf_pmin``, ``sample_data``). With about 440 to 510 ps
of setup slack at placement and 200 to 250 ps once extracted, they are
among the 1,000 worst ends, since the partition has only 6,427. Their
extracted port paths carry HB4xp67 delay cells from hold repair:

.. code-block:: text

   9.1   18.5   12.5  152.0 v tone_data[19] (in)
  10.0   92.0   81.7  233.7 v hold21409/Y (HB4xp67_ASAP7_75t_R)
                       92.3   slack (MET)

   0.7    6.0    0.5  140.1 ^ cfg_stf_pmin[15] (in)
   1.3   20.9   38.3  178.4 ^ hold20737/Y (HB4xp67_ASAP7_75t_R)
   0.6   13.6   34.0  225.2 ^ hold20738/Y (HB4xp67_ASAP7_75t_R)
                       47.8   slack (MET)

Those are FF hold paths. The ECO put ``hold21409`` on ``tone_data[19]``
for a miss of 0.3 ps. Routed, it drives 10 fF, takes 81.7 ps at FF and
197 ps at SS, and leaves +92.3 ps of hold. ``stf_pmin``'s cells came from
the clock-tree stage. The registers are clocked 19 to 34 ps after the
mean arrival that their input budgets count from, which is why they need
hold delay at all. Up to r38 the stage lists held only the 1,000 worst
ends, and the check passed these ends undecided.

At the top, the placement and clock-tree stages lose most on
``u_desc.intake`` (34 and 22 ends, up to 175.0 ps). Its path from
``trig_valid`` holds an HB4xp67 of 105.2 ps at SS, and the register is
clocked at 453.2 ps, 86.5 ps before the 539.7 ps that the port's budget
counts from, which placement's ideal clocks do not see. The slow-corner
CORDIC's stages 4 to 6 lose up to 81.3 ps from global route, behind hold
buffers of the ECO that drive long wires (``hold4641``, a BUFx2 of 81.5
ps on 9.9 fF). None of these ends was over a margin in r35, whose lists
left 137, 104 and 69 ends undecided.

Figures
=======

The figures against r35 (e29f5e6) are given in the following table.

=================================== ===================== =====================
Figure                              r35                   r39
=================================== ===================== =====================
partition setup (SS), hold (FF)     +21.9, +7.4 ps        +24.4, +6.6 ps
partition cells, power at TT        63,085, 35.57 mW      63,147, 35.56 mW
partition clock-pin slew at TT      55.0 ps               52.3 ps
top setup (SS), hold (FF)           +12.3, +6.2 ps        +12.0, +7.6 ps
top cells, power at TT              44,816, 296.5 mW      44,737, 296.4 mW
top clock-pin slew at TT            48.4 ps               50.4 ps
top IR drop on VSS                  1.35%                 1.35%
flat setup (SS), hold (FF)          +12.3, +2.7 ps        +12.0, +4.6 ps
partition ends over the margins     1 / 0 / 0 (+ 41 / 39  26 / 22 / 12
                                    / 58 undecided)
top ends over the margins           7 / 3 / 3 (+ 137 /    69 / 24 / 25
                                    104 / 69 undecided)
top M5 C, M7 C against the table    -7.41%, +20.08%       +2.43%, +4.71%
=================================== ===================== =====================

Power and IR drop are estimates, since the SRAMs have typical-only views
and the top charges each partition its own sign-off power.
