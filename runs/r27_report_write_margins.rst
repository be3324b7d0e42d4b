=====================================================
 Run r27: report write in the FIFO, partition margins
=====================================================

A development run of both levels in the working build at f27add7, with
eight threads: ``make views-ant``, the top's stages to GDS, and sign-off
of the partition with ``--record``. It carried three changes. The
partition repairs to stage margins of 65 / 50 / 20 ps, the largest losses
of r09 to r24 rounded up to 5 ps. The report FIFO decides its error and
timeout write from two registered room flags, so that its entry enables no
longer wait for a round trip through the sequencer in the spine
(``doc/plan.rst``, RTL freeze). The top's clock-tree margin is 95 ps, which
covers the 87.9 ps that ``u_desc.a_low`` lost in r25.

Partition
=========

The partition's stages reached their new targets, as in r26.

============== ============ ============ ===================
Stage          r24 WNS (ps) r27 WNS (ps) r27 cells, util.
============== ============ ============ ===================
placement      +59.9        +64.9        61,880, 52.28%
clock tree     +45.0        +49.0        62,972, 52.97%
global route   +15.1        +20.1        63,027, 53.00%
detailed route              +21.9        63,027, 53.00%
final (ECO)                 +21.9        63,085, 53.04%
============== ============ ============ ===================

Sign-off with ``--record`` ended ``SIGNOFF PASS uora_ant: 28 passed``:
setup +21.9 ps at SS, hold +7.4 ps at FF, clock-pin slew 55.0 ps at TT,
port skew 35.9 ps, IR drop 0.35%, 35.57 mW (estimates). A first run of
it failed ``size``, ``equiv`` and ``gatesim`` because ``make`` synthesized
the partition again beside it and removed the netlist for a moment; the
netlist came back byte for byte the same, and the second run passed.

``make correlate-ant`` passed the layer R and C (every judged layer within
3.9%) and counted 1 / 0 / 0 ends over the margins, worst 68.2 / 47.4 /
18.6 ps.

.. code-block:: text

   3_place       65.0      68.2      22.9      1000         1        0
   4_cts         50.0      47.4       9.1      1000         0        0
   5_1_grt       20.0      18.6     -15.0      1000         0        0
   FAIL margins uora_ant: 3_place: 1 endpoints lose more than the 65.0 ps margin, worst 68.2 ps

The one end is ``u_pass.sum_d_re_slot[4]``, which read +102.6 ps at
placement and +34.4 ps extracted, the same register as r24's worst. Its
path starts at ``u_pass.stage_unit_first[8]``, which clears the whole
unit's sums and drives 320 loads through an inverter and 16 synthesis
buffers of fanout 10. Both paths hold the same cells, and no stage
repaired this one, since it stayed above each target. The loss, timed the
way the stage and the check time it, is made up as follows.

============================================================ ========
Part                                                         ps
============================================================ ========
clock: launch less capture arrival after reconvergence       24.6
clock: clock-to-output and setup at the built tree's slew    2.2
wire: the two chain nets nearest the adder                   20.0
wire: the other 21 nets of the path                          21.0
cells                                                        0.4
============================================================ ========

The chain's buffers sit among their own loads, so it zigzags east and
west, and the router reaches the adder input from a trunk to the south:
the worst net's total C matches extraction within 1%, while its driver to
sink resistance is 2.28 kOhm extracted against 0.75 kOhm estimated. Of the
1,000 worst ends at placement, 283 start at this register, with a median
loss of 32.2 ps against 17.7 ps for the rest, and it starts 20 of the 22
losses over 50 ps. The worst loss from any other start is 53.4 ps. A
margin raised again would only follow the chain. The cause is cut in the
RTL, with the clear applied by a copy of the register for each sum and
slot, or after the adder, and that change needs its own review.

Top
===

The top's placement reached +116.9 ps and its clock tree +78.0 ps, under
the new 95 ps target. Global route ended at +28.2 ps and detailed route at
+27.7 ps, with no overflow and 0 violations. The ECO buffered 111 nets for
slew and repaired hold from -11.8 ps to +10.0 ps on its own extraction,
with 433 new cells. The final stage then read -143.9 ps at SS:

.. code-block:: text

   6_final: WNS -143.88634785629378 ps, TNS -755.9296552280446 ps, utilization 68.34%, 44725 cells

Nine ends of the slow-corner CORDIC's stages 5 and 6 missed. The worst
path runs from ``g_stage[4].x_out[9]`` to ``g_stage[5].y_out[19]`` through
``hold4700``, an HB4xp67 that the ECO put on ``_58494_/B`` for a 9.2 ps
hold fix to ``g_stage[5].x_out[21]``. Before the ECO the setup path through
that pin read +96.9 ps. Once routed, the new cell drove 8.7 fF at a slew
of 212 ps and took 222.5 ps at SS. The ECO times the new nets without
parasitics, and its hold repair kept no setup margin, so it took the cell
as harmless. The launch and capture clocks of the two stages also differ
by 69 ps at SS, which is why the stage needs a hold fix there at all.

The fix keeps a 65 ps setup margin in the top's ECO hold repair, the
global-route stage's (``eco_setup_margin`` in ``flow/uora_top/eco.tcl``),
and is tried on this routed database in run r29. The top's sign-off was
started on this layout and stopped once the final stage showed the miss,
so r27 has no sign-off or correlation figure for the top.
