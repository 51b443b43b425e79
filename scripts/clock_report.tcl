# Clock skew and insertion delay by level

# Collect late and early arrivals at clock pins, with their clock
proc arrivals {pins} {
  set rows {}
  foreach pin $pins {
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![llength $clocks] || $late eq "" || $early eq "" || abs($late) > 1e6} {
      continue
    }
    lappend rows [list [get_full_name $pin] $late $early $pin [join $clocks ,]]
  }
  return $rows
}

proc level_of {name} {
  if {[regexp {^(u_group\d+)/} $name -> group]} {
    return $group
  }
  return top
}

proc summary {label rows {reference 0.0}} {
  if {![llength $rows]} {
    fail "$label: no clock pin reached by a propagated clock"
    return
  }
  set lates [lmap row $rows { expr {[lindex $row 1] - $reference} }]
  set earlies [lmap row $rows { expr {[lindex $row 2] - $reference} }]
  set sum 0.0
  foreach late $lates {
    set sum [expr {$sum + $late}]
  }
  set least [tcl::mathfunc::min {*}$earlies]
  set most [tcl::mathfunc::max {*}$lates]
  puts [format "CLOCK %s %s %-24s pins %5d  insertion min %.3f mean %.3f max %.3f  skew %.3f ns" \
    $::mode $::corner $label [llength $rows] [tcl::mathfunc::min {*}$lates] [expr {$sum / [llength $lates]}] \
    $most [expr {$most - $least}]]
}

# Find register and macro clock pins
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set macro_clocks [get_pins -quiet -of_objects $macros -filter "name == A_CLK"]
set register_clocks [all_registers -edge_triggered -clock_pins]
if {[llength $macros] != 19 || [llength $macro_clocks] != 19} {
  fail "found [llength $macros] macros and [llength $macro_clocks] macro clock pins, expected 19"
}
puts "[llength $register_clocks] register clock pins, [llength $macro_clocks] macro clock pins"
puts "Insertion delay is the arrival of the rising clock edge, with derates, from the clock port"
puts "of machias_bf; skew is the latest late arrival less the earliest early one."
if {$::env(FLAT_IDEAL)} {
  fail "clocks are ideal, so there is no tree to measure"
  finish
}

# Split the registers by level and clock
set by_level {}
set top_clocks {}
foreach row [arrivals $register_clocks] {
  set level [level_of [lindex $row 0]]
  dict lappend by_level $level $row
  if {$level eq "top"} {
    dict lappend top_clocks [lindex $row 4] $row
  }
}
set macro_rows [arrivals $macro_clocks]
set reached [lmap row $macro_rows { lindex $row 0 }]
foreach pin $macro_clocks {
  if {[get_full_name $pin] ni $reached} {
    fail "[get_full_name $pin] has no clock arrival"
  }
}
set macro_by_level {}
foreach row $macro_rows {
  dict lappend macro_by_level [level_of [lindex $row 0]] $row
}

# Report each level from the top's clock port
puts "\nRegisters and macros from the top's clock ports"
foreach level {top u_group0 u_group1 u_group2 u_group3} {
  if {![dict exists $by_level $level]} {
    fail "$level: no register clock pin with a clock arrival"
    continue
  }
  if {$level eq "top"} {
    dict for {clock rows} $top_clocks {
      summary "top registers, $clock" $rows
    }
  } else {
    summary "$level registers" [dict get $by_level $level]
  }
  if {[dict exists $macro_by_level $level]} {
    summary "$level macros" [dict get $macro_by_level $level]
  } else {
    fail "$level: no macro clock pin with a clock arrival"
  }
}

# Report each partition from the loads of its clk_core pin, as the partition alone sees it
puts "\nPartition registers and macros from the partition's clk_core pin"
foreach group {u_group0 u_group1 u_group2 u_group3} {
  set entries {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $group/clk_core] -filter "direction == input"] {
    if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e6} {
        lappend entries $arrival
      }
    }
  }
  if {![llength $entries] || ![dict exists $by_level $group]} {
    fail "$group: no clock arrival at the loads of clk_core, or no registers"
    continue
  }
  set reference [tcl::mathfunc::min {*}$entries]
  puts [format "CLOCK %s %s %-24s arrival %.3f ns" $mode $corner "$group/clk_core" $reference]
  summary "$group registers, own" [dict get $by_level $group] $reference
  if {[dict exists $macro_by_level $group]} {
    summary "$group macros, own" [dict get $macro_by_level $group] $reference
  }
}

# Report the registers on paths to and from the ports
# Port budgets count from each clock's mean arrival at all its registers, so
# the registers that launch or capture at a port are measured against that
# mean. Paths into asynchronous set and reset pins are left out.
proc clock_of {object} {
  if {[catch {get_name $object} name]} {
    return $object
  }
  return $name
}

proc port_registers {clock} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[clock_of [get_property $path endpoint_clock]] ne $clock
        || [regexp {(RESET|SET)_B$} [get_full_name $pin]]} {
      continue
    }
    lappend pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $pin]] ne ""
        || [clock_of [get_property $path startpoint_clock]] ne $clock} {
      continue
    }
    lappend pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  }
  set unique {}
  foreach pin $pins {
    if {$pin ne ""} {
      dict set unique [get_full_name $pin] $pin
    }
  }
  return [dict values $unique]
}

puts "\nRegisters on port paths against the clock's mean arrival at all its registers"
puts "(arrival midway between early and late, as the port budgets count it)"
foreach clock {clk_core clk_fabric} {
  set pins [port_registers $clock]
  if {![llength $pins]} {
    fail "$clock: no register on a port path"
    continue
  }
  if {![dict exists $handoff_references $clock]} {
    fail "$clock: the hand-off SDC gives no mean clock arrival"
    continue
  }
  set mean [lindex [dict get $handoff_references $clock] 3]
  set rows {}
  foreach row [arrivals $pins] {
    lassign $row name late early
    lappend rows [list $name [expr {($late + $early) / 2.0}] [level_of $name]]
  }
  if {[llength $rows] != [llength $pins]} {
    set known {}
    foreach row $rows {
      dict set known [lindex $row 0] 1
    }
    set missing {}
    foreach pin $pins {
      if {![dict exists $known [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
      }
    }
    fail "$clock: [llength $missing] port registers have no clock arrival, first [lindex $missing 0]"
  }
  if {![llength $rows]} {
    continue
  }
  set middles [lmap row $rows {lindex $row 1}]
  set worst [lindex [lsort -real -decreasing -index 1 [lmap row $rows {list [lindex $row 0] [expr {abs([lindex $row 1] - $mean)}]}]] 0]
  set levels [lsort -unique [lmap row $rows {lindex $row 2}]]
  puts [format "CLOCK %s %s %-24s pins %5d  arrival min %.3f max %.3f  mean of all %.3f  farthest %.3f ns (%s), levels %s" \
    $mode $corner "port registers, $clock" [llength $rows] [tcl::mathfunc::min {*}$middles] \
    [tcl::mathfunc::max {*}$middles] $mean [lindex $worst 1] [lindex $worst 0] [join $levels ,]]

  # Measure the top's own port registers against the mean of the top's flops, as the top alone is signed off
  set top_rows [lsearch -all -inline -exact -index 2 $rows top]
  set flops {}
  if {[dict exists $top_clocks $clock]} {
    foreach row [dict get $top_clocks $clock] {
      if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects [lindex $row 3]] ref_name]]} {
        lappend flops [expr {([lindex $row 1] + [lindex $row 2]) / 2.0}]
      }
    }
  }
  if {![llength $top_rows] || ![llength $flops]} {
    fail "$clock: no top-level port register or top-level flop"
    continue
  }
  set top_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set worst [lindex [lsort -real -decreasing -index 1 [lmap row $top_rows {list [lindex $row 0] [expr {abs([lindex $row 1] - $top_mean)}]}]] 0]
  puts [format "CLOCK %s %s %-24s pins %5d  mean of the top's flops %.3f  farthest %.3f ns (%s)" \
    $mode $corner "top port registers, $clock" [llength $top_rows] $top_mean [lindex $worst 1] [lindex $worst 0]]
}

# Report each macro against the flops on its own pins
puts "\nEach macro against the flops on its address, data, enable and read data pins"
puts "(advance = mean late arrival of those flops less the macro's, target about 1 ns)"
foreach row [lsort -index 0 $macro_rows] {
  lassign $row name late early pin
  set macro [get_cells -of_objects $pin]
  set flops {}
  foreach pin [get_pins -of_objects $macro -filter "name =~ A_ADDR* || name =~ A_DIN* || name =~ A_DOUT* || name =~ A_MEN || name =~ A_WEN || name =~ A_REN"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property [get_cells -of_objects $other] is_hierarchical]} {
        continue
      }
      set cell [get_cells -of_objects $other]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
      if {$clock_pin ne ""} {
        dict set flops [get_full_name $cell] $clock_pin
      }
    }
  }
  if {![dict size $flops]} {
    fail "[file dirname $name]: no flop on its pins"
    continue
  }
  set sum 0.0
  set first {}
  dict for {cell clock_pin} $flops {
    set arrival [get_property $clock_pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    lappend first $arrival
  }
  set mean [expr {$sum / [dict size $flops]}]
  puts [format "MACRO %s %s %-48s clock %.3f  flops %3d mean %.3f min %.3f max %.3f  advance %.3f ns" \
    $mode $corner [file dirname $name] $late [dict size $flops] $mean \
    [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$first] [expr {$mean - $late}]]
}
