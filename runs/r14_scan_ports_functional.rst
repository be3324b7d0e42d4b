==========================================================
 Run r14: scan ports in the functional mode
==========================================================

This run decided how the scan ports are constrained in the functional mode.
It ran in a checkout of its own with two threads, at 2bc2cb0 with the
change that was then committed as 5504028. ``make place-ant`` placed the
partition, ``flow/stages/views.tcl`` wrote its views from that placement
(``VIEW_SOURCE=3_place``), and ``make place-top`` placed the top on those
views, with the views and the partition's final database under ``make -o``.
The partition's placement read the previous functional constraints, since
the change was made while it ran. The top's read an earlier form of the
change, with zero delays on the scan ports, which times the same paths.
Both sets of constraints were then read on the same databases. Neither
database is the repository's result, and the top's views come from a
placed, not a routed, partition.

Cause
=====

Run r11 missed setup at TT on four ends from ``scan_in[41]`` to
``u_ant6/scan_in[5]`` (-47.2 ps), and the worst flat path of r10 ran from
``scan_in[24]`` into ``u_ant4`` (-556.6 ps). Both are functional-mode paths
through the scan input of a flop whose ``scan_en`` is held at 0. The kit's
SDFH Liberty has two SI setup arcs that are conditional on SE, which the
case analysis disables, and a third with no condition, which it leaves in
place::

   pin (SI) {
     timing () { related_pin : "CLK"; timing_type : setup_rising; when : "(D * SE)"; ...
     timing () { related_pin : "CLK"; timing_type : setup_rising; when : "(!D * SE)"; ...
     timing () { related_pin : "CLK"; timing_type : setup_rising; ...

The flop's next state with SE at 0 is ``!D`` for ``IQN``, so SI has no
effect, and the arc timed a path that carries no data in this mode.

Change
======

Both levels' functional constraints cut setup from ``scan_in`` and to
``scan_out`` (two ``set_false_path -setup`` each) and keep the port delays,
the hold check and the sign-off budgets. ``make scan-port-proof`` proves the
cut on the netlists. Hold is kept because it is the check that the shift
mode also makes, and the flow repairs hold in the functional mode only.

The budgets stay because the sign-off command holds every top input that
enters a partition to one. A variant with zero port delays failed the
top's early run on the placed database, first with no budget entry and
then with a budget of [0, 0] ns::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 45 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 45 more: [0, 0] ns as written at SS (max above 0)

Proofs
======

``scripts/scan_port_proof.tcl`` reads the netlist twice with the kit's SS
Liberty functions, cuts every flop into a free present state and a compared
next state and every clock gate, SRAM and partition into free outputs and
compared inputs, ties the cut inputs low in one copy and proves with Yosys
SAT that no compared signal differs while ``scan_en`` is low. The netlists
were written from the two placed databases. The results are given in the
following table.

==================================== ============================================ ============
Item                                 Result                                       Time
==================================== ============================================ ============
``scan-port-proof-ant``              PROVED, 236,936 signals, 6 bits of           3 min 34 s
                                     ``scan_in``
``scan-port-proof-top``              PROVED, 175,592 signals, 102 bits            3 min 42 s
                                     (``scan_in`` and ``u_ant*.scan_out``), and
                                     every ``u_ant*.scan_en`` low
``scan-port-proof-bad``              FAIL as it should, on ``f1_0``, whose SE is  3.5 s
                                     tied high
partition, SE of ``sample_data[27]`` FAIL, on ``sample_data[27]$_DFF_P_``         not timed
tied high (a copy)
top, ``scan_out`` compared           FAIL, on ``scan_out``                        not timed
==================================== ============================================ ============

The two last rows show that the proof sees the paths that it cuts on the
real netlists. The peak memory was 4.1 GB for the partition and 2.9 GB for
the top.

Endpoints
=========

``scripts/count_endpoints.tcl`` counted the timed endpoints of each placed
database (SS and FF, estimated wires), with one path to each endpoint, and
``check_setup -unconstrained_endpoints``. Register pins are the flops' D
and the other register pins but SI, and the macro pins are the SRAMs' and,
at the top, the partitions'. The counts are given in the following table.

========== ====== ============ ====== ========= ===== ===== ======= ========== =============
Level      Check  Constraints  Total  Registers SI    Macro Outputs scan_out   Unconstrained
========== ====== ============ ====== ========= ===== ===== ======= ========== =============
uora_ant   setup  before       6,439  2,967     2,973 361   132     6          0
uora_ant   setup  after        6,427  2,967     2,967 361   132     0          0
uora_ant   hold   both         6,439  2,967     2,973 361   132     6          0
uora_top   setup  before       10,573 4,636     4,642 1,168 73      54         0
uora_top   setup  after        10,465 4,636     4,636 1,120 73      0          0
uora_top   hold   both         10,567 4,630     4,642 1,168 73      54         0
========== ====== ============ ====== ========= ===== ===== ======= ========== =============

Only scan-port ends lose their setup check: the first SI of each chain
(6 at each level), the partitions' 48 ``scan_in`` pins, whose views now carry
a hold arc only, and the ``scan_out`` ports. No register, SRAM, partition or
functional output end is lost, and no hold end.

Early sign-off
==============

The early runs are given in the following table. "Before" used a copy of
the configuration that names the previous constraints.

================================= =========== ================= ========== ========
Level and input                   Constraints Verdict           Exceptions Excepted
================================= =========== ================= ========== ========
``uora_top`` synthesis, no views  before      PARTIAL, 3 passed 14         448
``uora_top`` synthesis, no views  after       PARTIAL, 3 passed 16         448
``uora_top`` synthesis, r14 views after       PARTIAL, 3 passed 16         544
``uora_top`` placement            after       PARTIAL, 4 passed 16         556
``uora_ant`` synthesis            before      PARTIAL, 3 passed 4          0
``uora_ant`` synthesis            after       FAIL, exceptions  6          0
``uora_ant`` placement            before      PARTIAL, 4 passed 4          0
``uora_ant`` placement            after       PARTIAL, 4 passed 6          12
================================= =========== ================= ========== ========

Without the partition's views, the top notes that the cuts match no path
yet::

   note: no path matches yet, perhaps for want of a macro's Liberty or the scan chains: set_false_path at constraints/uora_top.func.sdc:103, set_false_path at constraints/uora_top.func.sdc:104

The partition's synthesized netlist fails, because its scan inputs drive
nothing and its scan outputs are tied low before the stitch::

   fail paths: 2 of 6 exceptions match no path in any mode: set_false_path at constraints/uora_ant.func.sdc:77, set_false_path at constraints/uora_ant.func.sdc:78

CI judges the partition on its placed database, which passes. A pending
row ``early/uora_ant:exceptions:paths`` made the synthesized run OPEN and
left a note on the placed one, so it was not kept.

Scan enable
===========

With the case analysis lifted and an input delay of 0, ``scan_en`` reaches
the top's last SE pin in 2,021 ps at SS and the partitions' pins in 283 ps
(``u_ant3``) to 1,233 ps (``u_ant0``). In the partition it reaches the last
SE pin in 1,310 ps, through 20 buffers. Every flop thus sees a change of
``scan_en`` within about 2.5 ns with estimated wires.

Stages
======

The placements are given in the following table.

========== ======== ======== ========= ====== ======== ===== ============
Level      WNS (ps) TNS (ps) Cells     Util.  Area um2 SLVT  Overflow
========== ======== ======== ========= ====== ======== ===== ============
uora_ant   +1.8     0        61,776    52.16% 7,494.0  8.1%  n/a
uora_top   -7.1     -7.1     42,651    68.19% 5,919.8  3.7%  769 (est.)
========== ======== ======== ========= ====== ======== ===== ============

Not run
=======

Nothing was routed or extracted and no full sign-off ran, so the slack of
the cut paths' hold, the TT figure of r11 and the flat timing are not
measured again, and the top's slack row in ``signoff/pending`` still gives
r11's figure for ``scan_in[41]``. The next ``make signoff`` will show the
record check failing on the exceptions, since both levels now have two more
and the top's excepted endpoints rise from 448, and ``runs/signoff.csv`` is
then renewed with ``--record``.
