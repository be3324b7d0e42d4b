====================================================
 Run r16: top clock trees balanced by subtree
====================================================

Five development runs of the top, r16a to r16e, took the clock tree of r12
apart and rebuilt it, first on r12's placement and then on the ten-stage
CORDIC netlist. They ran stage by stage with the flow's stage scripts, at
four threads, in a checkout of their own; the flow they ran is the one
committed as 6a2aa84, reached in the steps below. Their databases were not
made by ``make`` and are not the repository's result. Every figure is the
stage report's at SS with 5% derates.

========= ==================================== ============================= ================================
Run       Netlist and placement                Partition views               Flow change under test
========= ==================================== ============================= ================================
r16a      r10 netlist, r12's placement          r09, zero-slew arcs           branch balance only, leaf
                                                                              clusters 12 in 20 um, no hold
                                                                              repair at the clock tree stage
r16b      r16a's clock tree                     r09, zero-slew arcs           subtree and branch balance at
                                                                              global route, hold repaired there
r16c      r10 netlist, new floorplan            r09, zero-slew arcs           MAC pins by the spine, chains in
                                                                              bands, subtree balance at both
                                                                              stages
r16d      ten-stage CORDIC netlist (e05b23a)    r11's layout, slewed arcs     stage margins 85 / 60 / 55 ps,
                                                                              four register branches
r16e      r16d's placement                      r11's layout, slewed arcs     fifth register branch at the
                                                                              root, subtree delays rounded
                                                                              down, clones balanced
========= ==================================== ============================= ================================

Clock tree
==========

r12's register branches came out of the builder up to 106 ps wide at the
clock tree stage, and 115 to 134 ps once routed. The leaf clusters were
compact (4 um median radius), but their buffers had been pushed up to 42 um
away by the legalizer in the full spine::

   LEAVES 398 buffer-to-centroid median 3.563 p90 27.865 max 42.204
   LEAVES sink-to-centroid radius median 4.277 p90 12.2 max 39.025

so one subtree could arrive 152 ps after its sibling (``u_cordic_d`` stage
3 to stage 4 below ``clkbuf_reg_2``, r16a). Smaller clusters did not help
(sinks over 30 um from their driver: 450 in r12, 404 in r16a). The fix
delays every load of a tree net to its latest sibling from the branch
buffer down (``flow/uora_top/balance.tcl``). On r16a's tree, with estimated
wires, it gave the following spreads of the four register branches.

======================= ======= ======= ======= =======
Delay cell              reg_0   reg_1   reg_2   reg_3
======================= ======= ======= ======= =======
none (r16a)             61.2    71.1    105.8   52.9
BUFx4, about 34 ps      25.5    47.7    45.8    27.5
BUFx12f, 17 to 25 ps    17.4    23.7    28.4    22.8
======================= ======= ======= ======= =======

Balanced at the clock tree stage only, the branches drift once routed: in
r12 branch 1 came out 64 ps later than its estimate. The balance therefore
runs again at global route. In r16b it took the four branches from 60 / 77
/ 122 / 61 ps to 18 / 28 / 39 / 33 ps on routed estimates and every branch
to 673 ps.

r16b also showed what hold repair at global route costs. Setup repair had
reached -23.4 ps; the 80 hold buffers, once legalized and rerouted, moved
cells up to 46 um and took the stage to -190.4 ps, with two HB4 cells on
``u_cordic_s`` stage 6 to ``magnitude_s[18]``. Setup is now repaired once
more after the hold repair. The branches were also still balanced at SS
only, and at FF ``reg_1`` (mostly trunk wire) and ``reg_2`` (mostly delay
cells) drifted 28 ps apart, which put 651 hold violations on paths between
the loop's centre units, split between the two. A fifth register branch at
the root now holds every unit whose registers lie between columns 1 and 2::

   trunk: unit u_seq to column 4, nearest columns 0 0 120 0
   trunk: unit u_combine to column 4, nearest columns 11 147 80 74
   trunk: unit u_class to column 4, nearest columns 0 273 69 0
   trunk: unit u_angle to column 4, nearest columns 0 553 658 0
   trunk: centre branch at x 265.1 um, 2417 top sinks

Stages
======

The following table gives each run's stage figures. r16c and r16d were
stopped once a later run had taken their place.

============== ============== ============== ============== ============== ==============
Stage          r12            r16c           r16d           r16e           r16e, other
                                                                           ends
============== ============== ============== ============== ============== ==============
placement      -6.7 / -6.7    +0.3 / 0       -44.8 / -201.5 r16d's         +65.9
clock tree     -165.0 /       -81.2 /        -267.9 /       -151.2 /       +45.2
               -7,115.8       -3,822.1       -31,370.6      -3,522.4
global route   -87.7 / -672.8 -152.2 /       stopped        -137.2 /       +40.4
                              -2,967.7                      -1,836.2
============== ============== ============== ============== ============== ==============

Figures are WNS / TNS in ps. The last column leaves out the scan inputs
and ``trig_valid``, whose causes are fixed since (below). r16c kept r10's two-iteration CORDIC stages,
whose worst path carries 1,248 ps of logic (stage 0 to stage 1, -152.2 ps).
In r16d the four column branches put 421 ``u_report`` ends under the
margin at the clock tree stage; r16e's centre branch, on the same
placement, left only the scan ports and the descriptor port under it.

In r16e every end that misses at global route is either a scan input into a
partition (its setup check in the functional mode, since cut, r14) or
``trig_valid`` into ``u_desc.intake`` (13 ends, -14.9 ps worst), whose
buffer tree the sequencer's combinational ``take`` pulled into the spine
centre (since fixed in RTL, f0e1a38). Hold at global route ended at +1.3 ps; the repair reported
RSZ-0064 against its 55 ps setup margin and placed 2 buffers. Latency rose
with the balance: the branches of r16e sit at 651 to 661 ps at SS at global
route, against 525 ps in r12.

Not checked
===========

None of these runs has been signed off, and the partition views of r16d
and r16e came from r11's layout, not from the partition that the flow now
builds. The fast-corner drift between branches is reduced by the centre
branch but the balance still targets SS only. The banded chain walk
ignores clock branches, and chain 52 ends in the north-east strip rather
than at the south side of the spine.
