# Channel memory placement

# The four channel memories stand in a column on the west edge in two
# facing pairs, so that each pair shares one register channel. From the
# south: M0 (MX, pins north), channel A, M1 (R0, pins south), M2 (MX, pins
# north) back to back with M1, channel B, M3 (R0, pins south). The LEF has
# every signal pin on the south edge in R0.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# Find the memories by master, ordered by their memory index
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    if {![regexp {u_mem([0-3])} [$inst getName] -> index]} {
      utl::error FLW 910 "Channel memory [$inst getName] has no memory index"
    }
    lappend memories [list $index $inst]
  }
}
if {[llength $memories] != 4} {
  utl::error FLW 911 "Expected 4 channel memories, found [llength $memories]"
}
set memories [lsort -integer -index 0 $memories]
set height [expr {[[[lindex $memories 0 1] getMaster] getHeight] / double($dbu)}]

# Keep one row between M1 and M2. Abutted, their Metal2 and n-well shapes at
# the shared edge broke M2.b and NW.b1 in the kit's deck.
set row 3.78
set gap $row

# Split the height left over by the macros evenly between the two channels,
# snapped to the row height
set channel [expr {floor(($y1 - $y0 - 4 * $height - $gap) / 2 / $row) * $row}]
set rows [list \
  0 $y0 MX \
  1 [expr {$y0 + $height + $channel}] R0 \
  2 [expr {$y0 + 2 * $height + $channel + $gap}] MX \
  3 [expr {$y1 - $height}] R0]

foreach {index y orientation} $rows {
  set inst [lindex $memories $index 1]
  place_macro -macro_name [$inst getName] -location [list $x0 $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "Memory $index [$inst getName] at ($x0, $y) $orientation"
}
puts "Channels A and B are $channel um high"

source $::env(FLOW_COMMON)/memory_bands.tcl
