# Top power grid

# Supply nets, the memories' array and periphery supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: cell rails on Metal1, vertical TopMetal1 straps and the chip's
# horizontal TopMetal2 power, which also carries the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Top memories: Metal5 straps across their vertical Metal4 supply pins, as
# in the partition, joined up to TopMetal1
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_stripe -grid memory -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
add_pdn_connect -grid memory -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins join the TopMetal2 power directly
define_pdn_grid -name partition -macro -cells channel_group -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
