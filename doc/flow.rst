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
``Makefile``              kit set-up and synthesis, ``make stage-delays-top``, and the make
                          files below
``flow/stages.mk``        the stages of each block, its views and its GDS
``flow/handoff.mk``       ``make views``, the hand-off views of both levels
``flow/checks.mk``        ``make ci``
``flow/signoff.mk``       ``make signoff``, sign-off of both levels and the own checks
``flow/correlation.mk``   flat timing, R and C correlation, stage margins, layer fits
``flow/final_checks.mk``  final layout targets and the correction turnaround
``flow/scan_sim.mk``      scan shift simulation of the final netlists
``flow/scan_proof.mk``    ``make scan-port-proof``, the proof that the scan ports are quiet
                          in the functional mode
``flow/formal.mk``,       mutant proofs and the four-state reset check
``flow/xprop.mk``
========================= ==================================================================

Stages
======

Every physical stage opens the previous stage's database (the floorplan
opens the netlist) with the block's functional constraints and both corners,
sources the block's ``setup.tcl``, and writes its database and a report under
``build/<block>/``. The stages are listed in the following table.

================= ======================================================================
Target            Work
================= ======================================================================
``floorplan-*``   outline, tracks, scan swap, the block's ``floorplan.tcl`` (macros,
                  pins, keep-outs, regions), taps, the block's ``pdn.tcl``
``place-*``       ties, port buffers, global placement, scan stitch, repair of slew
                  and wires, setup repair to ``margin_place`` in up to
                  ``repair_passes`` passes
``cts-*``         the block's ``clock.tcl``, constraints read again on the built tree,
                  setup repair to ``margin_cts``, hold repair to ``hold_margin`` where
                  ``cts_hold_repair`` is 1, mirroring unless ``cts_mirroring`` is 0
``grt-*``         global route, the clock branches balanced again where the block has
                  a ``balance.tcl``, repair of slew and capacitance with
                  ``grt_slew_margin`` in hand, setup repair to ``margin_grt``, hold
                  repair to ``hold_margin``, setup repair once more, one antenna pass
``route-*``       detailed route, antenna repair, extraction after the database is
                  written
``eco-*``         extraction in a tool run of its own, then clock-pin buffers over
                  ``eco_clock_slew``, repeaters on nets with an input over
                  ``eco_slew_target`` and hold repair to ``eco_hold_margin`` (at the
                  top with buffers only and a 65 ps setup margin), with only the
                  changed nets routed again
``trim-*``        extraction of the ECO's database in a tool run of its own, then
                  threshold-voltage swaps (SL, L, R) of the cells on paths under
                  ``trim_hold_margin`` or ``trim_setup_margin``; no cell or net added
``final-*``       fill, final database, DEF, netlist, SPEF and SDC
``gds-*``         GDS streamed from the DEF with the kit's and the blocks' GDS
``views-ant``     Liberty views one corner a tool run (Timing views below), LEF, mean
                  clock arrival per corner (``<block>_<corner>.latency``)
``views``         the hand-off views of both levels in ``build/handoff/<block>/``
================= ======================================================================

Every hold repair keeps its stage's setup margin, so that hold buffers do
not spend the slack that the setup repair has just bought. The ECO's
margin is weaker than the stages', because its repair times the nets that
it makes by wire-load models. At the top it therefore uses buffers only,
whose delay hardly moves with their wire, after an HB4xp67 hold cell cost
a CORDIC path 240 ps in r27 (``runs/r29_top_eco_hold.rst``). The partition
does the same in its ECO and at its clock-tree and global-route stages
(``hold_dont_use``) since r42. The top leaves
out mirroring after its clock tree, since that step mirrored a different
number of cells in two runs from the same database (r27, r28).

The ECO routes the nets that it changes after its own timing, so nothing
times them before the final stage: in r30 one hold end that the ECO read
within its margin came out at -2.1 ps at sign-off. The trim stage extracts
the ECO's database and mends what is left by swapping cells to another
threshold voltage of the same footprint. The kit's three variants of each
cell differ only in their implant layers (checked on all 212 cells of the
kit's LEFs), so a swap needs no routing. A hold swap makes a cell on the
path slower where the setup slack through it stays at the setup margin; a
setup swap makes one faster where the hold slack stays at the hold
margin. The ends and the cells on their worst paths are collected before
the first swap, and each swap is judged by the slacks at the end and at
the cell's output alone, because expanding a path through a flop swapped
earlier in the same session stopped the tool (r32). The figures that the
stage prints come from a full update, since the incremental one read
-1,089.5 ps of setup after a flop's swap on a database that a fresh
session read at +12.3 ps (r31). Ends that no swap mends are listed in the
stage's log (``TRIM:`` lines) and left to sign-off.

``make place-ant PLACE_REPAIR=0`` skips the placement's timing repair. CI
sets it, because it checks the flow only through global placement and the
repair took most of the 35 minutes of its partition placement. The value
is part of the placement's stamp, so a later make without it places the
block again rather than build on the unrepaired placement.

Block files
===========

Each block has the files in the following table under ``flow/<block>/``.
The stage scripts source them by the block's name, so a new block adds its
own folder.

================= ==========================================================================
File              Content
================= ==========================================================================
``setup.tcl``     settings by stage: outline, grids, pin groups, placement, scan
                  stitch, clock tree, routing, margins
``floorplan.tcl`` macro placement, pin rows, keep-outs and placement regions, found by
                  query on the netlist
``pdn.tcl``       power grid, supply pin layer and macro grids
``clock.tcl``     clock tree (the partition runs the tree builder, the top builds its
                  trunk and branches and sources ``balance.tcl``)
``balance.tcl``   delay buffers that balance a hand-built tree, its subtrees and then
                  its branches, sourced by ``clock.tcl`` and again by the global route
                  stage (the top only)
``eco.tcl``       clock-pin slew threshold, slew target and repeater, and hold margin
                  of the timing ECO; the trim's margins
``layer_rc.tcl``  pre-route layer R and C, written by ``make layer-rc-fit-<block>``
                  from one or more routed runs and committed with its generator
================= ==========================================================================

Besides these files, a block is named in the places that the following
table lists, which a new block must extend or check.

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
``flow/correlation.mk``        one ``correlate_rules`` and one ``fit_rules`` line a level,
                               with the slow Liberty views of its hardened blocks
``flow/scan_proof.mk``         one proof a level, with the scan pins of its hardened
                               blocks cut (``CUT``) or not compared (``IGNORED``)
``flow/stages/views.tcl``      ``data_slew`` and ``clock_slew`` of the timing views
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

The top packs its 132 MAC pins (``trig_*`` and ``rpt_*``) on the east edge
from 2 um above the spine at a step of 0.5 um (``mac_pin_step``), which
puts them at y = 262.29 to 327.76 um, beside the descriptor intake and the
report outputs at the lower end of the north-east strip. In r12 they were
spread over the whole strip, and ``trig_valid`` ran 96 um to the intake
over six repeaters. A new block places the pins of a registered interface
beside the unit that registers them in the same way.

Layer R and C
-------------

Every stage before extraction estimates wires with per-layer R and C. The
kit's values are read first and the block's ``layer_rc.tcl`` after them, so
the block's values win. ``make layer-rc-fit-<block>`` extracts the block's
routed database with the kit's rule file and fits each layer so that the
median error is zero on routed nets longer than 20 um that run mostly (60%)
on that layer. A layer with fewer than 20 such nets keeps the kit's value.
Earlier runs join the fit through ``LAYER_FIT_MORE``, as pairs of routed
database and SPEF. Each block fits its own table, because the neighbours of
a wire, and so its capacitance, differ between the levels.

The partition's table comes from r09 (5,325 nets). The top's first table
came from r10 alone and had M7 C at 0.162 fF/um from 22 nets, 18.7% under
r12's extraction, because M7 carries under 1% of the top's wire. The top's
table came next from r11 and r12 together (17,599 nets, 75 of them on M7),
within 1.1% of each of the two layouts on every layer, and read M5 C 8.04%
above the extraction of r20, whose clock tree and feeds use M5 differently.
The table fitted over r11 and r20 (16,648 nets) left M5 C 4.3% above
r20's extraction, and then read 5.96% under the release run r24's and 7.19%
under r25's, the first run with M5 straps every 2.7 um; M7 C read 8.60%
under r25's on 30 nets. It now comes from r25 and r24 (16,978 nets), with
M5 C at 0.134 fF/um, and has not yet been checked on a run of its own. The
values are given in the following table, R in ohm/um and C in
fF/um.

===== ====== ====== ============== ============== ============== ==============
Layer Kit R  Kit C  ``uora_ant`` R ``uora_ant`` C ``uora_top`` R ``uora_top`` C
===== ====== ====== ============== ============== ============== ==============
M2    46.2   0.185  30.2           0.185          29.9           0.159
M3    36.3   0.154  32.0           0.170          31.3           0.160
M4    20.3   0.189  18.1           0.151          18.2           0.188
M5    19.3   0.172  19.1           0.135          19.0           0.134
M6    11.9   0.176  kit            kit            11.9           0.202
M7    12.5   0.147                                12.5           0.181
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

Neither table has yet been checked on a layout that did not supply it. A
new block fits its table on its first routed run, adds its later runs to
the fit while a layer has few nets, and checks it on the next run.

Stage margins
-------------

Each stage repairs setup to a margin, ``margin_place``, ``margin_cts`` and
``margin_grt`` in ``setup.tcl``, so that a stage that closes leads to
extracted timing that closes. ``scripts/correlate_margins.tcl`` (in
``make correlate-<block>``) compares the 1,000 worst endpoints of each stage,
and the 1,000 worst after extraction, with the extracted final timing at SS
and fails when one loses more than that stage's margin. Each stage lists the
setup slack of every constrained endpoint in
``reports/<stage>.endpoints.rpt``, so each loss is exact. An end that a
list leaves out fails as unknown, unless the list's last row already puts
it over the margin. Until commit 15f86f5 the lists stopped at the 1,000
worst ends of each path group, and the check passed an end that was
missing from a list while that bound lay within the margin. Read again with
the current script, the runs leave the following numbers of such ends at
placement, clock tree and global route, so none of them decided
requirement 8.

===== ============ ============ ============ =============
Run   Level        Placement    Clock tree   Global route
===== ============ ============ ============ =============
r35   ``uora_ant`` 41           39           58
r35   ``uora_top`` 137          104          69
r36   ``uora_ant`` 48           42           57
r38   ``uora_ant`` 50           42           52
===== ============ ============ ============ ============= At the top it times the partitions by their slow
Liberty views, as the stages do. Until commit b731660 it linked them as
black boxes. OpenSTA gives a black box's bus the range ``[0:N-1]``, so the
MSB landed on bit 0 and every partition bus pin was joined to the wrong
net. That fault gave r11's 808
drivers without parasitics and the ends that were missing or unconstrained
after extraction.

The margins are given in the following table, in ps (``plan.rst``,
Correlation).

============ ========= ===== ======== ===============================================
Block        Placement Clock Global   Derived from
                       tree  route
============ ========= ===== ======== ===============================================
``uora_ant`` 70        50    20       the largest loss of any of the 1,000 worst
                                      ends from the stage to extraction in r09,
                                      r11, r20, r24, r27 and r32 (68.2, 47.4 and
                                      18.6 ps), rounded up to 5 ps
``uora_top`` 115       95    65       the largest loss of any of the 1,000 worst
                                      ends in r20, r24 and r25 outside the former
                                      report write (93.9, 87.9 and 60.3 ps), with
                                      about 5 ps in hand, rounded up to 5 ps
============ ========= ===== ======== ===============================================

Until r24 the top's margins were 85, 60 and 55 ps, the loss that nine in
ten of the 1,000 worst ends stayed within in r11 and r12, and until r26 the
partition's were 60, 45 and 15 ps, from r09 and r11. The partition's
placement margin was 65 ps until r36. The partition's
margins leave out nine input port ends that got hold
buffers after their stage and lost up to 285 ps. Since r42 the
partition's hold repair leaves out the HB delay cells, and no input port
end is over a margin there (``runs/r42_partition_hold_buffers.rst``). Run with these margins on
the data of the runs that supplied them, the corrected check counts the
following ends over their margins.

===== ============ ================ ================ ================
Run   Level        Placement        Clock tree       Global route
===== ============ ================ ================ ================
r11   ``uora_ant`` 6 (worst 207.2)  2 (worst 119.6)  0 (worst 3.3)
r11   ``uora_top`` 46 (worst 216.2) 46 (worst 156.7) 5 (worst 89.5)
r12   ``uora_top`` 48 (worst 181.1) 18 (worst 153.5) 75 (worst 163.7)
===== ============ ================ ================ ================

In r13 the partition met its margins through global route (+59.5, +45.0
and +15.0 ps at SS) with 0.37% more cell area than r11. The release run
r20 was the first to check both levels' margins against extraction. The
partition's left 1, 1 and 2 ends over (worst 62.5, >45.3 and 18.6 ps), a
slot register behind a synthesis buffer chain, an input that gets a hold
buffer after global route and an output port. The top's left 17, 1 and 4
ends over (worst 109.3, 75.9 and 59.3 ps), every one in ``u_report``'s
entries or ``rpt_data``, whose clock branch is not yet traced. The release run r24 read 1, 0 and 2 ends over in the partition and 29, 8
and 9 at the top (worst 112.2, 77.6 and 68.2 ps). Run r25 tried the top's
margins raised to 115, 80 and 65 ps: 12, 7 and 0 ends stayed over, worst
124.5, 95.4 and 64.1 ps, all in ``u_report``'s entries and ``u_desc``'s
intake. Those entries read about +155 ps at placement, above either
target, so no repair at placement reaches them; their loss comes from a
path that runs from ``u_report`` in the north-east strip to a pointer
compare in the spine and back, about 460 um of wire that extraction reads
about 10% slower than the estimate (``runs/r25_top_grid_margins.rst``).
A margin cannot carry a class like that, which has to be cut at its cause
in the design. The FIFO now decides the error and timeout write from its
own registered room flags, so that path no longer leaves ``u_report``.
The top's clock-tree margin of 95 ps covers ``u_desc.a_low``, whose input
port path gets its hold buffers at global route and lost up to 87.9 ps
from the tree in r25. A new block sets its margins from the losses of its own
first runs, and cuts the classes that exceed them at their cause rather
than raising the margin for all ends.

Hold and timing ECO
-------------------

The ECO on the routed database gives a flop whose clock pin is over
``eco_clock_slew`` at SS a clock buffer of its own, puts a repeater on each
net with an input over ``eco_slew_target`` at SS, and repairs hold to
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
``eco_slew_target`` 290 ps       290 ps       10% under the 320 ps limit. Global route's repair
                                              works on estimates, and extraction put r18's top
                                              over the limit on 66 pins (channel hops of 160 to
                                              190 um on M2 and M3) and r20's partition on two
                                              (321 ps). With the repeaters no pin was over in
                                              r21 and r22.
``eco_repeater``    BUFx4f       BUFx6f       The repair's own choice on each level's longest
                                              wires. The tool's ``repair_design`` on the
                                              extraction chose HB1xp67 delay cells, and saw no
                                              wire on the nets that it made (816 ps, r21).
``eco_hold_margin`` 10 ps        10 ps        Flat timing across both levels reads hold inside
                                              a partition a few ps worse than the partition
                                              alone. At the top, one scan input that the ECO
                                              left at +4.0 ps read -2.3 ps in sign-off (r18);
                                              with 10 ps the ECO added 334 hold buffers and
                                              setup held (r21).
``hold_margin``     10 ps        4 ps         The partition's is the ECO's, so that the ECO
                                              adds no hold buffer on a path that the stages
                                              judged met. In r11 the stages repaired the
                                              partition to 6 ps, the ECO put hold buffers on
                                              ``tone_data`` ends left at 9.7 ps, and one of
                                              them takes 191.2 ps on the setup path at SS. The
                                              top's stages keep 4 ps, the value of r18, and
                                              leave the rest to the ECO, where it is timed on
                                              the extraction.
``cts_hold_repair`` 1            0            The top repairs hold at global route only, after
                                              its branches are balanced on routed estimates. In
                                              r12 the clock tree stage's hold repair put 410
                                              buffers in before the balance, some on paths
                                              that then missed setup.
=================== ============ ============ =================================================

Global route repairs setup once more after its hold repair, because the
hold buffers slow down once legalized and routed and the cells that they
displace move. In the first development run of the top with hold repaired
at global route, that step took the stage from -23.4 to -190.4 ps.

In r11 the partition read 54.1 ps of clock-pin slew at TT and +4.1 ps of hold
at FF. The top, built with 66 ps, read 61.6 ps at TT on 12 pins, and r12 with
58 ps read 76.7 ps on 15 pins, which was not traced, so the top's threshold is
not yet right. The ECO repairs hold in the functional mode only, and r11's
top missed hold by 7.0 ps at FF in the shift mode on ``ring_rst_n``; the
shift constraints now give the reset ports the functional mode's
exceptions, and r21 met hold in both modes.

A repeater goes halfway between the net's driver and the centre of the
loads over the target, and drives those loads only; the legalizer moves one
that lands on a partition into the nearest row, which lies on the channel
that the wire takes. The nets that the ECO changes are routed again but not
extracted again before the final stage, which is why its margins stand
above the figures that sign-off must meet.

Repeaters and slew
------------------

``max_wire_length`` in ``setup.tcl`` sets the longest wire that repair leaves
without a repeater. The top sets 200 um and the partition leaves the tool's
own. In r10 the repair judged the long wires over the partitions within the
slew limit and sized up their drivers instead, and a 360 um feed from
``scan_in[24]`` to ``u_ant4`` reached 586 ps at its far end once extracted. A
repeater every 200 um holds such a wire near 150 ps at SS.

Global route's repair of slew and capacitance keeps ``grt_slew_margin`` in
hand, 10% in the partition and 20% at the top, because extraction reads
slews above its estimates. r12 had 130 top pins over 320 ps at SS, most of
them x1 flops and inverters on 105 to 155 um nets in the spine. The
partition's estimates fell short on 6 pins (337 ps at SS) once its fitted
layer table was in use. With both margins, r20 still had 2 partition pins
(321 ps) and 51 top pins (415.5 ps, the north-edge feeds' channel hops on
M2 and M3) over the limit after extraction, which the ECO's repeaters now
repair (Hold and timing ECO).

Clock trees
-----------

The partition's tree is the tree builder's, with the settings in the
following table. The SRAMs' clock pins are taken off before the builder runs
and joined afterwards to the nearest leaf, each through a clock buffer of
its own beside that leaf's driver. Any other sink more than
``far_sink_distance`` from its driver also gets a buffer of its own beside
it.
The top's settings are those of the builder's trees below its register
branches and of its balance.

========================== ===================== ===================== ==========================================
Setting                    ``uora_ant``          ``uora_top``          Derived from
========================== ===================== ===================== ==========================================
``clock_buffer``           BUFx12f_ASAP7_75t_L   BUFx12f_ASAP7_75t_L   LVT clock buffers of the kit set-up
``clock_root_buffer``      BUFx16f_ASAP7_75t_L   BUFx16f_ASAP7_75t_L
``clock_wire_layer``       M5                    M5                    layer of the clock trunks
``clock_cluster_size``     20                    12                    top: clusters of 20 sinks over 40 um left
                                                                       clock pins of ``u_class`` and ``u_angle``
                                                                       22 to 97 um from their leaf buffers in
                                                                       r12, and the ECO's buffers on those pins
                                                                       then clocked them 50 to 100 ps late
``clock_cluster_diameter`` 40 um                 20 um                 as for the cluster size
``far_sink_distance``      50 um                                       a flop hung 77 um from a trunk driver
                                                                       read 156 ps of clock slew
``centre_margin``                                10 um                 in ``clock.tcl``, see below
``skew_first_step``                              17 ps                 in ``balance.tcl``, about the delay that
                                                                       the tree's own buffer adds on a short
                                                                       load, until one is measured
``balance_first_step``                           15 ps                 in ``balance.tcl``, first guess of a
                                                                       delay buffer at a branch root
``balance_max_steps``                            16                    in ``balance.tcl``, delay buffers a branch
========================== ===================== ===================== ==========================================

The top builds its own trunk from ``clk`` to the spine and one tap a column,
each with a partition branch and a register branch, and grows the builder's
tree below each register branch. Every register of a unit joins the column
nearest most of that unit's registers, so that a unit's own paths never
cross between branches (since r12). A unit whose registers lie on average
between columns 1 and 2, more than ``centre_margin`` from both, hangs from a
fifth register branch at the root instead. In r12 ``u_angle`` hung on
column 2 and ``u_combine`` and ``u_class`` on column 1, and their paths
crossed the trunk's two sides, which drift 28 ps apart at FF once balanced
at SS.

``balance.tcl`` then balances the tree in two steps, at the clock tree stage
on placement estimates, each pass measured after legalization, and again
at global route on routed estimates. In
r12, balanced only at the clock tree stage, register branch 1 came out 64 ps
later once routed than its estimate, and the other branches up to 18 ps
earlier. The two steps are as follows:

- Every load of a register tree net, a buffer or a sink, is delayed by the
  tree's own buffer at its input until its latest sink lies within about
  half a buffer of the latest among its siblings, from the branch buffer
  and its clones down to the leaves. The builder balances wire length, not
  delay, and in r12, the first run with one branch a unit, a stage of
  ``u_cordic_d`` below ``clkbuf_reg_2`` launched 152 ps later than the next
  stage captured.
- Every branch is brought to the latest of the nine branches' mean late
  arrivals at SS by delay buffers at its root, within half a buffer. A
  partition branch counts the partition's own mean clock arrival from its
  views (``uora_ant_slow.latency``).

In r11, with four register branches and the branch step only, the target
was 566.3 ps at the clock tree stage, and the columns took 9, 9, 8 and 8
delay buffers on their register branches and 2, 2, 0 and 2 on their
partition branches. A development run of the top with the current clock
flow, on r11's partition under the current views (230.87 ps), brought the
spread inside the register branches from 24 to 93 ps down to 8 to 41 ps at
the clock tree stage, and every branch to within 7 ps of a target of
530.4 ps. At global route the target rose to 656.4 ps, and in r17 to
800 ps, because the clock tree stage had measured its passes with each
branch's delay buffers still stacked before legalization; measured after
legalization, r18's branches stood within 21 ps at global route and the
latency stayed near 585 ps. A new block with hardened parts balances its
branches the same way from its own views.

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

The ten-stage CORDICs of commit e05b23a raise the top's flops to 4,920 at
synthesis, so each of its ``clk`` chains will hold 936 or 937 flops, within
the limit. Bits 0 to 47 of the top are the partitions' chains, bit ``6p + i``
for chain ``i`` of ``u_antp``. ``scan_port_edge`` puts both ends of every
chain at the edge with the scan ports (north in the partition, south at the
top).

Each chain takes a slab of its clock's flops by x and runs down one half of
the slab and up the other. ``scan_band`` sets how a half-slab is walked. At
0 it is walked by height alone, and otherwise in horizontal bands of that
height in um, west to east and back in turn, so that neighbours in a chain
lie side by side. The partition's six chains share a core 110 um wide, so
its half-slabs average about 9 um, and it keeps 0. The top's are about
57 um wide, and it sets 4 um, because in r12, walked by height alone, its
chains stepped across them and the scan net of ``col_lanes[296]`` reached
445 ps of slew at its SI pin.

Scan ports in the functional mode
---------------------------------

The functional constraints of both levels cut setup from every ``scan_in``
port and to every ``scan_out`` port, and keep the port delays, the hold
check and the port budgets. With ``scan_en`` held low no flop loads SI, but
the kit's SDFH carries an SI setup arc without a condition on SE, which case
analysis leaves in place. Timed at 850 MHz, the long scan wires from the
top's south edge missed (``scan_in[41]`` to ``u_ant6``, -47.2 ps at TT in
r11) and gave r10's worst flat path. Hold stays timed, because it is the
check that the shift mode makes as well and the flow repairs hold in the
functional mode only. The budgets stay because the sign-off command requires
one above zero on every top input that enters a partition.

``make scan-port-proof`` proves the cut on the final netlists with Yosys
SAT: with ``scan_en`` low, no register, output or SRAM input depends on
``scan_in``, and at the top a partition's ``scan_out`` reaches only
``scan_out``. ``make signoff`` runs it with the own checks, and CI runs
``scan-port-proof-bad``, which must fail on ``tests/cases/scan_port_bad.v``.
In r14 both proofs passed on placed netlists (about 3.5 minutes each), and
only scan-port ends lost their setup check. A new block cuts these paths
only with such a proof of its own netlists.

Timing views
------------

``flow/stages/views.tcl`` writes each level's Liberty view from its final
database, one corner a tool run. The model's arcs are scalar, computed at
the input slews given in the following table, and every data input pin of
the slow, typical and fast views gets a ``max_transition`` of 320 ps, which
the model leaves out, so that the level above repairs and checks the wires
that it drives into the block.

============== ============== ======= ============================================
Setting        Slow, typical  Fast    Derived from
============== ============== ======= ============================================
``data_slew``  320 ps         0       the kit's slew limit, so that a setup arc
                                      holds for any slew that the level above may
                                      deliver. In r11 the arcs, built at zero
                                      slew, hid 343 ps of the 1.1 ns slew that the
                                      top delivered to ``scan_in`` pins.
``clock_slew`` 76 ps          0       the slew of the top's tree at the
                                      partitions' clock pins, 66 to 76 ps at SS in
                                      r11
============== ============== ======= ============================================

The fast view times hold, so it keeps zero slew. Both values are set in the
library script and serve both levels, so a new block with a different tree
or slew limit changes them there. The clock slew also moves each level's
mean clock arrival. Read on r11's final databases with the current script,
the partition's arrival is 230.87 ps at SS and 177.82 ps at TT, against
217.20 and 168.09 ps in r11, and the top's ``clk`` arrival 508.57 and
401.69 ps against 491.91 and 388.81 ps.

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

In r11 the final shares were 8.4% in the partition and 4.8% at the top. With
its stage margins the partition reached 12.3% at global route in r13. The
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

Release 1.0 (ce2880a, run r20) is not signed off at either level, and
requirement 8 is not met. Both levels' layer tables are within 4.5% of
the extraction but the top's M5 capacitance (+8.04%), and the stage
margins leave 4 partition ends and 22 top ends over. The ECO's slew
repeaters, the scan crossing entry and the ECO's route retry came after it
and have been run only on development runs (r21, r22). The top's VSS drop
(2.005% against its 2.0% share) is not traced. The open items stand in
``signoff/pending`` with their figures.
