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

![uora_ant routed, run r08](runs/img/uora_ant_route.png)

The specification is in `doc/plan.rst` (function, arithmetic, pipeline,
clocking, floorplan, budgets) and `doc/interface.rst` (ports, formats,
registers, resets). `doc/design_review.rst` lists the review findings and
what covers each.

## Status

The design is not signed off. Both levels are synthesized at full size and
placed within the trial target, and the RTL passes its testbench, coverage
and mutants. The partition has been taken through the clock tree, routing,
fill, GDS and its timing and abstract views by `make signoff-ant` from the committed flow (run r08).
A whole `signoff` run of it ends SIGNOFF OPEN with 25 checks passed, among them setup in both modes
at every corner, DRC, LVS, IR drop and power, and leaves two faults, a hold
miss of 8.6 ps at two SRAM inputs and 67.5 ps of clock slew at one flop,
which stand in `signoff/pending`. The top has been placed, and a clock-tree
trial on it misses setup after hold repair, so the top is not routed and has
no sign-off run yet. The following
table gives each target against the measured figure, with the run and
commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition, placed slow-corner setup slack | -59 ps or better | +1.7 ps, TNS 0 | r02, c22de97 |
| Top, placed slow-corner setup slack | -59 ps or better | -16.5 ps, TNS -53.3 ps (partitions timed by their clock-tree views, an estimate) | r06, 4e8954b |
| Partition, routed, extracted setup and hold, every mode and corner | met | setup +7.6 ps; hold -8.6 ps at FF on 2 of 6,301 ends (SRAM `u_hist` inputs, typical-only view) | r08, 637d5ac |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 25 checks pass; slack (hold above) and clocks (67.5 ps clock slew on one pin, limit 60) stand in `signoff/pending` | r08, 637d5ac |
| Partition, routed, own extraction at SS | met | +77.0 ps setup, 0 router violations | r08 |
| Top, clock tree, routing, sign-off | met | clock-tree trial on r06: -140.1 ps setup after hold repair (-69.8 ps before it), +2.0 ps hold; routing and sign-off not run | r07, 4e8954b |
| Detection time, last tone to last report | 3,200 cycles | 3,071 cycles | bench `test=workload`, 4e8954b |
| Correction turnaround | 18 cycles | 16 cycles, measured over 466 passes | `make turnaround`, 9182c60 |
| Partition cells | 28,000 planned | 61,092 synthesized, 62,813 routed | r01, r08 |
| Top cells | 14,000 planned | 38,899 synthesized, 42,419 placed | r06 |
| SLVT share of cells | 32% a level | partition 8.5% routed, top 1.7% placed | r08, r06 |
| Partition utilization | 52% | 52.85% routed | r08 |
| Channels between partitions | 12 um | 10.152 um | r06 |
| Static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.30%, top not run | r08, 637d5ac |
| Requirement 8 (R and C correlation, stage margins) | 5% median, per-stage margins | not met: median error up to +60% (M2 R) and +29% (M5 C) with the kit's layer values; with 0 ps margins the 1,000 worst ends lose up to 207.6 ps from placement, 120.0 ps from the tree and 4.1 ps from global route | r08, `make correlate-ant` |
| Scan shift through every chain | all chains shift | partition 6 of 6 on its routed netlist; top 54 of 54 on a trial netlist, its final netlist not yet built | r05, `make scan-sim-*` |
| Bench, coverage, mutants | every run passes, 90%, 26 of 30 and 14 of 20 | pass at both levels; partition 100% lines, 99.3% branches | CI and r05, 5b53c8c |

The figures that rest on the SRAMs' typical-only Liberty views are
estimates, and so are the top's figures that rest on the partition's
clock-tree views. The cell estimates of the specification are not met. The
partition's multipliers are split across stages to meet the clock, and the
top's two pipelined CORDICs are about 45% of its cells (run r01).

The partition of r08 was built by `make signoff-ant` alone. The top's
part of `make signoff` has not been run, because the top's clock tree is not
ready (r07).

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
| `scripts/` | the project's own checks: floorplan and final layout, scan shift, flat timing, correlation |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
Python 3.11 with pytest, a Python with the `klayout` module for the GDS
(`PYTHON_EXE`), and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS counts as signed off.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, the four-state reset check, `signoff --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with its checks, `signoff --early` on both levels; it ends with a line `N passed, N failed` |
| `make xprop` | four-state Icarus simulation from unknown state; `make xprop-bad` shows it failing on a broken copy |
| `make tech` | technology set-up under `build/tech/` from the installed kit |
| `make synth-ant synth-top` | netlists under `build/<block>/synth/` |
| `make place-ant place-top` | floorplan and placement databases under `build/<block>/` |
| `make final-ant gds-ant views-ant` | the partition's clock tree, global and detailed routing, fill, final database, netlist, SPEF, GDS, and its LEF and Liberty views (slow, typical and fast, one session each) under `build/uora_ant/views/` |
| `make final-top gds-top` | the same stages for the top, on the partition's views |
| `make signoff` | rebuilds both levels to GDS from a clean checkout, runs `signoff` on the partition and then the top, and the project's own checks (scan shift, final layout, turnaround, flat timing, correlation), each also on its bad input; it ends with a line `make signoff: N passed, N failed` |

`THREADS` (default 4) sets the threads of every tool, and a stage is rebuilt
when the content of its inputs changes.
