==============================================
 Run r11: make signoff from a clean checkout
==============================================

This run is one ``make signoff THREADS=8`` in a fresh clone of the
repository at commit 3c02114, with an empty build folder, started at
03:08. It rebuilt the technology set-up, both netlists, the partition to
GDS and views, then the top to GDS, and ran ``signoff`` on the partition,
then the top, and the project's own checks. The changes of r12 were
committed while it ran and are not in it.

Partition
=========

Every stage of the partition repeated r09, to the figure:

============== ============ ======== ======= ======= ======
Stage          WNS (ps)     TNS (ps) Util.   Cells   SLVT
============== ============ ======== ======= ======= ======
floorplan      -1.0         -2.1     51.52%  61,092  0.0%
placement      +1.8         0        52.16%  61,776  8.1%
clock tree     +1.2         0        52.77%  62,701  8.0%
global route   +0.1         0        52.85%  62,813  8.5%
detailed route +7.6         0        52.85%  62,813  8.5%
final (ECO)    +7.5         0        52.96%  63,028  8.4%
============== ============ ======== ======= ======= ======

The ECO buffered 3 clock pins and took hold from -8.3 ps to +10.0 ps on the
routed parasitics. ``signoff`` then ended::

   SIGNOFF PASS uora_ant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with setup +7.5 ps at SS, hold +4.1 ps at FF, clock-pin slew 54.1 ps at
TT, port registers within 38.6 ps of the mean, IR drop 0.30% (estimate)
and 35.45 mW at TT. The step took 93 minutes from the empty folder.

Top
===

The top's stages ran after the partition's sign-off. This record is
completed when the run ends.
