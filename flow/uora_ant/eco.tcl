# ============================================================================
# eco.tcl
# Partition settings of the timing ECO on the routed database
# ============================================================================

# Slow-corner slew (ps) above which a flop's clock pin gets a clock buffer
# of its own. The limit is 60 ps at the typical corner. On the routed
# partition (run r08) the worst pin read 79.7 ps at SS and 67.5 ps at TT,
# a ratio of 0.85, so 66 ps at SS leaves about 4 ps at TT.
set eco_clock_slew    66.0

# Hold margin (ps) on the extracted partition. Flat timing across both
# levels reads hold inside a partition a few ps worse than the partition
# alone, so the partition keeps that margin.
set eco_hold_margin   10.0
set eco_hold_dont_use {*/HB*}

# Slow-corner slew (ps) above which a data input gets a repeater on its
# net, 10% under the 320 ps limit, and the repeater. The partition's ECO
# repaired no slew before, and in r20 two pins ended at 321 ps.
set eco_slew_target  290.0
set eco_repeater     BUFx4f_ASAP7_75t_L

# Margins (ps) of the threshold-voltage trim after the ECO (trim.tcl), on
# the extraction of every routed net.
set trim_hold_margin  3.0
set trim_setup_margin 3.0
