================================================
 Run r11: flat paths against the levels' timing
================================================

Run r11's flat timing (``make flat-timing``) ended with a setup slack of
-552.5 ps at SS and -234.4 ps at FF in functional mode. The top's sign-off,
with the partitions as Liberty views, read -185.7 ps and +20.4 ps, and the
partition alone +7.5 ps and +203.9 ps. This record sorts the worst 100 flat
setup ends of ``clk`` at each corner by the levels that they start and end
in, and times each of them again at the level or levels that own it.
Everything was read from r11's build at 3c02114, and nothing was rebuilt.

The flat figures come from r11's ``scripts/flat_timing.tcl`` run again in
``sta`` (OpenSTA 3.1.0) on r11's joined SPEF, with its 20,000 worst ends
listed instead of 20 paths a group. Each level was timed in ``openroad``
(26Q2) in the way that ``signoff`` times it: the level's final database, its
own SPEF read before and after ``constraints/<level>.func.sdc``, propagated
clocks and on-chip variation, with ``uora_ant_slow.lib`` or
``uora_ant_fast.lib`` for the partitions at the top. Both levels reproduced
their sign-off figures to 0.1 ps. A flat path that crosses a partition pin
was timed at the top from its start to that pin, where the view's setup arc
ends it (or from the pin to its end), and in the partition from the port to
the register (or from the register to the port) under the partition's own
port budgets.

Classes
=======

The following tables give each class with its count among the worst 100
flat ends and its worst end, flat and at the levels, at SS and then at FF.
A class that is not among the worst 100 is given with its worst end, whose
rank is in brackets. No end among the 20,000 worst runs from one partition
to another.

===================== ================= ========== ========= ========= =========
Class (SS)            Partition pins    Count      Flat      Top       Partition
===================== ================= ========== ========= ========= =========
port to partition     ``scan_in``       42         -552.5    -165.7    +36.6
top to top                              27         -185.7    -185.7    n/a
port to top                             31         -83.2     -68.1     n/a
partition to top      ``sum_data``      0 (289)    -4.3      +9.4      +184.5
partition internal                      0 (418)    +7.5      n/a       +7.5
top to port                             0 (3477)   +52.9     +37.8     n/a
partition to port     ``scan_out``      0 (3784)   +56.6     +50.6     +173.2
top to partition      feeds, commands   0 (11143)  +310.7    +429.1    +248.1
===================== ================= ========== ========= ========= =========

===================== ================= ========== ========= ========= =========
Class (FF)            Partition pins    Count      Flat      Top       Partition
===================== ================= ========== ========= ========= =========
port to partition     ``scan_in``       45         -234.4    +20.4     +208.1
port to top                             53         +72.4     +86.2     n/a
top to port                             1          +200.9    +187.1    n/a
partition to port     ``scan_out``      1          +210.2    +199.8    +255.3
top to top                              0 (1191)   +411.7    +411.7    n/a
partition internal                      0 (1241)   +473.9    n/a       +473.9
partition to top      ``sum_data``      0 (1253)   +479.8    +488.3    +276.8
top to partition      feeds, commands   0 (14580)  +769.7    +829.4    +418.7
===================== ================= ========== ========= ========= =========

Slacks are in ps. The worst top-to-partition end is on ``smp_data`` at both
corners. The port-to-partition ends are the first register of each of the
partition's six scan chains (``sum_data[91]``, ``sum_data[67]``,
``u_pass.slot_freq[6]``, ``u_pass.stage_last[6]``, ``stf_thr[2]``,
``sample_data[27]``) in all eight partitions, reached from ``scan_in``
through the partition pins ``scan_in[0]`` to ``scan_in[5]``. At SS the
top-to-top ends are 24 in the symbol-lag CORDIC, 2 in the delay CORDIC and
one in the report unit, and the port-to-top ends are ``trig_valid`` into
the descriptor intake. At FF ``rpt_ready`` into ``u_report`` adds 11 ends.

Flat and top agree to 0.0 ps on all 28 top-to-top ends that were traced,
and flat and partition on the worst partition-internal end at each corner,
so the joined netlist and SPEF are faithful away from the partition pins.
Of the flat TNS of -20,323.8 ps at SS, the 44 failing scan ends give
-11,603.9 ps, the 241 top-to-top ends -6,497.6 ps, the 37 port-to-top ends
-2,209.2 ps and 4 ``sum_data`` ends -13.1 ps. At FF only 24 scan ends fail.

Scan inputs into the partitions
===============================

The worst end at both corners is ``scan_in[41]`` to ``u_ant6`` through
its pin ``scan_in[5]``::

   flat
                         588.0 1138.3 v input external delay
        1   66.8   10.9   19.0 1161.7 v input556/Y (BUFx12f_ASAP7_75t_SL)
                 1112.6  369.2 1530.9 v u_ant6/hold21538/A (HB4xp67_ASAP7_75t_R)
        1    1.2   91.2  450.1 1981.0 v u_ant6/hold21538/Y (HB4xp67_ASAP7_75t_R)
        1    2.2   59.4  150.7 2131.9 v u_ant6/hold20814/Y (HB4xp67_ASAP7_75t_R)
                   59.4    0.7 2132.6 v u_ant6/sum_data[91]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                               -552.5   slack (VIOLATED)
   top with uora_ant_slow.lib
                         588.0 1123.2 v input external delay
        1   66.9   10.9   19.0 1146.6 v input556/Y (BUFx12f_ASAP7_75t_SL)
                 1114.8  369.9 1516.6 v u_ant6/scan_in[5] (uora_ant)
                         -47.8 1350.9   library setup time
                               -165.7   slack (VIOLATED)

Both levels see the same wire, one unbuffered net of 11.6 kOhm and 65.7 fF
from the input buffer to the pin, and the same 1.1 ns of slew at the pin.
The view's pin capacitance (1.20 fF) matches the flat load, and the clock
reaches the partition's clock pin within 2 ps in both. The partition's hold
repair put two HB4xp67 hold buffers behind the pin (117 of the partition's
146 data inputs have one on the port's net), and with that slew the first
takes 450.1 ps. The view cannot follow it: ``write_timing_model`` writes
each setup and hold arc as one scalar, built with the port's slew at zero,
because ``flow/stages/views.tcl`` drops the driving cells, and with the
derates set aside. The partition timed with the view's own constraints and
derates of 1.0 gives a setup margin of 47.9 ps at SS and -26.1 ps at FF on
this pin, which is the view's 47.8 ps and -26.07 ps. The same session with
the top's slew on ``scan_in[5]`` and then with the derates splits the
difference as follows.

============================================================ ======== ========
Share of flat against top on ``scan_in[41]``                 SS (ps)  FF (ps)
============================================================ ======== ========
slew at the pin into the hold buffers (view built at 0 ps)   342.8    222.0
derates on the data path, left out of the view's arc         28.6     16.4
port reference of the flat constraints (next section)        15.1     13.7
wire, and clock insertion (derate and clock slew)            0.3      2.7
total                                                        386.8    254.8
============================================================ ======== ========

The view's pins carry no ``max_transition``, so the top's electrical check
(110 pins over 0.32 ns in r11) lists none of them, although the 42 scan
pins among the worst 100 at SS range from 383 to 1,225 ps (median 839 ps).
The partition's own sign-off passes these paths (+36.6 ps at SS) because
its budget puts ``scan_in`` at 790 ps after its mean clock arrival, about
1,010 ps after the clock edge at its clock pin, with a BUFx4 driver. The
top delivers ``u_ant6/scan_in[5]`` about 1,245 ps after that edge, some
235 ps late, out of its own 588 ps port budget and 393 ps of wire. The
top's own check therefore fails 26 of the 42 at SS as well, by less.

Port reference
==============

The top's constraints place every port delay at the register whose clock
arrival is nearest the mean (``at_mean_arrival``). At the top's sign-off
the partitions are macros and their registers do not count, so the
reference at SS is ``u_angle.u_cordic_s.g_stage[3].u_stage.x_out[20]``
(mean 499.7 ps). The flat run reads the same file on the flat netlist,
where the partitions' registers count, and the reference moves::

   top   reference clk,u_angle.u_cordic_s.g_stage[3].u_stage.x_out[20]$_DFF_P_/CLK   mean 499.7
   flat  reference clk,u_ant7/stf_corr_im[27]$_SDFFE_PP0P_/CLK                      mean 510.9

The flat reference is clocked 15.1 ps later at SS (13.7 ps at FF, where
``u_ant6/u_pass.slot_timing[7]`` replaces ``col_lanes[182]``). Every input
port end loses that much and every output port end gains it. All 31
port-to-top ends at SS differ by 15.0 to 15.1 ps, and ``trig_ready`` at the
output by +15.1 ps. The flat run therefore tests other port budgets than
the top's sign-off does.

Partition outputs
=================

Four ``sum_data`` ends into the column combine miss flat (-4.3 ps at SS,
``u_ant3/sum_data[101]`` to ``col_lanes[269]``) and pass at the top
(+9.4 ps). The clock reaches ``u_ant3``'s clock pin at the same time in both
(321.9 and 322.6 ps), but the view's clock-to-output arc gives 412.2 ps
where the flat path takes 421.7 ps to the partition's output buffer, and
the rest comes from the output buffer's wire on the top's side. The view
was written with an ideal clock edge, while the top's tree gives 66 to
76 ps of slew at the partition clock pins, which slows the partition's
first clock buffer (34.1 ps in flat, 29.7 ps in the partition's sign-off
with a BUFx4 driver). The top's cell derate does reach this arc (392.6 ps
with derates of 1.0), unlike the setup arcs. ``scan_out`` ends are 9.0 ps
later flat than at the top, which the port reference more than offsets. At
FF the arc differs by 3.8 ps.

The partition's ``sum_*`` budget of 790 ps puts the beat at the pin about
590 ps after the partition's clock pin, and the top's combine needs it
421.6 ps after that pin (881.9 ps from the pin to ``col_lanes[269]``). The
partition's 184.5 ps of slack covers the 170 ps gap, so the ends pass at
the top by 9.4 ps and the view's error decides them.

Partition inputs from the top
=============================

The top's registers that feed the partitions' command, correction,
configuration, feed and reset pins end 44 to 118 ps worse flat than at the
top at SS (20 to 60 ps at FF), for the same reason as the scan inputs with
smaller slews (up to 315 ps at ``u_ant4/smp_data[12]``, driven by
``feed_smp_data[124]`` through an INVx1 over 22.4 fF, into two hold
buffers). They keep +310 ps or more. The partition's own figures on them are
lower still (+248.1 ps at SS), because the top delivers them about 120 ps
before the partition's 580 ps budget.

Joined SPEF
===========

The flat read warns 2,384 times at each corner (``Warning 1656 ... pin
u_ant0/sum_data[10] not found``). Each warning is a coupling capacitor
between a partition net and the port node of another partition net, which
``scripts/stitch_spef.py`` writes as ``u_antN/<port>`` with no node number.
They hold 3.3 fF in all, 0.058 fF at most, and change no figure above.

Fixes
=====

The following table gives the change that each cause calls for. None of
them was made or tried in this record.

=========================== ====================================== ====================================================
Cause                       Where                                  Change
=========================== ====================================== ====================================================
no slew limit at view pins  ``flow/stages/views.tcl``              add ``max_transition : 320;`` to every input pin
                                                                   of the written Liberty (the kit's limit, or a
                                                                   lower one for partition pins), so that the top's
                                                                   repair buffers the scan nets and its electrical
                                                                   check reports a pin over it (a library
                                                                   ``default_max_transition`` is not applied to the
                                                                   view's pins)
scalar arcs at 0 ps slew    ``flow/stages/views.tcl``              give the data inputs the same slew with
                                                                   ``set_input_transition`` before
                                                                   ``write_timing_model``, so that every arc errs on
                                                                   the safe side for a pin within the limit (a
                                                                   driving cell would add its delay to every arc)
ideal clock edge            ``flow/stages/views.tcl``              give ``clk`` the slew that the top's tree delivers
                                                                   at the partition clock pins (about 75 ps at SS),
                                                                   also with ``set_input_transition``
port reference in flat      ``flow/correlation.mk``                pass the top's resolved constraints of
                                                                   ``flow/stages/mode_sdc.tcl``
                                                                   (``build/uora_top/views/uora_top.<mode>.sdc``)
                                                                   to ``scripts/flat_timing.tcl`` instead of
                                                                   ``constraints/uora_top.<mode>.sdc``, and make
                                                                   ``flat-timing`` depend on them, so that port
                                                                   delays count from the top's own reference
coupling to port nodes      ``scripts/stitch_spef.py``             map a node that names another port of the same
                                                                   partition to that port's joined node, as is done
                                                                   for the net's own port
=========================== ====================================== ====================================================

The derates that the view leaves out of its setup and hold arcs, 5% of
the partition's path from the pin to its first register and of its clock
insertion, have no place in a scalar arc (21.7 ps at SS and 12.4 ps at FF
on ``scan_in[5]`` at the view's own slew), so flat timing remains the check
for them. With the view limited to
320 ps, the scan nets buffered at the top and the flat reference fixed,
the flat and top figures should differ by the derates and a few ps of
clock slew, and the flat run's worst end at SS should become the
symbol-lag CORDIC's -185.7 ps, which is the top's own miss.

Not run
=======

Only functional mode was traced, and only setup in ``clk``. Shift mode,
hold (flat +10.6 ps at SS and +3.8 ps at FF), the ``ring_clk`` group, the
max-delay group and the TT corner were not traced. r12's layout, with its
repeaters every 200 um, was not timed flat, so whether it already keeps
the scan pins under 320 ps is not known. The fixes above were not made,
and no view or flat run was rebuilt. The tracing and comparison used
one-off scripts that are kept out of the repository. They classify the
ends by the partition pins that a path crosses, taken from the two final
netlists.
