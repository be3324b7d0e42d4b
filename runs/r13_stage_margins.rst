=========================================================
 Run r13: partition stage margins through global route
=========================================================

This development run took the partition from synthesis through global
route with the stage margins and hold settings of commit 03cf52c
(``make place-ant cts-ant grt-ant THREADS=3`` in a checkout of its own).
The margins come from the losses that runs r11 and r12 showed between each
stage and extracted timing, which are traced first.

Losses in r11 and r12
=====================

Each stage database of r11 (both levels) and r12 (top) was timed again with
the stage's own estimates and the fitted layer tables now committed, and
compared endpoint by endpoint with the sign-off netlist and SS SPEF of the
same run, read with the partitions' slow Liberty views as the corrected
margin check reads them. For each endpoint the stage's worst path was set
against the extracted one: the clock part is the change in launch less
capture arrival, the wire part the delay change on cells that both paths
hold, the repair part the cells that later stages added or removed. The
scripts that did this are not in the repository. With the layer values
that r11 used, the partition's stage slack matched its stage reports
exactly at placement, within 5.4 ps at the clock tree and within 13.7 ps at
global route, on a few port paths whose reference register differs.

The worst loss at each stage of the partition (r11) is given in the
following table, in ps, with and without the ends that got hold buffers
after the stage.

======== ========= ================ ============================================
Stage    All ends  Without later    Worst end without later hold buffers
                   hold buffers
======== ========= ================ ============================================
3_place  284.6     56.8             ``u_pass.c8_d_re[14]``: clock 35.7, wire 21.0
4_cts    178.9     42.8             ``u_pass.c7_delay1_imag_low[15]``: clock
                                    10.1, another path after repair 32.7
5_1_grt  184.8     12.8             ``scan_out[4]``: clock 6.0, wire 6.7
======== ========= ================ ============================================

At placement the clocks are ideal, and the built tree's skew is 84% of the
summed loss. The ends with later hold buffers are nine input port paths.
``sum_data[67]`` SI from ``scan_in[4]`` got one HB4xp67 RVT at the clock
tree and a second at global route, 258 ps at SS together, and has 51.6 ps
of hold slack at FF with both. The ``tone_data`` ends got theirs in the
ECO, which saw 9.7 ps of hold slack there, under its 10 ps margin, while
the stages repaired only to 6 ps. Sign-off's hold at FF on that end::

    6.98  145.19 v tone_data[3] (in)
   75.83  221.02 v hold21805/Y (HB4xp67_ASAP7_75t_R)
   37.93  258.95 v input155/Y (BUFx2_ASAP7_75t_L)
           90.12   slack (MET)

The same buffer takes 191.2 ps on the setup path at SS. Shifting each
placement path by its registers' group mean latency from r11 leaves the
99th percentile of the placement loss at 55.2 ps, as with ideal clocks,
since the groups' means differ by 20 ps and the spread lies within them.

At the top, the corrected check gave these worst losses, in ps:

======== ======= ======= ===========================================================
Stage    r11     r12     Largest causes
======== ======= ======= ===========================================================
3_place  216.2   181.1   branch skew (up to 204 on the CORDIC stages in r12), feed
                         registers (about 100 of clock on every port path), scan
                         feeds (up to 323 of wire in r11)
4_cts    156.7   153.5   scan feeds, repair of the CORDIC stages
5_1_grt  89.5    163.7   hold buffers added later behind unbalanced branches (r12)
======== ======= ======= ===========================================================

Nine in ten of the top's ends lost at most 83.1, 57.5 and 54.5 ps (r12; r11
65.7, 50.7, 36.8). For a port path the delay counts from a reference
register's late arrival and the capture from its own early arrival, which
the derates part by about 70 ps on a 500 ps insertion with no common path.

Changes
=======

The following table gives each change and the figure that called for it.

================================= ========================================= ==========================
Change                            Figure                                    Where
================================= ========================================= ==========================
margins 60, 45, 15 ps             worst partition losses 56.8, 42.8, 12.8   flow/uora_ant/setup.tcl
margins 85, 60, 55 ps             nine in ten top losses under 83.1, 57.5,  flow/uora_top/setup.tcl
                                  54.5
stage hold margin equal to the    ECO hold buffers on ``tone_data`` cost    flow/uora_*/setup.tcl
ECO's (10 and 4 ps)               about 200 ps of setup
hold repair keeps the stage's     hold buffers may not spend the margin     flow/stages/cts.tcl, grt.tcl
setup margin
top layer table over r11 and r12  M7 C -18.7% on r12 with r10's table       flow/uora_top/layer_rc.tcl
================================= ========================================= ==========================

The corrected check, ``scripts/correlate_margins.tcl``, run with the new
margins on the data of the runs that supplied them, counts the following
ends over their margins. It bounds an end that a stage report leaves out by
that report's last row, so its counts differ from the traced ones above.

===== ======== ================ ================ ================
Run   Level    Placement        Clock tree       Global route
===== ======== ================ ================ ================
r11   uora_ant 6 (worst 207.2)  2 (worst 119.6)  0 (worst 3.3)
r11   uora_top 46 (worst 216.2) 46 (worst 156.7) 5 (worst 89.5)
r12   uora_top 48 (worst 181.1) 18 (worst 153.5) 75 (worst 163.7)
===== ======== ================ ================ ================

Without the partition's Liberty view the check now stops with ``Error: 1570
No network has been linked.`` instead of timing black boxes.

Partition stages
================

The figures come from the stage reports at SS. r11 ran at eight threads,
this run at three.

============== ========= ========= ========= ========= ============ ============ ======= =======
Stage          r11 WNS   r13 WNS   r11 hold  r13 hold  r11 util.    r13 util.    r11     r13
               (ps)      (ps)      (ps)      (ps)      (cell um2)   (cell um2)   minutes minutes
============== ========= ========= ========= ========= ============ ============ ======= =======
placement      +1.8      +59.5     -12.1     -12.1     52.16%       52.28%       21.0    40.0
                                                       (7,494.0)    (7,517.6)
clock tree     +1.2      +45.0     -1.2      +7.5      52.77%       52.97%       1.5     4.0
                                                       (7,619.1)    (7,659.3)
global route   +0.1      +15.0     +5.4      +10.0     52.85%       52.99%       7.0     10.5
                                                       (7,636.1)    (7,664.1)
============== ========= ========= ========= ========= ============ ============ ======= =======

SLVT rose from 8.5% to 12.3% of the cells at global route (limit 32%), and
the cells from 62,813 to 62,988. The placement's repair took three passes
where r11 took two::

   3_place: repair pass 1, worst slack -7.257527940974299 ps
   3_place: repair pass 2, worst slack 48.420601055665976 ps
   3_place: repair pass 3, worst slack 59.820926229582845 ps

It resized 10,320 cells (r11 6,990) and inserted 140 buffers (r11 76).
The later stages had less to do: the clock tree's repair found 35 ends under
its margin (r11 64 under zero) and global route's 24 (r11 352), and global
route resized 74 cells where r11 resized 577. Keeping the margin, the clock
tree's hold repair inserted 3 buffers (r11 737) and left 908 ends under
10 ps, none under +7.5 ps, and global route's inserted 44 and left none
under +10.0 ps. Global routing had no overflow, with 458,872 um of wire
(r11 458,067).

Not run or not checked
======================

The run stopped at global route, so its losses against extraction, and so
the margins themselves, are not checked; that needs routing, the ECO and
``make correlate-ant``. The nine port ends are not covered by any margin.
The top's margins and hold settings have not been run, and its placement
repair, which ended at -6.7 ps in r12 without a margin, may take longer.
CI places the partition in full, so its placement lane will also take
longer, by an amount not measured at CI's thread count.
