==================================
Run r07: top clock-tree trial
==================================

The clock-tree stage ran on the r06 placement by hand (commit 4e8954b's
scripts), with the partitions timed by the Liberty views of their own
clock-tree database. Those views give the partition's clock pin an
insertion delay of 209 to 360 ps as clock-tree paths, and the builder
balanced it by eleven delay buffers at the root of the register tree, so
the top's registers are clocked about 420 ps after the partitions' clock
pins::

   Clock clk
    666.02 source latency ant_cor_timing[32]$_DFF_P_/CLK ^
   -250.76 target latency u_ant5/clk ^

Setup repair left -69.8 ps (TNS -38,322.7 ps, worst at
``u_ant4/scan_in[3]``). Hold repair then found 422 endpoints, the worst at
``u_desc.intake[2]`` (-107.8 ps) and on scan inputs across the centre, and
inserted 479 hold buffers. Some of them are HB4 cells of 150 to 200 ps on
nets that also carry setup-critical paths, and the stage ended::

   4_cts: WNS -140.06662552480807 ps, TNS -3429.569975059013 ps, utilization 68.22%, 43322 cells, SLVT 3.4%

The worst path runs from ``fin_dy[34]`` into the delay-lag CORDIC's input
register through two HB4 cells (152 and 202 ps). The same happened on the
r04 placement, where hold repair took setup from -128.3 ps to -334.4 ps.

The figures are compared in the following table.

=========================== ============== ==============
Figure                      after setup    after hold
                            repair         repair
=========================== ============== ==============
worst setup slack           -69.8 ps       -140.1 ps
total negative slack        -38,322.7 ps   -3,429.6 ps
worst hold slack            -107.8 ps      +2.0 ps
hold buffers                               479
=========================== ============== ==============

The register tree of the top spans the whole die in five levels, and with
5% derates on about 300 ps of unshared tree the clock reconvergence
pessimism reaches 64 ps on a path inside the centre. The plan's tree, a
trunk along the spine with a tap per column balanced against the
partitions, is not built yet, and hold repair must be kept off nets that
feed setup-critical paths. Neither is done, so the top is not routed.

Not run: the top's routing, GDS and sign-off.
