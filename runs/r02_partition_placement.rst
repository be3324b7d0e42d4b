====================================
Run r02: partition trial placement
====================================

The partition was floorplanned and placed with ``make place-ant THREADS=4``
from the retimed netlist of run r01 (61,092 cells). The outline holds the
four 256x64 SRAMs in two columns along the side edges with their pins facing
the logic, and the 128x64 near the pin edge beside the STF logic. Every flop
is a scan flop (SDFHx1) and the six chains are stitched by location after
global placement. Placement is timing-driven at the SS corner with the
functional constraints, including the 5% derates, 10% on the SRAMs and
35 ps of setup uncertainty. Clocks are ideal.

The placer's own buffering was turned off, because on an earlier run it
added about 15,000 buffers and 9% of area that timing did not need. Timing
repair runs in passes while the worst slack improves. The log gives:

::

    3_place: repair pass 1, worst slack -0.7205347458608413 ps
    3_place: repair pass 2, worst slack 0.09581224740799786 ps
    3_place: WNS 1.654787424816 ps, TNS 0.0 ps, utilization 51.94%, 61642 cells, SLVT 7.8%

The results are given in the following table against the trial-placement
targets.

=========================== ============= ====================
Figure                      Target        Measured
=========================== ============= ====================
worst setup slack           -59 ps        +1.7 ps
total negative slack                      0
utilization                 52%           51.94%
SLVT share of cells         32% at most   7.8%
cells                       56,000 limit  61,642
global-route overflow       0             0 (M2 29%, M3 45%)
=========================== ============= ====================

The worst path runs from the previous-tone register through the C7 product
of the delay-lag sum, with four buffer stages for the register's fanout of 40
before the partial products. The placement meets the trial target, but it
leaves no margin for the clock tree and routing. The margins at the clock
tree and global route are not measured yet, so this placement is not known
to lead to a closed extracted timing.

The cell count of 61,642 is over the locked size of 56,000 cells. The
sign-off size check reads the synthesized netlist, which is within its bar
of 1.5 times the size. The first run of this stage was lost, because the
placement picture's off-screen GUI broke the end of the script and make
deleted the database. The picture is now taken in a session of its own.

Not run: clock tree, routing, hold at the fast corner, extraction and
every sign-off check after placement.
