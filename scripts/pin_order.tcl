# Pin order table of a level

# Rows {pin edge layer order position} of every signal pin of a block. The
# order runs from west to east on the north and south edges and from south
# to north on the east and west edges, and the position (um) is the pin's
# centre along its edge.
proc pin_rows {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box ""
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set box $shape
      }
    }
    if {$box eq ""} {
      lappend placed [list [$bterm getName] unplaced - 0]
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edge inside
    set position 0
    if {[$box yMin] <= [$die yMin]} {
      set edge south
      set position $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set position $x
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
      set position $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set position $y
    }
    lappend placed [list [$bterm getName] $edge [[$box getTechLayer] getName] $position]
  }

  # Number the pins of each edge in order
  set rows {}
  foreach edge {north east south west inside unplaced} {
    set order 0
    foreach row [lsort -real -index 3 [lsearch -all -inline -index 1 $placed $edge]] {
      lassign $row name edge layer position
      lappend rows [list $name $edge $layer [incr order] [format %.3f $position]]
    }
  }
  return $rows
}

# Write the table of one routed level
if {[info exists ::env(PIN_DATABASE)]} {
  read_db $::env(PIN_DATABASE)
  set block [ord::get_db_block]
  set rows [pin_rows $block]
  set channel [open $::env(PIN_TABLE) w]
  puts $channel "# [$block getName] pin order, written by scripts/pin_order.tcl from the routed layout. Do not edit."
  puts $channel "pin\tedge\tlayer\torder\tposition_um"
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
  puts "pin_order: [llength $rows] pins of [$block getName] in $::env(PIN_TABLE)"
}
