==========================================
 Run r28: release run at f27add7, stopped
==========================================

``make signoff THREADS=8`` on a clean clone at f27add7, with ``make
synth-top THREADS=4`` beside it, started about an hour after the
development run r27 on the same commit.

The partition's step ended ``PASS signoff-ant, 5612 s`` from the
technology set-up to its sign-off: ``SIGNOFF PASS uora_ant: 28 passed``,
its run record included, against r24's rows of ``runs/signoff.csv``, which
its figures meet within the 2% that the record check allows (setup
+21.9 ps against +25.1 ps). Its final database is byte for byte that of
r27, and so are the top's netlist, floorplan and placement.

The top's clock-tree stage then parted from r27's. Both legalized the
same cells to the same HPWL (641,333.2 um), and the mirroring that follows
flipped a different number of them:

.. code-block:: text

   r28  [INFO DPL-0020] Mirrored 17583 instances
   r27  [INFO DPL-0020] Mirrored 17585 instances

From there the layouts differ.

============== ============ ============
Stage          r27 WNS (ps) r28 WNS (ps)
============== ============ ============
placement      +116.9       +116.9
clock tree     +78.0        +78.0
global route   +28.2        +22.5
detailed route +27.7        +26.3
============== ============ ============

The run was stopped in the top's ECO once r27's final stage showed the
-143.9 ps miss that the ECO's hold repair had caused, since this run's ECO
had the same setting. It has no verdict for the top and ran none of the
project's own checks. The partition's mirroring gave the same count in
both runs at every stage, and the top's placement did as well.

The top's clock-tree stage now leaves out the mirroring
(``cts_mirroring`` in ``flow/uora_top/setup.tcl``). Run r30 repeats that
stage and global route twice from r27's placement to check that they
agree.
