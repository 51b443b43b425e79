# Setup repair after detailed placement

# Repair setup once the cells are legal, since the placer itself runs
# without timing (the scan chains are stitched by location). The memory
# nets are marked dont_touch, so no buffer lands on them.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement
check_placement -verbose

# Join the supplies of every cell added since the power grid
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
