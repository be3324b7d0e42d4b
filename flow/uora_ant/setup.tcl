# ============================================================================
# setup.tcl
# Antenna partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline in um, on the site and row grid
set die_width           111.672
set die_height          190.08
set core_margin           1.08

# Macro origins on the site grid in x, and in y on a common multiple of the
# row height and the M4 pitch, so that the SRAMs' M4 pins land on tracks
set macro_step_x          0.054
set macro_step_y          2.16
set macro_halo            2.0

# Gap between the sample-history SRAM and the north core edge
set history_clearance     8.64

# Pin groups on the north edge, west to east, from and to in um
set pin_layer M5
set pin_groups {
  {{smp_*}                        2.0  12.0}
  {{cfg_*}                       13.0  21.0}
  {{tone_*}                      22.0  34.0}
  {{cmd_*}                       35.0  42.0}
  {{rst_n}                       43.5  43.5}
  {{cor_*}                       45.0  54.0}
  {{clk}                         55.836 55.836}
  {{sum_valid sum_beat* sum_slot sum_data*}
                                 57.5 103.5}
  {{scan_en test_mode scan_in* scan_out*}
                                104.5 109.5}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.60
set place_routability     1
set place_timing_driven   1
set place_from_centre     0
set scan_port_edge        north
# Chains are walked by height alone within each half-slab
set scan_band             0.0

# Setup margins (ps) above the worst slack that any of the 1,000 worst
# endpoints of runs r09, r11, r20, r24, r27 and r32 lost from the stage to
# extraction (68.2, 47.4 and 18.6 ps), rounded up to 5 ps. Nine input port
# ends that got hold buffers after the stage lost up to 285 ps and are not
# covered.
set margin_place         70.0
set repair_passes         3
set write_abstract        1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# M5 holds the clock trunks, so clock wires are estimated on it
set clock_wire_layer      M5
set clock_buffer          BUFx12f_ASAP7_75t_L
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_cluster_size    20
set clock_cluster_diameter 40
set far_sink_distance     50.0
set margin_cts           50.0

# Hold inside a partition reads a few ps worse in flat timing than alone,
# so the partition repairs hold with that much to spare. The stages use
# the ECO's margin, because each hold buffer that the ECO adds after them
# costs up to 200 ps of setup on an input port path at SS.
set hold_margin          10.0
set cts_hold_repair       1

# Hold repair uses buffers, not the HB delay cells. In r39 one HB4xp67 for
# a 0.3 ps miss on tone_data[19] drove 10 fF once routed, took 81.7 ps at
# FF and 197 ps at SS, and left +92.3 ps of hold, and two more on
# cfg_stf_pmin[15] left +47.8 ps. The input port registers so lost up to
# 262 ps of setup from placement to extraction.
set hold_dont_use        {*/HB*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment      0.25
set margin_grt           20.0
# Global route's slew estimates fell short of extraction on 6 pins (337 ps
# at SS, limit 320) once the fitted layer table was in use, so its repair
# keeps 10% in hand.
set grt_slew_margin      10.0
set antenna_margin        15
set antenna_rounds        3
set route_iterations      64
