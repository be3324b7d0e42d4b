=====================================================================
 Run r40: the partition with hold repaired to 20 ps at the stages
=====================================================================

A development run of the partition, with three threads, on branch ``p10``
at 15f86f5 with one change: the clock-tree and global-route stages repair
hold to 20 ps instead of 10 ps (``hold_margin`` in
``flow/uora_ant/setup.tcl``). The aim was to leave the ECO no hold buffer
to add after the stages, since r38's ECO had added 54 of them, two on the
ends that went over the global-route margin. It started from r36's
floorplan, and its placement equals r38's and r39's (61,911 cells, +70.3
ps). Its stage reports list every constrained endpoint, so each loss is
exact. The branch is not merged.

Results
=======

The ECO found nothing to repair, and sign-off failed on slew:

.. code-block:: text

   4_cts: WNS 50.29510161793323 ps, TNS 0.0 ps, utilization 53.71%, 64444 cells, SLVT 10.9%
   5_3_eco: 0 clock pins buffered, 4 nets buffered for slew, 4 new cells, 8 nets routed again, worst hold 11.5 ps before
   electrical slew/func/SS 6 pins over; worst _118404_/A1 0.3244 ns (at most 0.32), _118402_/A1 0.324 ns (at most 0.32)
   SIGNOFF FAIL uora_ant (not signed off): 27 passed; failed: electrical
   3_place       70.0     269.2      23.1      1054        46        0
   4_cts         50.0     187.6       8.8      1033        17        0
   5_1_grt       20.0      28.0     -15.1      1039         2        0

The larger margin moved the hold buffers from the ECO to the clock-tree
stage, 1,408 more cells there than r39's 63,036, and made the losses
worse. The ends over the margins are input port registers
(``correction_timing``, ``stf_pmin``, ``command_tone``, ``sample_data``,
``tone_value``). They have about 505 ps of setup slack at placement and
about 240 ps once extracted, which puts them among the 1,000 worst, since
the partition has only 6,427 constrained ends. The extracted paths of the
same class in r39 show the cause: the repair puts HB4xp67 delay cells on
them, which leave 48 to 92 ps of hold slack at FF and cost up to 197 ps
each at SS (``runs/r39_release_clean.rst``). Run r42 keeps those cells
out of hold repair.

Figures
=======

The figures against r39, which ran main's partition with complete stage
lists, are given in the following table.

================================ ===================== =====================
Figure                           r39 (10 ps)           r40 (20 ps)
================================ ===================== =====================
cells after the clock tree       63,036                64,444
routed cells                     63,147                64,509
setup at SS, hold at FF          +24.4, +6.6 ps        +32.0, +11.5 ps
hold buffers added by the ECO    54                    0
pins over the slew limit at SS   0                     6 (worst 324.4 ps)
power at TT                      35.56 mW              35.61 mW
ends over 70 / 50 / 20 ps        26 / 22 / 12          46 / 17 / 2
worst loss                       262.0 / 184.8 / 192.6 269.2 / 187.6 / 28.0
sign-off                         SIGNOFF PASS          FAIL (electrical)
================================ ===================== =====================

Not run: the top on this partition, flat timing, scan shift and the final
checks.
