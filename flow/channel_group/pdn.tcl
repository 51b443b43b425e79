# Partition power grid

# Supply nets, the memories' array and periphery supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: cell rails on Metal1, horizontal Metal5 straps and vertical
# TopMetal1 straps. The TopMetal1 straps are also the partition's supply pins
# for the top's TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Centre each Metal5 strap in a row (offset 1.89 um, half the 3.78 um row) and
# 10 rows from the other net's strap, so that it covers no rail. Over a rail,
# pdngen drops that rail's stacked vias and stops with PDN-0179, because it
# makes no vias between parallel Metal1 and Metal5 shapes of its own grid.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grid: the macros' supplies are vertical Metal4 stripes, so cross
# them with Metal5 straps close enough that one VDD strap lands on the
# 38.8 um periphery band in either orientation
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
