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

![uora_ant placed, run r02](runs/img/uora_ant_place.png)

The specification is in `doc/plan.rst` (function, arithmetic, pipeline,
clocking, floorplan, budgets) and `doc/interface.rst` (ports, formats,
registers, resets). `doc/design_review.rst` lists the review findings and
what covers each.

## Status

The design is not signed off. Both levels are synthesized at full size, the
partition is placed and meets the trial-placement target, the RTL passes its
testbench, coverage and mutants, and CI is green. The top's trial placement
misses its target, and the clock tree, routing, the partition's timing view
and every sign-off check after placement are still open. The following table
gives each target against the measured figure, with the run and commit that
gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition, placed slow-corner setup slack | -59 ps or better at the trial placement | +1.7 ps, TNS 0 | r02, c22de97 |
| Top, placed slow-corner setup slack | -59 ps or better at the trial placement | -460.6 ps, missed (descriptor input path, since fixed in RTL but not re-placed, and CORDIC stages in a spine at 79% of its free area) | r03 |
| Detection time, last tone to last report | 3,200 cycles | 3,071 cycles | bench `test=workload`, a15eb84 |
| Correction turnaround | 18 cycles | 16 cycles, by construction and RTL assertion | bench, a15eb84 |
| Partition cells | 28,000 planned | 61,092 synthesized, 61,642 placed | r01, r02 |
| Top cells | 14,000 planned | 39,304 synthesized, +159.9 ps | r03 text, b937e35 |
| SLVT share of cells | 32% a level | partition 7.8%, top 14.4% placed | r02, r03 |
| Partition utilization | 52% | 51.94% placed | r02 |
| Channels between partitions | 12 um | 10 um by the floorplan script, not measured on a layout | r03 |
| Static IR drop | 3% (1.0% partition, 2.0% top) | not run | |
| Setup and hold, every mode and corner, extracted | met | not run | |
| Requirement 8 (R and C correlation, stage margins) | 5% median, per-stage margins | not run | |
| Bench, coverage, mutants | every run passes, 90%, 26 of 30 and 14 of 20 | 11 of 11 runs, coverage and mutants pass at both levels | CI, c22de97 |

The figures that rest on the SRAMs' typical-only Liberty views are
estimates. The cell estimates of the specification are not met. The
partition's multipliers are split across stages to meet the clock, and the
top's two pipelined CORDICs are about 45% of its cells (run r01).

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
| `scripts/` | the project's own checks (floorplan, placement) |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Python 3.11 with
pytest, and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS counts as signed off.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, the four-state reset check, `signoff --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with its checks, `signoff --early` on both levels; it ends with a line `N passed, N failed` |
| `make xprop` | four-state Icarus simulation from unknown state; `make xprop-bad` shows it failing on a broken copy |
| `make tech` | technology set-up under `build/tech/` from the installed kit |
| `make synth-ant synth-top` | netlists under `build/<block>/synth/` |
| `make place-ant place-top` | floorplan and placement databases under `build/<block>/` |

`THREADS` (default 4) sets the threads of every tool, and a stage is rebuilt
when the content of its inputs changes.
