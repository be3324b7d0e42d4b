==========================
Imatra-UORA flow notes
==========================

.. sectnum::

Flow library
============

The flow takes each level from RTL to GDS and hand-off views with Yosys,
OpenROAD and OpenSTA, driven by make. A small Tcl library holds every step
that does not depend on the block, and each block keeps its own settings,
floorplan, power grid, clock tree and ECO settings in a folder of its own. A
stage reruns when the content of its inputs changes, not their dates
(``flow/stamp.sh``). The library is laid out as the following table gives.

========================= ==================================================================
Path                      Content
========================= ==================================================================
``flow/tech/``            ``generate.tcl``, which writes the technology set-up
                          (``build/tech/tech.tcl``, ``tech.mk``, plain Liberty copies) from
                          the installed kit: layers, vias, routing limits, layer R and C, SS
                          and FF Liberty for three Vts, don't-use, clock, hold, tap, filler
                          and scan-twin lists
``flow/synth/``           Yosys synthesis (``synth.tcl``, ``abc.script``), the clock-gate
                          map (``clock_gate.v``) and the netlist summary (``report.tcl``)
``flow/scan/``            ``swap.tcl`` rebuilds each flop as its scan twin after the
                          floorplan, and ``stitch.tcl`` stitches the chains by location
                          after global placement
``flow/stages/``          one script a stage: ``floorplan.tcl``, ``place.tcl``,
                          ``cts.tcl``, ``grt.tcl``, ``route.tcl``, ``eco.tcl``,
                          ``finish.tcl``, ``views.tcl``, ``mode_sdc.tcl``, with
                          ``stream.py`` for the GDS and ``image.tcl`` for the pictures
``flow/lib/``             ``physical.tcl`` (design loading, pin rows, stage reports) and
                          ``tech.tcl`` (kit views, layer R and C, layer and cell
                          restrictions)
``flow/<block>/``         the block's own files (Block files below)
``Makefile``              kit set-up and synthesis, and the make files below
``flow/stages.mk``        the stages of each block, its views and its GDS
``flow/handoff.mk``       ``make views``, the hand-off views of both levels
``flow/checks.mk``        ``make ci``
``flow/signoff.mk``       ``make signoff``, sign-off of both levels and the own checks
``flow/correlation.mk``   flat timing, R and C correlation, stage margins, layer fits
``flow/final_checks.mk``  final layout targets and the correction turnaround
``flow/scan_sim.mk``      scan shift simulation of the final netlists
``flow/formal.mk``,       mutant proofs and the four-state reset check
``flow/xprop.mk``
========================= ==================================================================

Stages
======

Every physical stage opens the previous stage's database (the floorplan
opens the netlist) with the block's functional constraints and both corners,
sources the block's ``setup.tcl``, and writes its database and a report under
``build/<block>/``.
The stages are listed in the following table.

================= ======================================================================
Target            Work
================= ======================================================================
``floorplan-*``   outline, tracks, scan swap, the block's ``floorplan.tcl`` (macros,
                  pins, keep-outs, regions), taps, the block's ``pdn.tcl``
``place-*``       ties, port buffers, global placement, scan stitch, repair of slew
                  and wires, setup repair to ``margin_place``
``cts-*``         the block's ``clock.tcl``, constraints read again on the built tree,
                  setup repair to ``margin_cts``, hold repair to ``hold_margin``
``grt-*``         global route, repair on routed estimates to ``margin_grt`` and
                  ``hold_margin``, one antenna pass
``route-*``       detailed route, antenna repair, extraction after the database is
                  written
``eco-*``         extraction in a tool run of its own, then clock-pin buffers over
                  ``eco_clock_slew`` and hold repair to ``eco_hold_margin``, with only
                  the changed nets routed again
``final-*``       fill, final database, DEF, netlist, SPEF and SDC
``gds-*``         GDS streamed from the DEF with the kit's and the blocks' GDS
``views-ant``     Liberty views one corner a tool run, LEF, mean clock arrival per
                  corner (``<block>_<corner>.latency``)
================= ======================================================================

Block files
===========

Each block has the files in the following table under ``flow/<block>/``.
The stage scripts source them by the block's name, so a new block adds its
own folder.

================= ==========================================================================
File              Content
================= ==========================================================================
``setup.tcl``     settings by stage: outline, grids, pin groups, placement, clock tree,
                  routing, margins
``floorplan.tcl`` macro placement, pin rows, keep-outs and placement regions, found by
                  query on the netlist
``pdn.tcl``       power grid, supply pin layer and macro grids
``clock.tcl``     clock tree (the partition runs the tree builder, the top builds its
                  trunk and branches and balances them)
``eco.tcl``       clock-pin slew threshold and hold margin of the timing ECO
``layer_rc.tcl``  pre-route layer R and C, written by ``make layer-rc-fit-<block>``
                  and committed with its generator
================= ==========================================================================

Besides these files, a block is named in the places that the following
table lists, which a new block must extend.

============================== ===========================================================
File                           Entry
============================== ===========================================================
``flow/tech/generate.tcl``     ``route_top`` (top signal layer by level: ``uora_ant`` M6,
                               ``uora_top`` M7) and ``macros``
``flow/synth/synth.tcl``       ``blackboxes`` (hardened blocks inside a level) and
                               ``kept_registers`` (modules whose equal registers must not
                               merge, ``top_column`` at the top)
``flow/scan/stitch.tcl``       chain plan: clock port to chain bits
``flow/stages.mk`` and the     one ``$(eval ...)`` line a level, views of a hardened block
other make files               for its parent
``scripts/check_floorplan.py`` ``LEVELS`` (top signal layer, chain count, checks), pin
                               sides and rows of the top, the floorplan targets
``signoff/``                   ``<block>.toml`` and ``<block>.limits.toml``
``constraints/``               ``<block>.func.sdc`` and ``<block>.shift.sdc``
============================== ===========================================================

Values a new block sets
=======================

Every value in this section is set by the block from its own data. Each
subsection gives this block's value and how it was derived, and the figures
name their run.

Outline, macros and pins
------------------------

The outline and the macro and pin plans come from the data flow and the
first synthesis, as the following table gives (``plan.rst``, Partition
floorplan and Top floorplan).

=========================== ========================= ============================ ==========================================
Setting                     ``uora_ant``              ``uora_top``                 Derived from
=========================== ========================= ============================ ==========================================
outline (um)                111.672 x 190.080         571.104 x 456.570            the partition's cell, SRAM and tap area
                                                                                   at 52% (r01 netlist), and for the top
                                                                                   the partition abstract, 10 um channels,
                                                                                   a 64 um spine, 6 um edges and 5:4
core margin (um)            1.08                      1.08
macro grid (um)             0.054 x 2.16              0.432 x 0.27                 site and row, with the M4 pitch (SRAM
                                                                                   pins) or the M5 pitch (partition pins)
macro halo (um)             2.0                       2.0
pin layers                  M5, north edge            M7 north and south, M6 east  facing edge of the neighbour, the top's
                                                      and west                     vertical and horizontal pin layers
pin groups                  ``pin_groups`` in         ``place_pin_row`` calls in   the data flow: each group faces the
                            ``setup.tcl``             ``floorplan.tcl``            logic or partition that it feeds
placement regions                                     column, pair, centre, ring   register names of each unit and their
                                                      and MAC regions, density     fan-in cones, box area from their cell
                                                      0.5 (centre 0.6)             area at the region's density
=========================== ========================= ============================ ==========================================

``place_pin_row`` places a group evenly between two points on one edge, on
the layer's tracks, one wire wide and four pitches deep. It fails when the
pins do not fit at two pitches apart, and the floorplan fails when a signal
port is left without a pin.

Layer R and C
-------------

Every stage before extraction estimates wires with per-layer R and C. The
kit's values are read first and the block's ``layer_rc.tcl`` after them, so
the block's values win. ``make layer-rc-fit-<block>`` extracts the block's
routed database with the kit's rule file and fits each layer so that the
median error is zero on routed nets longer than 20 um that run mostly (60%)
on that layer. A layer with fewer than 20 such nets keeps the kit's value.
Each block fits its own table, because the neighbours of a wire, and so its
capacitance, differ between the levels. The partition's table comes from r09
(5,325 nets) and the top's from r10 (8,742 nets). The values are given in the following table, R in
ohm/um and C in fF/um.

===== ====== ====== ============== ============== ============== ==============
Layer Kit R  Kit C  ``uora_ant`` R ``uora_ant`` C ``uora_top`` R ``uora_top`` C
===== ====== ====== ============== ============== ============== ==============
M2    46.2   0.185  30.2           0.185          29.8           0.158
M3    36.3   0.154  32.0           0.170          31.3           0.163
M4    20.3   0.189  18.1           0.151          18.1           0.189
M5    19.3   0.172  19.1           0.135          19.0           0.129
M6    11.9   0.176  kit            kit            11.9           0.204
M7    12.5   0.147                                12.5           0.162
===== ====== ====== ============== ============== ============== ==============

``make correlate-<block>`` holds the median error of every layer from M2 to
M7 within 5% (``scripts/correlate_rc.py``). The fitted tables were committed
after r11's commit, so r11 ran with the kit's values and failed at both
levels, as the following table gives (r11, pre-route against extracted).

===== ================== ================== ================== ==================
Layer ``uora_ant`` R     ``uora_ant`` C     ``uora_top`` R     ``uora_top`` C
===== ================== ================== ================== ==================
M2    +60.2%             -0.6%              +56.2%             +17.7%
M3    +29.5%             -8.2%              +24.5%             -0.9%
M4    +18.4%             +24.2%             +16.1%             +1.6%
M5    +3.0%              +27.5%             +6.9%              +31.9%
M6    not judged         not judged         +0.3%              -12.0%
M7                                          +0.0%              -29.5%
===== ================== ================== ================== ==================

On r12, a layout that did not supply the fit, the top's table was within
1.8% on M2 to M6 and on M7 R, and missed M7 C by -18.7% on 46 nets. The
partition's table has been checked only on the run it came from. A new block
fits its table on its first routed run and checks it on the next one.

Stage margins
-------------

Each stage repairs setup to a margin, ``margin_place``, ``margin_cts`` and
``margin_grt`` in ``setup.tcl``, so that a stage that closes leads to
extracted timing that closes. ``scripts/correlate_margins.tcl`` (in
``make correlate-<block>``) compares the 1,000 worst endpoints of each stage
with the extracted final timing at SS and fails when one loses more than
that stage's margin. The margins of both levels are still 0 ps, and the check
fails at both levels in r11, as the following table gives.

============== ======================== ========================
Stage          ``uora_ant`` worst loss  ``uora_top`` worst loss
               (endpoints over)         (endpoints over)
============== ======================== ========================
placement      207.2 ps (457)           192.8 ps (640)
clock tree     119.6 ps (270)           140.4 ps (421)
global route   9.5 ps (5)               52.6 ps (369)
============== ======================== ========================

The top's check also found 808 drivers without parasitics and 83 to 106
endpoints missing or unconstrained after extraction, which were not traced.
r11 ran with the kit's layer values, so its losses include their error. The
margins must be set from a run with the fitted tables, as each stage's worst
loss there, and checked on the run after it.

Timing ECO
----------

The ECO on the routed database gives a flop whose clock pin is over
``eco_clock_slew`` at SS a clock buffer of its own, and repairs hold to
``eco_hold_margin`` on the extracted parasitics. The stages before it repair
hold to ``hold_margin``. The values are given in the following table.

=================== ============ ============ =================================================
Setting             ``uora_ant`` ``uora_top`` Derived from
=================== ============ ============ =================================================
``eco_clock_slew``  66 ps        58 ps        The slew limit is 60 ps at TT. On the routed
                                              partition (r08) the worst pin read 79.7 ps at SS
                                              and 67.5 ps at TT, a ratio of 0.85, so 66 ps at
                                              SS leaves about 4 ps at TT. The top's leaf wires
                                              are longer and change less between corners, and
                                              r10 left a pin at 61.7 ps at TT under 66 ps.
``eco_hold_margin`` 10 ps        4 ps         Flat timing across both levels reads hold inside
                                              a partition a few ps worse than the partition
                                              alone. The top times the partitions by their
                                              Liberty views, which flat timing reads within a
                                              few ps.
``hold_margin``     6 ps         2 ps         the same reason, at the clock tree and global
                                              route
=================== ============ ============ =================================================

In r11 the partition read 54.1 ps of clock-pin slew at TT and +4.1 ps of hold
at FF. The top, built with 66 ps, read 61.6 ps at TT on 12 pins, and r12 with
58 ps read 76.7 ps on 15 pins, which was not traced, so the top's threshold is
not yet right. The ECO repairs hold in the functional mode only, and r11's
top missed hold by 7.0 ps at FF in the shift mode on ``ring_rst_n``.

Repeater spacing
----------------

``max_wire_length`` in ``setup.tcl`` sets the longest wire that repair leaves
without a repeater. The top sets 200 um and the partition leaves the tool's
own. In r10 the repair judged the long wires over the partitions within the
slew limit and sized up their drivers instead, and a 360 um feed from
``scan_in[24]`` to ``u_ant4`` reached 586 ps at its far end once extracted. A
repeater every 200 um holds such a wire near 150 ps at SS. With it, r12 still
had 130 pins over 0.32 ns at SS, so the rest of the top's slew misses is not
traced yet.

Clock trees
-----------

The partition's tree is the tree builder's, with the settings in the
following table. The SRAMs' clock pins are taken off before the builder runs
and joined afterwards to the nearest leaf, and a sink more than
``far_sink_distance`` from its driver gets a buffer of its own beside it.

========================== ======================== ======================== ==================================
Setting                    ``uora_ant``             ``uora_top``             Derived from
========================== ======================== ======================== ==================================
``clock_buffer``           BUFx12f_ASAP7_75t_L      BUFx12f_ASAP7_75t_L      LVT clock buffers of the kit set-up
``clock_root_buffer``      BUFx16f_ASAP7_75t_L      BUFx16f_ASAP7_75t_L
``clock_wire_layer``       M5                       M5                       layer of the clock trunks
``clock_cluster_size``     20                       20
``clock_cluster_diameter`` 40 um                    40 um
``far_sink_distance``      50 um                                             a flop hung 77 um from a trunk
                                                                             driver read 156 ps of clock slew
========================== ======================== ======================== ==================================

The top builds its own trunk from ``clk`` to the spine and one tap a column,
each with a partition branch and a register branch, and grows the builder's
tree below each register branch. Every register of a unit joins the column
nearest most of that unit's registers, so that a unit's own paths never
cross between branches (since r12, whereas r11 joined each register to the
column nearest it in x). Every branch is then brought to one target by delay buffers at its
root. The target is the latest of the eight branches' mean late arrivals at
SS, where a partition branch counts the partition's own mean clock arrival
from its views (``uora_ant_slow.latency``, 217.20 ps in r11). A branch stops
within half a buffer's delay of the target, with a first guess of 15 ps a
buffer (``balance_first_step``) and at most 16 buffers
(``balance_max_steps``). In r11 the target was 566.3 ps, and the columns took
9, 9, 8 and 8 delay buffers on their register branches and 2, 2, 0 and 2 on
their partition branches. A new block with hardened parts sets its branches
the same way from its own views. On r12's tree the register branches' own
spread reached 95.2 ps, which now decides the top's setup and hold, so each
branch tree still has to be balanced.

Scan chains
-----------

Each clock's flops are cut into as many chains as the plan in
``flow/scan/stitch.tcl`` gives it, of at most 1,000 flops of one clock. The
count is fixed at the first synthesis, because it sets the scan ports of both
levels. The chains are given in the following table.

============ ============ ============== ============================== ==========================
Level        Clock        Chain bits     Derived from (r01)             As built (r11)
============ ============ ============== ============================== ==========================
``uora_ant`` ``clk``      0 to 5         2,954 flops, six chains of     2,973 flops, 495 or 496
                                         about 493                      a chain
``uora_top`` ``clk``      48 to 52       4,133 flops, five chains of    4,403 flops, 880 or 881
                                         at most 827, 17% to spare      a chain
``uora_top`` ``ring_clk`` 53             238 flops                      239 flops
============ ============ ============== ============================== ==========================

Bits 0 to 47 of the top are the partitions' chains, bit ``6p + i`` for chain
``i`` of ``u_antp``. ``scan_port_edge`` puts both ends of every chain at the
edge with the scan ports (north in the partition, south at the top).

IR drop split
-------------

The static drops of the two levels add, so the specification's 3% a rail is
split between them in the limits files, as the following table gives. The
split is the plan's. The top carries the current of all eight partitions
(283.6 of its 293.4 mW in r11). In r11 the partition used 30% of its share
and the top 68%.

============ ================= ========================== ============== =====================
Level        ``ir_drop_pct``   Fed at                     r11            SRAM charge
============ ================= ========================== ============== =====================
``uora_ant`` 1.0               35 M6 supply pins a net    0.30%          typical Liberty plus
                                                                         ``power.macro_mw``
                                                                         (3.0 and 2.0 mW)
``uora_top`` 2.0               M9 supply pins             1.35%          each partition at its
                                                                         own run's 35.45 mW
============ ================= ========================== ============== =====================

Both figures are estimates, because they rest on the SRAMs' typical-only
views. A new block with hardened parts splits its own limit between its
levels in their limits files, and its parent level counts each hardened part
at that part's own sign-off power.

Threshold voltages
------------------

The specification allows at most 32% SLVT cells a level and leaves LVT
unrestricted. The flow keeps to that as follows:

- synthesis maps only to LVT and RVT (``vts`` in ``flow/synth/synth.tcl``)
- flops, clock gates, clock-tree buffers, hold buffers, ties and taps are LVT
  (``primary_vt`` in ``flow/tech/generate.tcl``)
- SLVT enters only through the setup repair after placement, at the clock
  tree and at global route, which may swap any cell, flops included
- ``scripts/check_floorplan.py`` holds the SLVT share of standard cells
  (without taps, fillers and decaps) at 32% or less on the placed partition in
  CI and on both final layouts in ``make signoff``

In r11 the final shares were 8.4% in the partition and 4.8% at the top. The
don't-use list of the kit set-up bars falling-edge flops, flops with
asynchronous set and reset, Q-output flops without a scan twin, fractional
drives (hold cells excepted) and the RVT XOR and XNOR cells whose FF view has
arcs that the SS view lacks. Synthesis also leaves out scan flops, clock gates,
latches and hold cells, which come from the scan swap, the ``clock_gate``
wrapper, the scan lock-up latches and hold repair.

Placement and routing settings
------------------------------

The remaining settings of ``setup.tcl`` are given in the following table.

========================= ============ ============ ============================================
Setting                   ``uora_ant`` ``uora_top`` Reason
========================= ============ ============ ============================================
``place_density``         0.60         0.35
``place_routability``     1            0            the placer counts nearly every net that
                                                    crosses a partition as overflow, and its
                                                    routability loop diverges
``place_timing_driven``   1            0            its repair of the whole netlist takes ten
                                                    minutes a time at the top, so the top is
                                                    placed for wire length and repaired after
``place_from_centre``     0            1            the wire-length start puts the pin logic over
                                                    the partitions, where the placer diverges
``legal_displacement``                 200 um       buffers on the feeds land over the
                                                    partitions, where no rows are
``repair_passes``         3            2            a pass can stop with violations that the next
                                                    one still fixes
``route_adjustment``      0.25         0.25
``antenna_margin``        15%          15%
``antenna_rounds``        3            3
``route_iterations``      64           64
========================= ============ ============ ============================================

Open at hand-over
=================

Requirement 8 is not met. The fitted layer tables have not yet run in a
``make signoff``, the stage margins are 0 ps, and the correlation check fails
at both levels in r11. The top is not signed off in r11 (setup -185.7 ps at
SS, clock-pin slew, long-wire slew), and the open items stand in
``signoff/pending`` with their figures.
