# Cell count of a synthesized level

if {![file exists $::env(COUNT_DATABASE)]} {
  puts "FAIL missing database $::env(COUNT_DATABASE)"
  exit 1
}
read_db $::env(COUNT_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts {logic 0 buffers 0 flops 0 ties 0 gates 0 macros 0}
set areas {logic 0.0 buffers 0.0 flops 0.0 ties 0.0 gates 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    set kind flops
  } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
    set kind buffers
  } elseif {[regexp {^sg13g2_tie} $name]} {
    set kind ties
  } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
    set kind gates
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set cells 0
set cell_area 0.0
foreach kind {logic buffers flops ties gates} {
  incr cells [dict get $counts $kind]
  set cell_area [expr {$cell_area + [dict get $areas $kind]}]
}
puts [format "%-28s %8s %12s" "" cells "area um2"]
foreach {kind label} {logic "logic (no buffers or inverters)" buffers "buffers and inverters" flops flops ties "tie cells" gates "clock gates" macros macros} {
  puts [format "%-32s %8d %12.0f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "%-32s %8d %12.0f" "standard cells" $cells $cell_area]
