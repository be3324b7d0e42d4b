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

![uora_top routed, run r45](runs/img/uora_top_route.png)

The specification is in `doc/plan.rst` (function, arithmetic, pipeline,
clocking, floorplan, budgets) and `doc/interface.rst` (ports, formats,
registers, resets). `doc/design_review.rst` lists the review findings and
what covers each.

## Status

**Both levels are signed off at 4eda2ac** by run r45
(`runs/r45_release_room_flags.rst`), built in a clean clone with an empty
build folder: SIGNOFF PASS uora_ant (28 checks) and SIGNOFF PASS
uora_top (29 checks), each with its run record compared with
`runs/signoff.csv`. The top's sign-off ran on that build at f490501,
whose changes since 4eda2ac touch only records, documents and the pending
list. Main's later commits change records and documents, and the bench,
which since 09a41c7 checks the timeout report's offer to the cycle. The
RTL, constraints and flow are those of 4eda2ac. With the present bench,
sign-off's bench, coverage and mutants pass at both levels in CI; its
gate-level runs (gatesim) have not run with it, since they need r45's
netlists, which are not on this machine.

On r45's layouts the project's own checks pass, each but the views also
failing on its bad input: flat timing across both levels in both modes, the final-layout
checks, scan shift through every chain, the scan-port proofs, the
correction turnaround and the partition's correlation. The hand-off views
are built. **Requirement 8 is not met at the top** (`make correlate-top`),
so the exit criteria are not all met. r45 ran by make targets in two
clones, not as one `make signoff` from a clean checkout (its record lists
the steps).

| Level or check | Verdict, run | What failed, and why |
|---|---|---|
| `uora_ant` sign-off | SIGNOFF PASS, 28 passed (r45) | nothing |
| `uora_top` sign-off | SIGNOFF PASS, 29 passed (r45) | nothing |
| requirement 8, partition | PASS (r45, `make correlate-ant`) | nothing: layer R and C within 2.00%; 0 / 0 / 0 ends over the 70 / 50 / 20 ps margins, worst 64.9 / 45.4 / 12.4 ps |
| requirement 8, top | FAIL (r45, `make correlate-top`) | M7 C -8.43% on 26 nets (0.44% of the wire; the other layers within 1.86%); 31 / 35 / 22 ends over the 115 / 95 / 65 ps margins, worst 155.0 / 118.9 / 102.7 ps, mostly the difference CORDIC's stage 3 and `u_class.single_limit`, and `u_seq.next_unit[4]` and `feed_smp_data[123]` at placement |
| flat timing, final layout, turnaround, scan shift, scan-port proofs, hand-off views | PASS (r45), each check but the views also failing on its bad input | nothing |

CI (`.ci/run`, which calls `make ci`) ended `16 passed, 0 failed` in 19
minutes on a clean clone at 09a41c7 with an empty HOME, as it had at
0fb043c and e0b034c. Later commits change records and documents only.

The following table gives each target against r45's figure at 4eda2ac.

| Target | Limit | Measured (r45) |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, run record included |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, run record included |
| Partition, placed slow-corner setup slack | -59 ps or better | +70.3 ps, TNS 0 |
| Top, placed slow-corner setup slack | -59 ps or better | +89.2 ps, TNS 0 |
| Partition, routed, extracted setup and hold, every mode and corner | met | setup +24.8 ps (SS), +226.2 ps (TT), +252.2 ps (FF); hold +16.5 ps (SS), +14.6 ps (TT), +9.8 ps (FF) |
| Top, routed, extracted setup and hold, every mode and corner | met | setup +3.8 ps (SS), +202.8 ps (TT), +253.4 ps (FF); hold +9.9 ps (SS), +11.3 ps (TT), +5.4 ps (FF) |
| Flat timing across both levels (sta, both netlists and SPEFs) | met | setup +3.8 ps (SS), +270.4 ps (FF); hold +9.9 ps (SS), +5.4 ps (FF); both modes |
| Slew at SS | 320 ps | no pin over at either level; top worst 291.2 ps |
| Clock-pin slew at TT | 60 ps | partition 37.3 ps, top 48.1 ps |
| Port registers' skew to the mean at SS | 58.8 ps | partition 32.8 ps, top 25.8 ps |
| Detection time, last tone to last report | 3,200 cycles | 3,077 cycles (bench `test=workload`) |
| Correction turnaround | 18 cycles | 18 cycles (`make turnaround`) |
| Partition cells | 28,000 planned | 61,092 synthesized, 64,205 routed |
| Top cells | 14,000 planned | 38,516 synthesized, 44,155 routed |
| SLVT share of cells | 32% a level | partition 11.0%, top 6.7%, routed |
| Partition utilization | 52% | 53.30% routed |
| Channels between partitions | 12 um | 10.15 um |
| Static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.30%, top 1.35% on VSS (estimates: each SRAM counts its typical Liberty power, and the top charges each partition its own sign-off power, 35.58 mW at TT) |
| Power at TT on the bench's workload | none | partition 35.58 mW, top 297.15 mW with the partitions (estimates) |
| Requirement 8, R and C | median error within 5%, M2 to M7 | partition within 2.00% on M2 to M5, M6 carries too little wire to judge; top M7 C -8.43% on 26 nets, the rest within 1.86% |
| Requirement 8, stage margins | no end of the 1,000 worst loses more | partition 70 / 50 / 20 ps: 0 / 0 / 0 ends over; top 115 / 95 / 65 ps: 31 / 35 / 22 ends over, worst 155.0 / 118.9 / 102.7 ps |
| Scan shift through every chain, final netlists | all chains shift | partition 6 of 6, top 54 of 54 with the partitions |
| Bench, coverage, mutants | every run passes, 90%, 26 of 30 and 14 of 20 | pass at both levels in sign-off (r45), and with the present bench in CI at 09a41c7 with the same figures; partition 100% lines, 100% branches, every mutant killed; top 99.8% lines, 99.2% branches, 28 of 30 and 19 of 20 mutants, the survivors equivalent (`doc/plan.rst`, Mutation survivors; `make mutant-proofs` for two of them) |

Figures that rest on the SRAMs' typical-only Liberty views are estimates,
and so are the top's, which time the partitions by their Liberty views. The
cell estimates of the specification are not met: the partition's
multipliers are split across stages to meet the clock, and the top's two
pipelined CORDICs are about 45% of its cells (run r01).

Earlier runs, releases 1.0 (r20, ce2880a) and 1.1 (r24, b133ba4) among
them, and trials that are not merged, are listed in `runs/README.rst`.

Also open:

- Requirement 8 at the top (table above). The layer table misses M7 C,
  whose median over 22 to 52 nets has moved between layouts by more than
  5% (0.150 to 0.192 fF/um from r30 to r45) and moves with the choice of
  nets (-19.7% to -3.8% for the medians of resampled nets in r45,
  `doc/plan.rst`, Correlation). Traced in r30 and r39, the stage losses
  came from clock skew and derate that placement's ideal clocks do not
  see, and from hold buffers added after a stage on the paths' nets; in
  r44 legalization moved cells by up to 45 um after each stage's repair.
  On r30's placement, repair to 165 ps was undone by legalization, so the
  top's margins cannot simply be raised to its losses.
- The top's global-route stage repairs hold with the HB delay cells, which
  the partition and both ECOs leave out, and the top's hold buffers land
  far from their pins, since the scan chains cross leaf clusters (review
  items C7 to C9, `doc/design_review.rst`: a chain ending in the north-east
  strip, chain bands that ignore clock branches, and spread leaf
  clusters).
- The top's ECO reroutes the nets that its hold buffers join, and no stage
  times them before the trim, which mends only what a threshold-voltage
  swap can: in r45 the ECO left setup at -46.3 ps and the trim took it to
  +3.8 ps with 12 swaps. A miss that the trim cannot mend goes to sign-off.
- The top's placement is not always repeatable: one pass from r30's inputs
  gave a different placement database with equal figures (r32). The cause
  was not traced. r45's floorplan, placement and clock-tree databases are
  byte-identical to r44's.
- The top's tree delivers 68.1 to 79.6 ps of slew at SS to the partitions'
  clock pins (r45, read once in OpenSTA on the sign-off netlist and SPEF),
  over 76 ps at `u_ant1`, while the partition views are built at 76 ps;
  sign-off's 60 ps clock-pin check does not look at those pins
  (`doc/integration.rst`).
- The partition's `u_pass.stage_unit_first[8]` clears 320 sum bits through
  a synthesis chain of 16 buffers, which is where its slot registers lose
  slack from placement to extraction. Removing the synthesis buffers (r23)
  and applying the clear from ten kept copies (r33, not merged) each lost
  more elsewhere.
- The bench's register check accepts `done` beside `timeout` after a
  timeout report and beside `desc_error` after an error report, so a
  timeout or an error that also set `done` would pass it, although the
  interface specification says that each sets only its own bit.
- The HE-LTF sign table is a pseudo-random stand-in for the standard's
  sequence (`doc/plan.rst`), so the block does not yet strip the real
  HE-LTF, and it must be replaced before use on air.
- `rtl/uora_top.sv` instantiates the eight partitions and their columns
  one by one, which reads as repeated code.
- In r20's typical Liberty view of the top, `min_clock_tree_path` for a
  falling `clk` edge was above `max_clock_tree_path`; r24's view reads
  them in order. The cause was not traced.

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
