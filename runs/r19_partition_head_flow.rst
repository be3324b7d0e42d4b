================================================
 Run r19: the partition at the head of the flow
================================================

``make signoff-ant THREADS=5`` ran on a clean clone at 6a2aa84, the first
commit with every partition change of this round: the stage margins of 60
/ 45 / 15 ps with hold repaired to the ECO's 10 ps margin (r13), the fitted
layer table, the 10% slew margin of global route's repair that r15's one
net called for, and the views' slews. It took 2 h 19 min beside three
development runs. The scan-port cut of r14 came after this commit, so the
partition still timed its scan ports for setup in the functional mode.

Stages
======

The stage figures at SS are given in the following table beside r15's,
which ran the same netlist without margins.

============== ============== ==============
Stage          r15 WNS (ps)   r19 WNS (ps)
============== ============== ==============
placement      +1.8           +59.5
clock tree     +0.7           +45.0
global route   -0.1           +15.0
detailed route +0.2           +23.0
final (ECO)    +0.3           +23.1
============== ============== ==============

The ECO buffered 4 clock pins over 66 ps and repaired hold to its margin
with 69 new cells. Cell area is 7,673.0 um2 (53.03%) and SLVT 12.3%.

Sign-off
========

::

   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Setup +23.1 ps at SS, hold +9.3 ps at FF, the worst data pin's slew 306.4
ps at SS (limit 320; r15 had 6 pins at 337 ps), clock-pin slew 51.6 ps at
TT, static IR drop 0.30% on VDD and 0.29% on VSS (estimate, SRAMs from
their typical views), power 35.57 mW. The lock check reads N/A, since the
clone has no shared lock beside it.

Own checks
==========

``make check-final-ant`` and ``make scan-sim-ant`` passed on the same
build. ``make correlate-ant`` gave::

   PASS rc uora_ant
   FAIL margins uora_ant: 3_place: 25 endpoints lose more than the 60.0 ps margin, worst 249.7 ps
   FAIL margins uora_ant: 4_cts: 3 endpoints lose more than the 45.0 ps margin, worst 119.7 ps
   FAIL margins uora_ant: 5_1_grt: 9 endpoints lose more than the 15.0 ps margin, worst 53.2 ps

The layer table holds on this independent layout: the median errors on
routed nets longer than 20 um are within 1.2% on M2 to M5 (M6 carries two
nets and is not judged). The following table gives them.

====== ============ ============
Layer  R median (%) C median (%)
====== ============ ============
M2     +0.01        -0.86
M3     +0.03        +0.19
M4     +0.08        -0.98
M5     +0.00        +1.18
====== ============ ============

Of the ends over a margin, the largest losses are the first SI pins of
chains fed from ``scan_in`` (192.8 and 186.5 ps from placement, 119.7 ps
from the clock tree), which the cut of r14 takes out of setup, the
``scan_out`` ports (cut likewise), ``tone_value`` inputs that got hold
buffers after global route (16 to 53 ps), and about 20 of ``u_pass``'s
slot registers that lose 63 to 77 ps from placement, where the clocks are
ideal. The last two classes are the open part of requirement 8 in the
partition.

``make handoff-uora_ant`` then wrote the partition's hand-off views from
this build into ``build/handoff/uora_ant``: GDS, LEF, three Liberty views,
the netlist, the SPEF under three corner names, both modes' resolved SDC
and the MANIFEST, 11 files.

Not run
=======

``make scan-port-proof-ant`` (not in this commit), flat timing, and
anything of the top.
