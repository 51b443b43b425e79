# Flat timing session, one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc finish {} {
  global failures mode corner
  if {$failures} {
    puts "flat timing $mode $corner: FAIL ($failures)"
    exit 1
  }
  puts "flat timing $mode $corner: PASS"
  exit 0
}

# Check the inputs
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_GROUP_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_GROUP_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
if {$failures} {
  finish
}
if {$::env(FLAT_ESTIMATE)} {
  puts "ESTIMATE parasitics estimated from placement, not extracted"
}
if {$::env(FLAT_IDEAL)} {
  puts "ESTIMATE clocks ideal, no clock tree"
}

# Read the views
puts "Reading the Liberty views of $corner"
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
puts "Linking $::env(FLAT_TOP_NETLIST) with $::env(FLAT_GROUP_NETLIST)"
read_verilog $::env(FLAT_GROUP_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design machias_bf} message]} {
  fail "cannot link machias_bf: $message"
  finish
}

# Check that each partition instance holds the partition netlist
set groups {u_group0 u_group1 u_group2 u_group3}
foreach group $groups {
  set cell [get_cells -quiet $group]
  if {$cell eq ""} {
    fail "instance $group is missing"
  } elseif {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "channel_group"} {
    fail "$group is not linked to the channel_group netlist"
  } else {
    puts "$group: [llength [get_cells -quiet $group/*]] cells"
  }
}
set others [get_cells -quiet -hierarchical -filter "ref_name == channel_group"]
if {[llength $others] != [llength $groups]} {
  fail "[llength $others] channel_group instances, expected [llength $groups]"
}

# Check that every leaf cell has a Liberty view
set leaves 0
set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unbound [get_full_name $cell]
  }
}
puts "$leaves leaf cells"
if {[llength $unbound]} {
  fail "[llength $unbound] cells have no Liberty view, first [lindex $unbound 0]"
}
if {$failures} {
  finish
}

# Read each level's parasitics, the partition's once for each instance
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider ne "/" && $divider ne "|"} {
    fail "$file has no DIVIDER line"
    return
  }
  puts "Reading $file $args"
  if {[catch {read_spef {*}$args $file} message]} {
    fail "cannot read $file: $message"
  }
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach group $groups {
  read_parasitics $::env(FLAT_GROUP_SPEF) -path $group
}

# Check that every loaded net has parasitics
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set missing {}
set open_outputs 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin ne ""} {
    # Count an output left open (the tree's dummy loads, clkload*) apart.
    # Its net is the null object, and -of_objects on that warns once a pin.
    set net [$pin net]
    if {$net eq "NULL"} {
      incr open_outputs
      continue
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot find the unannotated driver $name"
    continue
  }
  if {$net eq ""} {
    lappend missing $name
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  fail "cannot read the parasitic annotation report"
} elseif {$count != $open_outputs + $unloaded + [llength $missing]} {
  fail "read $count unannotated drivers, and sorted [expr {$open_outputs + $unloaded + [llength $missing]}]"
} elseif {[llength $missing]} {
  fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
} else {
  puts "parasitics: every loaded net annotated ($open_outputs open outputs and $unloaded drivers without load left out)"
}
if {$failures} {
  finish
}

# Count port budgets from the top's own registers
# The SDC puts its port delays at the mean clock arrival of the registers
# that it sees (at_mean_arrival). In the top's sign-off the partitions and
# memories are macros, which that mean leaves out. Here their registers are
# leaf cells, and counting them moves every core-clock port budget by the
# partitions' longer tree, so hide them from the helper alone.
set ::flat_filtered 0
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found [uplevel 1 [list ::sta::flat_all_registers {*}$args]]
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $found
  }
  incr ::flat_filtered
  set pins [expr {[lsearch -regexp $args {^-(clock|data|output)_pins$}] >= 0}]
  set kept {}
  foreach object $found {
    set cell [expr {$pins ? [get_cells -of_objects $object] : $object}]
    if {[regexp {^([^/]+)/} [get_full_name $cell] -> parent] && $parent in $::groups} {
      continue
    }
    if {[get_property [get_property $cell liberty_cell] is_memory]} {
      continue
    }
    lappend kept $object
  }
  return $kept
}

# Load the mode's constraints as sign-off does, with the tree built
if {!$::env(FLAT_IDEAL)} {
  set ::clock_tree_built 1
}
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [lindex [split $corner _] 0]] {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(FLAT_ROOT)
puts "Reading $::env(FLAT_SDC)"
if {[catch {uplevel #0 [list source $::env(FLAT_SDC)]} message]} {
  fail "cannot read $::env(FLAT_SDC): $message"
  finish
}
if {!$::env(FLAT_IDEAL)} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the top's parasitics again, since the port loads came later
read_parasitics $::env(FLAT_TOP_SPEF)

# Check where the port budgets count from
set references [lsort [array names ::clock_arrival::chosen]]
if {[llength $references] && !$::flat_filtered} {
  fail "the port budgets were measured with the partitions' registers in"
}
foreach key $references {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[regexp {^([^/]+)/} $pin -> parent] && $parent in $groups} {
    fail "port budgets on $clock count from $pin, inside a partition"
  }
  puts [format "PORTS %s %s %s from %s, mean arrival %.3f ns" \
    $mode $corner $clock $pin [mean_clock_arrival $clock]]
}

# Hand the linked design to another report
if {$::env(FLAT_REPORT) ne ""} {
  source $::env(FLAT_REPORT)
  finish
}

# Report slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "RESULT %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
  fail [format "%s %s setup slack %.3f ns" $mode $corner $setup_wns]
}
if {$hold_wns < 0} {
  fail [format "%s %s hold slack %.3f ns" $mode $corner $hold_wns]
}

# Report the worst paths across each partition boundary
foreach group $groups {
  set boundary [get_pins $group/*]
  set figures {}
  foreach side {max min} {
    set path [find_timing_paths -through $boundary -path_delay $side -group_path_count 1]
    if {$path eq ""} {
      lappend figures none
    } else {
      lappend figures [format %.3f [get_property [lindex $path 0] slack]]
    }
  }
  puts "BOUNDARY $mode $corner $group setup [lindex $figures 0] hold [lindex $figures 1]"
}
set boundary [get_pins u_group*/*]
foreach side {max min} {
  puts "\nWorst [expr {$side eq "max" ? "setup" : "hold"}] paths across a partition boundary"
  foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
    puts [format "%8.3f ns  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -through $boundary -path_delay $side -group_path_count 2 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 3
}

# Report the worst paths overall
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

finish
