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

![uora_top routed, run r10](runs/img/uora_top_route.png)

![uora_ant routed, run r09](runs/img/uora_ant_route.png)

The specification is in `doc/plan.rst` (function, arithmetic, pipeline,
clocking, floorplan, budgets) and `doc/interface.rst` (ports, formats,
registers, resets). `doc/design_review.rst` lists the review findings and
what covers each.

## Status

The design is not signed off. The partition is: `signoff` ends SIGNOFF PASS
on it (run r09), and the same figures came back from a `make signoff` on a
clean checkout (run r11, in progress as this is written). The top has been
taken through every stage to GDS with the eight partitions (run r10) and
`signoff` has run on it in full; it misses setup by 288.5 ps and has the
other misses listed in `signoff/pending`. A development run of the top
with one register branch per unit, repeaters on the long wires and layer
values fitted to its own extraction (run r12) reached -61.1 ps after
detailed routing and -123.6 ps after its ECO, now limited by the spread of
the register trees; its changes are committed and the next `make` rebuilds
both levels with them. The RTL is frozen at commit 4e8954b (`doc/plan.rst`,
RTL freeze). The following table gives each target against the measured
figure, with the run and commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition, placed slow-corner setup slack | -59 ps or better | +1.7 ps, TNS 0 | r02, c22de97 |
| Top, placed slow-corner setup slack | -59 ps or better | -15.7 ps, TNS -43.5 ps (r10); -6.7 ps with unit branches and repeaters (r12, development run) | r10, 8df5e25; r12, db5924b |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; 28 on the restreamed GDS | r09, 707642f; e02a921 |
| Partition, routed, extracted setup and hold, every mode and corner | met | setup +7.5 ps (SS), hold +4.1 ps (FF) | r09, 707642f |
| Partition clock-pin slew at typical | 60 ps | 54.1 ps | r09 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed (LVS, DRC, IR, routing, power, equivalence, bench, coverage, mutants among them); failed crossings, slack, clocks and electrical, now rows in `signoff/pending`, and levels, because the partition's GDS was streamed again after its own run; the partition's run repeated on that GDS ends SIGNOFF PASS (28 checks), so levels should pass when the top is run again, which has not been done | r10 |
| Top, routed, extracted setup and hold, every mode and corner | met | setup -288.5 ps at SS (337 of 10,446 ends), -79.0 ps at TT, -22.5 ps at FF; hold -10.7 ps at FF (6 ends, CORDIC scan inputs) (r10, sign-off); r12 development run, flow's own figures at SS and FF: -61.1 ps routed, -123.6 ps and hold -20.8 ps after the ECO | r10; r12, db5924b |
| Flat timing across both levels (sta, both netlists and SPEFs) | met | func: setup -556.6 ps SS, -259.2 ps FF; hold -8.9 ps SS, -10.7 ps FF; shift: setup met, hold -8.9/-10.7 ps; no partition end misses hold | r10, `make flat-timing` |
| Detection time, last tone to last report | 3,200 cycles | 3,071 cycles | bench `test=workload`, 4e8954b |
| Correction turnaround | 18 cycles | 16 cycles, measured over 466 passes | `make turnaround`, 9182c60 |
| Partition cells | 28,000 planned | 61,092 synthesized, 63,028 routed | r01, r09 |
| Top cells | 14,000 planned | 38,899 synthesized, 43,753 routed | r10 |
| SLVT share of cells | 32% a level | partition 8.4%, top 4.8%, routed | r09, r10 |
| Partition utilization | 52% | 52.96% routed | r09 |
| Channels between partitions | 12 um | 10.15 um | r10 |
| Static IR drop | 3% (1.0% partition, 2.0% top) | partition 0.30% (estimate, SRAM power from Liberty); top 1.23% (estimate: the partitions count only what their Liberty states) | r09, r10 |
| Requirement 8 (R and C correlation, stage margins) | 5% median, per-stage margins | R and C: each block now has a fitted layer table (`flow/<block>/layer_rc.tcl`); on an independent layout (r12) the top's table is within 1.8% on M2 to M6 and on M7 R, and misses on M7 C (-18.7%, 46 nets); the partition's table has been checked only on the run it came from. Margins: not met, still 0 ps; the partition's 1,000 worst ends lose up to 207.6 ps from placement, 120.0 ps from the tree and 4.1 ps from global route (r08) | r08, r12 |
| Scan shift through every chain, final netlists | all chains shift | partition 6 of 6, top 54 of 54 with the partitions | r09, r10, `make scan-sim-*` |
| Bench, coverage, mutants | every run passes, 90%, 26 of 30 and 14 of 20 | pass at both levels; partition 100% lines, 99.3% branches; top mutants 28 of 30 and 19 of 20, the three survivors equivalent (`doc/plan.rst`, Mutation survivors; `make mutant-proofs` for two of them) | r09, r10, 3eb7cae |

Figures that rest on the SRAMs' typical-only Liberty views are estimates,
and so are the top's, which time the partitions by their Liberty views. The
cell estimates of the specification are not met: the partition's
multipliers are split across stages to meet the clock, and the top's two
pipelined CORDICs are about 45% of its cells (run r01).

The partition of r08 was built by `make signoff-ant` alone, and r09 added
its ECO by `make views-ant`. The top of r10 was built by `make gds-top`,
with its last stages under `make -o` as its record says. Run r11 is one
`make signoff THREADS=8` on a clean clone at 3c02114, started before the
changes of r12 were committed.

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
Yosys with `read_slang`, SymbiYosys with z3, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
Python 3.11 with pytest, a Python with the `klayout` module for the GDS
(`PYTHON_EXE`), and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS counts as signed off.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, the four-state reset check, the mutant proofs, `signoff --only lock,design,bench,coverage,mutants` on both levels, the partition through placement with its checks, `signoff --early` on both levels; it ends with a line `N passed, N failed` |
| `make xprop` | four-state Icarus simulation from unknown state; `make xprop-bad` shows it failing on a broken copy |
| `make mutant-proofs` | proves the top's mutants 28 and 92 equivalent to the RTL (Yosys SAT and SBY PDR under `build/formal/`), runs a control for each that must fail, and ends with `MUTANT PROOFS PASS` or `FAIL` |
| `make tech` | technology set-up under `build/tech/` from the installed kit |
| `make synth-ant synth-top` | netlists under `build/<block>/synth/` |
| `make place-ant place-top` | floorplan and placement databases under `build/<block>/` |
| `make final-ant gds-ant views-ant` | the partition's clock tree, global and detailed routing, timing ECO on the routed database (`eco-ant`), fill, final database, netlist, SPEF, GDS, and its LEF, Liberty views (slow, typical and fast, one session each) and mean clock arrival per corner under `build/uora_ant/views/` |
| `make final-top gds-top` | the same stages for the top, on the partition's views |
| `make layer-rc-fit-ant layer-rc-fit-top` | fit the block's pre-route layer R and C (`flow/<block>/layer_rc.tcl`, read by every stage) to the extraction of its routed database |
| `make signoff` | rebuilds both levels to GDS from a clean checkout, runs `signoff` on the partition and then the top, and the project's own checks (scan shift, final layout, turnaround, flat timing, correlation), each also on its bad input; it ends with a line `make signoff: N passed, N failed` |

`THREADS` (default 4) sets the threads of every tool, and a stage is rebuilt
when the content of its inputs changes.
