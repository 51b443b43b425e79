# Scan flop replacement

# Swap every flop for its scan twin here, ahead of the grid, because
# scan_replace crashes on IHP once the power grid is built. The chains are
# stitched by location after global placement.
set_dft_config -max_length $::env(SCAN_MAX_LENGTH)
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Scan flops after replacement: $scan_flops"
