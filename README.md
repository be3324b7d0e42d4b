# Imatra-UORA

Imatra-UORA is an eight-antenna OFDMA uplink random-access detector for an
802.11ax access point. After a trigger frame that offers random-access
resource units, it reports each unit as idle, single or collided (stations
whose frequency offsets differ widely), with the station's timing and
frequency offset. Eight hardened `uora_ant` partitions
each autocorrelate their antenna's HE-STF, capture both HE-LTF symbols into
four 256x64 SRAMs and accumulate delay-lag, symbol-lag and power sums for
each unit. The `uora_top` top combines the sums, closes a three-pass timing
and frequency correction loop and classifies the units. The target is ASAP7
at 850 MHz (SS, 0.63 V, 100 C).

![uora_top routed, run r39](runs/img/uora_top_route.png)

The specification is in `doc/plan.rst` (function, arithmetic, pipeline,
clocking, floorplan, budgets) and `doc/interface.rst` (ports, formats,
registers, resets). `doc/design_review.rst` lists the review findings and
what covers each.

## Status

**The top's RTL changed after r39, and the top is not signed off at
main's head.** Two functional mends went into the top (be0ef02). The core
takes no configuration while `ring_rst_n` reads low, so when both resets
overlap the first detection uses the registers' reset values; before, it
could take the ring side's power-up or pre-reset values. The timeout
count restarts only on input that can still complete a detection
(captured tones, and samples before the first tone for at most 4,095
sample cycles), so a detection short of tones ends in a timeout report
whatever samples or surplus tones keep arriving; before, it could wait
until `rst_n`. The rules are in `doc/interface.rst` (Reset, Requests that
meet). The bench's new run `test=both_resets` (23 start states) and four
new cases in `test=errors` fail on the previous RTL and pass on this one.
Sign-off's bench, coverage and mutant checks pass on it (99.8% lines,
99.2% branches, 28 of 30 and 19 of 20 mutants with the same two
equivalent survivors), and so does `make turnaround` (18 cycles).

Run r43 (`runs/r43_release_mends.rst`) rebuilt both levels on the mends
in one clean clone. The partition, whose netlist did not change, rebuilt
r42's layout and ended SIGNOFF PASS (28 checks), with its own checks
passing, correlation included, so requirement 8 is met at the partition.
The top's layout missed setup after detailed routing, -29.1 ps at SS on the
report FIFO's room flag `report_room_one`: no region held the flags, and
the path from the descriptor's unit count ran three times between the
north-east strip and the sequencer in the centre.

Since 4eda2ac the top's floorplan holds the room flags in the north-east
strip beside the reservation count (`doc/plan.rst`, Spine). Run r44
(`runs/r44_top_room_flags.rst`) laid the top out on it: the room flags
read +54.1 ps after detailed routing, and the worst setup end +36.5 ps
(`u_correct.freq[18]`), with TNS 0, overflow 0 and DRC 0. Run r45
(`runs/r45_release_room_flags.rst`) rebuilds both levels at 4eda2ac in a
clean clone: its partition ended SIGNOFF PASS (28 checks) with r43's
figures and views, and its own checks pass, each with its bad input; its
top equals r44's through detailed routing. **The top at main's head has
no sign-off verdict yet**: r44 was stopped in its ECO, and r45's ECO,
final database and sign-off had not finished when this was written. The figures below are r39's
unless a row names a later run, and r39's top is of the previous RTL.

**On the previous RTL, both levels were signed off from one `make signoff
THREADS=8` on a clean clone** at 15f86f5 (run r39,
`runs/r39_release_clean.rst`): SIGNOFF PASS
uora_ant (28 checks) and SIGNOFF PASS uora_top (29 checks), each with its
run record. Flat timing, the final-layout checks, scan shift, the
scan-port proofs and the turnaround count pass on the same run, each also
failing on its bad input, the hand-off views are built, and `make signoff`
ended `17 passed, 2 failed` after 6 h 40 min, the two failures being the
correlations. Requirement 8 is not met at either level, so the
exit criteria are not all met. r35 (e29f5e6) had signed off both levels
before, and release 1.1 (b133ba4, run r24) the partition only.

r39 is the first run whose stage reports list every constrained endpoint,
so its losses are exact. Up to r38 the lists stopped at the 1,000 worst
ends, and the margin check passed the ends that they left out, 39 to 58 a
stage in the partition and up to 137 at the top (`doc/flow.rst`,
Correlation). Those ends are mostly input port registers, and r39 shows
them over the margins at both levels: hold repair after the stage put
HB4xp67 delay cells on their port paths, which cost up to 197 ps each at
SS and left 48 to 92 ps of hold where a few ps were missing.

| Level or check | Verdict, run | What failed, and why |
|---|---|---|
| `uora_ant` sign-off | SIGNOFF PASS, 28 passed (r45 at 4eda2ac, clean clone; r43 and r42 the same; r39, r38 and r35 on the earlier hold repair) | nothing |
| `uora_top` sign-off | SIGNOFF PASS, 29 passed (r39, previous RTL); not yet run at main's head | r44's top at 4eda2ac meets setup after detailed routing (+36.5 ps at SS, extracted); its ECO and sign-off had not finished when this was written |
| requirement 8, partition | PASS (r43 at fe181d4, `make correlate-ant`; r42 the same); FAIL in r39 on the earlier hold repair | r43: layer R and C pass; 0 / 0 / 0 ends over the 70 / 50 / 20 ps margins, worst 64.9 / 45.4 / 12.4 ps |
| requirement 8, top | FAIL (r39) | layer R and C pass (M5 C +2.43%, M7 C +4.71% on 22 nets); 69 / 24 / 25 ends over the 115 / 95 / 65 ps margins, worst 175.0 / 113.6 / 81.3 ps: `u_desc.intake`, behind an HB4xp67 of 105 ps on `trig_valid` and clocked at 453.2 ps against the 539.7 ps that its port budget counts from, and the slow-corner CORDIC's stages 4 to 6, behind hold buffers such as a BUFx2 of 81.5 ps on 9.9 fF |
| flat timing, final layout, turnaround, scan shift, scan-port proofs, hand-off views | PASS (r39), each check also failing on its bad input; r43: the partition's final layout, scan shift and scan-port proofs and the turnaround pass, each with its bad input, and the top's were not run | nothing on r43's partition |

Since r39, main carries r42's change to the partition's hold repair
(below), and two changes to its checks: the margin check bounds an end
missing from an older list by the list's 1,000th row again, and the layer
check reports how far each layer's median can move with the choice of
nets. Three trials followed r39:

- r40 (`runs/r40_partition_hold_margin.rst`, not merged): hold repaired to
  20 ps at the partition's stages moved the hold buffers from the ECO to
  the clock tree (1,408 more cells) and made the losses worse (46 / 17 /
  2 ends over).
- r41 (`runs/r41_top_margins_head_partition.rst`, not merged): the top at
  margins of 170 / 120 / 75 ps reached +71.4 ps after detailed routing,
  against r39's +28.9 ps, and was stopped by memory in its ECO.
- r42 (`runs/r42_partition_hold_buffers.rst`): the partition's hold
  repair with buffers only, the HB cells kept out, at every stage and in
  the ECO. It met requirement 8 at the partition, 0 / 0 / 0 ends over with
  worst losses of 64.9 / 45.4 / 12.4 ps and layer R and C within 2.00%,
  and was signed off (SIGNOFF PASS, 28 passed) for 1,058 more cells (+0.6%
  of cell area). It is merged, so main's partition is r42's. The top has
  not been built on it, and flat timing has not been run with it.

Since release 1.1, main also carries these changes:

- From run r25 (`runs/r25_top_grid_margins.rst`), M5 straps every 2.7 um
  instead of 5.4 um.
- The report FIFO decides its error and timeout write from two registered
  room flags, so that `u_report`'s entry enables no longer wait for a
  round trip through the sequencer in the spine (`doc/plan.rst`, RTL
  freeze). Since r30 no entry register is over a margin.
- Stage margins from the earlier runs' largest losses, 70 / 50 / 20 ps in
  the partition and 115 / 95 / 65 ps at the top.
- The top's clock-tree stage leaves out mirroring, which gave different
  layouts from identical inputs in r27 and r28
  (`runs/r28_release_stopped.rst`). r30 ran that stage twice to the same
  database, and r35 rebuilt r30's layout from r27's placement.
- The top's ECO repairs hold with buffers only, with a 65 ps setup margin
  (`runs/r29_top_eco_hold.rst`). In r27 an HB4xp67 hold cell on a CORDIC
  path had left -143.9 ps.
- A threshold-voltage trim stage after the ECO, timed on an extraction of
  every routed net, swaps cells to another threshold voltage of the same
  footprint where a path is under its margin, and adds no cell or net
  (`runs/r31_top_trim.rst`, `runs/r32_release_trim.rst`). In r35 it took
  the top's one hold end from -2.1 to +6.2 ps.

The records are `runs/r27_report_write_margins.rst` to
`runs/r43_release_mends.rst`. The trials r33, r34, r37, r40 and
r41 are on branches that are not merged.

CI (`.ci/run`, which calls `make ci`) ended `16 passed, 0 failed` in 41
minutes on a clean clone at 4eda2ac, the room flags' commit, with an
empty HOME, beside r44 and r45. Later commits change only records and
documents.

The following table gives each target against the latest figure, from
r39 at 15f86f5 unless a row names another run. The top's figures of r39
are of the RTL before the mends, and its layout at main's head (r43) is
not signed off. Rows that name r24 were last measured on release 1.1
(b133ba4).

| Target | Limit | Measured |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, run record included (r43 at fe181d4) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, run record included (r39, previous RTL); not run on r43, whose detailed route reads -29.1 ps |
| Partition, placed slow-corner setup slack | -59 ps or better | +70.3 ps, TNS 0 (r43) |
| Top, placed slow-corner setup slack | -59 ps or better | +116.9 ps, TNS 0 (r39); +87.3 ps (r43) |
| Partition, routed, extracted setup and hold, every mode and corner | met | setup +24.8 ps (SS), +226.2 ps (TT), +252.2 ps (FF); hold +16.5 ps (SS), +14.6 ps (TT), +9.8 ps (FF) (r43) |
| Top, routed, extracted setup and hold, every mode and corner | met | setup +12.0 ps (SS), +184.6 ps (TT), +234.2 ps (FF); hold +23.8 ps (SS), +15.3 ps (TT), +7.6 ps (FF) (r39) |
| Flat timing across both levels (sta, both netlists and SPEFs) | met | setup +12.0 ps (SS), +250.5 ps (FF); hold +17.8 ps (SS), +4.6 ps (FF); both modes (r39) |
| Slew at SS | 320 ps | no pin over at either level (r39) |
| Clock-pin slew at TT | 60 ps | partition 37.3 ps (r43), top 50.4 ps (r39) |
| Port registers' skew to the mean at SS | 58.8 ps | partition 32.8 ps (r43), top 30.8 ps (r39) |
| Detection time, last tone to last report | 3,200 cycles | 3,077 cycles (bench `test=workload`, r43 at fe181d4) |
| Correction turnaround | 18 cycles | 18 cycles (`make turnaround`, r43 at fe181d4) |
| Partition cells | 28,000 planned | 61,092 synthesized, 64,205 routed (r43) |
| Top cells | 14,000 planned | 39,303 synthesized, 44,737 routed (r39) |
| SLVT share of cells | 32% a level | partition 11.0% (r43), top 4.7% (r39), routed |
| Partition utilization | 52% | 53.30% routed (r43) |
| Channels between partitions | 12 um | 10.15 um (unchanged floorplan) |
| Static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.30% (r43), top 1.35% on VSS (r39) (estimates: each SRAM counts its typical Liberty power, and the top charges each partition its own sign-off power, 35.56 mW at TT) |
| Power at TT on the bench's workload | none | partition 35.58 mW (r43), top 296.4 mW with the partitions (r39) (estimates) |
| Requirement 8, R and C | median error within 5%, M2 to M7 | partition within 2.00% on M2 to M5, M6 and M7 carry too little wire to judge (r43, r42); top within 4.71% on M2 to M7, M5 C +2.43% and M7 C +4.71% on 22 nets (r39) |
| Requirement 8, stage margins | no end of the 1,000 worst loses more | partition 70 / 50 / 20 ps: 0 / 0 / 0 ends over, worst 64.9 / 45.4 / 12.4 ps (r43, r42); top 115 / 95 / 65 ps: 69 / 24 / 25 ends over, worst 175.0 / 113.6 / 81.3 ps (r39); the first run with every endpoint in the stage lists |
| Scan shift through every chain, final netlists | all chains shift | partition 6 of 6 (r43), top 54 of 54 with the partitions (r39) |
| Bench, coverage, mutants | every run passes, 90%, 26 of 30 and 14 of 20 | pass at both levels at fe181d4 (the partition's in r43's sign-off, the top's by `signoff --only design,bench,coverage,mutants` and in CI); partition 100% lines, 100% branches, every mutant killed; top 99.8% lines, 99.2% branches, 28 of 30 and 19 of 20 mutants, the survivors equivalent (`doc/plan.rst`, Mutation survivors; `make mutant-proofs` for two of them) |

Figures that rest on the SRAMs' typical-only Liberty views are estimates,
and so are the top's, which time the partitions by their Liberty views. The
cell estimates of the specification are not met: the partition's
multipliers are split across stages to meet the clock, and the top's two
pipelined CORDICs are about 45% of its cells (run r01).

Run r39 took 6 h 40 min. The top's synthesis, which does not depend on
the partition, was built by `make synth-top` in the same checkout while
the partition ran, and `make signoff` found it current. Development runs
shared the machine with it, and the hand-off views of both levels were
built last. Earlier runs, releases 1.0 (r20, ce2880a) and 1.1 (r24,
b133ba4) among them, are listed in `runs/README.rst`.

Also open:

- The bench's register check accepts `done` beside `timeout` after a
  timeout report and beside `desc_error` after an error report, so a
  timeout or an error that also set `done` would pass it, although the
  interface specification says that each sets only its own bit.
- The HE-LTF sign table is a pseudo-random stand-in for the standard's
  sequence (`doc/plan.rst`), so the block does not yet strip the real
  HE-LTF, and it must be replaced before use on air.
- `rtl/uora_top.sv` instantiates the eight partitions and their columns
  one by one, which reads as repeated code.
- Review items C7 to C9 of the top's clock and chains (`doc/design_review.rst`)
  are open: a chain ending in the north-east strip, chain bands that ignore
  clock branches, and spread leaf clusters.
- The top's tree delivers 69.8 to 88.3 ps of slew at SS to the clock pins
  of the partitions (r35), over 76 ps at four of them, while the partition
  views are built at 76 ps; sign-off's 60 ps clock-pin check does not look
  at those pins (`doc/integration.rst`). Each `clkbuf_part_N` drives two
  partition clock pins of 12.3 fF each. Views built at 90 ps (r41, not
  merged) moved the partition's mean clock arrival at SS by 1.6 ps.
- The partition's `u_pass.stage_unit_first[8]` clears 320 sum bits through
  a synthesis chain of 16 buffers, and starts 20 of the 22 placement losses
  over 50 ps in r27. The router reaches the chain's loads by longer paths
  than the placement estimate, so no layer table corrects it. A branch
  that applies the clear from ten kept copies of the register was run
  through layout (r33, `runs/r33_partition_clear_copies.rst`) and is not
  merged: it removed the chain from the worst ends, but one clock pin read
  62.4 ps at TT and 84 ends went over the placement margin, 82 of them
  input-port registers whose placement slack had risen out of the
  placement's 1,000 worst.
- The top's layer capacitance per um differs between layouts by more than
  the 5% that requirement 8 allows. M5 C was 0.1205 fF/um in r20, 0.1336
  fF/um in r24, 0.1451 fF/um in r30 and r35 and 0.1478 fF/um in r32. M7,
  with 24 to 52 nets, read 0.150 fF/um (r30, r35), 0.171 fF/um (r32) and
  0.192 fF/um (r34). Three tables, each fitted on earlier layouts (r25 with
  r24, r30 with r27, and r32 with r27 and r34), missed the next layout on
  M5 or M7. The table fitted over r32, r27 and r34 reads r35's M7 C 17%
  off and r39's 4.71% off, so r39 passes on the layers. The median of 22
  to 52 nets moves with the choice of nets: on r39 the range that holds
  90% of the medians of resampled nets is -10.0% to +27.9% for M7 C and
  -3.0% to +5.2% for M5 C (`doc/plan.rst`, Correlation), so the next
  layout can miss again with the same table.
- The top's ECO reroutes the nets that its hold buffers join, and no stage
  times them before the trim: r30's one hold miss and r29's -14.6 ps come
  from there. The trim mends what a threshold-voltage swap can; a miss
  that it cannot mend (a path of cells that are all RVT, or no setup
  slack through any of them) stays in its log and goes to sign-off.
  `repair_timing -setup` on the routed top with its extraction stopped
  with a segmentation fault in three tries (r29).
- The report FIFO's room flags still close a loop through `u_seq` in the
  spine with its reservation count, and lose up to 161.3 ps from placement
  (r30). A trace of r30's four worst losses (placement against
  extraction, both reproduced to the figure) splits them into clock skew
  and derate that placement's ideal clocks do not see (22 to 95 ps), hold
  buffers added later on the paths' nets (23 to 150 ps) and longer routed
  wires (up to 38 ps). The room flags carry no unit's name after
  synthesis, so the tree hangs them on column 3 while `u_seq`, which
  loads them, is on the centre branch (94.8 ps of the 161.3 ps).
  In r43 the loop missed setup after detailed routing (-29.1 ps at SS
  from `a_count[2]` to `report_room_one`), with the flags placed in the
  centre. Held in the north-east strip since 4eda2ac, they read +54.1 ps
  after detailed routing in r44, and the loop still runs twice between
  the strip and the centre.
- Hold buffers at the top land far from their pins: 220 of r30's 630 sit
  more than 20 um from their driver, and 447 feed scan inputs, since the
  chains cross leaf clusters. A CORDIC flop's output net grew from 2 to
  35 um for one HB4xp67 at global route.
- Repair at placement to a margin of 165 ps was tried in memory on r30's
  placement: it reached 165 ps on its estimate, and legalization then
  took the worst slack to -15.2 ps; three passes ended at 123.0 ps. The
  flow's own repair to 170 ps (r37) ended at +115.7 ps. So the top's
  placement slack cannot simply be raised to r30's losses; whether margins
  of 170 / 120 / 75 ps, repaired to where the stages reach, would cover
  the losses is not known, since neither r37 nor r41 finished.
- The top's global-route stage still repairs hold with the HB delay
  cells, which the partition and both ECOs leave out. In r39 one of them
  (105.2 ps at SS) sits on `trig_valid`'s path to `u_desc.intake`, whose
  registers are also clocked 86.5 ps before the arrival that the port's
  budget counts from. Together they make the top's worst placement losses
  (up to 175.0 ps). Keeping HB cells out there, and a clock branch for
  `u_desc` at the mean arrival, are the next changes to try at the top.
- The top's placement is not always repeatable. r35 placed the top byte
  for byte as r27 did, and then rebuilt r30's layout, while r32's first
  pass, from the same inputs and also with eight threads beside other
  runs, gave a different placement database with equal figures and parted
  from r30 at the clock tree. The cause was not traced.
- Up to commit 15f86f5 the stage reports listed the 1,000 worst ends of
  each path group, and the margin check passed an end among the 1,000
  worst after extraction that a stage list left out whenever the list's
  last row put it within the margin. Read again with the current check,
  r35 leaves 41 / 39 / 58 such ends undecided in the partition and 137 /
  104 / 69 at the top, r36 48 / 42 / 57 and r38 50 / 42 / 52, so no run
  before r39 decided requirement 8 (`doc/flow.rst`, Correlation). The
  stages now list every constrained endpoint. In r38 two input-port
  registers behind an HB4xp67 hold buffer of 197 ps, which the ECO added,
  went over the partition's 20 ps global-route margin even on the bound.
- In r20's typical Liberty view of the top, `min_clock_tree_path` for a
  falling `clk` edge was above `max_clock_tree_path`; r24's typical view
  reads 243.1 to 275.8 ps in order. The cause was not traced.
- Synthesis buffers its high-fanout nets as chains of up to 23 buffers of
  fanout 10 (`u_pass.stage_unit_first`), which is where the partition's
  slot registers lose slack from placement to extraction. Removing the
  synthesis buffers before placement gave 3,300 fewer cells at equal slack
  through global route, but 13.6 ps less setup once routed, 75 / 21 / 9
  ends over the margins and layer C errors up to 12.6% (r23), so the
  chains stay and the cause is open.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | self-checking top-level testbench and ring host |
| `model/` | bit-true reference model, case generator and its tests |
| `tests/cases/` | generated stimulus and expected reports, and the checks' bad inputs |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library: `tech/`, `synth/`, `scan/`, `stages/`, `lib/`, and per-block `uora_ant/`, `uora_top/` |
| `signoff/` | sign-off configuration of each level, locked limits and open items |
| `scripts/` | the project's own checks: floorplan and final layout, scan shift, scan-port proof, flat timing, correlation |
| `doc/` | specification, interface, design review, integration notes, flow notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
Yosys with `read_slang`, SymbiYosys with z3, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
Python 3.11 with pytest, a Python with the `klayout` module for the GDS
(`PYTHON_EXE`), and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS counts as signed off.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, the four-state reset check, the mutant proofs, the scan-port proof's bad input, `signoff --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with its checks, `signoff --early` on both levels; it ends with a line `N passed, N failed` |
| `make xprop` | four-state Icarus simulation from unknown state; `make xprop-bad` shows it failing on a broken copy |
| `make scan-port-proof` | proves on the final netlists (Yosys SAT) that with `scan_en` low no register, output or macro input depends on a `scan_in` port, and that the top reads a partition's `scan_out` only into its own; `make scan-port-proof-bad` shows it failing on `tests/cases/scan_port_bad.v` |
| `make mutant-proofs` | proves the top's mutants 28 and 92 equivalent to the RTL (Yosys SAT and SBY PDR under `build/formal/`), runs a control for each that must fail, and ends with `MUTANT PROOFS PASS` or `FAIL` |
| `make tech` | technology set-up under `build/tech/` from the installed kit |
| `make synth-ant synth-top` | netlists under `build/<block>/synth/` |
| `make stage-delays-top` | worst slow-corner delay into each top register group, with ideal clocks, on the synthesized netlist or on the netlist and SPEF given as `STAGE_NETLIST`, `STAGE_SPEF` and `STAGE_LIB` |
| `make place-ant place-top` | floorplan and placement databases under `build/<block>/` |
| `make final-ant gds-ant views-ant` | the partition's clock tree, global and detailed routing, timing ECO on the routed database (`eco-ant`), threshold-voltage trim on its extraction (`trim-ant`), fill, final database, netlist, SPEF, GDS, and its LEF, Liberty views (slow, typical and fast, one session each) and mean clock arrival per corner under `build/uora_ant/views/` |
| `make final-top gds-top` | the same stages for the top, on the partition's views |
| `make views` | the hand-off views of both levels under `build/handoff/<block>/`: GDS, LEF, Liberty (slow, typical, fast), final netlist, SPEF under each corner's name (the kit has one extraction rule set), each mode's SDC with its port budgets resolved, and a `MANIFEST` with SHA-256; `make signoff` builds them last |
| `make layer-rc-fit-ant layer-rc-fit-top` | fit the block's pre-route layer R and C (`flow/<block>/layer_rc.tcl`, read by every stage) to the extraction of its routed database |
| `make signoff` | rebuilds both levels to GDS from a clean checkout, runs `signoff` on the partition and then the top, and the project's own checks (scan shift, scan-port proofs, final layout, turnaround, flat timing, correlation), each also on its bad input; it ends with a line `make signoff: N passed, N failed` |

`THREADS` (default 4) sets the threads of every tool, and a stage is rebuilt
when the content of its inputs changes.
