===========================================================
 Run r33: the partition with its pass clear in ten copies
===========================================================

A development run of the partition from synthesis to sign-off and
correlation, on a branch that clears each sum of each slot of the pass
datapath from its own kept copy of the unit-first flag (``rtl/ant_pass.sv``)
and keeps the flops of kept wires in synthesis (``flow/synth/synth.tcl``).
It ran with six threads in a worktree of its own, on main's flow at 0ba502d
(the trim stage included). Its aim was the one end of r27 over its
placement margin, ``u_pass.sum_d_re_slot[4]`` behind the 320-load clear
register ``u_pass.stage_unit_first[8]`` (68.2 ps against 65 ps). The branch
was not merged.

Results
=======

The clear chain is gone from the worst ends, but the run is worse than r27
on two checks:

.. code-block:: text

   SIGNOFF FAIL uora_ant (not signed off): 27 passed; failed: clocks
   clocks  fail  slew/func/TT  62.416 ps (at most 60), u_capture.tone[7]$_SDFFE_PP0P_/CLK; 1 of 2982 pins over
   FAIL rc uora_ant: M5 C: median error -6.27%, limit 5%
   FAIL margins uora_ant: 3_place: 84 endpoints lose more than the 65.0 ps margin, worst 120.0 ps
   FAIL margins uora_ant: 4_cts: 19 endpoints lose more than the 50.0 ps margin, worst 82.9 ps
   FAIL margins uora_ant: 5_1_grt: 6 endpoints lose more than the 20.0 ps margin, worst 51.3 ps

Of the 84 ends over at placement, 82 are input-port registers
(``tone_value``, ``correction_freq``, ``correction_timing``, ``stf_pmin``,
``sample_data``) with 205 to 260 ps of extracted slack. With the pass
datapath faster, the 1,000 worst extracted ends now reach 346.6 ps (273.7
ps in r27), and these registers' placement slack lies beyond the 1,000
worst at placement (325.7 ps), so their loss is known only to exceed the
margin. In r27 the same registers were within it. Why their placement
slack rose was not traced. The other two are ``u_stf.threshold[38]`` and
``[32]``, at 66.8 and 65.4 ps.

The trim stage swapped one launch flop to RVT for a scan-input hold end
that the ECO had left at +0.8 ps on the extraction (+5.2 ps after). The
one clock pin over 60 ps at TT is past the ECO's slow-corner threshold
check by layout, not traced.

Figures
=======

================================ ===================== =====================
Figure                           r27 (main)            r33 (branch)
================================ ===================== =====================
synthesized cells                61,092                62,205
setup at placement (SS)          +64.9 ps              +64.9 ps
routed cells, utilization        63,085, 53.04%        64,195, 53.59%
setup at SS, hold at FF          +21.9, +7.4 ps        +26.3, +5.2 ps
clock-pin slew at TT             55.0 ps               62.4 ps
layer M5 C                       within 5%             -6.27%
ends over 65 / 50 / 20 ps        1 / 0 / 0             84 / 19 / 6
power at TT                      35.57 mW              35.61 mW
================================ ===================== =====================

Not run: the top on this partition (started and stopped, so that the
machine's threads went to the top's own trial, r34), flat timing, scan
shift and the final checks.
