# Imatra-UORA

Imatra-UORA is an eight-antenna OFDMA uplink random-access detector for an
802.11ax access point. After a trigger frame that offers random-access
resource units, it reports each unit as idle, single or collided, with the
station's timing and frequency offset. Eight hardened `uora_ant` partitions
each autocorrelate their antenna's HE-STF, capture both HE-LTF symbols into
four 256x64 SRAMs and accumulate delay-lag, symbol-lag and power sums for
each unit. The `uora_top` top combines the sums, closes a three-pass timing
and frequency correction loop and classifies the units. The target is ASAP7
at 850 MHz (SS, 0.63 V, 100 C).

![uora_top routed, run r35](runs/img/uora_top_route.png)

The specification is in `doc/plan.rst` (function, arithmetic, pipeline,
clocking, floorplan, budgets) and `doc/interface.rst` (ports, formats,
registers, resets). `doc/design_review.rst` lists the review findings and
what covers each.

## Status

**Both levels are signed off from one `make signoff THREADS=8` on a clean
clone** at e29f5e6 (run r35, `runs/r35_release_clean.rst`): SIGNOFF PASS
uora_ant (28 checks) and SIGNOFF PASS uora_top (29 checks), each with its
run record. Flat timing, the final-layout checks, scan shift, the
scan-port proofs and the turnaround count pass on the same run, each also
failing on its bad input, the hand-off views are built, and `make
signoff` ended `17 passed, 2 failed`, the two being the correlations.
Requirement 8 is not met at either level on that run, so the exit
criteria are not all met. Release 1.1 (b133ba4, run r24) signed off the
partition only.

| Level or check | Verdict, run | What failed, and why |
|---|---|---|
| `uora_ant` sign-off | SIGNOFF PASS, 28 passed (r35; r32, r27 the same); SIGNOFF PASS on main's head (r38) | nothing |
| `uora_top` sign-off | SIGNOFF PASS, 29 passed (r35) | nothing; setup +12.3 ps at SS and hold +6.2 ps at FF after the trim stage's one swap |
| requirement 8, partition | FAIL (r35); FAIL by 2 ends at main's head (r38) | r35: layer R and C pass; 1 / 0 / 0 of the 1,000 worst ends over the 65 / 50 / 20 ps margins, worst 68.2 ps at `u_pass.sum_d_re_slot[4]`. r38: 0 / 0 / 2 over 70 / 50 / 20 ps, two input-port registers behind a hold buffer whose global-route slack lies beyond the stage's 1,000 worst, a loss of more than 21.7 ps. Both runs leave 39 to 58 ends a stage undecided, read again with the current check |
| requirement 8, top | FAIL (r35) | M5 C -7.41% and M7 C +20.08% (24 nets), every other layer within 0.5%; 7 / 3 / 3 ends over the 115 / 95 / 65 ps margins, worst 161.3 / 111.6 / 66.3 ps: the report FIFO's room flags, `u_report.committed[1]` to `[3]` and three CORDIC registers; 137 / 104 / 69 ends undecided, read again with the current check |
| flat timing, final layout, turnaround, scan shift, scan-port proofs, hand-off views | PASS (r35), each check also failing on its bad input | nothing |

Since r35, main carries three changes. The two in the partition were run
on the partition alone (r36 and r38). The top has not been built on them,
and its refitted layer table has not been checked on a layout of its own.
The next `make signoff` at the head checks both levels.

- The partition's placement margin is 70 ps instead of 65 ps, from the
  worst placement loss of r27 and r32 (68.2 ps). With it, r36 counted 0 /
  0 / 0 ends over the margins at the partition (worst 62.5 / 43.1 / 15.0
  ps), with 48 / 42 / 57 ends that its 1,000-end stage lists left
  undecided, and failed sign-off on two clock pins at 60.87 ps
  (`runs/r36_partition_margin_refit.rst`).
- Every SRAM clock pin of the partition joins its leaf through a clock
  buffer of its own. `u_ltf0`'s 25 fF on a leaf of 17 flops had caused
  r36's clock-pin miss. In r38 the worst clock pin read 52.3 ps at TT,
  and the partition was signed off
  (`runs/r38_partition_sram_clock_buffers.rst`).
- The top's layer table is fitted over r32, r27 and r34 together (M5 C
  0.1492 fF/um, M7 C 0.1760 fF/um). It reads r35's M5 C 2.8% off and its
  M7 C 17% off.

A trial of the top with margins of 170 / 120 / 75 ps from r30's and r32's
losses (r37, `runs/r37_top_margins_stopped.rst`) was stopped in detailed
routing by the machine's memory. Its placement repair ended at +115.7 ps
against its 170 ps target.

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
`runs/r38_partition_sram_clock_buffers.rst`. The trials r33, r34 and r37
are on branches that are not merged.

CI (`.ci/run`, which calls `make ci`) ended `16 passed, 0 failed` in 25
minutes on a clean clone at 68899d5, beside r35's own checks.

The following table gives each target against the latest figure: both
levels from r35 at e29f5e6, and for the partition at main's head from
r38 where it differs. Rows that name r24 were last measured on release
1.1 (b133ba4).

| Target | Limit | Measured |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, run record included (r35; r38 at the head) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, run record included (r35) |
| Partition, placed slow-corner setup slack | -59 ps or better | +64.9 ps, TNS 0 (r35); +70.3 ps (r38) |
| Top, placed slow-corner setup slack | -59 ps or better | +116.9 ps, TNS 0 (r35) |
| Partition, routed, extracted setup and hold, every mode and corner | met | setup +21.9 ps (SS), +217.6 ps (TT), +245.4 ps (FF); hold +7.4 ps (FF) (r35); setup +24.4 ps (SS), hold +6.6 ps (FF) (r38) |
| Top, routed, extracted setup and hold, every mode and corner | met | setup +12.3 ps (SS), +157.3 ps (TT), +207.2 ps (FF); hold +23.8 ps (SS), +15.9 ps (TT), +6.2 ps (FF) (r35) |
| Flat timing across both levels (sta, both netlists and SPEFs) | met | setup +12.3 ps (SS), +228.2 ps (FF); hold +13.7 ps (SS), +2.7 ps (FF); both modes (r35) |
| Slew at SS | 320 ps | no pin over at either level (r35) |
| Clock-pin slew at TT | 60 ps | partition 55.0 ps (r35), 52.3 ps (r38); top 48.4 ps (r35) |
| Port registers' skew to the mean at SS | 58.8 ps | partition 35.9 ps (r35), 31.4 ps (r38); top 35.7 ps (r35) |
| Detection time, last tone to last report | 3,200 cycles | 3,077 cycles (bench `test=workload`, r35) |
| Correction turnaround | 18 cycles | 18 cycles (`make turnaround`, r35) |
| Partition cells | 28,000 planned | 61,092 synthesized, 63,085 routed (r35) |
| Top cells | 14,000 planned | 39,303 synthesized, 44,816 routed (r35) |
| SLVT share of cells | 32% a level | partition 10.8%, top 4.0%, routed (r35) |
| Partition utilization | 52% | 53.04% routed (r35), 53.08% (r38) |
| Channels between partitions | 12 um | 10.15 um (unchanged floorplan) |
| Static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.35%, top 1.35% on VSS (r35) (estimates: each SRAM counts its typical Liberty power, and the top charges each partition its own sign-off power, 35.57 mW at TT) |
| Power at TT on the bench's workload | none | partition 35.57 mW, top 296.5 mW with the partitions (r35) (estimates) |
| Requirement 8, R and C | median error within 5%, M2 to M7 | partition within 4.6% on M2 to M5, M6 and M7 carry too little wire to judge (r35, r38); top within 0.5% but M5 C -7.41% and M7 C +20.08% (r35) |
| Requirement 8, stage margins | no end of the 1,000 worst loses more | partition 65 / 50 / 20 ps: 1 / 0 / 0 ends over, worst 68.2 / 47.4 / 18.6 ps (r35); 70 / 50 / 20 ps: 0 / 0 / 2, worst 57.9 / 41.7 / >21.7 ps (r38); top 115 / 95 / 65 ps: 7 / 3 / 3 ends over, worst 161.3 / 111.6 / 66.3 ps (r35); every run up to r38 leaves ends undecided (`doc/flow.rst`, Correlation) |
| Scan shift through every chain, final netlists | all chains shift | partition 6 of 6, top 54 of 54 with the partitions (r35) |
| Bench, coverage, mutants | every run passes, 90%, 26 of 30 and 14 of 20 | pass at both levels (sign-off's checks in r35); partition 100% lines, 99.3% branches, every mutant killed; top 99.8% lines, 98.8% branches, 28 of 30 and 19 of 20 mutants, the survivors equivalent (`doc/plan.rst`, Mutation survivors; `make mutant-proofs` for two of them) |

Figures that rest on the SRAMs' typical-only Liberty views are estimates,
and so are the top's, which time the partitions by their Liberty views. The
cell estimates of the specification are not met: the partition's
multipliers are split across stages to meet the clock, and the top's two
pipelined CORDICs are about 45% of its cells (run r01).

Run r35 took 6 h 46 min. The top's synthesis, which does not depend on
the partition, was built by `make synth-top` in the same checkout while
the partition ran, and `make signoff` found it current. Development runs
shared the machine with it, and the hand-off views of both levels were
built last. Earlier runs, releases 1.0 (r20, ce2880a) and 1.1 (r24,
b133ba4) among them, are listed in `runs/README.rst`.

Also open:

- The HE-LTF sign table is a pseudo-random stand-in for the standard's
  sequence (`doc/plan.rst`), so the block does not yet strip the real
  HE-LTF, and it must be replaced before use on air.
- `rtl/uora_top.sv` instantiates the eight partitions and their columns
  one by one, which reads as repeated code.
- Review items C7 to C9 of the top's clock and chains (`doc/design_review.rst`)
  are open: a chain ending in the north-east strip, chain bands that ignore
  clock branches, and spread leaf clusters.
- The top's tree delivers 67.3 to 85.8 ps of slew at SS to the clock pins
  of the partitions (r24), over 76 ps at five of them, while the partition
  views are built at 76 ps; sign-off's 60 ps clock-pin check does not look
  at those pins (`doc/integration.rst`). Each `clkbuf_part_N` drives two
  partition clock pins of 12.3 fF each.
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
  M5 or M7, so the layer part of requirement 8 at the top stays listed as
  missed. The table at the head reads r35's M5 C 2.8% off and its M7 C
  17% off.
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
  the losses is not known, since r37 did not finish.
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
