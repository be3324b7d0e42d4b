# ============================================================================
# eco.tcl
# Top settings of the timing ECO on the routed database
# ============================================================================

# Slow-corner slew (ps) above which a flop's clock pin gets a clock buffer
# of its own: the partition's figure, from the same cells and ratio between
# the corners (see flow/uora_ant/eco.tcl).
set eco_clock_slew    66.0

# Hold margin (ps) on the extracted top. The partitions are timed here by
# their Liberty views, which flat timing reads within a few ps.
set eco_hold_margin   4.0
