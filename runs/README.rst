==================
Imatra-UORA runs
==================

Every run that decided something is listed in the following table, with a
record of its own beside this file. Slack is the worst setup slack at the SS
corner with 5% derates, 35 ps of uncertainty and ideal clocks. Hold, overflow
and DRC figures appear once a run reaches the stage that gives them.

====== ============ ============== ============ ========== ========= ============ ========= =====================
Run    Level        Stage reached  WNS (ps)     TNS (ps)   Hold (ps) Overflow     DRC       Cell area (um2)
====== ============ ============== ============ ========== ========= ============ ========= =====================
r01    uora_ant     synthesis      -86.3        -1,407.3   n/a       n/a          n/a       6,864.4
r01    uora_top     synthesis      +94.7        0          n/a       n/a          n/a       4,946.9
r01    uora_ant     synthesis      +65.7        0          n/a       n/a          n/a       7,145.3 (retimed RTL)
r02    uora_ant     placement      +1.7         0          not run   0 (estimate) not run   7,448.0 (51.94%)
r03    uora_top     placement      -460.6       -169,924.5 not run   not run      not run   5,859.9 (78.9%)
r04    uora_top     placement      -76.1        -277.6     not run   768 (est.)   not run   5,881.1 (68.17%)
r05    uora_ant     clock tree     +2.2         0          +5.5      n/a          n/a       7,576.7 (52.56%)
r05    uora_ant     global route   -0.1         -0.1       +5.1      0            n/a       7,601.0 (52.68%)
r05    uora_ant     detailed route +75.1        0          see text  0            0         7,601.0 (52.68%)
r06    uora_top     placement      -16.5        -53.3      not run   384 (est.)   not run   5,835.4 (68.15%)
r07    uora_top     clock tree     -140.1       -3,429.6   +2.0      n/a          n/a       5,993.1 (68.22%)
r08    uora_ant     placement      +1.8         0          not run   n/a          n/a       7,494.0 (52.16%)
r08    uora_ant     detailed route +77.0        0          -8.6 (so) 0            0         7,636.1 (52.85%)
r09    uora_ant     timing ECO     +7.5 (so)    0          +4.1 (so) n/a          0         7,658.5 (52.96%)
r10    uora_top     placement      -15.7        -43.5      not run   579 (est.)   not run   see record (68.18%)
r10    uora_top     clock tree     -129.7       -4,539.6   +2.1      n/a          n/a       (68.23%)
r10    uora_top     global route   -247.1       -18,031.6  +2.1      0            n/a       (68.25%)
r10    uora_top     final (ECO)    -288.5 (so)  -21,841.8  -10.7(so) n/a          0         6,117.1 (68.26%)
r11    uora_ant     final (ECO)    +7.5 (so)    0          +4.1 (so) n/a          0         (52.96%), make signoff
r11    uora_top     final (ECO)    -185.7 (so)  -10,693.5  -7.0(so)  n/a          0         6,095.5 (68.26%), make signoff
r12    uora_top     placement      -6.7         -6.7       not run   773 (est.)   not run   (68.19%)
r12    uora_top     clock tree     -165.0       -7,115.8   -0.3      n/a          n/a       (68.26%)
r12    uora_top     global route   -87.7        -672.8     -7.9      0            n/a       (68.29%)
r12    uora_top     detailed route -61.1        -2,268.9   -26.9     n/a          0         (68.29%)
r12    uora_top     final (ECO)    -123.6       -9,018.4   -20.8     n/a          0         (68.32%)
r13    uora_ant     placement      +59.5        0          -12.1     0 (estimate) not run   7,517.6 (52.28%)
r13    uora_ant     clock tree     +45.0        0          +7.5      n/a          n/a       7,659.3 (52.97%)
r13    uora_ant     global route   +15.0        0          +10.0     0            n/a       7,664.1 (52.99%)
r14    uora_ant     placement      +1.8         0          not run   n/a          n/a       7,494.0 (52.16%)
r14    uora_top     placement      -7.1         -7.1       not run   769 (est.)   not run   5,919.8 (68.19%)
r15    uora_ant     final (ECO)    +0.3 (so)    0          +6.2 (so) n/a          0         7,658.7 (52.96%), stopped
r15    uora_top     placement      -7.1         -7.1       not run   n/a          not run   (68.19%), stopped
r16c   uora_top     placement      +0.3         0          not run   n/a          not run   (68.18%)
r16c   uora_top     clock tree     -81.2        -3,822.1   not run   n/a          n/a       (68.25%)
r16c   uora_top     global route   -152.2       -2,967.7   see text  0            n/a       (68.29%)
r16d   uora_top     placement      -44.8        -201.5     not run   n/a          not run   (68.25%)
r16d   uora_top     clock tree     -267.9       -31,370.6  not run   n/a          n/a       (68.33%)
r16e   uora_top     clock tree     -151.2       -3,522.4   not run   n/a          n/a       (68.32%)
r16e   uora_top     global route   -137.2       -1,836.2   +1.3      0            n/a       (68.36%)
r17    uora_top     placement      +82.9        0          not run   n/a          not run   (68.22%)
r17    uora_top     clock tree     +59.9        0          not run   n/a          n/a       (68.28%)
r17    uora_top     global route   +51.4        0          +4.0      0            n/a       (68.31%)
r18    uora_top     clock tree     +30.6        0          not run   n/a          n/a       (68.28%)
r18    uora_top     global route   +55.0        0          +4.0      0            n/a       (68.30%)
r18    uora_top     detailed route +19.6        0          -28.5     n/a          0         (68.30%)
r18    uora_top     final (ECO)    +19.7 (so)   0          -2.3 (so) n/a          0         (68.31%)
r19    uora_ant     final (ECO)    +23.1 (so)   0          +9.3 (so) n/a          0         7,673.0 (53.03%), make signoff-ant
r20    uora_ant     placement      +59.9        0          not run   n/a          n/a       (52.26%), release 1.0
r20    uora_ant     final (ECO)    +25.1 (so)   0          +8.8 (so) n/a          0         7,670.8 (53.02%), release 1.0
r20    uora_top     placement      +85.3        0          not run   n/a          n/a       (68.21%), release 1.0
r20    uora_top     clock tree     +36.0        0          not run   n/a          n/a       (68.28%), release 1.0
r20    uora_top     global route   +55.0        0          +3.7      0            n/a       (68.31%), release 1.0
r20    uora_top     detailed route +24.6        0          -19.0     n/a          0         (68.31%), release 1.0
r20    uora_top     final (ECO)    +24.6 (so)   0          +1.5 (so) n/a          0         6,231.1 (68.31%), release 1.0
r21    uora_top     final (ECO)    +24.3 (so)   0          +6.7 (so) n/a          not run   (68.32%), r18 routed
r22    uora_ant     final (ECO)    +25.1 (so)   0          +8.8 (so) n/a          0         7,671.1 (53.02%), r20 routed
r23    uora_ant     final (ECO)    +11.5 (so)   0          +6.6 (so) n/a          not run   (52.85%), no synthesis buffers
r24    uora_ant     placement      +59.9        0          not run   n/a          n/a       (52.26%), release 1.1
r24    uora_ant     final (ECO)    +25.1 (so)   0          +8.8 (so) n/a          0         7,671.1 (53.02%), release 1.1
r24    uora_top     placement      +85.3        0          not run   n/a          n/a       (68.21%), release 1.1
r24    uora_top     clock tree     +37.4        0          not run   n/a          n/a       (68.28%), release 1.1
r24    uora_top     global route   +55.9        0          +3.7      0            n/a       (68.31%), release 1.1
r24    uora_top     detailed route +20.1        0          -18.8     n/a          0         (68.31%), release 1.1
r24    uora_top     final (ECO)    +20.1 (so)   0          +6.8 (so) n/a          0         6,276.8 (68.33%), release 1.1
r25    uora_top     placement      +109.0       0          not run   n/a          n/a       (68.22%), M5 straps 2.7 um, margins 115/80/65
r25    uora_top     global route   +65.1        0          +3.4      0            n/a       (68.31%), M5 straps 2.7 um, margins 115/80/65
r25    uora_top     final (ECO)    +13.8 (so)   0          +0.5 (so) n/a          0         (68.33%), IR 0.80%, on r20's netlist
r26    uora_ant     global route   +20.1        0          not run   not read     n/a       (53.00%), margins 65/50/20, stopped in route
r27    uora_ant     placement      +64.9        0          not run   n/a          n/a       (52.28%), margins 65/50/20
r27    uora_ant     final (ECO)    +21.9 (so)   0          +7.4 (so) n/a          0         7,674.2 (53.04%), margins 65/50/20
r27    uora_top     placement      +116.9       0          not run   n/a          n/a       (68.24%), report write in the FIFO
r27    uora_top     clock tree     +78.0        0          not run   n/a          n/a       (68.30%), margin 95
r27    uora_top     global route   +28.2        0          not read  0            n/a       (68.32%)
r27    uora_top     detailed route +27.7        0          -11.8     n/a          0         (68.32%)
r27    uora_top     final (ECO)    -143.9       -755.9     not read  n/a          not run   (68.34%), ECO hold buffer on a CORDIC path
r28    uora_ant     final (ECO)    +21.9 (so)   0          +7.4 (so) n/a          0         7,674.2 (53.04%), clean clone, equals r27
r28    uora_top     global route   +22.5        0          not read  0            n/a       (68.32%), parted from r27 at mirroring, stopped
r29    uora_top     final (ECO)    -143.4       -752.5     not read  n/a          not run   (68.34%), r27 routed, ECO setup margin 65
r29    uora_top     final (ECO)    -14.6        -28.3      not read  n/a          not run   (68.34%), r27 routed, ECO hold by buffers only
r30    uora_top     clock tree     +74.6        0          not run   n/a          n/a       (68.30%), no mirroring, twice the same
r30    uora_top     global route   +41.0        0          not read  0            n/a       (68.32%)
r30    uora_top     detailed route +31.9        0          -25.3     n/a          0         (68.32%)
r30    uora_top     final (ECO)    +12.3 (so)   0          -2.1 (so) n/a          0         6,319.5 (68.34%), one hold end at FF
r31    uora_top     final (trim)   +12.3 (so)   0          +6.2 (so) n/a          not run   6,319.5 (68.34%), r30 routed, one VT swap
r32    uora_ant     final (trim)   +21.9 (so)   0          +7.4 (so) n/a          0         7,674.2 (53.04%), release, equals r27, SIGNOFF PASS
r32    uora_top     final (trim)   +5.7 (so)    0          +6.1 (so) n/a          0         6,315.6 (68.34%), release, SIGNOFF PASS
r33    uora_ant     final (trim)   +26.3 (so)   0          +5.2 (so) 0            0         7,788.0 (53.59%), clear copies, not merged
r34    uora_top     final (trim)   +8.8         0          +4.3      n/a          not run   (68.36%), room flags on u_seq's branch, not merged
r35    uora_ant     final (trim)   +21.9 (so)   0          +7.4 (so) n/a          0         7,674.2 (53.04%), release, equals r32, SIGNOFF PASS
r35    uora_top     final (trim)   +12.3 (so)   0          +6.2 (so) n/a          0         6,319.5 (68.34%), release, r30's layout, SIGNOFF PASS
r36    uora_ant     final (trim)   +31.7 (so)   0          +5.6 (so) n/a          0         7,679.6 (53.06%), placement margin 70 ps, clock slew over
r37    uora_top     global route   +75.7        0          not read  not read     n/a       (68.33%), margins 170 / 120 / 75 ps, stopped
r38    uora_ant     final (trim)   +24.4 (so)   0          +6.6 (so) n/a          0         7,682.1 (53.08%), SRAM clock buffers, SIGNOFF PASS
r39    uora_ant     final (trim)   +24.4 (so)   0          +6.6 (so) n/a          0         7,682.1 (53.08%), release, equals r38, SIGNOFF PASS
r39    uora_top     final (trim)   +12.0 (so)   0          +7.6 (so) n/a          0         6,311.7 (68.34%), release, complete stage lists, SIGNOFF PASS
r40    uora_ant     final (trim)   +32.0 (so)   0          +11.5(so) n/a          0         7,818.7 (53.74%), hold margin 20 ps, slew over
r41    uora_top     detailed route +71.4        0          not read  not read     n/a       (68.33%), margins 170 / 120 / 75 ps, stopped in the ECO
r42    uora_ant     final (trim)   +24.8 (so)   0          +9.8 (so) n/a          0         7,729.2 (53.30%), hold repair without HB cells, SIGNOFF PASS
r43    uora_ant     final (trim)   +24.8 (so)   0          +9.8 (so) n/a          0         7,729.2 (53.30%), functional mends, equals r42, SIGNOFF PASS
r43    uora_top     detailed route -29.1        -35.8      not read  0            0         6,196.6 (68.29%), functional mends, room flags miss setup
r44    uora_top     placement      +89.2        0          not run   n/a          n/a       5,964.6 (68.20%), room flags in the north-east strip
r44    uora_top     clock tree     +51.5        0          not run   n/a          n/a       6,140.9 (68.27%), room flags in the north-east strip
r44    uora_top     global route   +33.3        0          +4.0      0            n/a       6,216.3 (68.30%), room flags in the north-east strip
r44    uora_top     detailed route +36.5        0          -17.2     n/a          0         6,216.3 (68.30%), room flags in the north-east strip, stopped in the ECO
r45    uora_ant     final (trim)   +24.8 (so)   0          +9.8 (so) n/a          0         7,729.2 (53.30%), clean clone at 4eda2ac, equals r43, SIGNOFF PASS
r45    uora_top     global route   +33.3        0          +4.0      0            n/a       6,216.3 (68.30%), clean clone at 4eda2ac, equals r44
r45    uora_top     detailed route +36.5        0          not read  n/a          0         6,216.3 (68.30%), clean clone at 4eda2ac, equals r44
r45    uora_top     final (trim)   +3.8 (so)    0          +5.4 (so) n/a          0         6,261.6 (68.32%), clean clone at 4eda2ac, SIGNOFF PASS
====== ============ ============== ============ ========== ========= ============ ========= =====================

The overflow of r02, r04 and r06 comes from a global route run on the
placed database only to read congestion. The top's utilization counts the
partitions with its own cells, so it is not the share of its free area.
r05's and r08's detailed-route slack (+75.1 and +77.0 ps) is the flow's
own figure after extraction in the same session, which does not annotate the
timer's corners, so it was timed without wire parasitics and is not a
measure of the layout; from r09 on the stages read their SPEF back, and
the r09 partition then read +7.5 ps, equal to sign-off. r05's DRC
count the router's own, and the
sign-off figures of the same database are in its record. Hold marked (so)
is sign-off's figure. The layout
pictures are in ``img/``.

Clean clones at c22de97 and 38c568e ran ``.ci/run`` with an empty ``HOME``
and ``CI=true`` in about 26 and 38 minutes and each ended
``13 passed, 0 failed``. The partition's placement in both gave the same
figures as r02. A clean clone at 4d1a6ed ran it in 30 minutes and ended
``14 passed, 0 failed``, after one at 73b6ed9 had failed ``ci-floorplan``
because the chain walk stopped at a repair buffer on a scan net (fixed in
de8fce4). A clean clone at 3e0029a ran it in 32 minutes and ended
``14 passed, 0 failed``. A clean clone at 096b78c ran it in 29 minutes and ended
``14 passed, 0 failed``, and one at f138909, with the mutant proofs added,
in 33 minutes and ended ``15 passed, 0 failed``. One at cfbc377, with the
fitted layer tables and the top's new clock and repeater settings, ended
``15 passed, 0 failed`` in 39 minutes; its partition placement gave r11's
figures (+1.8 ps, 52.16%). With the partition placed without timing
repair in CI, clones at ef4b010 and f4b0f4b ran it in 27 minutes beside
development runs and each ended ``16 passed, 0 failed``. One at 43543a3
failed ``ci-early-top``: the shift constraints cut the reset ports' hold
while timing their setup against a clock, which sign-off's constrained
check refuses; fa6c958 gives them the functional mode's exceptions whole,
and a clone at fa6c958 ran it on an otherwise idle machine in 20 minutes
and ended ``16 passed, 0 failed``.
A clone at 992404b, with the ECO's repeaters and the top's scan crossing
entry, ran it beside r20's sign-off runs in 16 minutes and ended
``16 passed, 0 failed``. An earlier attempt at b104c66 was started without
the kit's ``FLOW_HOME`` in its environment and is not counted.
A clone at 4578146, with the top's M5 straps every 2.7 um, its margins of
115 / 80 / 65 ps and its refitted layer table, ran it beside r24's record
run in 19 minutes and ended ``16 passed, 0 failed``.
A clone at f27add7, with the report FIFO's own write decision and the
partition's margins of 65 / 50 / 20 ps, ran it beside runs r27 and r28 in
19 minutes and ended ``16 passed, 0 failed``.
A clone at abdf320, with the top's clock tree without mirroring and its
ECO's hold repair by buffers only, ran it beside r30's sign-off run in 21
minutes and ended ``16 passed, 0 failed``.
A clone at 5ee14d8, with the trim stage, ran it beside r32's second pass
in 20 minutes and ended ``16 passed, 0 failed``.
A clone at 68899d5, with the partition's 70 ps placement margin, its SRAM
clock buffers and the top's table fitted over r32, r27 and r34, ran it
beside r35's own checks in 25 minutes and ended ``16 passed, 0 failed``.
A clone at 0be9bf2, with complete stage lists and the partition's hold
repair without HB cells, ran it beside r39's own checks in 26 minutes and
ended ``16 passed, 0 failed``.
A clone at fe181d4, with the top's two functional mends and their bench
tests, ran it beside r43's partition in 34 minutes and ended ``16 passed,
0 failed``.
A clone at 4eda2ac, with the top's room flags held in the north-east
strip, ran it with an empty HOME beside r44's ECO and r45's detailed route
in 41 minutes and ended ``16 passed, 0 failed``.
A clone at e0b034c, which changes documents and removes the top's slack
pending row, ran it with an empty HOME beside r45's top sign-off in 35
minutes and ended ``16 passed, 0 failed``.
A clone at 0fb043c, with the top's sign-off record, ran it with an empty
HOME on an otherwise idle machine in 38 minutes and ended ``16 passed, 0
failed``.
A clone at 09a41c7, whose bench checks the timeout report's offer to the
cycle, ran it with an empty HOME on an otherwise idle machine in 19
minutes and ended ``16 passed, 0 failed``. Sign-off's figures in it equal
r45's: top 99.8% lines, 99.2% branches, 28 of 30 and 19 of 20 mutants
with survivors 26, 28 and 92; partition 100%, 100% and every mutant
killed.

The bench at 09a41c7 was also built once by hand, with Verilator by the
commands of sign-off's bench item, on a copy of the RTL whose timeout
compare in ``rtl/top_seq.sv`` reads ``idle_count > {timeout, 4'd0}`` in
place of ``>=``. Five of the twelve runs fail on it: ``test=config``,
``test=core_reset`` and both ``test=reset_sweep`` runs see the probe's
timeout report 72 cycles after the descriptor against 71, and
``test=errors`` sees it 70 cycles after the last restarting tone or sample
against 69. On the RTL as it stands all twelve pass. The copy is not
kept.
