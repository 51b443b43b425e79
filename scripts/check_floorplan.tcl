# Floorplan and scan target check

set failures 0
set passes 0

proc pass {message} {
  global passes
  incr passes
  puts "PASS $message"
}

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc finish {} {
  global passes failures
  puts "floorplan check: $passes passed, $failures failed"
  exit [expr {$failures > 0}]
}

# Targets of each level
set targets {
  channel_group {utilization 52.0 top_layer Metal5 chains 6 macro_pins {N S N S}}
  machias_bf {utilization 50.0 top_layer TopMetal1 chains 34 macro_pins {S S S}}
}
set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  fail "no targets for level $level"
  finish
}
set target [dict get $targets $level]
set tolerance 1.5

# Read the flow settings
set settings {}
if {[catch {open $::env(CHECK_CONFIG)} channel]} {
  fail "cannot read the flow settings $::env(CHECK_CONFIG)"
  finish
}
while {[gets $channel line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {CORE_AREA MAX_ROUTING_LAYER SCAN_MAX_LENGTH MACRO_PLACE_HALO} {
  if {![dict exists $settings $name]} {
    fail "the flow settings lack $name"
    finish
  }
}

# Load the placed and the synthesized databases
foreach file [list $::env(CHECK_PLACED) $::env(CHECK_SYNTH)] {
  if {![file exists $file]} {
    fail "missing database $file"
    finish
  }
}
if {[catch {read_db $::env(CHECK_PLACED)} message]} {
  fail "cannot read $::env(CHECK_PLACED): $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH)
set synth_block [[$synth_db getChip] getBlock]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Utilization of the starting netlist over the placed core
puts "Checking utilization"
set core [box_um [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1
set settings_core [dict get $settings CORE_AREA]
if {[llength $settings_core] != 4} {
  fail "CORE_AREA in the flow settings is not four numbers"
} else {
  set mismatch 0
  foreach placed $core setting $settings_core {
    if {abs($placed - $setting) > 0.5} {
      set mismatch 1
    }
  }
  if {$mismatch} {
    fail "the placed core $core differs from CORE_AREA $settings_core"
  } else {
    pass "the placed core matches CORE_AREA"
  }
}
set content 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set content [expr {$content + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set utilization [expr {100.0 * $content / $core_area}]
set goal [dict get $target utilization]
set line [format "utilization %.2f%% (%.0f um2 of cells and macros over %.0f um2), target %.1f%%" \
  $utilization $content $core_area $goal]
if {abs($utilization - $goal) > $tolerance} {
  fail $line
} else {
  pass $line
}

# Macros: never turned by 90 degrees, pins facing the logic
puts "Checking macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set pin_side {R0 S MY S MX N R180 N}
set expected_pins [dict get $target macro_pins]
set sram_index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set master [[$inst getMaster] getName]
  if {![dict exists $pin_side $orientation]} {
    fail "$name is turned ($orientation)"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  set side [dict get $pin_side $orientation]
  set wanted [lindex $expected_pins $sram_index]
  if {$level eq "channel_group" && [regexp {u_mem([0-3])} $name -> index]} {
    set wanted [lindex $expected_pins $index]
  }
  incr sram_index
  set bbox [box_um [$inst getBBox]]
  lassign $bbox x0 y0 x1 y1
  set room [expr {$side eq "N" ? $cy1 - $y1 : $y0 - $cy0}]
  if {$side ne $wanted} {
    fail "$name has its pins on the [expr {$side eq "N" ? "north" : "south"}], the logic lies to the [expr {$wanted eq "N" ? "north" : "south"}]"
  } elseif {$room < 20.0} {
    fail "$name faces the core edge, with [format %.1f $room] um in front of its pins"
  } else {
    pass "$name $orientation, pins facing the logic"
  }
}
if {$sram_index == 0} {
  fail "no SRAM macro found"
}

# Macros inside the core, on the manufacturing grid, apart from each other
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] lx ly
  set problems {}
  if {$x0 < $cx0 - 0.001 || $y0 < $cy0 - 0.001 || $x1 > $cx1 + 0.001 || $y1 > $cy1 + 0.001} {
    lappend problems "leaves the core"
  }
  if {$lx % $grid || $ly % $grid} {
    lappend problems "is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {$problems eq ""} {
    pass "[$inst getName] placed legally"
  } else {
    fail "[$inst getName] [join $problems {, }]"
  }
}

# Partitions: a row on the south edge in index order, channels of 40 um at most
if {$level eq "machias_bf"} {
  set row {}
  foreach inst $macros {
    if {[regexp {^u_group([0-3])$} [$inst getName] -> index]} {
      lappend row [list $index $inst]
    }
  }
  set row [lsort -integer -index 0 $row]
  if {[llength $row] != 4} {
    fail "found [llength $row] partitions, wanted 4"
  }
  # Allow a strip of rows under the partitions for their receive port buffers
  set previous ""
  set row_y ""
  foreach item $row {
    lassign [box_um [[lindex $item 1] getBBox]] x0 y0 x1 y1
    if {$row_y eq ""} {
      set row_y $y0
    }
    if {$y0 < $cy0 - 0.001 || $y0 - $cy0 > 40.0} {
      fail "u_group[lindex $item 0] stands [format %.2f [expr {$y0 - $cy0}]] um above the south edge of the core, wanted at most 40"
    } elseif {abs($y0 - $row_y) > 0.001} {
      fail "u_group[lindex $item 0] is not in one row with u_group[lindex [lindex $row 0] 0]"
    } elseif {$previous ne "" && ($x0 < $previous || $x0 - $previous > 40.001)} {
      fail "u_group[lindex $item 0] stands [format %.2f [expr {$x0 - $previous}]] um from its west neighbour"
    } else {
      pass "u_group[lindex $item 0] in the row on the south edge"
    }
    set previous $x1
  }
}

# Supplies: every supply pin on its net, and each net's grid connected
puts "Checking supplies"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose == 0} {
  pass "every supply pin is on a supply net"
} else {
  fail "$loose supply pins in all are off their nets"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  } else {
    pass "supply net $net connects every pin to the grid"
  }
}

# Pin sides
puts "Checking pin sides"
lassign [box_um [$block getDieArea]] dx0 dy0 dx1 dy1
set macro_spans {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend macro_spans [list $x0 $x1 [$inst getName]]
}
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set placed 1
    }
  }
  if {!$placed} {
    fail "$name is not placed"
    incr wrong
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set side [expr {abs($y - $dy0) < 1.0 ? "south" : abs($y - $dy1) < 1.0 ? "north" : "east or west"}]
  if {$level eq "channel_group"} {
    set wanted [expr {[string match rx_* $name] ? "south" : "north"}]
  } else {
    set wanted [expr {[regexp {^rx[0-3]_} $name] ? "south" : "north"}]
  }
  if {$side ne $wanted} {
    fail "$name is on the $side edge, wanted $wanted"
    incr wrong
    continue
  }
  if {$level eq "channel_group"} {
    foreach span $macro_spans {
      lassign $span x0 x1 macro
      if {$x > $x0 && $x < $x1} {
        fail "$name lies over $macro"
        incr wrong
      }
    }
  } elseif {[regexp {^rx([0-3])_} $name -> group]} {
    set partition [$block findInst u_group$group]
    if {$partition eq "NULL"} {
      fail "no partition u_group$group for $name"
      incr wrong
    } else {
      lassign [box_um [$partition getBBox]] x0 y0 x1 y1
      if {$x < $x0 || $x > $x1} {
        fail "$name is not under u_group$group"
        incr wrong
      }
    }
  }
}
if {$wrong == 0} {
  pass "all [llength [$block getBTerms]] pins on their edges"
}

# Pin order: the committed table against the layout
puts "Checking the pin order table"
source [file join [file dirname [info script]] pin_order.tcl]
proc compare_pins {label rows table} {
  set wrong 0
  set layout {}
  foreach row $rows {
    dict set layout [lindex $row 0] [lrange $row 1 end]
  }
  dict for {name entry} $table {
    if {![dict exists $layout $name]} {
      fail "pin table lists $name, which the $label layout lacks"
      incr wrong
    } elseif {[dict get $layout $name] ne $entry} {
      fail "pin table has $name at {$entry}, the $label layout at {[dict get $layout $name]}"
      incr wrong
    }
  }
  dict for {name entry} $layout {
    if {![dict exists $table $name]} {
      fail "pin table lacks $name ({$entry} in the $label layout)"
      incr wrong
    }
  }
  if {$wrong == 0} {
    pass "pin table matches the $label layout ([dict size $table] pins)"
  }
}
set pin_table {}
if {![info exists ::env(CHECK_PINS)] || [catch {open $::env(CHECK_PINS)} channel]} {
  fail "cannot read the pin table [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : {(CHECK_PINS unset)}}]"
} else {
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line] || $line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      fail "cannot read this line of the pin table: $line"
      continue
    }
    dict set pin_table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  if {![dict size $pin_table]} {
    fail "the pin table $::env(CHECK_PINS) lists no pin"
  } else {
    compare_pins placed [pin_rows $block] $pin_table
    if {[info exists ::env(CHECK_ROUTED)] && [file exists $::env(CHECK_ROUTED)]} {
      set routed_db [odb::dbDatabase_create]
      odb::read_db $routed_db $::env(CHECK_ROUTED)
      compare_pins routed [pin_rows [[$routed_db getChip] getBlock]] $pin_table
      odb::dbDatabase_destroy $routed_db
    } else {
      puts "No routed layout yet, so the pin table was compared with the placed layout only"
    }
  }
}

# Keep-out: no cell, and no wire below TopMetal2, inside it
if {[dict exists $settings KEEPOUT_AREA]} {
  puts "Checking the keep-out"
  set keepout [dict get $settings KEEPOUT_AREA]
  set inside 0
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
      fail "[$inst getName] lies in the keep-out"
      incr inside
    }
  }
  set top_allowed [[$tech findLayer TopMetal2] getRoutingLevel]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] < $top_allowed && [overlaps [box_um $box] $keepout]} {
          fail "supply wire of [$net getName] on [$layer getName] in the keep-out"
          incr inside
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [odb::getWireShapes $wire] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] < $top_allowed && [overlaps [box_um $shape] $keepout]} {
          fail "wire of [$net getName] on [$layer getName] in the keep-out"
          incr inside
        }
      }
    }
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[overlaps [box_um [$obstruction getBBox]] $keepout]} {
      incr blocked
    }
  }
  if {$blocked == 0} {
    fail "no routing blockage covers the keep-out"
    incr inside
  }
  if {$inside == 0} {
    pass "keep-out $keepout is empty below TopMetal2"
  }
} elseif {$level eq "machias_bf"} {
  fail "the flow settings lack KEEPOUT_AREA"
}

# Routing layers
puts "Checking routing layers"
set top_layer [dict get $target top_layer]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], wanted $top_layer"
} else {
  pass "MAX_ROUTING_LAYER is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
        incr above
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [odb::getWireShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] routed on [$layer getName]"
      incr above
      break
    }
  }
}
if {$above == 0} {
  pass "no signal pin or wire above $top_layer"
}

# Scan chains: trace each from its scan input port to its scan output port
puts "Checking scan chains"
set max_length [dict get $settings SCAN_MAX_LENGTH]
if {$max_length > 700} {
  fail "SCAN_MAX_LENGTH $max_length is over 700"
}
proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|dlygate)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Scan loads reachable from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach out [$net getBTerms] {
      if {[$out getIoType] eq "OUTPUT" && [string match scan_out* [$out getName]]} {
        lappend found [list port [$out getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

# Follow one chain; returns {flops blocks end_port problem}
proc trace_chain {block port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL"} {
    return [list 0 {} "" "no port scan_in\[$port\]"]
  }
  set net [$bterm getNet]
  set flops 0
  set blocks {}
  set limit [llength [$block getInsts]]
  while {$net ne "NULL" && $flops <= $limit} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set what [expr {[llength $loads] ? "a fork" : "a break"}]
      return [list $flops $blocks "" "$what at net [$net getName] after $flops flops"]
    }
    set load [lindex $loads 0]
    switch [lindex $load 0] {
      port {
        return [list $flops $blocks [lindex $load 1] ""]
      }
      flop {
        incr flops
        set net [[[lindex $load 1] findITerm Q] getNet]
      }
      block {
        set inst [lindex $load 1]
        lappend blocks [$inst getName]
        set out [$inst findITerm [string map {scan_in scan_out} [lindex $load 2]]]
        set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      }
    }
  }
  return [list $flops $blocks "" "a break or a loop after $flops flops"]
}

set chains [dict get $target chains]
set scan_total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_total
  }
}
set chained 0
for {set port 0} {$port < $chains} {incr port} {
  lassign [trace_chain $block $port] flops blocks end problem
  if {$problem ne ""} {
    fail "chain $port: $problem"
    continue
  }
  if {$end ne "scan_out\[$port\]"} {
    fail "chain $port ends at $end"
    continue
  }
  incr chained $flops
  if {[llength $blocks] > 1 || ([llength $blocks] == 1 && $flops > 0)} {
    fail "chain $port leaves one level: $flops top flops and partitions $blocks"
  } elseif {$flops > $max_length} {
    fail "chain $port holds $flops flops, over $max_length"
  } elseif {$flops == 0 && [llength $blocks] == 0} {
    fail "chain $port holds no flop"
  } else {
    pass "chain $port: [expr {[llength $blocks] ? "through $blocks" : "$flops flops"}]"
  }
}
if {$chained != $scan_total} {
  fail "the chains hold $chained of $scan_total scan flops"
} else {
  pass "every scan flop ($scan_total) is on a chain"
}

finish
