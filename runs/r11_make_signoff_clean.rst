==============================================
 Run r11: make signoff from a clean checkout
==============================================

This run is one ``make signoff THREADS=8`` in a fresh clone of the
repository at commit 3c02114, with an empty build folder, started at
03:08. It rebuilt the technology set-up, both netlists, the partition to
GDS and views, then the top to GDS, and ran ``signoff`` on the partition,
then the top, and the project's own checks. The changes of r12 were
committed while it ran and are not in it. It ended at 08:18.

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

The top's stages ran on that partition's views, with the scan chains
restitched by the flow of 3c02114 (no synchronizer stage that feeds
another at a chain end):

============== ============ ============ ======= ======= ======
Stage          WNS (ps)     TNS (ps)     Util.   Cells   SLVT
============== ============ ============ ======= ======= ======
placement      -15.7        -43.5        68.18%  42,606  1.7%
clock tree     -115.4       -4,224.3     68.23%  43,254  3.5%
global route   -183.1       -10,417.2    68.25%  43,549  4.8%
detailed route -169.5       -9,383.6     68.25%  43,549  4.8%
final (ECO)    -185.7       -10,693.5    68.26%  43,617  4.8%
============== ============ ============ ======= ======= ======

The placement equals r10's. The ECO buffered 26 clock pins and took hold
from -26.2 ps to +4.0 ps on the routed parasitics. ``signoff`` ended::

   SIGNOFF FAIL uora_top (not signed off): 24 passed; failed: crossings, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

================ ==================================================================
Check            Result
================ ==================================================================
levels           pass, on the partition's own sign-off of this run
crossings        fail only because its pending row names nothing that fails now;
                 the chain no longer ends on the reset synchronizer, and the row
                 is removed
clocks           port registers within 37.7 ps of the mean in functional mode
                 (limit 58.8); in shift mode ``u_core_reset.stage1``, clocked
                 187.1 ps early, is within that mode's 500 ps (r12 found the
                 cause, a clone of a branch buffer, on its own layout; this one
                 was not traced); clock-pin slew 61.6 ps at TT on 12 of 4,642
                 pins (limit 60)
slack            setup -185.7 ps at SS (304 of 10,446 ends, symbol-lag CORDIC
                 stage 1 to 2), -47.2 ps at TT (4 ends, ``scan_in[41]`` to
                 ``u_ant6``), +20.4 ps at FF; hold +2.6 ps at FF in functional
                 mode, -7.0 ps at FF in shift mode (``ring_rst_n`` to
                 ``u_ring_reset.stage1``)
electrical       110 pins over 0.32 ns at SS, worst 447.4 ps at ``col_lanes[296]`` SI
record           power 293.4 mW against 10.29 mW recorded, since each partition now
                 counts with its own run's 35.45 mW; setup -185.7 ps against
                 -288.5 ps recorded
ir               1.35% (limit 2%, estimate)
================ ==================================================================

The step took 190 minutes.

Own checks
==========

``make signoff`` ended ``make signoff: 11 passed, 4 failed`` after 5 hours
10 minutes:

=================== ======= =====================================================
Step                Result  Figure
=================== ======= =====================================================
signoff-ant         PASS    SIGNOFF PASS, 27 checks
signoff-top         FAIL    SIGNOFF FAIL, 24 checks passed
flat-timing         FAIL    func setup -552.5 ps SS, -234.4 ps FF; func hold +10.6
                            ps SS, +3.8 ps FF; shift setup met, shift hold -7.0 ps
                            FF (``ring_rst_n``)
flat-timing-bad     PASS    a partition SPEF with one net refused
correlate-ant       FAIL    kit layer values: M3 C -8.2%, M4 C +24.2%, M5 C +27.5%;
                            ends lose up to 207.2, 119.6 and 9.5 ps from placement,
                            tree and global route at 0 ps margins
correlate-top       FAIL    kit layer values: M2 R +56.2% to M7 C -29.5%; ends lose
                            up to 192.8, 140.4 and 52.6 ps; 808 drivers without
                            parasitics and about 90 ends unconstrained after
                            extraction, not traced
correlate-bad       PASS    doubled layer values and optimistic ends refused
check-final-ant     PASS
check-final-top     PASS    758 pins on their edges, 8 macros as planned
check-final-bad     PASS
turnaround          PASS    16 cycles
turnaround-bad      PASS
scan-sim-ant        PASS    6 of 6 chains
scan-sim-top        PASS    54 of 54 chains with the partitions
scan-sim-bad        PASS
=================== ======= =====================================================

The correlation ran with the kit's layer values, since the fitted tables
came after 3c02114.

After the run
=============

The crossings row was removed from ``signoff/pending``, and the slack,
clocks and electrical rows carry this run's figures. ``signoff run
--only slack,power --record`` on this run's data renewed four recorded
figures in ``runs/signoff.csv`` (power 293.44 mW, setup -185.7 ps, hold
-7.0 ps, period), so the record check compares against r11 from now on.

Correlation traced
==================

The 808 drivers without parasitics and the unconstrained ends of the top's
margin check were both a fault of ``scripts/correlate_margins.tcl``. It
linked the top's netlist with the partitions as black boxes, and OpenSTA
gives a black box's bus port the range ``[0:N-1]``, so the first bit of a
concatenation, the MSB, landed on pin ``[0]``. Every bit of every bus pin
of ``u_ant0`` to ``u_ant7`` was then joined to the wrong net, and the SPEF
reader reported each such load::

   Warning 1651: .../SS.spef line 4283126, u_ant1 not connected to net ant_cfg_stf_pmin[0].

The 808 partially annotated drivers were the top drivers of the
partitions' input buses (1,088 missing loads on ``tone_data``,
``smp_data``, ``cor_*``, ``cfg_*``, ``cmd_*`` and ``scan_in``). A black box
also has no timing arcs, so the ends behind a partition went unconstrained,
although the top's stages had timed them through the partition's Liberty
view. They are the following.

============================== ======= ====== =====================================
End                            3_place 4_cts  Path
============================== ======= ====== =====================================
``col_lanes[*]$_DFF_P_/D``     68      61     partition ``sum_data`` through the
                                              column combine adder
``u_antN/scan_in[*]``          14      41     top scan feed into a partition
``scan_out[*]``                1       4      partition ``scan_out`` to the port
============================== ======= ====== =====================================

The check now reads the partitions' slow Liberty view (the one the stages
read) and links with ``-no_black_boxes`` (commit b731660). Run again on this
run's data, it found every driver annotated (52 drivers without loads, such
as the unused ``sum_valid`` of ``u_ant1``, are listed as dangling) and no
unconstrained end. The losses grew, because the partitions' ports now count:

======== ================== ==================
Stage    Worst loss before  Worst loss after
======== ================== ==================
3_place  192.8 ps           216.2 ps
4_cts    140.4 ps           156.7 ps
5_1_grt  52.6 ps            89.5 ps
======== ================== ==================
