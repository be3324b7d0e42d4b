==============================
Imatra-UORA design review
==============================

.. sectnum::

Findings
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, the clock, reset and power plans, and
the design's own hazards. Findings R1 to R12 come from the first review and
S1 to S4 from a second review of the same plan. P1 to P4 come from a review
of the ten-stage CORDICs, which took the two spare cycles of the correction
turnaround after RTL freeze, and C1 to C10 from a review of the top's
rebalanced clock trees, packed MAC pins, banded scan chains and ECO
changes. The following table gives
each failing case, its severity, the fix that the specification now carries,
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``trig_ready``, ``rpt_valid`` or ring output stays active for a cycle after the reset acts, so a transfer completes into logic that is being cleared
     - high
     - Fully synchronous resets, with the port controls cleared one edge before the logic behind them (see S3)
     - Bench runs ``core_reset``, ``ring_reset`` and ``reset_sweep``
   * - R2
     - After a core reset the core runs on default thresholds, and a ring reset mid-detection changes the thresholds of later units
     - high
     - ``trig_ready`` stays low until a configuration transfer completes, and the configuration is copied into a working set at each descriptor
     - Bench runs ``core_reset`` and ``ring_reset``
   * - R3
     - The report FIFO check ignores reports still in flight, so a stalled ``rpt_ready`` loses a report or stalls a pass
     - high
     - Entries are reserved when a pair starts and released with each read
     - Bench run ``stalls``, two seeds
   * - R4
     - Registered test controls load chain data and shift themselves
     - high
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are never registered
     - Scan shift simulation through every chain on the final netlists, run by ``make signoff`` (``make scan-sim-ant``, ``scan-sim-top``): 6 of 6 partition chains and 54 of 54 at the top with the partitions (runs r10 and r11, the latter by ``make signoff`` on a clean clone)
   * - R5
     - Two status events within one ring period flip a toggle twice and are lost
     - medium
     - Request and acknowledge on both crossings, pending events merged into sticky bits
     - Bench run ``errors``
   * - R6
     - A unit split by null tones biases the timing slope by 1.28 when the gap is removed
     - high
     - Up to two tone ranges a unit, phase from the subcarrier index, ``range_first`` on each range
     - Model tests on RU 18, 65 and 67, bench runs ``units`` and ``wide``
   * - R7
     - HE-LTF 2 arrives negated by the P matrix, so the frequency estimate is off by half a turn
     - high
     - The sign of HE-LTF 2 is removed with the LTF sign
     - Model offset tests, and every bench run that checks report frequencies
   * - R8
     - The loop timeline was off by one cycle
     - low
     - A stage-by-cycle timeline in the specification
     - RTL assertions on correction arrival and turnaround, exercised by every bench run, and the turnaround bench (``make turnaround``, 18 cycles over 466 passes)
   * - R9
     - The cell estimate and the outline disagree
     - medium
     - Three-multiplier complex products, cell counts at both rates, outline re-derived at 52%
     - First synthesis record (run r01)
   * - R10
     - Three top chains cannot hold the top's flops
     - medium
     - Five ``clk`` chains and one ``ring_clk`` chain at the top
     - Chain report of the scan insertion (five chains of 880 or 881 flops on ``clk`` and one of 239 on ``ring_clk`` at the top) and the floorplan check's chain walk
   * - R11
     - A placement at -59 ps cannot lead to sign-off
     - medium
     - -59 ps is the exit of the trial placement only, later stages use their measured margins
     - ``scripts/correlate_margins.tcl`` (``make correlate-ant``), run on both levels' sign-off data by ``make signoff`` (run r11): with 0 ps margins the 1,000 worst ends lost up to 207.2 ps from placement and 119.6 ps from the tree in the partition, and 216.2 ps and 156.7 ps at the top once the check timed the partitions by their views; the margins are now set from those runs (partition 60, 45 and 15 ps, top 85, 60 and 55 ps, run r13) and not yet checked on a run of their own; the partition's routed figure in the flow, once read from its SPEF, equals sign-off's (+7.5 ps, run r09); the +75.1 ps of r05 was timed without wire parasitics (run r05), so the margins must be set from sign-off's extraction
   * - R12
     - The top's M8 grid cannot reach the partitions' M6 pins
     - medium
     - M7 stripes over every partition join its M6 pins to M8
     - ``signoff`` grid and ir checks: both pass at both levels, 0.30% in the partition (runs r09 and r11) and 1.35% at the top (run r11, an estimate, with the partitions' power from their Liberty)
   * - S1
     - With no STF plateau the STF phase has no end, and antennas that find their plateaus at different samples never meet in the adder tree
     - high
     - One STF request to all partitions in one cycle once every antenna has delivered its first tone, each result with a found flag
     - Bench run ``errors``, case ``no_plateau``
   * - S2
     - A single ``first`` flag restarts the sums in the middle of a split unit, so the centre unit reports half its power
     - high
     - ``unit_first`` loads the sums and ``range_first`` only stops the delay-lag product
     - Bench run ``units``, case ``centre_26``, whose weak station reads idle on half its power
   * - S3
     - An asynchronously forced port output reaches the MAC or the next ring node at any time in its cycle
     - high
     - Reset assertion is synchronized too, and the port controls are flops cleared one edge before the logic behind them
     - Bench runs ``core_reset``, ``ring_reset`` and ``reset_sweep``
   * - S4
     - A ring frame cut by a reset leaves payload that a node can decode as a header
     - high
     - Control codes have bit 7 set and payload never does, a node ignores bytes up to a header, and a write executes only when its frame is whole
     - Bench run ``ring_reset``
   * - P1
     - The ten-stage CORDICs leave pairs of 26-tone units a one-cycle bubble before each pass, which the plan said could not happen: the ready flag and the broadcast register are set in cycle 25 and the command reaches C0 in cycle 28
     - medium
     - The bubbles are kept and the plan's example and detection time are corrected; issuing in the update cycle would leave the first read of a pass no cycle to spare
     - Bench ``detect_cycles`` 3,077 on its slowest case and 3,046 on the pair workload, both within 3,200 (``e05b23a``); ``make turnaround`` measures 18 cycles on 466 turnarounds
   * - P2
     - The register stage budget is met at synthesis only, and r11's routing added up to 108 ps to the symbol-lag normalization and magnitude stages, which would put them at 971 and 989 ps against 955 ps; the loop has no cycle left for another register
     - medium
     - Loop stages are closed by placement and sizing, and the new RTL is timed through the clock tree and global route before it is accepted
     - Development run of the top with the ten-stage CORDICs (see runs/README.rst)
   * - P3
     - The plan's detection time counted 18 idle cycles at each pass boundary of a lone unit, where it waits 27
     - low
     - The derivation is restated: 2,988 + 2 x 27 + about 34 = 3,076 cycles
     - Bench ``detect_cycles`` 3,077; 6,061 at half rate
   * - P4
     - The budget's 525 ps latency and 60 ps skew are assumptions no run had shown: r12's branches reached 585 ps and spread 74 and 95 ps
     - low
     - The skew budget is stated for the built tree, and the tree is balanced by subtree and again at global route; the budget is read again from the measured latency
     - Clock tree figures of the development runs in runs/ (per branch spread at the clock tree stage and global route)
   * - C1
     - Hold repair at global route, with nothing after it, took setup from -23.4 to -190.4 ps: its buffers slowed once legalized and rerouted and displaced cells up to 46 um
     - high
     - Setup is repaired once more after the hold repair and its reroute
     - r16e: global route ends with only scan-input and ``trig_valid`` ends under the margin; r17
   * - C2
     - The ECO's shift-mode hold pass read the shift constraints over the functional ones, so the functional false path hid its own target and functional setup was invisible to it
     - high
     - The pass is removed; shift-mode hold stays a listed miss (``signoff/pending``)
     - ``flow/stages/eco.tcl`` at 6a2aa84; r11's shift-mode figure stands until the next ``make signoff``
   * - C3
     - Balanced at SS only, the trunk's two sides drifted 28 ps apart at FF, which put 651 hold violations on paths between the centre units split between them
     - medium
     - The loop's centre units hang from a fifth branch at the root
     - r16e and r17: hold at global route repaired to its margin with 2 buffers (r16e)
   * - C4
     - Clock latency only rose: subtree counts rounded to nearest passed the latest sibling, and branches kept their earlier delay buffers (530 to 673 ps)
     - medium
     - Counts round down with a quarter-step allowance; the register stage budget is to be read again from the measured latency
     - r16e: 651 to 661 ps at global route; r17
   * - C5
     - A clone of ``clkbuf_reg_2`` clocked the core reset synchronizer 164 ps early and neither the balance nor its report saw it
     - medium
     - A branch buffer's clones are balanced and reported with it
     - ``flow/uora_top/balance.tcl``; r16e, r17 skew reports
   * - C6
     - The ECO's slew repair on SPEF fell back to wire-load models and reported 384 slew violations against 12 real ones
     - medium
     - The ECO's slew repair is removed; global route's repair keeps a slew margin (top 20%, partition 10%)
     - r17, sign-off's electrical check on the next ``make signoff``
   * - C7
     - Chain 52's right half lies in the north-east strip and the chain ends there, far from ``scan_out[52]`` on the south edge
     - low
     - None yet; the chain's last wire is repaired for slew like any other
     - Open; scan shift simulation covers the chain's function
   * - C8
     - The banded walk ignores clock branches: 228 links cross branches and need hold buffers on SI
     - low
     - None yet
     - Open; hold repair at global route and in the ECO
   * - C9
     - Later legalizations leave 20 of 378 leaf clusters over 20 um
     - low
     - None yet
     - Open; the ECO's clock-pin slew repair
   * - C10
     - The plan gave a subtree delay step of 17 ps where BUFx12f measured 22 to 25 ps
     - low
     - The plan gives the measured step
     - ``doc/plan.rst``, Clock trees

Notes
=====

R6 named the 484-tone units as split by null tones. In an 80 MHz channel the
484-tone units are contiguous and the 996-tone unit is the one split at the
direct-current tones, so the tests cover RU 18 and RU 67 as split units and
RU 65 and 66 as single ranges.
