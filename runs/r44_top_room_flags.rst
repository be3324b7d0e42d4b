========================================================================
 Run r44: the top with its room flags held in the north-east strip
========================================================================

Commit 4eda2ac adds the report FIFO's room flags, ``report_room_one`` and
``report_room_two``, to the top's ``mac`` region by name
(``flow/uora_top/floorplan.tcl``; ``doc/plan.rst``, Spine). In r43 no
region pattern matched them, since synthesis names them after the top-level
nets that they drive, and the placer put them in the centre beside the
sequencer. The path from the descriptor's unit count then ran from the
north-east strip to the sequencer, back to the reservation count in the
strip and out to the flags in the centre again: three trips, 1,088 ps of
data and -29.1 ps after detailed routing. Held in the strip, each path of
the loop makes two.

r44 built the top at 4eda2ac with four threads, from its floorplan on, in
a clone whose partition build and top netlist were copied from r43's
clean clone. Those inputs have the same content as at 4eda2ac: the top's
netlist is byte-identical to the one that run r45 synthesized in a clean
clone, and r45's partition views (slow and fast Liberty) are
byte-identical to r43's. r45 built the same top with eight threads: its
floorplan, placement and clock-tree databases are byte-identical to r44's,
and its global-route database differs in some bytes with the same
figures, as in earlier runs of the top.

.. code-block:: text

   03:17  make grt-top THREADS=4     floorplan to global route
   04:44  make gds-top THREADS=4     detailed route, ECO, trim, final, GDS

Stages
======

.. code-block:: text

   3_place:     WNS 89.2 ps, TNS 0, utilization 68.20%, 42,389 cells, SLVT 6.2%
   4_cts:       WNS 51.5 ps, TNS 0, 43,061 cells
   5_1_grt:     WNS 33.3 ps, TNS 0, 43,639 cells, overflow 0
   5_2_route:   WNS 36.5 ps, TNS 0, 43,639 cells, DRC 0
   ECO:         worst hold -17.2 ps before, 10.0 ps after, 410 hold buffers

The room flags against r43:

=========================== ============ ============ ============
Stage                       r43          r44          end
=========================== ============ ============ ============
placement                   +87.3 ps     +148.7 ps    ``report_room_one``
global route                +25.3 ps     +85.9 ps     ``report_room_one``
detailed route, extracted   -29.1 ps     +54.1 ps     ``report_room_one``
=========================== ============ ============ ============

The worst ends moved elsewhere. At placement, the clock tree and global
route the worst is the angle unit's difference CORDIC, stage 0, input
register ``x_in[19]`` from ``fin_dx[20]``: a local path of 26 cells, most
of them LVT and RVT, within 35 um of each other. Each stage's repair
reached its margin (115.0, 95.0 and 65.0 ps) and the legalization after it
moved cells by up to 26, 27 and 45 um and took that end back to 89.2, 51.5
and 33.3 ps. After detailed routing it reads +56.0 ps, and the worst end is
``u_correct.freq[18]`` from ``u_desc.b_count[1]`` at +36.5 ps.

Not run or not finished
=======================

r44's ECO added 516 cells (410 hold buffers and 106 slew buffers) and
routed 1,014 nets again. Its detailed route took 59 minutes for the first
pass over the die with four threads (7,159 violations left) and was
stopped by hand at 09:00 in the second, since r45 had reached the same
routed database with eight threads and had started its own ECO. r44 has
no trim, final database, GDS or sign-off.
