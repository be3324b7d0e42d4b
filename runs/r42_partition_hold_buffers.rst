=====================================================================
 Run r42: the partition's hold repair with buffers only
=====================================================================

A development run of the partition, with three threads up to detailed
routing and six after it, on branch ``p11`` at 5d636f5 with one change:
hold repair leaves out the HB delay cells, at the clock-tree and
global-route stages (``hold_dont_use`` in ``flow/uora_ant/setup.tcl``)
and in the ECO (``eco_hold_dont_use`` in ``flow/uora_ant/eco.tcl``), as
the top's ECO has done since r29. It started from r39's placement. Its
stage reports list every constrained endpoint. The branch is merged.

Cause
=====

In r39 every end over a margin was an input port register behind HB4xp67
cells from hold repair. Those cells overshot the hold that was missing and
took about 200 ps each at SS (``runs/r39_release_clean.rst``). Buffers
give smaller steps of delay, which change less with the wire that they
drive, so the repair stops nearer its margin and costs less setup.

Results
=======

.. code-block:: text

   4_cts: WNS 49.80527121751134 ps, TNS 0.0 ps, utilization 53.26%, 64085 cells, SLVT 10.9%
   5_3_eco: 0 clock pins buffered, 1 nets buffered for slew, 71 new cells, 137 nets routed again, worst hold 0.0 ps before
   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS rc uora_ant
   3_place       70.0      64.9      23.4      1036         0        0
   4_cts         50.0      45.4       7.9      1029         0        0
   5_1_grt       20.0      12.4     -13.1      1026         0        0
   PASS margins uora_ant

Requirement 8 is met at the partition on complete stage lists. The final
netlist holds no HB cell, where r39's held 1,025. Hold repair needs 1,058
more cells for the same margins, and cell area grows by 0.6%.

Figures
=======

The figures against r39, which ran the same placement with HB cells in
hold repair, are given in the following table.

================================ ===================== =====================
Figure                           r39                   r42
================================ ===================== =====================
cells after the clock tree       63,036                64,085
routed cells, utilization        63,147, 53.08%        64,205, 53.30%
cell area                        7,682.1 um2           7,729.2 um2
setup at SS, hold at FF          +24.4, +6.6 ps        +24.8, +9.8 ps
hold buffers added by the ECO    54                    70
worst clock-pin slew at TT       52.3 ps               37.3 ps
port registers' skew at SS       31.4 ps               32.8 ps
power at TT                      35.56 mW              35.58 mW
ends over 70 / 50 / 20 ps        26 / 22 / 12          0 / 0 / 0
worst loss                       262.0 / 184.8 / 192.6 64.9 / 45.4 / 12.4
sign-off                         SIGNOFF PASS          SIGNOFF PASS
================================ ===================== =====================

Power is an estimate, since the SRAMs have typical-only views.

Not run: the top on this partition, flat timing, scan shift, the final
checks and the hand-off views. The next ``make signoff`` at main's head
runs them.
