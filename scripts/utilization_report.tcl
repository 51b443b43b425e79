# Utilization and partition channels by level

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Find each level's starting netlist and latest layout
set flow [expr {[info exists ::env(UTILIZATION_FLOW)] ? $::env(UTILIZATION_FLOW) : "build/flow"}]
set inputs {}
foreach level {channel_group machias_bf} key {GROUP TOP} {
  set results $flow/$level/results/ihp-sg13g2/$level/base
  set synth $results/1_synth.odb
  if {[info exists ::env(UTILIZATION_${key}_SYNTH)]} {
    set synth $::env(UTILIZATION_${key}_SYNTH)
  }
  set layout ""
  foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $results/$stage.odb]} {
      set layout $results/$stage.odb
      break
    }
  }
  if {[info exists ::env(UTILIZATION_${key}_LAYOUT)]} {
    set layout $::env(UTILIZATION_${key}_LAYOUT)
  }
  dict set inputs $level [list $synth $layout]
}

# Area of a block's instances: standard cells, macros and partitions
proc content {block} {
  set dbu [$block getDbUnitsPerMicron]
  set areas {cells 0.0 macros 0.0 partitions 0.0 fill 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "channel_group"} {
      set kind partitions
    } elseif {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set kind fill
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  return $areas
}

proc load {file} {
  if {![file exists $file]} {
    fail "missing database $file"
    return ""
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message]} {
    fail "cannot read $file: $message"
    return ""
  }
  return [[$database getChip] getBlock]
}

# Report each level
set targets {channel_group 52.0 machias_bf 50.0}
set blocks {}
foreach level {channel_group machias_bf} {
  lassign [dict get $inputs $level] synth layout
  puts "\n$level: starting netlist $synth"
  puts "$level: layout [expr {$layout eq "" ? "missing" : $layout}]"
  if {$layout eq ""} {
    fail "$level has no placed database"
    continue
  }
  set synth_block [load $synth]
  set layout_block [load $layout]
  if {$synth_block eq "" || $layout_block eq ""} {
    continue
  }
  dict set blocks $level $layout_block
  set dbu [$layout_block getDbUnitsPerMicron]
  set core [$layout_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s: core %.2f x %.2f um, %.0f um2" $level \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
  foreach stage {starting layout} block [list $synth_block $layout_block] {
    set areas [content $block]
    set total [expr {[dict get $areas cells] + [dict get $areas macros] + [dict get $areas partitions]}]
    puts [format "UTILIZATION %s %-8s %6.2f%%  cells %.0f  macros %.0f  partitions %.0f  over core %.0f um2 (fill %.0f left out)" \
      $level $stage [expr {100.0 * $total / $core_area}] [dict get $areas cells] [dict get $areas macros] \
      [dict get $areas partitions] $core_area [dict get $areas fill]]
  }
  puts [format "%s: starting utilization target %.1f%%" $level [dict get $targets $level]]
}

# Measure the channels between the partitions at the top
puts "\nChannels between the partitions, limit 40 um"
if {[dict exists $blocks machias_bf]} {
  set block [dict get $blocks machias_bf]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "channel_group"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
  }
  if {[llength $boxes] != 4} {
    fail "found [llength $boxes] partitions at the top, expected 4"
  } else {
    set boxes [lsort -integer -index 0 $boxes]
    for {set index 1} {$index < 4} {incr index} {
      lassign [lindex $boxes [expr {$index - 1}]] ax0 ay0 ax1 ay1 a
      lassign [lindex $boxes $index] bx0 by0 bx1 by1 b
      set width [expr {($bx0 - $ax1) / double($dbu)}]
      set overlap [expr {(min($ay1, $by1) - max($ay0, $by0)) / double($dbu)}]
      set line [format "CHANNEL %s %s width %.2f um, facing over %.2f um" $a $b $width $overlap]
      if {$overlap <= 0} {
        fail "$line: the partitions do not face each other"
      } elseif {$width < 0 || $width > 40.0} {
        fail $line
      } else {
        puts "PASS $line"
      }
    }
  }
} else {
  fail "no top-level layout, so no channel is measured"
}

puts "\nutilization report: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures > 0}]
