==================================================
 Run r15: release candidate at 2bc2cb0, stopped
==================================================

``make signoff THREADS=8`` started on a clean clone at 2bc2cb0, the first
commit with ``make views``, as the candidate for release 1.0. It was the
first ``make`` of the flow of r12 (fitted layer tables, unit branches,
repeaters every 200 um) and of the partition with its fitted table. It was
stopped during the top's placement, 2 h 50 min in, once the top's fixes
committed while it ran (ten-stage CORDICs, the descriptor intake, the
balanced clock trees, the scan-port cuts) had made its top obsolete, and
because the run and ``signoff --release`` on both levels could no longer
both finish in the time left. Release 1.0 is therefore not made.

Partition
=========

Every stage of the partition ran with the fitted layer table
(``flow/uora_ant/layer_rc.tcl``). The stage figures are given in the
following table, beside r11's, which used the kit's values.

============== ============== ==============
Stage          r11 WNS (ps)   r15 WNS (ps)
============== ============== ==============
placement      +1.8           +1.8
clock tree     +1.2           +0.7
global route   +0.1           -0.1
detailed route see r11        +0.2
final (ECO)    +7.5 (so)      +0.3 (so)
============== ============== ==============

Sign-off ended::

   SIGNOFF FAIL uora_ant (not signed off): 27 passed; failed: electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

   slew/func/SS fail 6 pins over; worst _104692_/A2 0.3369 ns (at most 0.32),
   _104675_/A2 0.3366 ns (at most 0.32)

All six pins are on one net: an INVx1 (``_104673_``) driving six loads
over 89 um. Global route's repair judged it under the limit and extraction
put it 5% over. The flow now keeps a 10% slew margin in the partition's
global-route repair (``grt_slew_margin``). Setup was +0.34 ps and hold
+6.2 ps at sign-off, cell area 7,658.7 um2 (52.96%), power 35.45 mW. The
lock check read N/A, since the clone had no shared lock beside it.

Top
===

The top's placement read -7.1 ps (r12: -6.7 ps) before the run was
stopped; nothing later ran.

Not run
=======

The top's stages after placement, its sign-off, flat timing, both
correlations, scan shift, the final layout checks, ``make views`` and
``signoff --release``.
