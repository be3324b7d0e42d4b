=========================================
Run r05: partition clock tree and route
=========================================

The r02 placement of ``uora_ant`` was taken through the clock tree, global
routing and detailed routing with the new stage scripts (commit c67520a),
at eight threads.

Clock tree
----------

The tree builder gives the ungated registers one tree and each clock gate
(STF and pass datapath) its own, and the SRAM clock pins are joined to the
nearest leaf after the tree is built. At the SS corner with placement
parasitics, the flops' clock arrivals range from 261 to 381 ps with a mean
of 320 ps, and the SRAMs see 318 to 378 ps. The port registers lie between
262 and 344 ps. The SRAM at 378 ps (``u_ltf2``), which r03 took for an
outlier against a 135 ps insertion, sits within the spread of the pass
datapath flops that it feeds, so it got no branch of its own. The
``-balance_levels`` option is obsolete in this OpenROAD and changed nothing.

============================ ============ ============
Figure                       4_cts        5_1_grt
============================ ============ ============
worst setup slack            +2.2 ps      -0.1 ps
worst hold slack             +5.5 ps      +5.1 ps
cells                        62,605       62,795
utilization                  52.56%       52.68%
SLVT share                   7.8%         8.4%
global route overflow                     0
============================ ============ ============

Global routing used 38.3% of M2, 54.7% of M3, 6.8% of M4, 12.6% of M5 and
0.05% of M6, with no overflow, after repair inserted 20 buffers and 177
hold buffers. The kit has no antenna diode cell (GRT-0246), so antenna
repair inserts nothing.

Detailed route
--------------

The first detailed route stopped improving at 865 violations from its
fourth iteration onward and was stopped at the twentieth. Its report at
the eighth iteration lists 861 rect-only violations and 4 metal spacing
violations, all on M5 at the north edge, for example::

   violation type: Rect Only
   	srcs: net:tone_data[2]
   	bbox = (22.7520, 190.0080) - (22.7760, 190.0560) on Layer M5

Every routing layer of the kit is rect-only and has a table of legal
widths, and the port pins were drawn twice the wire width, so the wire
that joins a pin made a T shape. Pins are now one wire wide and four
pitches long (commit of "Draw each port pin one wire wide"). The routed
trial had its 287 pins reshaped by a scratch script on the global-route
database and was routed again.

The second detailed route ended with no violations, and the flow's own
extraction read +75.1 ps of setup slack at SS (timed without wire
parasitics, since the session's extraction does not annotate the timer's
corners; see r09)::

   5_2_route: WNS 75.07450247046307 ps, TNS 0.0 ps, utilization 52.68%, 62795 cells, SLVT 8.4%

Fill stopped first with DPL-0050 because the kit set-up listed only LVT
fillers, so it now lists a filler of every Vt.

Sign-off
--------

``signoff run signoff/uora_ant.toml`` (signoff 1.6d) ran on this database
at commit 5b53c8c, after two faults of the first final database had been
fixed: extraction had dropped the router's patches before the database was
written (12,817 minimum-area and 4,678 corner-spacing faults), and
KLayout's DEF reader had lost three short M2 shapes from the GDS. It ended::

   SIGNOFF FAIL uora_ant (not signed off): 25 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures of that run are given in the following table.

============================== ====================== ==================
Figure                         Limit                  Sign-off
============================== ====================== ==================
setup slack, worst mode/corner 0                      +3.4 ps (func, SS)
hold slack, worst mode/corner  0                      +2.0 ps (func, FF)
clock pin slew, typical        60 ps                  173.0 ps, 5 pins
scan_en slew                   0.32 ns                47.6 ns
static IR drop                 1.0%                   0.30%
power, workload, typical                              35.4 mW
DRC, router violations         0                      0, 0
LVS (metal traced to pins)     clean                  clean
line and branch coverage       90%                    100%, 99.3%
mutants                                               100% killed
============================== ====================== ==================

The two failing checks are traced in the flow and fixed there, but this
database predates both fixes. The clock slew comes from five flops beside
``u_ltf3`` that the builder hung on a trunk net 77 um from its driver, so
``clock.tcl`` now buffers any sink over 50 um from its driver (a tree run
on the r02 placement then gave 66 ps at SS, from 156 ps). The scan enable
was left unbuffered because the functional constraints hold it at 0 and
repair leaves a constant net as it is, so ``place.tcl`` lifts the case
analysis around ``repair_design`` (123 buffers and 50 ps on the placed
partition). The record check has no row yet, because this database was
built by hand. All three stand in ``signoff/pending``.

The flow's extraction read 75.1 ps at SS where sign-off read 3.4 ps, so the
stage margins of requirement 8 must come from sign-off's extraction.

The project's own checks were run on the same final database and netlist.
``make check-final-ant`` passed utilization (52.68%), SLVT share (8.4%),
pin sides, macro orientation and routing layers, and ``make scan-sim-ant``
shifted all six chains (495 and 496 flops, 1,520 shifts) through the routed
netlist in 17 s::

   scan shift: compile 7 s, simulation 10 s, 6 of 6 chains pass

Not run: the partition rebuilt from the committed flow, and the correlation
checks and flat timing on sign-off's netlist and SPEF.
