=====================================================
 Run r25: the top's M5 straps, margins and ECO route
=====================================================

A development run of the top from its floorplan to sign-off's slack,
clocks, electrical, IR and routing checks and ``make correlate-top``, on
r20's synthesized netlist and r20's partition views, with four threads,
beside the release run r24. It tries three changes, each from a trace of
r20's data given below.

Traces on r20
=============

IR drop
-------

Sign-off's VSS analysis of r20 (``ir/VSS.voltage.csv``) puts its worst
drop, 14.04 mV, on a cluster of clock leaf buffers of the centre register
branch (``clkbuf_leaf_59``, ``_52``, ``_47`` and ``_44`` of
``clknet_reg_4``) at (242.2, 261.4) um. A map of the worst drop in 20 um
bins reads at most 3 mV anywhere in the spine and 9 mV over the
partitions' pins, and 14 mV only in that bin. VDD's worst, 9.84 mV, lies
on another cluster of leaf buffers at (288.1, 195.8) um.

Both points lie at the edge of a channel between two partitions. The
channel between ``u_ant2`` (x up to 239.54 um) and ``u_ant4`` (from
249.70 um) has rows from 241.60 to 247.64 um, inside the partitions' 2 um
halos. With M5 strap pairs every 5.4 um, its straps lay at 241.32 (VSS),
241.51 (VDD), 246.72 (VSS) and 246.91 um (VDD). The first VSS strap falls
on the halo, outside the rows, so that no via stack joins it to the
channel's rails. The cells at the channel's west edge were fed on VSS from
the strap at 246.72 um, 5 um away, over M1 and M2 rails 18 nm wide, while
VDD had a strap above them. The south channel between ``u_ant3`` and
``u_ant5`` is the same with the nets exchanged. In the spine no cell is
more than 2.7 um from a strap of each net.

Straps of the two nets alternating every 2.7 um, at the same count, were
tried first on the floorplan alone: the channel then held one strap of
each net, VDD at 244.02 and VSS at 246.72 um, and the west edge stayed
5 um from VSS, so that trial was dropped. With strap pairs every 2.7 um,
the channel holds VSS at 242.67 and 245.37 um and VDD at 242.86 and
245.56 um, each with 26 via stacks on the channel's rails in the first
40 um. The floorplan then gives no PDN-0195 warning (r20's gave six,
at x 47.037 um).

``u_report`` ends
-----------------

Every end over the placement margin in r20 is one of ``u_report``'s entry
registers or ``rpt_data``. The worst, ``u_report.entry[65]``, reads
+155.6 ps at placement, +87.2 ps at global route (with another start
point) and +46.3 ps after extraction. Its path starts at
``u_report.committed[2]`` at about x = 530 um, runs west over two
BUFx6f repeaters (452.7 and 376.3 um) to an INVx2 and an OR4x1 at
x = 306 um, which compare that pointer with others, then back east over
three repeaters to an AND3x1 at 493.9 um, an INVx1 and an OAI22x1 that
each drive eight loads, and three gates to the flop. The data path reads
956.5 ps at placement and 1,050.4 ps extracted: each repeater hop is 3 to
10 ps slower and each weak gate with eight loads 9 to 17 ps slower.
The clock adds about 19 ps once the tree exists (capture 77 ps earlier
than launch on different leaf branches, less 57.9 ps of reconvergence
credit). The signal wire estimate at placement (0.0323 kOhm/um,
0.173 fF/um, the kit's) is above the r20 extraction's wire-weighted mean
(about 0.025 kOhm/um and 0.163 fF/um), so the loss is in routed length,
vias and pin loads, not in the per-um values. The OR4's place between its
inputs, which lie at both ends of the die, sets the path.

The path is one cycle of the report reservation loop in the RTL.
``u_report`` gives ``free = REPORT_DEPTH - committed``
(``rtl/top_report.sv``), ``u_seq`` in the spine decides ``error_write`` and
``timeout_write`` from ``report_free != 0`` in the same cycle
(``rtl/top_seq.sv``), and ``u_report`` turns either strobe into the enables
of its entry registers. The OR4 is that nonzero test. Cutting the loop
needs a registered ``free`` that still counts the reservation and the
write of the cycle before, which changes the reservation's timing in the
specification (``doc/plan.rst``, ``doc/interface.rst``) and so needs a
review; it is not done.

Changes
=======

- ``flow/uora_top/pdn.tcl``: M5 strap pairs every 2.7 um at offset
  1.35 um, instead of every 5.4 um.
- ``flow/uora_top/setup.tcl``: stage margins 115 / 80 / 65 ps, from r20's
  worst losses (109.3, 75.9 and 59.3 ps) with about 5 ps in hand; each
  stage repairs to its margin.
- ``flow/stages/eco.tcl``: after placing its new cells, the ECO also
  removes the wires of the signal nets on every cell that abuts a new or
  resized cell, so that they are routed again, and its detailed route may
  start eight times after a DRT-1231 stop instead of five. Only the eight
  starts stay on main; the neighbour nets were dropped after this run (see
  below).

Stages
======

The stage figures at SS are given in the following table beside r24's,
built from the same netlist with the head's flow.

============== ============== ============== ==========================
Stage          r24 WNS (ps)   r25 WNS (ps)   r25 cells, utilization
============== ============== ============== ==========================
placement      +85.3          +109.0         42,699, 68.22%
clock tree     +37.4          +37.6          43,332, 68.28%
global route   +55.9          +65.1          43,849, 68.31%
detailed route +20.1          +15.7          43,849, 68.31%
final (ECO)    +20.1          +13.8          44,312, 68.33%
============== ============== ============== ==========================

The placement reached +109.0 ps of its 115 ps target in two passes. The
clock tree stage ended at +37.6 ps against its 80 ps target, as r24's did
against 60 ps. Global route ended with no overflow and 209 hold buffers;
M5's routing resource fell from 2,406,127 to 2,267,286 (5.8%). Detailed
routing started with 13,219 violations (r20: 11,860) and 1,904 after the
first iteration (r20: 1,391), and ended with 0 in 66 minutes with four
threads. Its worst end is ``u_report.entry[385]`` at +15.7 ps, which lost
56.8 ps from global route.

The first ECO attempt, without the neighbour nets, stopped three times on
DRT-1231 at scan-enable pins of flops and was then killed by the kernel's
out-of-memory killer. The second, with them, routed 328 nets beside its 463
new cells again and still stopped twice, on two of the same pins
(``u_class.level[5]`` and ``feed_tone_data[206]``, SE); each retry removed
that net's wire, and the third route ended with 0 violations. So the
neighbour nets do not remove the cause of these stops, which is not
traced. The ECO found no clock pin over 58 ps, put repeaters on 107 nets
and repaired hold from -13.2 to +10.0 ps.

Sign-off and correlation
========================

``signoff run signoff/uora_top.toml --only slack,clocks,electrical,ir,routing``
ended::

   SIGNOFF FAIL uora_top (not signed off): 4 passed; failed: ir; not run: ...
   fail pending/*: nothing fails under the pending row uora_top:ir: remove the row

Slack, clocks, electrical and routing passed: setup +13.8 / +187.7 /
+241.4 ps at SS / TT / FF, hold +0.5 ps at SS and +3.1 ps at FF in both
modes, clock-pin slew 47.2 ps at TT, port registers within 36.6 ps of the
mean, mean clock arrival 527.0 ps at SS. The IR check failed only because
nothing is left under its pending row: the worst drop is 5.57 mV on VSS
(0.80%) at ``clkbuf_skew_5_1_grt_694165`` (247.05, 263.52) and 5.38 mV on
VDD (0.77%) at ``clkbuf_leaf_160_clknet_reg_4`` (288.09, 195.75), the
same two channel feet as in r20, against 14.04 mV and 9.84 mV there. These
are estimates, as every IR figure of the project.

``make correlate-top`` on this run's sign-off data read the following.

============ ============================ ==============================
Stage        r24 (85 / 60 / 55 ps)        r25 (115 / 80 / 65 ps)
============ ============================ ==============================
placement    worst 112.2 ps, 29 ends over worst 124.5 ps, 12 ends over
clock tree   worst 77.6 ps, 8 ends over   worst 95.4 ps, 7 ends over
global route worst 68.2 ps, 9 ends over   worst 64.1 ps, 0 ends over
============ ============================ ==============================

Every end over a margin in r25 is again one of ``u_report``'s entry
registers (placement: all twelve, 119.5 to 124.5 ps) or, at the clock
tree, ``u_desc.a_low``. Those entries read about +155 ps at placement in
both runs, above either target, so the repair at placement never touches
them and the higher margin does not shorten their path; their extracted
slack fell from about +46 ps (r20) to +14 to +35 ps. The higher margins
are therefore no fix for requirement 8 at the top. The cause is the
``u_report`` path traced above, which the design must fix.

The layer R and C of the top read within 2.2% on M2 to M6 but for M5 C
(-7.19%, extracted 0.1354 fF/um) and M7 C (-8.60% on 30 nets). The
top's table was fitted again over r25 and r24 after this run (``make
layer-rc-fit-top``), which gives M5 0.1344 fF/um and M7 0.1807 fF/um;
M7 then still reads -7.4% on r25's 30 nets. That table has not yet been
through a run.

Outcome
=======

The M5 straps every 2.7 um take the top's IR drop from 2.006% to 0.80%
with setup, hold, slew, clocks and routing still met, so they go to main.
The margins 115 / 80 / 65 ps go with them, because r25 is the run that
judged the straps and a mix of the two has not run; they leave fewer ends
over (12 / 7 / 0 against r24's 29 / 8 / 9) but do not meet requirement 8.
Setup at SS is 6.3 ps lower than r24's and hold at SS 14.0 ps lower, and
which change costs them is not separated. The neighbour nets of the ECO
were dropped.
