================================================
 Run r17: the top at the head of the flow
================================================

This development run took the top from synthesis of the RTL at f0e1a38
(ten-stage CORDICs, the sequencer on the registered take) through every
stage of the flow at dc92bc7: packed MAC pins, chains in bands, stage
margins of 85 / 60 / 55 ps, the centre register branch, subtree and branch
balance at both stages, hold at global route with setup after it, and the
scan ports cut for setup in the functional mode. It ran stage by stage
with the flow's stage scripts at five threads in a checkout of its own.
The partition views were written by the head's ``views.tcl`` from r11's
routed partition, not from the partition that the flow now builds, so the
top's figures time the partitions as r11 laid them out. Its databases
were not made by ``make``.

Stages
======

The stage figures at SS are given in the following table beside r12's, the
last development run of the top before these changes.

============== ============== ============== ==============
Stage          r12 WNS / TNS  r17 WNS (ps)   r17 TNS (ps)
============== ============== ============== ==============
synthesis      see r10        +238.4         0
floorplan      +29.4          +170.8         0
placement      -6.7 / -6.7    +82.9          0
clock tree     -165.0 /       +59.9          0
               -7,115.8
global route   -87.7 / -672.8 +51.4          0
============== ============== ============== ==============

Every stage ends above zero, and placement and the clock tree end within
2 ps and 0.1 ps of their margins (85 and 60 ps). Global route ended with 0
overflow; its hold repair found 288 ends under 4 ps and placed 42 buffers,
after which setup was repaired once more (+53.2 to +52.1 ps, and +51.4 ps
after the antenna pass). The worst ends at global route are::

   51.4  report_free[0]$_SDFF_PN0_/D            rpt_ready
   54.3  error_code[1]$_SDFFCE_PP0P_/D          b_ru[2]$_DFFE_PP_/QN
   55.4  u_combine.pair_lanes[33]$_DFF_P_/D     col_lanes[5]$_DFF_P_/QN

Clock tree
==========

The centre branch took 2,399 top registers (``u_seq``, ``u_combine``,
``u_class``, ``u_angle`` and the centre's own). At global route the
balance found it 175 to 243 ps later than the other branches, although the
clock tree stage had balanced them within 12 ps::

   balance: 5_1_grt reg_4 from 800.2 to 800.2 ps with 0 delay buffers, target 800.2 ps
   balance: 5_1_grt reg_2 from 584.5 to 810.4 ps with 13 delay buffers, target 800.2 ps

so every other branch was delayed to 800 ps, 95 delay buffers in all.
The cause is the balance at the clock tree stage: it measured each pass
before legalization, with the 13 delay buffers of the centre branch still
stacked at the spine centre, where the legalizer then spread them through
the full centre region. The flow now legalizes before each measurement
(cdbf552); r18 runs that from r17's placement. The added latency costs a
path between branches about 20 ps of derate (5% late and 5% early on some
200 ps), which the stage margins absorbed here.

Not run
=======

Detailed routing was killed by the kernel for memory 50 minutes in, at
1,522 violations after its second iteration, while another top route, a
partition sign-off and CI shared the machine's 47 GB. r18 goes on from the
same placement. The figures above rest on estimated wires.
