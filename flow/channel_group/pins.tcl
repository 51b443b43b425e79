# Partition pin placement

# Every pin sits on the edges of the east column, since the memory column
# is covered by the macros' obstructions up to Metal4. The receive stream
# enters from the south, below the input register. The clock, reset and the
# top interface leave on the north edge, in the order of the interface table.
set north_order {
  clk_core rst_n group_index cap_start cap_done cap_error
  beam_pixel beam_line_start beam_tx_delay beam_seed_valid beam_seed_index beam_seed_data
  sum_valid sum_data
  bist_enable bist_address bist_write bist_read bist_background bist_compare bist_fail
  test_mode scan_en scan_in scan_out
}
set south_order {rx_valid rx_first rx_data}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Bits of a port in ascending index
proc port_bits {block name} {
  set prefix "$name\["
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm]
    }
    if {[string first $prefix $bterm_name] == 0} {
      set index [string trimright [string range $bterm_name [string length $prefix] end] "\]"]
      lappend bits [list $index $bterm]
    }
  }
  if {$bits eq ""} {
    utl::error FLW 920 "Port $name is missing from the netlist"
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# East column span, clear of the memory column and its halo
set master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set margin 10.0
set east_start [expr {([$core xMin] + [$master getWidth]) / double($dbu) + $halo_x + $margin}]
set east_end [expr {[$core xMax] / double($dbu) - $margin}]

# Spread one edge's pins evenly over the east column on the track grid
proc place_edge {block pins y east_start east_end} {
  set count [llength $pins]
  set step [expr {($east_end - $east_start) / $count}]
  set pitch 0.48
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {round(($east_start + ($i + 0.5) * $step) / $pitch) * $pitch}]
    place_pin -pin_name [[lindex $pins $i] getName] -layer Metal4 \
      -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
    # Fix the pin, or the flow's pin placer moves it again at placement
    foreach bpin [[lindex $pins $i] getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
  return $count
}

set pins {}
foreach name $north_order {
  lappend pins {*}[port_bits $block $name]
}
set north [place_edge $block $pins [expr {[$die yMax] / double($dbu)}] $east_start $east_end]

set pins {}
foreach name $south_order {
  lappend pins {*}[port_bits $block $name]
}
set south [place_edge $block $pins [expr {[$die yMin] / double($dbu)}] $east_start $east_end]

# Every port must have been placed by one of the two lists
set total [llength [$block getBTerms]]
if {$north + $south != $total} {
  utl::error FLW 921 "Placed [expr {$north + $south}] of $total pins, so the order lists miss some"
}
puts "Pins placed: $north north, $south south, from x $east_start to $east_end"
