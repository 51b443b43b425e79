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
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_GROUP_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_GROUP_SPEF) $::env(FLAT_SDC)]
if {!$::env(FLAT_IDEAL)} {
  lappend inputs $::env(FLAT_BUDGETS)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
if {$failures} {
  finish
}

# Tell the hand-off constraints from the project's own
proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}
set sdc_lines [read_lines $::env(FLAT_SDC)]
set helper [expr {[lsearch -regexp $sdc_lines {source\s+\S*/sdc\.tcl|at_mean_arrival|mean_clock_arrival}] >= 0}]
set handoff [expr {[lsearch -regexp $sdc_lines {reaches the reference register}] >= 0}]
if {$::env(FLAT_IDEAL) && $handoff} {
  fail "$::env(FLAT_SDC) is a hand-off SDC, whose figures carry the routed clock arrival, and the clocks are ideal"
}
if {!$::env(FLAT_IDEAL) && $helper} {
  fail "$::env(FLAT_SDC) needs the sign-off helper, read the hand-off SDC that make views writes"
}
if {$failures} {
  finish
}

# Read each clock's reference register and every port delay of the hand-off SDC
set handoff_references {}
set handoff_delays {}
if {!$::env(FLAT_IDEAL)} {
  set index 0
  foreach line $sdc_lines {
    incr index
    if {[regexp {^\s*# (\w+) reaches the reference register (\S+)$} $line -> clock name]} {
      set next [lindex $sdc_lines $index]
      if {![regexp {^\s*# at (-?[0-9.]+) ns \(late\) and (-?[0-9.]+) ns \(early\), and its registers at (-?[0-9.]+) ns on average\.$} \
             $next -> late early mean]} {
        fail "cannot read the arrival of $clock's reference register in line [expr {$index + 1}] of $::env(FLAT_SDC)"
        continue
      }
      dict set handoff_references $clock [list $name $late $early $mean]
    } elseif {[regexp {^\s*set_(input|output)_delay\M} $line]} {
      if {![regexp {^\s*set_(input|output)_delay -clock (\w+) -(max|min) (-?[0-9.]+) (.+)$} $line -> direction clock side value target]} {
        fail "cannot read line $index of $::env(FLAT_SDC): [string trim $line]"
        continue
      }
      lappend handoff_delays [list $direction $clock $side $value [string trim $target]]
    }
  }
  if {![dict size $handoff_references]} {
    fail "$::env(FLAT_SDC) names no reference register"
  }
  if {[lsearch -regexp $sdc_lines "^# Hand-off constraints at the $corner corner,"] < 0} {
    fail "$::env(FLAT_SDC) is not written for the $corner corner"
  }
}

# Hold every hand-off figure to the project's budget and the written arrival
if {!$::env(FLAT_IDEAL) && [dict size $handoff_references]} {
  set variables {}
  set budgets {}
  set index 0
  foreach line [read_lines $::env(FLAT_BUDGETS)] {
    incr index
    if {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]} $line -> variable clock]} {
      dict set variables $variable $clock
    } elseif {[regexp {^\s*set_(input|output)_delay\M} $line]} {
      if {![regexp {^\s*set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.+)$} $line -> direction variable side value target]
          || ![dict exists $variables $variable]} {
        fail "cannot read line $index of $::env(FLAT_BUDGETS): [string trim $line]"
        continue
      }
      lappend budgets [list $direction [dict get $variables $variable] $side $value [string trim $target]]
    }
  }
  if {[llength $budgets] != [llength $handoff_delays]} {
    fail "$::env(FLAT_SDC) has [llength $handoff_delays] port delays, $::env(FLAT_BUDGETS) [llength $budgets]"
  }
  set checked 0
  foreach budget $budgets delay $handoff_delays {
    if {$budget eq "" || $delay eq ""} {
      break
    }
    lassign $budget direction clock side value target
    lassign $delay handoff_direction handoff_clock handoff_side handoff_value handoff_target
    set label "set_${direction}_delay -$side on $target"
    if {[list $direction $clock $side $target] ne [list $handoff_direction $handoff_clock $handoff_side $handoff_target]} {
      fail "$label in $::env(FLAT_BUDGETS) stands against set_${handoff_direction}_delay -clock $handoff_clock -$handoff_side on $handoff_target"
      continue
    }
    if {![dict exists $handoff_references $clock]} {
      fail "$label: $clock has no reference register"
      continue
    }
    lassign [dict get $handoff_references $clock] name late early
    set arrival [expr {$side eq "max" ? $late : $early}]
    set expected [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    # Allow for the rounding of the figure and of the written arrival
    if {abs($handoff_value - $expected) > 0.0015} {
      fail [format "%s is %.3f ns, the budget %s ns and the arrival %.3f ns of %s give %.3f ns" \
        $label $handoff_value $value $arrival $name $expected]
      continue
    }
    incr checked
  }
  puts "DELAYS [llength $handoff_delays] port delays of the hand-off SDC, $checked equal to the budget and the written arrival"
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

# Load the mode's constraints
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

# Hold each reference register's flat arrival to the one written in the SDC.
# The top's own session saw each partition as its timing model, so only the
# partitions' clock pin loads set the two apart.
set tolerance 0.010
dict for {clock reference} $handoff_references {
  lassign $reference name late early mean
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "$clock reference register $name is not in the flat design"
    continue
  }
  set flat_late [get_property $pin arrival_max_rise]
  set flat_early [get_property $pin arrival_min_rise]
  if {$flat_late eq "" || $flat_early eq "" || abs($flat_late) > 1e6} {
    fail "$clock reference register $name has no clock arrival"
    continue
  }
  puts [format "PORTS %s %s %s from %s, written late %.3f early %.3f, flat late %.3f early %.3f ns" \
    $mode $corner $clock $name $late $early $flat_late $flat_early]
  foreach side {late early} written [list $late $early] flat [list $flat_late $flat_early] {
    if {abs($flat - $written) > $tolerance} {
      fail [format "%s reference register %s arrives %.3f ns %s in the flat design and %.3f ns in %s" \
        $clock $name $flat $side $written $::env(FLAT_SDC)]
    }
  }
}
if {$failures} {
  finish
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
