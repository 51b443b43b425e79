# Top floorplan

# The four partitions stand in a row on the south edge, in index order,
# each above its receive stream, with 40 um channels between them. The two
# compound banks and the seed memory stand along the north edge near the
# centre with their pins facing south, towards the logic between.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set pitch 0.48

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Find instances by master, ordered by the index in their names
proc instances_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![regexp $pattern [$inst getName] -> index]} {
        utl::error FLW 930 "[$inst getName] has no index"
      }
      lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Partitions
set partitions [instances_of $block channel_group {u_group([0-3])$}]
if {[llength $partitions] != 4} {
  utl::error FLW 931 "Expected 4 partitions, found [llength $partitions]"
}
set gap 40.0
set width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set row [expr {4 * $width + 3 * $gap}]
set left [snap [expr {($x0 + $x1 - $row) / 2}] $pitch]

# Raise the row by four cell rows past the macro halo. The receive port
# buffers need rows under their partition pins, because the 11 um margin
# below the core has no rows and too few tracks to carry 130 nets a
# partition sideways into the channels.
set row_height 3.78
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set bottom [expr {$y0 + ceil((4 * $row_height + $halo_y) / $row_height) * $row_height}]
set index 0
foreach inst $partitions {
  set x [expr {$left + $index * ($width + $gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation R0
  $inst setPlacementStatus FIRM
  puts "Partition [$inst getName] at ($x, $bottom)"
  incr index
}

# Compound banks and the seed memory, from west to east: bank 0, seeds, bank 1
set banks [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist {u_bank([01])}]
set seeds [instances_of $block RM_IHPSG13_1P_64x64_c2_bm_bist {u_seed_mem()}]
if {[llength $banks] != 2 || [llength $seeds] != 1} {
  utl::error FLW 932 "Expected two compound banks and one seed memory"
}
set memories [list [lindex $banks 0] [lindex $seeds 0] [lindex $banks 1]]
set span [expr {-$gap}]
foreach inst $memories {
  set span [expr {$span + [[$inst getMaster] getWidth] / double($dbu) + $gap}]
}
set x [snap [expr {($x0 + $x1 - $span) / 2}] $pitch]
set memory_west $x
foreach inst $memories {
  set master [$inst getMaster]
  set y [expr {$y1 - [$master getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts "Memory [$inst getName] at ($x, $y) R0"
  set x [snap [expr {$x + [$master getWidth] / double($dbu) + $gap}] $pitch]
}
set memory_east [expr {$x - $gap}]

# Keep-out for the die's monitor: no cells, and no wires below TopMetal2
lassign $::env(KEEPOUT_AREA) kx0 ky0 kx1 ky1
set keepout [list [expr {round($kx0 * $dbu)}] [expr {round($ky0 * $dbu)}] \
  [expr {round($kx1 * $dbu)}] [expr {round($ky1 * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[$tech findLayer TopMetal2] getRoutingLevel]} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}
puts "Keep-out at $::env(KEEPOUT_AREA), blocked up to TopMetal1"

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
    utl::error FLW 933 "Port $name is missing from the netlist"
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc fix_pin {bterm x y} {
  place_pin -pin_name [$bterm getName] -layer Metal4 -location [list $x $y] \
    -pin_size {0.3 1.0} -force_to_die_boundary
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# Receive streams on the south edge, each bit right under its partition pin
set die [$block getDieArea]
set placed 0
foreach inst $partitions {
  regexp {u_group([0-3])$} [$inst getName] -> group
  foreach name {valid first data} {
    foreach bterm [port_bits $block rx${group}_$name] {
      set bit [string map [list rx${group}_ rx_] [$bterm getName]]
      set box [[$inst findITerm $bit] getBBox]
      fix_pin $bterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$die yMin] / double($dbu)}]
      incr placed
    }
  }
}

# Every other pin on the north edge, in the order of the interface table,
# split between the spans west and east of the memories
set north_order {
  rst_core_n clk_fabric rst_fabric_n
  tx_valid tx_angle tx_first tx_last
  frame_valid frame_data frame_last frame_ready
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata irq
  test_mode scan_en scan_in scan_out
}
set pins {}
foreach name $north_order {
  lappend pins {*}[port_bits $block $name]
}
set margin 20.0
set spans [list [expr {$x0 + $margin}] [expr {$memory_west - $margin}] \
  [expr {$memory_east + $margin}] [expr {$x1 - $margin}]]
lassign $spans wa wb ea eb
set length [expr {($wb - $wa) + ($eb - $ea)}]
set step [expr {$length / [llength $pins]}]
set y [expr {[$die yMax] / double($dbu)}]
for {set i 0} {$i < [llength $pins]} {incr i} {
  set along [expr {($i + 0.5) * $step}]
  set x [expr {$along < $wb - $wa ? $wa + $along : $ea + $along - ($wb - $wa)}]
  fix_pin [lindex $pins $i] [snap $x $pitch] $y
  incr placed
}

# Put clk_core in the gap west of the memories, near the centre of the die,
# so that the tree and the memories' early clock start close to their sinks
fix_pin [port_bits $block clk_core] [snap [expr {$memory_west - $margin / 2}] $pitch] $y
incr placed

set total [llength [$block getBTerms]]
if {$placed != $total} {
  utl::error FLW 934 "Placed $placed of $total pins, so the order lists miss some"
}
puts "Pins placed: $placed"
