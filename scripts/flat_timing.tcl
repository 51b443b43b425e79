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
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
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
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  fail "cannot read the parasitic annotation report"
} elseif {[llength $missing]} {
  fail "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
} else {
  puts "parasitics: every loaded net annotated ($count drivers without load left out)"
}
if {$failures} {
  finish
}

# Load the mode's constraints with the tree built
if {!$::env(FLAT_IDEAL)} {
  set ::clock_tree_built 1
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
