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
   10:10  make signoff-top THREADS=8        SIGNOFF FAIL uora_top (records), 8,200 s
   15:57  signoff run --record -j 8         same build, SIGNOFF PASS uora_top, 8,116 s
   18:18  signoff run -j 8                  same build at f490501, SIGNOFF PASS uora_top, 8,610 s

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
   5_3_eco:     worst hold -17.2 ps before, 10.0 ps after on the old parasitics,
                410 hold buffers and 106 slew buffers (516 new cells), 1,014 nets routed
                again, DRC 0
   5_4_trim:    0 hold and 12 setup swaps, setup -46.3 -> 3.8 ps, hold 5.4 ps
   6_final:     WNS 3.8 ps, TNS 0, 44,155 cells, 6,261.6 um2, utilization 68.32%,
                SLVT 6.7% (SLVT 2,949, LVT 17,026, RVT 24,180)

Through detailed routing these equal r44's (``runs/r44_top_room_flags.rst``).
The ECO's detailed route took about 66 minutes with eight threads, and
``make gds-top`` ended at 10:10 after 16,059 s. The ECO's buffers leave
setup at -46.3 ps on its own extraction, on
``u_class.single_limit[42]`` and the CORDIC's stage 3, and the trim swaps
12 cells to a faster threshold voltage of the same footprint.

Top sign-off
============

The first sign-off of the top (10:10 to 12:26, 8,200 s with eight
threads) ended SIGNOFF FAIL uora_top, 27 passed, with two failures, both
in the project's records and not in the layout:

.. code-block:: text

   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row uora_top:slack: remove the row
   FAIL  record       14 of 16 items passed
         fail excepted_endpoints: 568, recorded as 560 (within 0.02)
         fail synth_cells: 38516, recorded as 39303 (within 786)

The recorded figures were r39's, of the RTL before the functional mends,
which changed the top's netlist. The pending row was removed and the
sign-off run again on the same build with ``--record``
(15:57 to 18:12, 8,116 s with eight threads):

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uora_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed as in the first run, with the same figures but the bench's simulation time. The figures went into
``runs/signoff.csv`` (f490501). A third run on the same build at f490501
(18:18 to 20:41, 8,610 s with eight threads) compared them:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS uora_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures of the three runs:

=========================== =========================================================
Figure                      r45
=========================== =========================================================
Setup, func, SS / TT / FF   +3.8 / +202.8 / +253.4 ps
Hold, func, SS / TT / FF    +9.9 / +11.3 / +5.4 ps
Setup, shift, SS            +388.2 ps
Worst setup path            ``u_angle.u_cordic_d.g_stage[2].u_stage.y_out[3]`` to
                            ``g_stage[3].u_stage.x_out[21]``
Worst hold path (FF)        ``col_lanes[442]`` to ``u_combine.pair_lanes[175]``
Clock-pin slew at TT        48.1 ps (at most 60)
Port skew at SS             25.8 ps (at most 58.8)
Slew and capacitance        0 pins over; worst slew 291.2 ps at SS
Static IR drop              1.33% VDD, 1.35% VSS (estimate)
Power at TT                 297.15 mW with the partitions (estimate)
DRC                         0 on the deck's windows; 302,019 markers in the 18 rules
                            that stock blocks break too, not judged
Cells                       38,516 synthesized, 44,155 placed
=========================== =========================================================

Top's own checks
================

The top's own checks ran in the second clone on a copy of the top's
build. Flat timing, its bad input and the top's correlation need the
sign-off's netlist and SPEF; in the first pass (10:11 to 10:17) they ran
before the sign-off had written them and failed on the missing files, so
they ran again at 16:00 on the first sign-off's output. The ``--record``
run wrote the same netlist and the same SPEF of each corner, but for the
SPEF's date line.

.. code-block:: text

   PASS check-final-top, 202 s
   PASS check-final-bad, 279 s
   PASS scan-port-proof-top, 231 s
   PASS scan-sim-top, 520 s          54 chains with the partitions
   PASS views, 759 s                 hand-off views of both levels
   PASS flat-timing, 1565 s
   PASS flat-timing-bad, 167 s
   FAIL correlate-top, 140 s

Flat timing, both netlists with each copy's SPEF:

.. code-block:: text

   flat func   SS  setup  slack       3.8 ps    hold  9.9 ps
   flat shift  SS  setup  slack     388.2 ps    hold  9.9 ps
   flat func   FF  setup  slack     270.4 ps    hold  5.4 ps
   flat shift  FF  setup  slack     786.9 ps    hold  5.4 ps

The top's correlation (requirement 8) fails on M7 C and on the stage
margins:

.. code-block:: text

   M7     C        0.176     0.1922      -8.43    23.39     26     0.44      -19.7..-3.8
   FAIL rc uora_top: M7 C: median error -8.43%, limit 5%
   stage    margin_ps  worst_ps median_ps endpoints      over  unknown
   3_place      115.0     155.0      37.2      1128        31        0
   4_cts         95.0     118.9      -7.3      1135        35        0
   5_1_grt       65.0     102.7      -7.7      1078        22        0

The other layers lie within 1.86% (M5 C). The worst placement losses are
``u_seq.next_unit[4]`` (155.0 ps), ``feed_smp_data[123]`` (151.5 ps), the
difference CORDIC's stage 3 outputs (up to 149.8 ps) and
``u_class.single_limit`` (up to 142.0 ps); at global route the CORDIC's
stage 3 outputs lose up to 102.7 ps. The endpoint
``g_stage[3].u_stage.x_out[21]``, sign-off's worst, reads 115.1 ps at
placement and 3.8 ps after extraction.

The slew that the top's tree delivers to the partitions' clock pins at SS
was read once in OpenSTA, outside the project's checks, on the sign-off
netlist and SS SPEF with the partition's slow view and the top's
functional constraints: 68.1 to 79.6 ps, over the 76 ps at which the
partition views are built at ``u_ant1`` (79.6 ps).
