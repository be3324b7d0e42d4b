==========================================================================
 Run r41: the top at margins of 170 / 120 / 75 ps on r39's partition
==========================================================================

A development run of the top, with four threads, on branch ``t10`` at
6a46a87 with two changes: r37's stage margins of 170 / 120 / 75 ps, each
stage repairing to its margin (``flow/uora_top/setup.tcl``), and partition
views built at a clock slew of 90 ps instead of 76 ps
(``flow/stages/views.tcl``), since r35's top delivered 69.8 to 88.3 ps at
SS to the partitions' clock pins. It started from r39's routed partition
and synthesized top. The ECO was stopped by the machine's memory beside
r39's top sign-off and r42's routing, and the run was not taken up again
in the session. The branch is not merged.

Results
=======

The views at 90 ps move the partition's mean clock arrival at SS from
237.07 to 238.64 ps. The stages against r39's, which ran main's margins
of 115 / 95 / 65 ps on the same partition and netlist, are given in the
following table.

===================== =========================== ===========================
Stage                 r39 (115 / 95 / 65 ps)      r41 (170 / 120 / 75 ps)
===================== =========================== ===========================
placement             +116.9 ps, 43,220 cells     +115.7 ps, 43,291 cells
clock tree            +68.6 ps, 43,880 cells      +107.6 ps, 43,939 cells
global route          +65.7 ps, 44,273 cells      +77.7 ps, 44,342 cells
detailed route        +28.9 ps                    +71.4 ps
===================== =========================== ===========================

Placement repair ends near +116 ps whatever its target, as in r37. The
higher targets cost 59 to 71 more cells a stage and leave 42.5 ps more
setup slack after detailed routing. Whether the losses stay under
the higher margins is not known from this run.

Not run: the ECO onward, sign-off and correlation.
