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
