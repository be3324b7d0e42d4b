========================================================================
 Run r43: both levels rebuilt on the top's two functional mends
========================================================================

The top's RTL changed in two places (commit be0ef02). The core takes no
configuration while ``ring_rst_n`` reads low, and the timeout count
restarts only on captured tones and on samples before the first tone. The
partition's RTL did not change, and its synthesized netlist is byte for
byte the one of fcdcf06. r43 rebuilt both levels in one clean clone, first
at fcdcf06 and, from the partition's clock tree on, at fe181d4, whose
partition inputs have the same content. It is not one ``make signoff``.
The steps ran by their own make targets, as follows:

.. code-block:: text

   20:58  make signoff-ant THREADS=8        clean clone at fcdcf06, then at fe181d4
   21:42  make synth-top THREADS=4          beside it, at fe181d4
   23:15  make gds-top THREADS=8            once the partition's views were built
   23:39  SIGNOFF PASS uora_ant             end of make signoff-ant, 9,723 s

The partition's own checks ran at fe181d4 in a second clone on a copy of
the partition's build, beside the top's layout:

.. code-block:: text

   PASS check-final-ant, 13 s
   PASS turnaround, 31 s
   PASS turnaround-bad, 31 s
   PASS scan-sim-ant, 38 s
   PASS scan-sim-bad, 1 s
   PASS scan-port-proof-ant, 212 s
   PASS scan-port-proof-bad, 7 s
   PASS correlate-bad, 196 s
   PASS correlate-ant, 134 s

Partition
=========

The partition rebuilt r42's layout stage by stage, from placement (+70.3
ps, 61,911 cells) through the clock tree (64,085 cells) to the final
database (64,205 cells, +24.8 ps). Its sign-off gave r42's figures:

.. code-block:: text

   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   slack   setup +24.8 ps (SS), hold +9.8 ps (FF)
   PASS margins uora_ant
   3_place       70.0      64.9      23.4      1036         0        0
   4_cts         50.0      45.4       7.9      1029         0        0
   5_1_grt       20.0      12.4     -13.1      1026         0        0

Requirement 8 is met at the partition on this run (layer R and C and the
stage margins), as it was on r42.

Top
===

.. code-block:: text

   2_floorplan: WNS 108.6 ps, 38,516 cells
   3_place:     WNS  87.3 ps, TNS 0, utilization 68.21%, 42,411 cells
   4_cts:       WNS  25.1 ps, TNS 0, 43,073 cells
   5_1_grt:     WNS  25.3 ps, TNS 0, 43,516 cells
   5_2_route:   WNS -29.1 ps, TNS -35.8 ps, 43,516 cells
   ECO: worst hold -19.5 ps before, 10.0 ps after

Only two ends are below +39 ps after detailed routing, the report FIFO's
room flags:

.. code-block:: text

   -29.1  report_room_one$_SDFF_PN1_/D   a_count[2]$_DFFE_PP_/QN
    -6.7  report_room_two$_SDFF_PN1_/D   a_count[2]$_DFFE_PP_/QN
    39.1  u_seq.tone[1]$_DFFE_PP_/D      b_ru[4]$_DFFE_PP_/QN

This is the loop from the sequencer's unit count through the pair
reservation to the room flags that the README lists as open. In r39 the
same flags met setup. Here the placement could not repair them above
+87.3 ps against its 115 ps margin, and the path after detailed routing
runs 1,088 ps of data, every cell of it SLVT, with three repeater chains
of 3 to 6 buffers on long wires (about 350 ps). The trim swaps threshold
voltage and cannot mend it. The mends added a few cells to ``u_seq`` and
the feeds and 19 flops to the top's ``clk`` chains (940 each in chains 48
to 52), and the top's placement differs from r39's. Which difference
moved the room flags' logic was not traced.

Not run or not finished
=======================

The top's ECO was still routing when this record was written, 50
minutes after detailed routing ended, so its trim, final database,
sign-off and own checks (flat timing, correlation, final layout, scan
shift, scan-port proof, hand-off views) have no result on r43. With the
room flags at -29.1 ps, the top's sign-off would fail its slack check.
Requirement 8 at the top was not measured on r43.

Figures
=======

The figures against r39 (15f86f5, the RTL before the mends) are given in
the following table.

=================================== ===================== =====================
Figure                              r39                   r43
=================================== ===================== =====================
partition setup (SS), hold (FF)     +24.4, +6.6 ps        +24.8, +9.8 ps
partition cells, power at TT        63,147, 35.56 mW      64,205, 35.58 mW
partition ends over the margins     26 / 22 / 12          0 / 0 / 0
top cells, synthesized              39,303 (sign-off)     38,516 (synthesis
                                                          report)
top setup after placement           +116.9 ps             +87.3 ps
top setup after the clock tree      +68.6 ps              +25.1 ps
top setup after global route        +65.7 ps              +25.3 ps
top setup after detailed route      +28.9 ps              -29.1 ps
top sign-off                        SIGNOFF PASS          not run
=================================== ===================== =====================

Power is an estimate, since the SRAMs have typical-only views. The
synthesized cell counts come from two reports that count differently, so
they are not compared.
