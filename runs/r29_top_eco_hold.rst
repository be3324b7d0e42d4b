==============================================
 Run r29: the top's ECO on r27's routed layout
==============================================

Trials of the top's ECO on r27's routed database and its
extraction, each followed by the final stage, with six to eight threads in
a worktree of its own. They decide how the ECO repairs hold and setup.

Hold buffer on a setup path
===========================

In r27 the ECO's hold repair put ``hold4700``, an HB4xp67, on
``_58494_/B`` for a 9.2 ps hold fix into ``g_stage[5].x_out[21]`` of the
slow-corner CORDIC. The same pin lies on a setup path of +96.9 ps, and
once routed the cell drove 8.7 fF and took 222.5 ps at SS:

.. code-block:: text

   159.5    7.4 1234.4 ^ hold4700/A (HB4xp67_ASAP7_75t_R)
   212.3  222.5 1456.9 ^ hold4700/Y (HB4xp67_ASAP7_75t_R)
                -143.9   slack (VIOLATED)

The first trial kept a setup margin of 65 ps in the hold repair
(``-setup_margin``), the global-route stage's. It put the same cell on the
same pin and the final stage read -143.4 ps. The repair times the nets
that it makes by wire-load models, since the session holds only the
extraction of the nets that existed:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

So the margin is measured on a delay that the routed cell does not have.
The second trial barred the HB delay cells from the repair
(``eco_hold_dont_use``), so that hold is fixed with buffers, whose delay
hardly moves with their wire. It inserted 342 buffers in place of 321 and
reached its 10 ps hold margin. The final stage then read -14.6 ps.

Skew between CORDIC stages
==========================

That -14.6 ps path runs from ``g_stage[5].x_out[10]`` to
``g_stage[6].x_out[21]`` with no ECO cell on it. Its launch is clocked at
585.9 ps and its capture at 475.5 ps at SS, 110 ps apart, which its
1,070 ps of logic cannot carry. Before the ECO the same endpoint read
+27.7 ps, the routed layout's worst. The ECO put a hold buffer on the
launch register's output net in place of the scan input of
``g_stage[5].x_out[22]``, which that net also drives, so the net was routed
again to a new load, with 100 ps of slew at the launch afterwards:

.. code-block:: text

   pre-ECO   net _00503_: g_stage[5].x_out[22]/SI, g_stage[5].x_out[10]/QN, _41121_/A
   post-ECO  net _00503_: hold4700/A,              g_stage[5].x_out[10]/QN, _41121_/A

A third trial resized cells and swapped their threshold voltage on the
extraction up to +15 ps before the hold repair. It found nothing to do
(+27.7 ps before and after), since the loss comes from the ECO's own
changes, and it was stopped and dropped. Such a pass has to time a second
extraction, after the ECO's routing, which the flow does not yet have.
Neither can the hold repair keep its buffers off a shared net on its own
estimate.

================================ ============ ==================== =========
Trial                            Hold buffers Final WNS at SS (ps) New cells
================================ ============ ==================== =========
r27, no setup margin             321          -143.9               433
setup margin 65 ps               321          -143.4               432
setup margin, buffers only       342          -14.6                453
================================ ============ ==================== =========

Main keeps the second setting, buffers only with the 65 ps margin. The
top's sign-off was not run on these layouts.
