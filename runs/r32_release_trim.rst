====================================================================
 Run r32: make signoff on a clean clone, both levels signed off
====================================================================

``make signoff THREADS=8`` on a clean clone of 7232a30 started at 17:57,
with ``make synth-top THREADS=4`` beside it in the same checkout, as in
r24. The partition rebuilt exactly as in r27 and r28, stage by stage, and
was signed off. The top's new trim stage stopped the tool, so every step
that needs the top failed. The trim was fixed in 061957a, the clone was
brought to that commit, and ``make signoff`` ran again in it with every
step but the partition's sign-off (``SIGNOFF_STEPS``). Every stage whose
inputs were unchanged stood; the partition's trim ran again and wrote the
same database, so nothing after it was rebuilt. The top went from its
trim stage to GDS and was signed off.

First pass (7232a30)
====================

.. code-block:: text

   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       15 of 15 items passed
   5_3_eco: 0 clock pins buffered, 110 nets buffered for slew, 502 new cells, 985 nets routed again, worst hold -22.1 ps before
   TRIM: hold u_combine.pair_found[7]$_DFF_P_/D 2.0 -> 11.6 ps, col_found\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   sta::Path::prevArc(sta::StaState const*) const
   sta::PathExpanded::expand(sta::Path const*, bool)
   FAIL signoff-top, 7748 s

The partition's figures equal r27's: setup +21.9 ps at SS, hold +7.4 ps
at FF, 63,085 cells, 35.57 mW. Its own checks that do not need the top
passed (final checks, scan-port proof, scan shift, turnaround and their
bad inputs); correlate-ant failed as in r27 (1 / 0 / 0 ends over, worst
68.2 ps).

The top's trim swapped the launch flop of the same hold end as in r31 and
then expanded a path for the setup pass. The path ran through the swapped
flop, and the tool stopped in its path expansion (signal 6). The same
database stopped it again with and without a full timing update after the
swap. The fix collects the ends and their cells before the first swap
and judges each swap by pin slacks only, and the stage no longer writes a
report of its own. On the same database it made the hold swap and one
setup swap:

.. code-block:: text

   TRIM: setup u_angle.u_cordic_s.g_stage[6].u_stage.x_out[21]$_DFF_P_/D -3.6 -> 5.7 ps, rebuffer4561 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   5_4_trim: 1 hold and 1 setup swaps, 0 hold and 0 setup ends left under the margins, setup -3.6 -> 5.7 ps, hold 2.0 -> 6.1 ps

Second pass (061957a)
=====================

.. code-block:: text

   6_final: WNS 8.773759531763437 ps, TNS 0.0 ps, utilization 68.36%, 45090 cells
   SIGNOFF PASS uora_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   slack   setup/func/SS  0.005711 ns, u_angle.u_cordic_s.g_stage[5].u_stage.x_out[10]$_DFF_P_/QN to ...g_stage[6].u_stage.x_out[21]$_DFF_P_/D
   slack   hold/func/FF   0.006135 ns, col_found[6]$_DFF_P_/QN to feed_smp_data[215]$_DFF_P_/SI
   ir      drop/VSS       1.3544 % (at most 2), 9.48 mV at u_ant3
   PASS  record       16 of 16 items passed

The pass ended ``make signoff: 16 passed, 2 failed`` at 23:59, with the
hand-off views built last. The two failures are the correlations:

.. code-block:: text

   flat func   SS  setup  slack       5.7 ps    hold  13.5 ps
   flat func   FF  setup  slack     241.9 ps    hold   2.5 ps
   scan shift: uora_top, 54 chains, 28706 flops, 54 of 54 chains pass
   turnarounds 466, shortest 18, longest 18 cycles
   FAIL rc uora_top: M5 C: median error -9.07%, limit 5%
   FAIL rc uora_top: M7 C: median error +5.41%, limit 5%
   FAIL margins uora_top: 3_place: 6 endpoints lose more than the 115.0 ps margin, worst 147.5 ps
   FAIL margins uora_top: 4_cts: 1 endpoints lose more than the 95.0 ps margin, worst 97.5 ps
   FAIL margins uora_top: 5_1_grt: 1 endpoints lose more than the 65.0 ps margin, worst 67.8 ps
   FAIL margins uora_ant: 3_place: 1 endpoints lose more than the 65.0 ps margin, worst 68.2 ps

Flat timing passed in both modes at SS and FF, with 2.5 ps of hold at FF
inside the partitions (4 to 6 ps under their own figures, as expected).
Scan shift passed 6 of 6 partition chains and 54 of 54 top chains, the
scan-port proofs, final checks and turnaround (18 cycles) passed, each
also failing on its bad input. The top's worst placement losses are again
the room flags (147.5 and 126.7 ps) and CORDIC registers. The extracted
M5 C of 0.1478 fF/um lies within 0.2% of the table fitted over r30 and
r27 on branch ``t9`` (0.1481), which r34 ran; main's table holds 0.1344.

Figures
=======

================================ ===================== =====================
Figure                           uora_ant              uora_top
================================ ===================== =====================
verdict                          SIGNOFF PASS, 28      SIGNOFF PASS, 29
setup at SS / TT / FF            +21.9 / +217.6 /      +5.7 / +171.4 /
                                 +245.4 ps             +222.1 ps
hold at SS / TT / FF             see r27, +7.4 ps FF   +22.2 / +17.1 / +6.1 ps
clock-pin slew at TT             55.0 ps               50.1 ps
port registers' skew at SS       35.9 ps               33.5 ps
clock latency at SS              246.4 ps              514.8 ps
IR drop (estimate)               0.35%                 1.35% VSS, 1.33% VDD
power at TT (estimate)           35.57 mW              296.5 mW
cells synthesized, placed        61,092, 63,085        39,303, 44,781
utilization                      53.04%                68.34%
================================ ===================== =====================

The IR drops and powers rest on the SRAMs' typical-only views and are
estimates. The top's first pass took 2 h 9 min to its failure; its second
pass took 1 h 14 min to the verdict and 1 h 55 min in all.
