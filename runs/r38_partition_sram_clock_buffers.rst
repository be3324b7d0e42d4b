====================================================================
 Run r38: the partition with a clock buffer for every SRAM
====================================================================

A development run of the partition, with four threads, on branch ``p9`` at
1389b3c, which is r36's branch with one change: every SRAM clock pin gets
a clock buffer of its own beside its leaf's driver, where before only
those over 50 um from it did (``flow/uora_ant/clock.tcl``). It started
from r36's synthesis, floorplan and placement, which the change does not
touch, and ran ``make signoff-ant`` and ``make correlate-ant``. The ECO
step was stopped once by the machine's memory and run again from the
routed database. The branch is merged.

Results
=======

The clock-tree stage now buffers all five SRAM clock pins:

.. code-block:: text

   u_hist.u_ram/clk buffered by clkbuf_far_1, 7.2 um from clknet_leaf_1_clk_regs's driver
   u_ltf0.u_ram/clk buffered by clkbuf_far_4, 32.0 um from clknet_leaf_21_clk_regs's driver
   u_ltf1.u_ram/clk buffered by clkbuf_far_5, 10.3 um from clknet_leaf_22_clk_regs's driver
   ECO: 0 clock pins over 66.0 ps at SS

In r36 the ECO had found seven clock pins over 66 ps at SS and buffered
them. Sign-off passed every check, and requirement 8 failed only on two
ends at global route:

.. code-block:: text

   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS rc uora_ant
   3_place       70.0      57.9      22.3      1000         0        0
   4_cts         50.0      41.7       8.3      1000         0        0
   5_1_grt       20.0      21.7     -15.7      1000         2        0
   FAIL margins uora_ant: 5_1_grt: 2 endpoints lose more than the 20.0 ps margin, worst 21.7 ps

The two ends are input-port registers, ``tone_value[4]`` and
``tone_value[19]``, with 208 ps of extracted setup slack. Their global-route
slack lies beyond the 1,000 worst that the stage lists (229.5 ps), so the
check counts a loss of more than 21.3 and 21.7 ps, a lower bound. The
extracted path from ``tone_data[19]`` runs through ``hold21409``, an
HB4xp67 hold buffer that takes 197 ps at SS. The same class lost up to
285 ps in earlier runs and was left out of the placement margin
(``flow/uora_ant/setup.tcl``).

Figures
=======

The partition's figures against r35 (main at e29f5e6) and r36 are given in
the following table.

================================ ================= ================= =================
Figure                           r35               r36               r38
================================ ================= ================= =================
setup at placement (SS)          +64.9 ps          +70.3 ps          +70.3 ps
routed cells, utilization        63,085, 53.04%    63,115, 53.06%    63,147, 53.08%
setup at SS, hold at FF          +21.9, +7.4 ps    +31.7, +5.6 ps    +24.4, +6.6 ps
worst clock-pin slew at TT       55.0 ps           60.87 ps          52.3 ps
port registers' skew at SS       35.9 ps           not read          31.4 ps
ends over the margins            1 / 0 / 0         0 / 0 / 0         0 / 0 / 2
power at TT                      35.57 mW          35.59 mW          35.56 mW
sign-off                         SIGNOFF PASS      FAIL (clocks)     SIGNOFF PASS
================================ ================= ================= =================

Not run: the top on this partition, flat timing, scan shift and the
final checks.
