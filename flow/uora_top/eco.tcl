# ============================================================================
# eco.tcl
# Top settings of the timing ECO on the routed database
# ============================================================================

# Slow-corner slew (ps) above which a flop's clock pin gets a clock buffer
# of its own. The top's leaf wires are longer than the partition's, and
# their slew hardly changes between corners, so r10 left a pin at 61.7 ps
# at TT that the partition's 66 ps threshold had passed.
set eco_clock_slew    58.0

# Hold margin (ps) on the extracted top. The partitions are timed here by
# their Liberty views, which flat timing reads within a few ps. In r18 the
# ECO left one scan input at +4.0 ps on its own extraction that sign-off
# read at -2.3 ps on its own, after the rerouted nets were extracted again:
# 6.3 ps apart, so the margin is 10 ps. The stages keep 4 ps (hold_margin
# in setup.tcl): with 10 ps here the ECO of r21 added 334 hold buffers, and
# setup stayed at +24.1 ps, so the buffers between the two margins are left
# to the ECO, where they are timed on the extraction.
set eco_hold_margin  10.0

# In r27 one HB4xp67 for a 9 ps hold fix between CORDIC stages 4 and 5
# went on a net shared with a path of +96.9 ps, drove 8.7 fF once routed,
# took 222 ps at SS and left that path at -143.9 ps. A 65 ps setup margin
# alone put the same cell in the same place (r29), because the repair
# times the new net by wire-load models, so the hold repair here uses
# buffers only, whose delay hardly moves with the wire. The margin is the
# global-route stage's.
set eco_hold_dont_use {*/HB*}
set eco_setup_margin 65.0

# Slow-corner slew (ps) above which a data input gets a repeater on its
# net, 10% under the 320 ps limit, and the repeater. In r18, 55 of the 66
# pins over the limit at sign-off were repeater inputs at the end of 160 to
# 190 um channel hops on M2 and M3, which repair at global route had judged
# within its 20% margin; their slew hardly changed between corners, so the
# wire, not the driver, set it.
set eco_slew_target  290.0
set eco_repeater     BUFx6f_ASAP7_75t_L

# Margins (ps) of the threshold-voltage trim after the ECO (trim.tcl), on
# the extraction of every routed net. The final stage's extraction read
# r30's hold miss at -2.1 ps, as sign-off did, so the margins cover the
# fill and rounding only.
set trim_hold_margin  3.0
set trim_setup_margin 3.0
