==================================================================
 Run r31: threshold-voltage trim on r30's routed top after its ECO
==================================================================

A trial of the trim stage (``flow/stages/trim.tcl``) on r30's ECO database
(``5_3_eco.odb``, built at ac74d54), in a worktree of its own at 0ba502d
with eight threads, followed by the final stage, the GDS stream and
``signoff run signoff/uora_top.toml --only slack``. The other checks were
not run on this database; r30 passed them on the same layout less one
cell swap.

Cause
=====

r30's ECO repaired hold to its 10 ps margin and then routed the 1,005 nets
that it had changed. No stage timed those nets before the final stage,
which read -2.1 ps at FF on one end, as sign-off did
(``runs/r30_top_no_mirroring.rst``).

Trim
====

The stage extracted ``5_3_eco.odb`` in a session of its own (44 s) and
then read that SPEF for both corners. One end was under its 3 ps hold
margin, and one swap of its launch flop to RVT mended it:

.. code-block:: text

   TRIM: hold u_combine.pair_found[7]$_DFF_P_/D -2.1 -> 7.4 ps, col_found\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   TRIM: hold round 1, 1 ends under 3.0 ps, 1 swaps
   5_4_trim: 1 hold and 0 setup swaps, 0 hold and 0 setup ends left under the margins, setup 12.3 -> 12.3 ps, hold -2.1 -> 6.2 ps

The path runs from the flop through one RVT inverter, so the flop was the
only cell that could be made slower. Its setup slack through the flop's
output is 909.5 ps at SS.

The first attempt timed the swap incrementally and printed a worst setup
slack of -1,089.5 ps after it; a fresh session read +12.3 ps on the
written database, and so did the same session after
``sta::arrivals_invalid``. The stage now times the design again in full
after every swap.

Sign-off
========

``signoff --only slack`` on the trimmed final database:

.. code-block:: text

   figures: period_ns=1.176 setup_slack_ns=0.012268 hold_slack_ns=0.006181
   hold/func/FF   pass  0.006181 ns, col_found[6]$_DFF_P_/QN to feed_smp_data[215]$_DFF_P_/SI
   hold/shift/FF  pass  0.006181 ns
   fail pending/*: nothing fails under the pending row uora_top:slack: remove the row

Every slack item passed, at SS, TT and FF in both modes: setup +12.3 /
+157.3 / +207.2 ps and hold +23.8 / +15.9 / +6.2 ps in ``func``. The
verdict was FAIL only on the pending row, which was removed with the stage's
commit.

Figures
=======

================================ ===================== =====================
Figure                           r30 (no trim)         r31 (trim)
================================ ===================== =====================
hold at FF, func and shift       -2.1 ps               +6.2 ps
setup at SS                      +12.3 ps              +12.3 ps
cells swapped, cells added       --                    1, 0
================================ ===================== =====================
