==============================================================
 Run r36: the partition at a 70 ps placement margin
==============================================================

``make signoff THREADS=7`` on a clean clone of branch ``req8b`` at 31eb9e3,
side by side with the release run r35. The branch differs from main in
two settings:

- the partition's placement margin, 65 to 70 ps, from the worst placement
  loss of r27 and r32 (68.2 ps) rounded up to 5 ps, with its repair target
  the same;
- the top's layer table fitted over r32, r27 and r34 together (M5 C
  0.1344 to 0.1492 fF/um, M7 C 0.1807 to 0.1760 fF/um), against which
  r32's correlation had read M5 C 9.07% off.

The partition failed sign-off on clock-pin slew. The top had reached its
placement when the run was stopped, so that its threads could go to a
partition trial of the fix (r38). The top's table was therefore not
checked here. ``make correlate-ant`` was run by hand on the same build.

Results
=======

Placement repair reached its new target in three passes (+70.3 ps), and
requirement 8 holds for the partition for the first time:

.. code-block:: text

   3_place: WNS 70.28111454249053 ps, TNS 0.0 ps, utilization 52.31%, 61911 cells, SLVT 11.3%
   6_final: WNS 31.695646234370685 ps, TNS 0.0 ps, utilization 53.06%, 63115 cells, SLVT 11.2%
   PASS rc uora_ant
   stage    margin_ps  worst_ps median_ps endpoints      over  unknown
   3_place       70.0      62.5      23.2      1000         0        0
   4_cts         50.0      43.1       8.4      1000         0        0
   5_1_grt       20.0      15.0     -14.8      1000         0        0
   PASS margins uora_ant

Sign-off failed one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 699 s
           fail slew/func/TT: 60.87 ps (at most 60), u_capture.even_tone[10]$_DFFE_PP_/CLK; 2 of 2973 pins over
   SIGNOFF FAIL uora_ant (not signed off): 27 passed; failed: clocks

Cause
=====

The pin hangs on ``clknet_leaf_21_clk_regs``, a BUFx12f leaf that drives
17 flops and, since the clock-tree stage joins each SRAM clock pin to its
nearest leaf, ``u_ltf0.u_ram/clk`` at 25 fF (32 um from the leaf's
driver). The ECO then buffered three of the leaf's clock pins that it
read over 66 ps at SS, each with a clock buffer beside the leaf's driver,
which put another 6.8 fF on the same net. On sign-off's extraction the
worst remaining pin read 75.9 ps at SS (70.6 ps in r35) and 60.87 ps at
TT. r33's clock-pin miss (62.4 ps) was also at a ``u_capture`` register
(``tone[7]``), whose leaf was not looked at. The SRAM pin carries more than half of the leaf's load, so
the margin of the other clock pins to the 60 ps limit depends on where
placement puts the flops of this leaf.

The fix gives every SRAM clock pin a buffer of its own beside its leaf's
driver, as the flow already did for SRAM pins over 50 um from it
(``flow/uora_ant/clock.tcl``, branch ``p9``). The SRAM paths had 410 to
690 ps of setup at SS in r35, so the buffer's delay costs them nothing.
In r38 it took the worst clock pin to 52.3 ps at TT
(``runs/r38_partition_sram_clock_buffers.rst``).

Figures
=======

The partition's figures against r35 (main at e29f5e6) are given in the
following table.

================================ ===================== =====================
Figure                           r35 (main)            r36 (req8b)
================================ ===================== =====================
setup at placement (SS)          +64.9 ps              +70.3 ps
routed cells, utilization        63,085, 53.04%        63,115, 53.06%
setup at SS, hold at FF          +21.9, +7.4 ps        +31.7, +5.6 ps
clock-pin slew at TT             55.0 ps               60.87 ps
ends over the margins            1 / 0 / 0 (65 ps)     0 / 0 / 0 (70 ps)
power at TT                      35.57 mW              35.59 mW
sign-off                         SIGNOFF PASS          SIGNOFF FAIL (clocks)
================================ ===================== =====================

Not run: the top on this partition, flat timing, scan shift and the
final checks.
