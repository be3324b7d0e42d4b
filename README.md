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

![uora_top routed, release run r24](runs/img/uora_top_route.png)

The specification is in `doc/plan.rst` (function, arithmetic, pipeline,
clocking, floorplan, budgets) and `doc/interface.rst` (ports, formats,
registers, resets). `doc/design_review.rst` lists the review findings and
what covers each.

## Status

Release 1.1 is commit b133ba4. Run r24 built it with one `make signoff
THREADS=8` on a clean clone (`runs/r24_release_1_1.rst`). **The partition
is signed off**: `signoff` ends SIGNOFF PASS uora_ant with 28 checks
passed, its run record included, and `signoff run signoff/uora_ant.toml
--release` on the same build ends SIGNOFF PASS as well. **The top is not signed off**: it ends
SIGNOFF FAIL with 27 checks passed. Its one technical miss is the static
IR drop on VSS, 2.006% against the top's 2.0% share, which stays open on
its pending row. The record check also fails, because `runs/signoff.csv`
still held r11's figures for the top when the run started; the run with
`--record` on the same build then wrote r24's figures and ended SIGNOFF
OPEN uora_top, 27 passed, with only the IR drop open. Requirement 8
is not met at either level. The verdicts are given in the following table.

| Level or check | r24 verdict | What failed, and why |
|---|---|---|
| `uora_ant` sign-off | SIGNOFF PASS, 28 passed | nothing |
| `uora_top` sign-off | SIGNOFF FAIL, 27 passed, IR open | run record (r11's figures in `runs/signoff.csv`); IR drop 2.006% on VSS at the clock leaf buffers at the foot of the channel between `u_ant2` and `u_ant4`, which holds one VSS strap 5 um away from them (open on its pending row). Setup and hold are met at every corner in both modes (+20.1 ps setup and +14.5 ps hold at SS, +6.8 ps hold at FF), no pin is over the slew limit, and crossings and levels pass |
| flat timing, both levels | PASS | setup +20.1 ps at SS and +229.9 ps at FF, hold +12.5 ps at SS and +4.0 ps at FF, both modes |
| requirement 8, partition | FAIL | layer R and C pass; 1 / 0 / 2 of the 1,000 worst ends lose more than the 60 / 45 / 15 ps margins, worst 62.5 / 42.8 / 17.8 ps (a `u_pass` slot register, the `tone_value[2]` input, the `sum_data[109]` output); margins of 65 / 50 / 20 ps were tried in r26, which was stopped in detailed route (`runs/r26_partition_margins.rst`) |
| requirement 8, top | FAIL | M5 capacitance -5.96% (limit 5%), every other layer within 1.7%; 29 / 8 / 9 ends over the 85 / 60 / 55 ps margins, worst 112.2 / 77.6 / 68.2 ps, in `u_report`, `rpt_data`, one `col_lanes` register and `u_desc`'s intake |
| final layout, turnaround, scan shift, scan-port proofs, each with its bad input | PASS | every step passed: final layout checks of both levels, turnaround 18 cycles, scan shift through 6 of 6 partition chains and 54 of 54 top chains, scan-port proofs of both levels |

Since release 1.1, main carries the following changes, none of them yet
through one `make signoff` of its own:

- From run r25 (`runs/r25_top_grid_margins.rst`), M5 straps every 2.7 um
  instead of 5.4 um. r25 read an IR drop of 0.80% on VSS and 0.77% on VDD
  (estimates), so the pending IR row is removed. The top's layer table was
  refitted over r25 and r24 (M5 C 0.134 fF/um).
- The report FIFO decides its error and timeout write from two registered
  room flags, so that `u_report`'s entry enables no longer wait for a
  round trip through the sequencer in the spine, the path that lost up to
  124.5 ps from placement in r20, r24 and r25. The ports behave as
  before (`doc/plan.rst`, RTL freeze).
- Stage margins of 65 / 50 / 20 ps in the partition and 115 / 95 / 65 ps at
  the top, each from the earlier runs' largest losses.
- The top's ECO repairs hold with buffers only, with a 65 ps setup margin,
  and the top's clock-tree stage leaves out mirroring.

The development run r27 at f27add7 (`runs/r27_report_write_margins.rst`)
signed off the partition with its new margins, SIGNOFF PASS with 28 checks,
and its correlation left one end over, 68.2 ps against 65 ps at placement,
which is traced to a 320-load clear register in `u_pass`. The top's ECO put
an HB4xp67 hold cell on a CORDIC path there, which the final stage read
at -143.9 ps. On r27's routed layout, hold repair by buffers only left
-14.6 ps (`runs/r29_top_eco_hold.rst`), on CORDIC paths whose launch nets
also feed scan inputs that got hold buffers; a sizing pass on a second
extraction after the ECO would be needed for those, and the flow does not
have one yet. The release run r28 on a
clean clone of the same commit (`runs/r28_release_stopped.rst`) built a
partition identical to r27's and signed it off, run record included. Its
top parted from r27's at the mirroring after the clock tree, which gave
different results from identical inputs, and it was stopped in the ECO.

CI (`.ci/run`, which calls `make ci`) ended `16 passed, 0 failed` in 19
minutes on a clean clone at f27add7, beside runs r27 and r28.

The following table gives each target against release 1.1's figure, from
run r24 at b133ba4 unless the row names another run.

| Target | Limit | Measured (r24 unless named) |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, also under `--release` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 passed (run record; IR drop open on its pending row); SIGNOFF OPEN, 27 passed, IR open, on the same build once `--record` wrote its figures |
| Partition, placed slow-corner setup slack | -59 ps or better | +59.9 ps, TNS 0 |
| Top, placed slow-corner setup slack | -59 ps or better | +85.3 ps, TNS 0 |
| Partition, routed, extracted setup and hold, every mode and corner | met | setup +25.1 ps (SS), +219.4 ps (TT), +247.3 ps (FF); hold +8.8 ps (FF) |
| Top, routed, extracted setup and hold, every mode and corner | met | setup +20.1 ps (SS), +197.2 ps (TT), +251.4 ps (FF); hold +14.5 ps (SS), +6.8 ps (FF) |
| Flat timing across both levels (sta, both netlists and SPEFs) | met | setup +20.1 ps (SS), +229.9 ps (FF); hold +12.5 ps (SS), +4.0 ps (FF); both modes |
| Slew at SS | 320 ps | no pin over at either level |
| Clock-pin slew at TT | 60 ps | partition 58.0 ps, top 47.5 ps |
| Port registers' skew to the mean at SS | 58.8 ps | partition 34.8 ps, top 33.2 ps |
| Detection time, last tone to last report | 3,200 cycles | 3,077 cycles (bench `test=workload`) |
| Correction turnaround | 18 cycles | 18 cycles (`make turnaround`) |
| Partition cells | 28,000 planned | 61,092 synthesized, 63,074 routed |
| Top cells | 14,000 planned | 38,750 synthesized, 44,261 routed |
| SLVT share of cells | 32% a level | partition 10.5%, top 2.4%, routed |
| Partition utilization | 52% | 53.02% routed |
| Channels between partitions | 12 um | 10.15 um (unchanged floorplan) |
| Static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.34%; top 2.006% on VSS, over its share (estimates: each SRAM counts its typical Liberty power, and the top charges each partition its own sign-off power, 35.56 mW at TT, which is 284.4 of the top's 296.7 mW) |
| Power at TT on the bench's workload | none | partition 35.56 mW, top 296.7 mW with the partitions (estimates) |
| Requirement 8, R and C | median error within 5%, M2 to M7 | partition within 4.5% on M2 to M5 (M6 and M7 carry too little wire to judge); top within 1.7% but M5 C -5.96% |
| Requirement 8, stage margins | no end of the 1,000 worst loses more | partition 60 / 45 / 15 ps: 1 / 0 / 2 ends over, worst 62.5 / 42.8 / 17.8 ps; top 85 / 60 / 55 ps: 29 / 8 / 9 ends over, worst 112.2 / 77.6 / 68.2 ps |
| Scan shift through every chain, final netlists | all chains shift | partition 6 of 6, top 54 of 54 with the partitions |
| Bench, coverage, mutants | every run passes, 90%, 26 of 30 and 14 of 20 | pass at both levels (sign-off's bench, coverage and mutants checks of r24); partition 100% lines, 99.3% branches, every mutant killed; top 99.8% lines, 98.7% branches, 28 of 30 and 19 of 20 mutants, the survivors equivalent (`doc/plan.rst`, Mutation survivors; `make mutant-proofs` for two of them) |

Figures that rest on the SRAMs' typical-only Liberty views are estimates,
and so are the top's, which time the partitions by their Liberty views. The
cell estimates of the specification are not met: the partition's
multipliers are split across stages to meet the clock, and the top's two
pipelined CORDICs are about 45% of its cells (run r01).

Run r24 is one `make signoff THREADS=8` on a clean clone at b133ba4; the
top's synthesis, which does not depend on the partition, was built by
`make synth-top` in the same checkout while the partition ran, and `make
signoff` found it current. It ended `make signoff: 16 passed, 3 failed`
(the top's sign-off and both correlations) after 4 h 56 min, with the
hand-off views of both levels built last. Earlier runs, release 1.0 (r20, ce2880a) among them, are listed
in `runs/README.rst`.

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
  than the placement estimate, so no layer table corrects it. Applying the
  clear from a copy of the register for each sum and slot, or after the
  adder, would cut it; that RTL change is not made.
- The top's M5 capacitance per um differs between layouts by more than
  the 5% that requirement 8 allows: 0.1205 fF/um in r20 and 0.1336 fF/um
  in r24. M5 carries under 10% of the top's wire, so a table fitted on
  one layout misses the next.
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
| `make final-ant gds-ant views-ant` | the partition's clock tree, global and detailed routing, timing ECO on the routed database (`eco-ant`), fill, final database, netlist, SPEF, GDS, and its LEF, Liberty views (slow, typical and fast, one session each) and mean clock arrival per corner under `build/uora_ant/views/` |
| `make final-top gds-top` | the same stages for the top, on the partition's views |
| `make views` | the hand-off views of both levels under `build/handoff/<block>/`: GDS, LEF, Liberty (slow, typical, fast), final netlist, SPEF under each corner's name (the kit has one extraction rule set), each mode's SDC with its port budgets resolved, and a `MANIFEST` with SHA-256; `make signoff` builds them last |
| `make layer-rc-fit-ant layer-rc-fit-top` | fit the block's pre-route layer R and C (`flow/<block>/layer_rc.tcl`, read by every stage) to the extraction of its routed database |
| `make signoff` | rebuilds both levels to GDS from a clean checkout, runs `signoff` on the partition and then the top, and the project's own checks (scan shift, scan-port proofs, final layout, turnaround, flat timing, correlation), each also on its bad input; it ends with a line `make signoff: N passed, N failed` |

`THREADS` (default 4) sets the threads of every tool, and a stage is rebuilt
when the content of its inputs changes.
