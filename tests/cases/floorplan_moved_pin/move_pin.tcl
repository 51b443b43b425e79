# Partition with one pin moved off its edge

# Move sum_valid from the north edge to the west edge, over the memory column
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set bterm [$block findBTerm sum_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  $bpin setPlacementStatus PLACED
}
place_pin -pin_name sum_valid -layer Metal3 -location {0 700} -pin_size {1.0 0.3} -force_to_die_boundary
write_db $::env(CASE_OUTPUT)
puts "sum_valid moved to the west edge in $::env(CASE_OUTPUT)"
