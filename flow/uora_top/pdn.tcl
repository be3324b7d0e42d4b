# ============================================================================
# pdn.tcl
# Top power grid, M8 and M9 mesh, pins on M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells and mesh
# ----------------------------------------------------------------------------

# M7 runs over the partitions as well, where it picks up their M6 pins.
# Its straps are kept narrow and sparse to leave room for the feeds that
# cross the north row on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps come in pairs every 2.7 um. At a pitch of 5.4 um a channel
# between partitions, whose rows are 6 um wide, held one strap of a net
# when the other fell on the partition's halo, and its rails then fed
# cells 5 um away over M1 and M2 rails 18 nm wide: the clock leaf buffers
# at the foot of one channel read 14.0 mV on VSS, 2.005% of the supply,
# while the spine, where no cell is over 2.7 um from a strap of each net,
# read at most 3 mV (r20). With pairs every 2.7 um the worst drop was
# 5.6 mV (r25, runs/r25). Global route used 4.4% of M5 in r20.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 5.4

# The kit's deck wants wider cut spacing above M6 than pdngen's default
# via arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells uora_ant -halo {2.0 2.0 2.0 2.0} \
  -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
