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

![uora_top routed, run r18 (development run at the head flow)](runs/img/uora_top_route.png)

![uora_ant routed, run r09](runs/img/uora_ant_route.png)

The specification is in `doc/plan.rst` (function, arithmetic, pipeline,
clocking, floorplan, budgets) and `doc/interface.rst` (ports, formats,
registers, resets). `doc/design_review.rst` lists the review findings and
what covers each.

## Status

The design is not signed off, and release 1.0 is not made. The last
complete `make signoff` is run r11 (clean clone at 3c02114): SIGNOFF PASS on
the partition, SIGNOFF FAIL on the top (setup -185.7 ps at SS), with flat
timing and both correlations failing. The release candidate r15 (clean
clone at 2bc2cb0) rebuilt the partition with its fitted layer table and
ended SIGNOFF FAIL on it, on one 89 um net 5% over the slew limit (6 pins,
337 ps at SS), and was stopped during the top's placement, because the
fixes below had made its top obsolete and the run and `signoff --release`
on both levels could not both finish in the time left.

Since r11 the design and flow changed at the causes of r11's misses, each
judged on a development run and listed in `runs/`:

- RTL (frozen at 4e8954b): ten-stage CORDICs at e05b23a (turnaround 18 of
  18 cycles, slowest synthesized top stage 923.9 ps against a 955 ps
  budget), and the sequencer reads the descriptor unit's registered take at
  f0e1a38, so the descriptor port reaches only `u_desc`'s registers. Both
  keep the bench bit-exact and every port's cycles (`doc/plan.rst`, RTL
  freeze; review P1 to P4 in `doc/design_review.rst`).
- Top clock trees: every subtree delayed to its latest sibling, the branches
  balanced again at global route, a fifth branch at the root for the
  loop's centre units, hold repaired at global route only (r16). On the
  ten-stage netlist (r16e) global route left only scan-input and
  `trig_valid` ends under the margin, both fixed since.
- Scan ports are no longer timed for setup in the functional mode, proved
  by `make scan-port-proof` (r14); partition views carry the slews that
  the top delivers and a slew limit on every data pin, which explains and
  removes most of r11's flat-timing gap (`runs/r11_flat_paths.rst`).
- Requirement 8: stage margins for both levels and a fixed margin check
  (r13); the top's layer table fitted over r11 and r12.
- MAC pins beside the descriptor intake, scan chains walked in bands,
  slew margin at global route.

At the head of the flow, `make signoff-ant` on a clean clone signs the
partition off again (r19: SIGNOFF PASS, setup +23.1 ps, hold +9.3 ps). A
development run of the top (r18, on partition views written from r11's
layout) met setup at every stage with TNS 0 and, on its final database,
sign-off's slack check reads setup met at every corner (+19.7 ps at SS)
and its clock check passes (clock-pin slew 47.7 ps). Left at the top: hold
on one SI pin (-2.3 ps at FF), shift-mode hold from `rst_n` into the core
reset synchronizer (-78.8 ps at FF; the shift constraints now drop that
check as the functional ones do, not yet rerun by sign-off), and 66 slew
pins on repeater hops over the north partitions (`signoff/pending`,
`runs/r18_top_settled_balance.rst`). None of this has been through one
`make signoff` yet; the next such run on a clean clone is to be the
release run. The own checks that r11 failed are listed in `signoff/pending` with
what has changed since. CI (`.ci/run`, which calls `make ci`) ended
`16 passed, 0 failed` in 20 minutes on a clean clone at fa6c958.

The following table gives each target against the measured figure, with
the run and commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition, placed slow-corner setup slack | -59 ps or better | +1.7 ps, TNS 0 | r02, c22de97 |
| Top, placed slow-corner setup slack | -59 ps or better | -15.7 ps, TNS -43.5 ps (r10); -6.7 ps with unit branches and repeaters (r12, development run); +0.3 ps, TNS 0 with the MAC pins by the spine and chains in bands (r16c, development run); +82.9 ps, TNS 0 at the head flow, and +51.4 ps at global route (r17, development run) | r10, 8df5e25; r12, db5924b; r16c, 6a2aa84; r17, dc92bc7 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, at the head flow (`make signoff-ant` on a clean clone, r19); before: SIGNOFF PASS in r09 and r11, and SIGNOFF FAIL on 6 pins of one net at 337 ps with the fitted table but no slew margin (r15) | r19, 6a2aa84; r11, 3c02114; r15, 2bc2cb0 |
| Partition, routed, extracted setup and hold, every mode and corner | met | setup +23.1 ps (SS), hold +9.3 ps (FF) | r19, 6a2aa84 |
| Partition clock-pin slew at typical | 60 ps | 51.6 ps | r19 |
| Top sign-off | SIGNOFF PASS | last `make signoff` (r11): SIGNOFF FAIL, 24 checks passed, open slack, clocks, electrical; at the head flow, sign-off's slack, clocks and electrical on a development run's final database (r18): setup met at every corner, clocks pass (clock-pin slew 47.7 ps at TT, port skew 21.0 ps), open hold (one SI pin -2.3 ps at FF, `rst_n` to the core reset synchronizer -78.8 ps in shift mode) and slew (66 pins, repeater hops over the north partitions); the other checks were not run on it | r11, 3c02114; r18, cdbf552 |
| Top, routed, extracted setup and hold, every mode and corner | met | setup +19.7 ps at SS, +147.7 ps at TT, +201.5 ps at FF; hold -2.3 ps at FF on one SI pin in the functional mode, -78.8 ps at FF in shift mode (`rst_n` to `u_core_reset.stage1`) (r18, sign-off's slack check, development run on partition views from r11's layout); r11: setup -185.7 ps at SS | r18, cdbf552; r11, 3c02114 |
| Flat timing across both levels (sta, both netlists and SPEFs) | met | func: setup -552.5 ps SS, -234.4 ps FF; hold +10.6 ps SS, +3.8 ps FF; shift: setup met, hold -7.0 ps FF (`ring_rst_n`); no partition end misses hold | r11, `make signoff` |
| Detection time, last tone to last report | 3,200 cycles | 3,077 cycles | bench `test=workload`, f0e1a38 |
| Correction turnaround | 18 cycles | 18 cycles, measured over 466 passes | `make turnaround`, f0e1a38 |
| Partition cells | 28,000 planned | 61,092 synthesized, 63,028 routed | r01, r09 |
| Top cells | 14,000 planned | 38,899 synthesized, 43,617 routed | r11 |
| SLVT share of cells | 32% a level | partition 8.4%, top 4.8%, routed | r09, r10 |
| Partition utilization | 52% | 53.03% routed (52.96% in r09 and r11) | r19 |
| Channels between partitions | 12 um | 10.15 um | r10 |
| Static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.30% (estimate: each SRAM counts its typical Liberty power plus the specification's 3.0 or 2.0 mW); top 1.35% (estimate: the top's analysis charges each partition its own sign-off power of r11, 35.45 mW at TT, which is 283.6 of the top's 293.4 mW) | r11 |
| Requirement 8 (R and C correlation, stage margins) | 5% median, per-stage margins | not met. R and C: each block fits its layer table to its own extraction; the top's, fitted over r11 and r12, is within 1.1% on every layer of each, and the partition's, from r09, holds within 1.2% on the independent layout of r19. Margins, placement / tree / global route: partition 60 / 45 / 15 ps from r09 and r11, which cover every end but nine input port paths that get hold buffers later (up to 285 ps); top 85 / 60 / 55 ps from r11 and r12, which cover nine in ten ends, the rest losing up to 226 / 174 / 130 ps to branch skew, port registers and scan feeds. The partition met its margins through global route (r13); against its extraction (r19) its layer table holds within 1.2% on M2 to M5 (PASS), and 25 / 3 / 9 of the 1,000 worst ends lose more than the margins (up to 249.7 / 119.7 / 53.2 ps), mostly scan ports since cut from setup, hold-buffered `tone_value` inputs and `u_pass` slot registers under ideal clocks at placement; the top's margins are met at every stage before routing in r17 and r18, not yet checked against extraction. The 808 drivers without parasitics in the top's check were the check's own fault (partitions linked as black boxes), now fixed | r11, r12, r13, r19 |
| Scan shift through every chain, final netlists | all chains shift | partition 6 of 6, top 54 of 54 with the partitions | r11, `make signoff` |
| Bench, coverage, mutants | every run passes, 90%, 26 of 30 and 14 of 20 | pass at both levels; partition 100% lines, 99.3% branches; top 99.8% lines, 98.7% branches; top mutants 28 of 30 and 19 of 20, the three survivors equivalent (`doc/plan.rst`, Mutation survivors; `make mutant-proofs` for two of them) | r09, r10, 3eb7cae; top coverage and mutants f0e1a38 |

Figures that rest on the SRAMs' typical-only Liberty views are estimates,
and so are the top's, which time the partitions by their Liberty views. The
cell estimates of the specification are not met: the partition's
multipliers are split across stages to meet the clock, and the top's two
pipelined CORDICs are about 45% of its cells (run r01).

The partition of r08 was built by `make signoff-ant` alone, and r09 added
its ECO by `make views-ant`. The top of r10 was built by `make gds-top`,
with its last stages under `make -o` as its record says. Run r11 is one
`make signoff THREADS=8` on a clean clone at 3c02114, started before the
changes of r12 were committed; it ended `make signoff: 11 passed, 4
failed` (the top's sign-off, flat timing and both correlations).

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
