==============================================
Run r09: partition timing ECO, signed off
==============================================

The routed partition of r08 (``5_2_route.odb``) went through the new ECO
stage, ``flow/stages/eco.tcl`` with ``flow/uora_ant/eco.tcl``, then fill,
extraction, its three timing views and its GDS, all by
``make views-ant`` (flow as of commit 707642f, eight threads), and
``signoff run signoff/uora_ant.toml --record`` then ran on it.

The ECO read its own extraction of the routed database and gave::

   ECO: capture_data[40]$_DFFE_PP_/CLK slew 79.7 ps, buffered by clkbuf_eco_1
   ECO: capture_data[7]$_DFFE_PP_/CLK slew 66.6 ps, buffered by clkbuf_eco_2
   ECO: stf_pmin[10]$_DFF_P_/CLK slew 68.3 ps, buffered by clkbuf_eco_3
   [INFO RSZ-0046] Found 211 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 212 hold buffers.
   5_3_eco: 3 clock pins buffered, 215 new cells, 428 nets routed again, worst hold -8.3 ps before, 10.0 ps on the old parasitics after

The hold violations counted there are ends under the 10 ps margin. The
router took 11 minutes on the changed nets and ended with 0 violations and
no antenna violation. The final stage gave::

   6_final: WNS 76.96154855295872 ps, TNS 0.0 ps, utilization 52.96%, 63028 cells, SLVT 8.4%

The first ``signoff`` run on it failed only its two pending rows, since
neither hold nor the clock slew failed any more, and the rows were removed.
The second run ended::

   SIGNOFF PASS uora_ant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures against r08 are compared in the following table, all from
``signoff`` (``build/signoff/uora_ant/report.json`` and ``runs/signoff.csv``).

============================== ============ ================== ==================
Figure                         Limit        r08                r09
============================== ============ ================== ==================
setup slack, worst (SS)        0            +7.6 ps            +7.5 ps
hold slack, worst (FF)         0            -8.6 ps (2 ends)   +4.1 ps
hold slack at SS, TT                                           +14.4, +10.9 ps
clock pin slew, typical        60 ps        67.5 ps, 1 pin     54.1 ps
clock skew                                                     78.8 ps
port registers from the mean   5% or 30 ps                     38.6 ps (passes)
mean clock arrival, SS/TT/FF                                   240.7/182.2/150.4 ps
static IR drop                 1.0%         0.30%              0.30% (2.09 mV)
power, workload, typical                    35.4 mW            35.4 mW
placed cells                                62,813             63,028
utilization                    52%          52.85%             52.96%
============================== ============ ================== ==================

Hold ends at 10 ps in the flow's timing read +4.1 ps in sign-off at FF.
The figures rest on the SRAMs' typical-only views, so the slack and power
figures are estimates. The views stage wrote the partition's mean clock
arrival from its clock pin, without the port's driving cell, as 217.20 ps
(slow), 168.09 ps (typical) and 141.25 ps (fast); the top's clock tree
balances against the slow figure.
