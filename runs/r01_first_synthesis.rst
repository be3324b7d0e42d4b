===============================
Run r01: first synthesis
===============================

Both levels were synthesized at full size from the first RTL with
``make synth-ant synth-top`` (Yosys with ``read_slang``, LVT and RVT offered,
SS corner, 1,176 ps, 35 ps uncertainty, ideal clocks, no wires). The top was
synthesized with ``uora_ant`` as a black box. The same RTL was synthesized
again with ``CYCLES_PER_TONE = 2`` from a copy of the package under
``build/``. The counts are given in the following table.

================== ============ ============ =============== ===============
Figure             uora_ant     uora_top     uora_ant, CPT 2 uora_top, CPT 2
================== ============ ============ =============== ===============
standard cells     58,382       38,623       58,382          39,374
without buffers    53,393       36,188       53,393          36,925
cell area (um2)    6,864.4      4,946.9      6,864.4         5,042.5
flops              2,954        4,371        2,954           4,371
worst slack (ps)   -86.3        +94.7        -86.3           +112.5
================== ============ ============ =============== ===============

Only the top's sequencer reads ``CYCLES_PER_TONE``, so the partition's
netlist is the same at both rates and the top's differs by mapping noise. The
half rate brings neither level nearer its estimate, so the planned rate of one
tone a cycle is kept. The partition is 2.1 times its estimate of 28,000 cells
and the top 2.8 times its 14,000. The review had forecast 33,000 to 40,000
cells for the partition from its 17 to 22 multipliers. The rest comes from the
split multipliers that the 1,176 ps clock needs and, at the top, from the two
pipelined CORDICs (about 45% of the top's cells). Both levels stay under the
sign-off size bar of 1.5 times the locked cell count (84,000 and 42,000). The
estimates are the specification's and are not met. This stays listed.

The top's flops split into 4,133 on ``clk`` and 238 on ``ring_clk``. Five
``clk`` chains of at most 1,000 flops hold the 4,133 with 17% to spare, and
the partition's 2,954 flops fill six chains of about 493. The chain counts of
the plan stand.

Partition timing
================

The partition missed by 86.3 ps with 56 failing endpoints in two units:

============ ============= ======= ==================================================
Unit         Worst (ps)    Failing Cause
============ ============= ======= ==================================================
``u_stf``    -86.3         26      split products recombined, summed three ways and
                                   added to the 36-bit running sums in one cycle
``u_pass``   -44.3         30      C5 rotation sums, C3 phase product merged into the
                                   table lookup by synthesis, C8 terms, C9 sums
============ ============= ======= ==================================================

The STF sums were rewritten as one carry-save sum each, with the subtracted
products negated at their operands, and the plateau threshold became a shifted
sum instead of a 4 x 36 multiply. The phase product moved from C3 to C2, so the
table lookup has its own cycle. The C8 terms and C9 accumulators were each
written as one sum. The lag beat still leaves ten cycles after C0. The result
is given in the following table.

================== ============ ============
Figure             before       after
================== ============ ============
worst slack (ps)   -86.3        +65.7
failing endpoints  56           0
standard cells     58,382       61,092
flops              2,954        2,973
================== ============ ============

The remaining margin is thin for a placement with wires. The slack piles up at
65 to 120 ps across C5 to C9 and the STF unit alike. Synthesis without a delay
target for ABC and the operand registers' high fanout are the suspected
causes, which the placement run checks.
