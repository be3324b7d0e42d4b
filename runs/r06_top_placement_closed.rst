======================================================
Run r06: top placement after the sequencer and CORDIC
======================================================

Two RTL changes followed r04 and a top clock-tree trial on its database.

The trial tree (on the r04 placement) left ``trig_valid`` to
``u_cross.pending[2]`` at -128.3 ps after setup repair. ``done_event``
compared the sequencer's next state with idle, and synthesis kept the idle
state's ``take`` term in that compare, so the descriptor port reached the
status crossing across the die. The event is now raised from the drain's
own exit condition, the same function (commit 504d8e1). The hold
repair of that trial then put HB4 delay cells on nets that fed both a scan
input and functional logic, and setup fell to -334.4 ps, so the trial's
tree is not used.

Placed again after the first change, the top reached -67.9 ps (TNS
-345.9 ps), all of it in the second stage of the symbol-lag CORDIC. Its
second step waited for the sign of the first step's y, which settles at the
end of a carry chain. A third repair pass on that database made it worse
(-100.7 ps). The later steps of a stage now compute both directions and
select by the sign (commit 4e8954b), which gives the same values. Every
bench run stays clean and ``detect_cycles`` stays at 3,071.

The placement log of the final run ends as follows::

   3_place: repair pass 1, worst slack -26.67643894228705 ps
   3_place: repair pass 2, worst slack -16.65001476683365 ps
   3_place: WNS -16.499246479487113 ps, TNS -53.288929038100164 ps, utilization 68.15%, 42419 cells, SLVT 1.7%

The figures are compared in the following table. The partitions were timed
through the Liberty views of the r05 clock-tree database with placement
parasitics, which are estimates of the routed views.

=========================== ============= ============== ============== ==============
Figure                      Target        r04            intermediate   r06
=========================== ============= ============== ============== ==============
worst setup slack           -59 ps        -76.1 ps       -67.9 ps       -16.5 ps
total negative slack                      -277.6 ps      -345.9 ps      -53.3 ps
synthesized cells                         39,370         38,350         38,899
placed cells                              42,882         41,813         42,419
cell area                                 5,881.1 um2                   5,835.4 um2
SLVT share of cells         32% at most   1.7%           1.8%           1.7%
congestion estimate (M2)                  768            not read       384
=========================== ============= ============== ============== ==============

The remaining five failing endpoints lie in the second stage of the
delay-lag CORDIC, within 16.5 ps. The congestion estimate of the placed
database shows 384 overflowing M2 edges and none on other layers.

Not run: the top's clock tree and routing on this placement, flat timing.
