============================================
Run r10: top to GDS, first full pass
============================================

The top went from synthesis to GDS by the committed flow, ``make gds-top``
with eight threads, with the partition of r09 as its eight hard blocks.
The flow files were those of commit 707642f up to detailed routing,
f0f9c44 for the ECO and final stages and e02a921 for the stream; how each
stage was started is said below, since three ran under ``make -o``.

- Synthesis and floorplan re-ran, and the placement stamp did not change,
  so the placement of that morning's run stood: it was timed by the r08
  partition's views, before the partition's ECO. The stamps of the later
  stages did not name the partition's views either; they now do (commit
  after this run), so the next ``make`` places the top again.
- The clock tree, global and detailed routing ran under ``make``. The ECO
  stage's first attempt routed clean but stopped at its last line, because
  its script was edited while it ran; it ran again under
  ``make -o`` on the routed databases of both levels, which kept the
  partition from being routed again for a change in the routing stage's
  report only, as did the final stage and the stream.
- The first stream placed the four flipped partitions one height low (the
  partition's LEF was missed, see commit "Make the stream's LEF paths
  absolute"), which signoff's LVS found; the GDS was streamed again.

Stages
======

The stage figures come from the flow's own reports (``reports/*.rpt``).

============== ============ ============ ============ ============== ======= ======
Stage          WNS (ps)     TNS (ps)     Overflow     Router DRC     Util.   SLVT
============== ============ ============ ============ ============== ======= ======
placement      -15.7        -43.5        579 (est.)   n/a            68.18%  1.7%
clock tree     -129.7       -4,539.6     n/a          n/a            68.23%  3.2%
global route   -247.1       -18,031.6    0            n/a            68.25%  4.8%
detailed route see text                  n/a          0              68.25%  4.8%
final          -288.5       -21,841.8    n/a          0 (after ECO)  68.26%  4.8%
============== ============ ============ ============ ============== ======= ======

The detailed-route figure of +54.3 ps was timed without wire parasitics
(the session's extraction does not annotate the timer's corners, found in
this run and fixed), so it is no figure of the layout. The final figure is
read from the final SPEF at both corners. Utilization counts the
partitions with the top's own cells. The top has 43,753 cells placed.

Clock tree
==========

``flow/uora_top/clock.tcl`` built the plan's trunk: entry buffer at the
``clk`` pin, a repeater in the channel, a root at the spine centre, one
buffer for each pair of columns and two branches a column. The builder
grew the four register branches' trees and the ``ring_clk`` tree, and the
script then balanced every branch to one target::

   trunk: column 0 registers 572.7 ps, partitions 565.7 ps, target 566.3 ps, with 9 and 2 delay buffers (from 422.4 and 541.1)
   trunk: column 1 registers 565.7 ps, partitions 564.7 ps, target 566.3 ps, with 9 and 2 delay buffers (from 418.1 and 535.4)
   trunk: column 2 registers 558.0 ps, partitions 566.4 ps, target 566.3 ps, with 7 and 0 delay buffers (from 441.4 and 566.3)
   trunk: column 3 registers 560.8 ps, partitions 560.8 ps, target 566.3 ps, with 8 and 2 delay buffers (from 430.7 and 536.5)

The branch means thus agree within 9 ps at SS. The latency is high, about
566 ps at SS: the trunk alone takes about 350 ps to the partitions' clock
pins (long M5 runs of 120 to 135 um between buffers) and the partitions
add 217 ps, so a top register branch needs 7 to 9 delay buffers. With 5%
derates on both sides of a path between two branches, which share only the
trunk above the root, a path between columns loses about 50 ps to the
derates, and leaf spread within a branch adds up to 40 ps. Setup repair
after the tree reached -77.1 ps; hold repair (217 ends, 236 buffers) then
ended at -129.7 ps.

A variant that gave the centre region's 1,806 registers a branch of their
own (dev run on the same placement, not committed) reached -61.7 ps after
setup repair but left 690 hold ends, down to -265.8 ps on scan shift paths
between the centre and the columns, of which hold repair could fix 31, so
it was not kept.

Routing and ECO
===============

Global route ended with no overflow; its repair could not move the worst
end, a top scan input into ``u_ant6/scan_in[4]`` (-194.8 ps, an unbuffered
wire of 194 ps and 586 ps of slew from the south-edge pin to the north row),
and ended at -247.1 ps. Detailed route took 36 minutes and ended with 0
violations and no antenna violation. The ECO read its own extraction::

   ECO: 71 clock pins over 66.0 ps at SS
   ECO: worst hold -37.1 ps before, 4.0 ps after
   5_3_eco: 71 clock pins buffered, 169 new cells, 264 nets routed again, worst hold -37.1 ps before, 4.0 ps on the old parasitics after

and its router took 30 minutes to 0 violations.

Misses
======

Of the 1,000 worst ends at the final stage, 352 miss setup. The worst:

- the symbol-lag CORDIC's step from stage 1 to stage 2 (``u_angle.u_cordic_s``,
  -288.5 ps), and stage 4 to stage 5 (-202.2 ps): about 970 ps of logic a
  cycle, -15.7 ps at placement with ideal clocks, then the clock tree's
  skew and derates and the routed wires;
- top scan inputs into the north partitions' ``scan_in`` (-219.9 ps at
  ``u_ant4/scan_in[0]``), long unbuffered wires from the south edge;
- ``fin_dy`` from the pair combines (-163.3 ps) and the descriptor intake
  from ``trig_valid`` (about -130 ps at global route).

Own checks on the final databases
=================================

``make check-final-top`` passed its six checks (SLVT 4.8%, keep-out clear,
widest channel 10.15 um, 758 pins on their edges, 8 partitions facing as
planned, signals up to M7), and ``make scan-sim-top`` shifted 54 of 54
chains through the top's final netlist with the partition's final netlist
(compile 46 s, simulation 301 s).

Sign-off
========

``signoff run signoff/uora_top.toml --record`` on the restreamed GDS took
75 minutes with 14 cores and ended::

   SIGNOFF FAIL uora_top (not signed off): 24 passed; failed: crossings, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

It passed LVS (the GDS traced to the cells' and partitions' pins), DRC,
routing, grid, IR (1.23%, with the partitions' power from their Liberty
only, an estimate), power (10.29 mW), equivalence, gate simulation, bench,
coverage, mutants, sdc, constrained, exceptions and structure (with the
reserved bits listed). An earlier run, stopped at 12 minutes, had found the
flipped partitions misplaced in the first GDS and the reserved bits. The
misses:

- crossings: chain 50 ends on ``u_core_reset.stage2``, the middle stage of
  the reset synchronizer;
- slack: setup -288.5 ps at SS (337 of 10,446 ends), -79.0 ps at TT and
  -22.5 ps at FF (``scan_in[24]`` to ``u_ant4/scan_in[0]``); hold -8.9 ps
  at SS and -10.7 ps at FF on CORDIC scan inputs, in both modes;
- clocks: port registers up to 207.3 ps from the mean at SS (limit 58.8 ps),
  worst ``u_core_reset.stage2`` through chain 50, 24 of 1,057 over; clock
  pin slew 61.7 ps at TT on 17 of 4,642 pins (limit 60);
- electrical: slew over 0.32 ns on 119 pins at SS, worst 486.4 ps at
  ``wire3113/A``;
- levels: the partition's GDS had been streamed again after its own run
  (same content, a new file), so no partition run had judged it; the
  partition's run was repeated on it and ended
  ``SIGNOFF PASS uora_ant: 28 passed`` (a first repeat failed its routing check when a
  rule tile was killed (exit -9) beside the CI run, and is not counted).
  The top has not been run again since.

The first four are rows in ``signoff/pending``; levels is not, since the
repeated partition run answers it.

A clean clone at 096b78c ran ``.ci/run`` with an empty ``HOME`` and
``CI=true`` and ended ``14 passed, 0 failed``; its partition placement
restitched the chains with the new stitcher.

Flat timing
===========

``make flat-timing`` read both levels' final netlists and sign-off's SPEFs,
the partition's eight times, with each level's SDC:

=========== ============ ============ ============ ============
Mode        SS setup     SS hold      FF setup     FF hold
=========== ============ ============ ============ ============
func        -556.6 ps    -8.9 ps      -259.2 ps    -10.7 ps
shift       +373.6 ps    -8.9 ps      +778.7 ps    -10.7 ps
=========== ============ ============ ============ ============

Flat setup is worse than the top's own: the worst path runs from
``scan_in[24]`` over the unbuffered south-edge wire (586 ps of slew) into
``u_ant4``, where that slew drives the partition's first hold buffer on the
scan input, an HB4 cell, for 930 ps. The partition's views leave that out.
Every flat hold miss is a top CORDIC scan input; no partition end misses
hold flat, so the partition's 10 ps ECO margin held.

What next
=========

From these runs, for the next pass of the top: scan ports of the north
row's chains on the north edge, beside those partitions, or buffered in the
spine; the chains restitched (done in the flow); the ECO's clock-slew
threshold set for the top (about 60 ps at SS); a register tree that keeps
each unit's registers on one branch, or a flatter trunk, since the 566 ps
latency costs about 50 ps in derates between branches; a pre-route RC
table fitted to the top, which lost 114 ps from placement to the tree and
117 ps more to global route; and, with a reason from this record, the
symbol-lag CORDIC's three iterations a cycle.
