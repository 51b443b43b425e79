# Cells kept east of the memory column

# Move the cells named by EAST_CELLS that global placement left in a memory
# channel to 12 um past the column's east edge, clear of the halo, at the
# same height, and leave the legalizing to detailed placement. In the
# partition the capture unit feeds memories in both channels, and from one
# channel its nets to the other would cross the memories, where Metal2 and
# Metal4 are blocked. A region would not serve, because detailed placement
# keeps every other cell out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set east_edge [expr {$east_edge + round(12.0 * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(EAST_CELLS) [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $east_edge} {
    $inst setLocation $east_edge $y
    incr moved
  }
}
puts "Cells moved east of the memory column: $moved"
