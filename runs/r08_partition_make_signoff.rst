==============================================
Run r08: partition rebuilt by make signoff-ant
==============================================

``make signoff-ant`` rebuilt the partition from synthesis to GDS and its
views with the committed flow (flow files as of commit 637d5ac, eight
threads) and ran ``signoff`` on it. This is the first partition built
without any step by hand. It carries the fixes that r05's sign-off called
for: pins one wire wide, the scan controls buffered with their case
analysis lifted, far clock sinks buffered, fillers of every Vt, the final
database written before extraction and joined paths in the GDS.

The stages gave the following figures, from the flow's own reports.

============== ============ ========== ============ ============== ======= ========
Stage          WNS (ps)     TNS (ps)   Overflow     Router DRC     Util.   SLVT
============== ============ ========== ============ ============== ======= ========
placement      +1.8         0          n/a          n/a            52.16%  8.1%
clock tree     +1.2         0          n/a          n/a            52.77%  8.0%
global route   0.0          0          0            n/a            52.85%  8.5%
detailed route +77.0        0          n/a          0              52.85%  8.5%
============== ============ ========== ============ ============== ======= ========

The detailed-route slack was timed without wire parasitics, because the
session's extraction does not annotate the timer's corners (found in r09);
sign-off's +7.6 ps below is the layout's figure.

The clock stage buffered three far sinks (``u_ltf2`` and ``u_ltf3`` at 88
and 66 um from their leaves, and the flop ``u_ltf3.write`` at 71 um from a
trunk net). The router reached no violations after its fourth iteration.

Sign-off ended as follows::

   SIGNOFF FAIL uora_ant (not signed off): 24 passed; failed: slack, electrical; open: clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``electrical`` failed only because its pending row had nothing left to
cover, since the scan enable is now buffered, and the row was removed. The
figures against r05 are compared in the following table.

============================== ============ ================== ==================
Figure                         Limit        r05                r08
============================== ============ ================== ==================
setup slack, worst             0            +3.4 ps            +7.6 ps
hold slack, worst              0            +2.0 ps            -8.6 ps (2 ends)
clock pin slew, typical        60 ps        173.0 ps, 5 pins   67.5 ps, 1 pin
scan_en slew                   0.32 ns      47.6 ns            within limit
static IR drop                 1.0%         0.30%              0.30%
power, workload, typical                    35.4 mW            35.4 mW
DRC, router violations         0            0, 0               0, 0
placed cells                                62,795             62,813
============================== ============ ================== ==================

Two hold ends miss at FF in both modes, ``history_wdata[21]`` and one more
into ``u_hist.u_ram/wd_in``, by 8.6 ps at worst. The sample-history SRAM
has a typical view only, and the flow's 6 ps hold margin does not cover
its inputs. One flop, ``capture_data[40]``, sees 67.5 ps of clock slew at
the typical corner, within the 50 um below which sinks are not buffered.
Both stand in ``signoff/pending``. The next step is an ECO on this routed
database (hold buffers on the SRAM inputs and one clock buffer), as a
scripted stage.

With the pending list brought up to date, a second run of the same database
with ``--record`` wrote the thirteen main figures to ``runs/signoff.csv``
and ended::

   SIGNOFF OPEN uora_ant (not signed off): 25 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Requirement 8
-------------

``make correlate-ant`` ran on this database and sign-off's netlist. With
the kit's layer values the pre-route R and C miss the 5% median on most
layers, and with every stage margin at 0 ps each stage loses slack to the
extracted timing, as the following lines of its log show::

   M2     R      0.04623    0.02885     +60.23    60.23    216    26.17
   M3     R      0.03633    0.02805     +29.49    29.49   2371    54.48
   M3     C        0.154     0.1676      -8.14     9.90   2371    54.48
   M5     C       0.1716     0.1331     +28.91    30.67    544     9.74
   stage    margin_ps  worst_ps median_ps endpoints      over  unknown
   3_place        0.0     207.6      -3.1      1000       456        0
   4_cts          0.0     120.0     -12.3      1000       260        0
   5_1_grt        0.0       4.1     -18.9      1000         4        0

Placement times ideal clocks, so most of its 207.6 ps is the tree's skew.
Margins of that size are not yet set in the flow, and a fitted layer table
is not yet used, so requirement 8 is not met.
