=======================================
 Run r24: the release run, release 1.1
=======================================

``make signoff THREADS=8`` ran on a clean clone of main at b133ba4, started
at the beginning of a session. The top's synthesis, which does not depend on
the partition, was built by ``make synth-top THREADS=4`` in the same
checkout at the same time, and ``make signoff`` found it current.
Development runs r25 and r26 ran beside it with four and three threads,
and r26 and one attempt of r25's ECO were stopped by the kernel's
out-of-memory killer (the release run's jobs were never chosen). b133ba4 is
release 1.1.

Partition
=========

The stage figures at SS are given in the following table beside r20's.

============== ============== ============== ==========================
Stage          r20 WNS (ps)   r24 WNS (ps)   r24 cells, utilization
============== ============== ============== ==========================
placement      +59.9          +59.9          61,864, 52.26%
clock tree     +45.0          +45.0          62,962, 52.96%
global route   +15.1          +15.1          63,017, 52.99%
detailed route +25.3          +25.3          63,017, 52.99%
final (ECO)    +25.1          +25.1          63,074, 53.02%
============== ============== ============== ==========================

Every stage up to the ECO gave r20's figures, since none of their inputs
changed. The ECO buffered 7 clock pins over 66 ps, put repeaters on the 2
nets whose 10 inputs read over 290 ps at SS on its extraction, and repaired
hold from -0.2 to +10.0 ps, with 57 new cells. The partition took 70
minutes from the technology set-up to its timing views.

Sign-off ended::

   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +25.1 / +219.4 / +247.3 ps at SS / TT / FF, hold +8.8 ps at FF
(+12.4 ps at SS) in both modes, clock-pin slew 58.0 ps at TT, clock skew
73.9 ps, port registers within 34.8 ps of the mean, mean clock arrival
247.7 ps at SS, static IR drop 0.34% (estimate), power 35.56 mW at TT
(estimate), cell area 7,671.1 um2, 63,074 placed cells. The record check
passed: every main figure lies within 2% of the r20 figures in
``runs/signoff.csv``.

Top
===

The top was built on the partition's views from this run. The stage
figures at SS are given in the following table beside r20's.

============== ============== ============== ==========================
Stage          r20 WNS (ps)   r24 WNS (ps)   r24 cells, utilization
============== ============== ============== ==========================
placement      +85.3          +85.3          42,672, 68.21%
clock tree     +36.0          +37.4          43,299, 68.28%
global route   +55.0          +55.9          43,812, 68.31%
detailed route +24.6          +20.1          43,812, 68.31%
final (ECO)    +24.6          +20.1          44,261, 68.33%
============== ============== ============== ==========================

Global route ended with no overflow and inserted 200 hold buffers.
Detailed routing ended with 0 violations. The ECO found no clock pin over
58 ps, put repeaters on 119 nets whose 133 data inputs and 1 clock-network
input read over 290 ps at SS on its extraction, and repaired hold from
-18.8 to +10.0 ps, with 449 new cells. Its detailed route ended with 0
violations and without a DRT-1231 stop. The top took 105 minutes from its
floorplan to its GDS.

Sign-off ended::

   SIGNOFF FAIL uora_top (not signed off): 27 passed; failed: record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   fail drop/VSS: 2.0059 % (at most 2), 14 mV at clkbuf_leaf_59_clknet_reg_4 (242.19, 261.36) [open: ...]
   fail cell_area_um2: 6276.8, recorded as 6117.1 (within 122)
   fail excepted_endpoints: 560, recorded as 448 (within 0.02)
   fail exceptions: 18, recorded as 14 (within 0.02)
   fail setup_slack_ns: 0.020083, recorded as -0.18574 (within 0.0235)
   fail timed_endpoints: 22102, recorded as 21146 (within 423)
   fail wire_length_um: 6.8888e+05, recorded as 7.242e+05 (within 1.45e+04)

Every timing and electrical item passed: setup +20.1 / +197.2 / +251.4 ps at
SS / TT / FF, hold +14.5 ps at SS and +6.8 ps at FF in both modes, no slew
pin over 320 ps, clock-pin slew 47.5 ps at TT, port registers within
33.2 ps of the mean, mean clock arrival 519.9 ps at SS, power 296.7 mW at TT
(estimate). Crossings passed with the static entry for the scan inputs, and
levels passed on the partition's verdict of this run. What is left:

- IR drop: VDD passes and VSS reads 2.0059% against the top's 2.0% share,
  at the same leaf buffer as in r20. The pending row ``uora_top:ir`` keeps
  the check open. The cause is traced in ``runs/r25``: the channel between
  ``u_ant2`` and ``u_ant4`` holds one VSS strap, 5 um from the cluster of
  clock leaf buffers at its foot.
- Record: ``runs/signoff.csv`` held r11's figures for the top. Its
  ``--record`` run follows below.

Own checks
==========

The project's own steps of ``make signoff`` ended as given in the following
table.

================================ ====== ================================================================================
Step                             Result Figure
================================ ====== ================================================================================
flat-timing                      PASS   setup +20.1 ps (SS), +229.9 ps (FF); hold +12.5 ps (SS), +4.0 ps (FF); both modes
flat-timing-bad                  PASS   the check fails on its bad input
correlate-ant                    FAIL   R and C pass; margins 1 / 0 / 2 ends over
correlate-top                    FAIL   M5 C -5.96%; margins 29 / 8 / 9 ends over
correlate-bad                    PASS   the checks fail on their bad inputs
check-final-ant, check-final-top PASS   SLVT 10.5% and 2.4%, partition utilization 53.02%, channels 10.15 um
check-final-bad                  PASS
turnaround, turnaround-bad       PASS   18 cycles over 466 turnarounds
scan-sim-ant                     PASS   6 of 6 chains shift
scan-sim-top                     PASS   54 of 54 chains shift
scan-sim-bad                     PASS
scan-port-proof-ant, -top        PASS
scan-port-proof-bad              PASS
================================ ====== ================================================================================

Requirement 8
=============

The median error of the pre-route layer R and C against extraction, on
routed nets longer than 20 um, is within 1.7% on every layer of both
levels but the top's M5 C. The top's M5 table, fitted over r11 and r20
(0.1257 fF/um), reads 5.96% below this layout's extraction (0.1336 fF/um),
where r20's extraction read 0.1205 fF/um: M5 carries 9.8% of the top's
wire on 655 nets, and its capacitance per um moves by more than 5% between
two layouts that share their placement. Each stage's margin, the worst loss
among the 1,000 worst ends and the number of ends over the margin are given
in the following table.

============ ============================ ==============================
Stage        Partition                    Top
============ ============================ ==============================
placement    60 ps, worst 62.5 ps, 1 end  85 ps, worst 112.2 ps, 29 ends
clock tree   45 ps, worst 42.8 ps, 0 ends 60 ps, worst 77.6 ps, 8 ends
global route 15 ps, worst 17.8 ps, 2 ends 55 ps, worst 68.2 ps, 9 ends
============ ============================ ==============================

In the partition the ends are the ``u_pass`` slot register
``u_pass.sum_d_re_slot[4]`` (placement) and the ``tone_value[2]`` input and
``sum_data[109]`` output (global route), as in r20. At the top they are
``u_report``'s entries and committed pointer, ``rpt_data``, one
``col_lanes`` register and, new in r24, ``u_desc``'s intake registers
``a_low`` and ``a_first_last0``. The ``u_report`` path is traced in
``runs/r25_top_grid_margins.rst``.

Run and views
=============

``make signoff`` ended ``make signoff: 16 passed, 3 failed`` after 4 h 56
min: the top's sign-off and both correlations failed, every other step
passed, and ``make views`` built the hand-off views of both levels last
(eleven files a level, with a MANIFEST). The top's layout picture is
``img/uora_top_route.png`` and the partition's ``img/uora_ant_route.png``.

Record and release bars
=======================

The top's run with ``--record``, with an output folder of its own, ran on
this build while ``make signoff`` ran its own checks, and wrote the top's
figures to ``runs/signoff.csv`` in place of r11's (setup +20.1 ps, hold
+6.8 ps, 18 exceptions over 560 ends, 296.67 mW, 6,276.84 um2). It
ended::

   SIGNOFF OPEN uora_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

so on this build every check of the top passes but the IR drop, which its
pending row holds open. The partition's rows, from r20, passed the record
check as they stand and were not written again.

``signoff run signoff/uora_ant.toml --release`` on this build, with an
output folder of its own, ended::

   SIGNOFF PASS uora_ant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

so the partition meets the release bars as well. The top's run with
``--release`` was started at the same time, after its record run. It had
not ended when this was written; by then its IR check had failed on the
VSS drop (2.0059%), which the release bars do not hold open.
