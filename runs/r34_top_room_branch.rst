==========================================================================
 Run r34: the top with the room flags on u_seq's branch and a new table
==========================================================================

A development run of the top from floorplan to final, with six threads in a
worktree of its own, on the partition views of r27 (byte-identical to
r32's) and r30's synthesized netlist (same RTL and synthesis script). It
carried two changes on branch ``t9`` (not merged):

- the report FIFO's room flags join ``u_seq``'s clock branch
  (``clock_unit_alias`` in ``flow/uora_top/setup.tcl``), since synthesis
  names them after a top-level net and the tree had hung them on column 3,
  which cost their path from ``u_seq`` 94.8 ps of skew and derate in r30;
- the top's layer table fitted over r30's and r27's routed tops (M5 C
  0.1344 to 0.1481 fF/um, M7 C 0.1807 to 0.1522 fF/um).

The trim stage was the first version (paths expanded after swaps). Its
sign-off run was stopped by the kernel's out-of-memory killer while r32's
second pass ran beside it, so this run has no verdict.

Results
=======

.. code-block:: text

   5_3_eco: 5 clock pins buffered, 115 nets buffered for slew, 677 new cells, 1304 nets routed again, worst hold -46.8 ps before
   TRIM: setup u_angle.u_cordic_d.g_stage[1].u_stage.y_out[22]$_DFF_P_/D -7.0 -> 19.7 ps, hold4942 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   6_final: WNS 8.773759531763437 ps, TNS 0.0 ps, utilization 68.36%, 45090 cells
   FAIL rc uora_top: M7 C: median error -18.75%, limit 5%
   FAIL margins uora_top: 3_place: 23 endpoints lose more than the 115.0 ps margin, worst 165.9 ps
   FAIL margins uora_top: 4_cts: 9 endpoints lose more than the 95.0 ps margin, worst 127.1 ps
   FAIL margins uora_top: 5_1_grt: 9 endpoints lose more than the 65.0 ps margin, worst 103.3 ps

The room flags' placement losses fell from 161.3 and 137.9 ps to 61.9 and
68.3 ps, and their extracted slack rose to +113.1 and +82.1 ps. M5 C came
within 2.44% of the new table. The run is still worse on the margins as a
whole: 17 slow- and delay-lag CORDIC registers (stage 8 of ``u_cordic_s``
most of all) and five ``u_class.idle_limit`` bits lose 115 to 166 ps from
placement. M7 carried 52 nets and read 0.1873 fF/um, against 0.1505 in
r30, so one table for M7 misses one of the two layouts by about 20%. The
causes of the CORDIC losses were not traced in this run.

Figures
=======

================================ ===================== =====================
Figure                           r30                   r34
================================ ===================== =====================
setup after clock tree (SS)      +74.6 ps              +61.9 ps
setup after global route         +41.0 ps              +45.8 ps
setup after detailed route       +31.9 ps              +44.6 ps
hold before the ECO              -25.3 ps              -46.8 ps
ECO new cells                    516                   677
final setup (SS), hold           +12.3, -2.1 ps        +8.8, +4.3 ps
M5 C, M7 C against the table     -7.41%, +20.08%       -2.44%, -18.75%
ends over 115 / 95 / 65 ps       7 / 3 / 3             23 / 9 / 9
================================ ===================== =====================

Not run: sign-off to its end, flat timing, scan shift and the final checks.
