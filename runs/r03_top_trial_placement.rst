===============================
Run r03: top trial placement
===============================

The top was floorplanned from the partition's placed outline (111.67 x
190.08 um) and placed on the partition's placed abstract, with the eight
partitions timed as black boxes because their Liberty view does not exist
yet. Paths into and out of the partitions are therefore not timed in this
run. The floorplan gives the following sizes.

=========================== ====================================
Figure                      Value
=========================== ====================================
die                         530.928 x 424.440 um (5:4)
partition pitch, channel    121.824 um, 10.152 um
spine height                32 um
keep-out                    45 um square at the south-west corner
=========================== ====================================

Per-column, pair, centre, ring and MAC registers are held in placement
regions found by instance name. The run ended as follows:

=========================== ============= ====================
Figure                      Target        Measured
=========================== ============= ====================
worst setup slack           -59 ps        -460.6 ps
total negative slack                      -169,924.5 ps
cells                       28,000 limit  42,887
utilization of free area                  78.9%
SLVT share of cells         32% at most   14.4%
=========================== ============= ====================

The endpoint report shows two causes. The worst ten endpoints start at
``trig_valid``: the port's 590 ps input delay ran through the sequencer's
next state into ``trig_ready`` and into the enables of the working set,
about 100 flops in the north-east strip. Behind them, the two-iteration
stages of the symbol-lag CORDIC miss by up to 316 ps, where synthesis had
given them +43 ps, because the spine's free area is 79% used and the stages
are spread along it.

The first cause is fixed in the RTL (commit b937e35): the descriptor lands in
a plain intake register, the fields and the working set load a cycle later,
and ``trig_ready`` no longer depends on the sequencer's next state. The top
then synthesizes at +159.9 ps. The second needs a taller spine, sized from
the top's placed cell area at about 55% rather than the plan's 32 um, and
the CORDIC stages kept together at the centre. Neither fix has been placed
yet, so the top's trial placement target is open.

Not run: the top's placement after the RTL fix, the clock tree, routing and
every sign-off check of the top.

The placed top is pictured in ``img/uora_top_place_trial.png``.

Two further faults were found in this run. Synthesis merged the four column
broadcast registers into one copy that drives all eight partitions, so the
per-column registers of the plan do not exist in the netlist and need a keep
attribute. The centre units' fan-in comes to about 25,000 cells
(3,369 um2), more than the spine between columns 1 and 2 holds, which makes
the spine's height a question for the plan rather than for the placer. A
second top run, whose regions also took their logic cones, reached -729 ps
and stopped at its time limit without a database.

A clock-tree trial on the r02 partition gave +2.2 ps setup slack, worst hold
+5.5 ps and 135 ps of insertion at the flops, but SRAM ``u_ltf2`` sees 378 to
395 ps because the nearest leaf of its clock is 93 um away. That SRAM needs a
balanced branch of its own before the tree stage is used.
