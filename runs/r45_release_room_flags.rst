========================================================================
 Run r45: both levels at 4eda2ac from a clean clone
========================================================================

r45 rebuilds both levels in one clean clone with an empty build folder,
started at d1ffa43 and taken to 4eda2ac at 04:48, during the partition's
layout and before the top's floorplan. The two
commits differ in the top's floorplan only (``runs/r44_top_room_flags.rst``),
so the partition's inputs have the same content at both. The steps ran by
their own make targets, not as one ``make signoff``:

.. code-block:: text

   03:13  make signoff-ant THREADS=8        clean clone at d1ffa43
   03:14  make synth-top THREADS=4          beside it, 172 s
   05:42  make gds-top THREADS=8            at 4eda2ac, once the partition's views were built
   06:06  SIGNOFF PASS uora_ant             end of make signoff-ant, 10,388 s

The partition's own checks ran in a second clone on a copy of the
partition's build, beside the top's layout:

.. code-block:: text

   PASS check-final-ant, 8 s
   PASS turnaround, 23 s
   PASS turnaround-bad, 21 s
   PASS scan-sim-ant, 23 s
   PASS scan-sim-bad, 1 s
   PASS scan-port-proof-ant, 164 s
   PASS scan-port-proof-bad, 4 s
   PASS correlate-bad, 155 s
   PASS correlate-ant, 133 s

Partition
=========

The partition rebuilt r43's layout: its slow and fast Liberty views are
byte for byte r43's, and its sign-off gave r43's figures.

.. code-block:: text

   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   setup +24.8 ps (SS), hold +9.8 ps (FF), 35.584 mW at TT (estimate), 3,077 detection cycles
   PASS rc uora_ant
   PASS margins uora_ant

Top
===

.. code-block:: text

   3_place:     WNS 89.2 ps, TNS 0, utilization 68.20%, 42,389 cells
   4_cts:       WNS 51.5 ps, TNS 0, 43,061 cells
   5_1_grt:     WNS 33.3 ps, TNS 0, 43,639 cells

   5_2_route:   WNS 36.5 ps, TNS 0, 43,639 cells, DRC 0

These equal r44's (``runs/r44_top_room_flags.rst``). Detailed routing
ended at 08:42, and the ECO started at 08:45.

Not run or not finished
=======================

The top's ECO, trim, final database and GDS, its sign-off
and its own checks (flat timing, correlation, final layout, scan shift,
scan-port proof) and the hand-off views had not finished when this record
was written.
