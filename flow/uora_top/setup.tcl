# ============================================================================
# setup.tcl
# Top-level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Rows, spine and margins in um. The die and the row positions follow from
# the partition's abstract below.
set edge_margin           6.0
set spine_height         64.0
set channel_min          10.0
set keepout_size         45.0
set keepout_halo          2.0
set core_margin           1.08
set macro_halo            2.0
set die_aspect            1.25

# Partition origins lie on the site grid and on the M5 tracks in x, and on
# the row grid in y
set partition_step_x      0.432
set partition_step_y      0.27

# Density of the cells in their placement regions
set region_density        0.5
set centre_density        0.6

# Pin layers by die edge
set pin_layer_vertical    M7
set pin_layer_horizontal  M6

# ----------------------------------------------------------------------------
# Die from the partition
# ----------------------------------------------------------------------------

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set partition [[ord::get_db] findMaster uora_ant]
if {$partition eq "NULL"} {
  error "no uora_ant abstract loaded"
}
set partition_width  [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]

# Both rows advance by the same pitch, which also fixes the channel
set partition_pitch [snap_up [expr {$partition_width + $channel_min}] $partition_step_x]
set channel         [expr {$partition_pitch - $partition_width}]

set south_row_y [snap_up $edge_margin $partition_step_y]
set spine_y0    [expr {$south_row_y + $partition_height}]
set spine_y1    [expr {$spine_y0 + $spine_height}]
set north_row_y $spine_y1
set die_height  [snap_up [expr {$north_row_y + $partition_height + $edge_margin}] $partition_step_y]
set die_width   [snap_up [expr {$die_aspect * $die_height}] $partition_step_x]

set north_row_x [snap_up $edge_margin $partition_step_x]
set south_row_x [snap_up [expr {$keepout_size + $keepout_halo}] $partition_step_x]

set south_row_end [expr {$south_row_x + 3 * $partition_pitch + $partition_width}]
if {$south_row_end > $die_width - $core_margin} {
  error "south row ends at $south_row_end um, beyond the $die_width um die"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.35

# The placer's congestion estimate counts nearly every net that crosses a
# partition as overflow, since only M7 is free there, and its routability
# loop then diverges. Its timing mode repairs the whole netlist twice on
# the side, which takes ten minutes a time here because of the long nets
# around the partitions, so the top is placed for wire length and repaired
# afterwards.
set place_routability     0
set place_timing_driven   0

# The wire-length start puts the pin and feed logic over the partitions,
# where the placer finds no way out and diverges (GPL-0305). Cells start at
# the die centre instead, which lies in the spine.
set place_from_centre     1

# Buffers on the feeds land over the partitions, where no rows are, and
# the nearest row can be a whole partition away
set legal_displacement    {200 200}
set scan_port_edge        south
# Chains are walked in 4 um bands within each half-slab
set scan_band             4.0
# Repair judged the long wires over the partitions within the slew limit
# and sized up their drivers instead of adding repeaters, and 360 um feeds
# reached 586 ps at the far end once extracted. A repeater every 200 um
# holds such a wire near 150 ps at SS.
set max_wire_length       200

# Setup margins (ps) above the most that any of the 1,000 worst endpoints
# lost from the stage to extraction in runs r20, r24 and r25, leaving out
# u_report's error and timeout write, which ran from u_report.committed to
# the spine and back until the room flags were registered in u_report.
# Placement 93.9 and global route 60.3 ps (r24), clock tree 87.9 ps (r25,
# u_desc.a_low, whose input port path gets hold buffers at global route),
# with about 5 ps in hand, rounded up to 5 ps. Each stage repairs to its
# margin.
set margin_place        115.0
set repair_passes         2
set write_abstract        0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer      M5
set clock_buffer          BUFx12f_ASAP7_75t_L
set clock_root_buffer     BUFx16f_ASAP7_75t_L
# Leaf clusters of 20 sinks over 40 um left clock pins of u_class and
# u_angle 22 to 97 um from their leaf buffers in r12, and the ECO's buffers
# on those pins then clocked them 50 to 100 ps late.
set clock_cluster_size    12
set clock_cluster_diameter 20
set margin_cts           95.0
# Mirroring after the tree's repair mirrored 17,583 and 17,585 cells of the
# same legal placement in two runs (r27, r28), and the layouts parted from
# there, so the top leaves its cells as legalized.
set cts_mirroring         0

# The stages repair hold to 4 ps, and the ECO to its own 10 ps on the
# extraction (eco.tcl), which in r21 added 334 buffers without a setup
# loss; the stages' margin was the ECO's until then. The clock tree stage
# leaves hold to global route, where the branches are balanced on routed
# estimates and setup is repaired first, because in r12 its hold repair put
# 410 buffers in, some on paths that then missed setup.
set hold_margin           4.0
set cts_hold_repair       0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment      0.25
set margin_grt           65.0
# Global route's estimates let drivers pass that extraction put over the
# slew limit, 130 pins at SS in r12, so its repair keeps 20% in hand.
set grt_slew_margin      20.0
set antenna_margin        15
set antenna_rounds        3
set route_iterations      64
