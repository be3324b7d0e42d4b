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
# their Liberty views, which flat timing reads within a few ps.
set eco_hold_margin   4.0
