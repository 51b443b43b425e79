# Partition port budgets on the linked levels

set budget_file [expr {[info exists ::env(PORT_BUDGETS)] ? $::env(PORT_BUDGETS) :
  [file join $::env(FLAT_ROOT) sdc channel_group_budgets.tsv]}]
set groups {u_group0 u_group1 u_group2 u_group3}

# Read the budgets
if {[catch {open $budget_file} channel]} {
  fail "cannot read the port budgets $budget_file"
  finish
}
set budgets {}
set uncertainty {}
set header 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "uncertainty" && [llength $fields] == 3} {
    set uncertainty [lrange $fields 1 2]
  } elseif {[lindex $fields 0] eq "group"} {
    set header 1
  } elseif {$header && [llength $fields] == 7 && [string is double -strict [lindex $fields 3]]
            && [string is double -strict [lindex $fields 4]] && [lindex $fields 1] in {in out}} {
    lappend budgets [lrange $fields 0 5]
  } else {
    fail "cannot read this line of $budget_file: $line"
  }
}
close $channel
if {[llength $uncertainty] != 2 || ![llength $budgets]} {
  fail "$budget_file has no uncertainty line or no budget"
  finish
}
lassign $uncertainty setup_uncertainty hold_uncertainty
puts "Port budgets from $budget_file, [llength $budgets] groups"

# Hold the budgets of this mode to the partition's own constraints, where
# each delay counts from [at_mean_arrival clk_core]
set partition_sdc [file join $::env(FLAT_ROOT) sdc channel_group_$mode.sdc]
if {[catch {open $partition_sdc} channel]} {
  fail "cannot read $partition_sdc"
  finish
}
set text [read $channel]
close $channel
foreach side {setup hold} value [list $setup_uncertainty $hold_uncertainty] {
  if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+)" $text -> stated]} {
    fail "$partition_sdc sets no $side uncertainty"
  } elseif {abs($stated - $value) > 1e-6} {
    fail "$side uncertainty is $value ns here and $stated ns in $partition_sdc"
  }
}
set sets {}
foreach {-> name patterns} [regexp -all -inline {set (\w+) \[get_ports \{([^\}]*)\}\]} $text] {
  dict set sets $name $patterns
}
set constrained {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_(input|output)_delay} $line]} {
    continue
  }
  if {![regexp {^\s*set_(input|output)_delay \{\*\}\$\w+ -(max|min) (-?[0-9.]+) (?:\$(\w+)|\[get_ports \{([^\}]*)\}\])\s*$} \
         $line -> direction side value variable patterns]} {
    fail "cannot read this delay of $partition_sdc: [string trim $line]"
    continue
  }
  if {$variable ne ""} {
    if {![dict exists $sets $variable]} {
      fail "$partition_sdc: \$$variable is not a port list"
      continue
    }
    set patterns [dict get $sets $variable]
  }
  foreach pattern $patterns {
    dict set constrained [list [string range $direction 0 end-3] $side $pattern] $value
  }
}
set listed {}
foreach budget $budgets {
  lassign $budget group direction modes max min patterns
  if {$mode ni $modes} {
    continue
  }
  foreach pattern $patterns {
    foreach side {max min} value [list $max $min] {
      set key [list [expr {$direction eq "in" ? "in" : "out"}] $side $pattern]
      dict set listed $key 1
      if {![dict exists $constrained $key]} {
        fail "$group: $partition_sdc sets no $side delay on $pattern"
      } elseif {abs([dict get $constrained $key] - $value) > 1e-6} {
        fail "$group: $pattern $side is $value ns here and [dict get $constrained $key] ns in $partition_sdc"
      }
    }
  }
}
dict for {key value} $constrained {
  if {![dict exists $listed $key]} {
    fail "$partition_sdc sets [lindex $key 1] $value ns on [lindex $key 2], which no budget of $mode lists"
  }
}

# Find each instance's register clock pins and their mean arrival
set period [get_property [get_clocks clk_core] period]
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_group\d)/} $name -> group]} {
    continue
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $ref] || [string match *slgcp* $ref]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} {
    continue
  }
  dict lappend registers $group [list $late $early]
}
set reference {}
foreach group $groups {
  if {![dict exists $registers $group]} {
    fail "$group: no register clock pin with a clock arrival"
    continue
  }
  set rows [dict get $registers $group]
  set late [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]] / [llength $rows]}]
  set early [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]] / [llength $rows]}]
  dict set reference $group [list $late $early]
  puts [format "%s: %d registers, mean clk_core arrival %.3f ns late, %.3f ns early" $group [llength $rows] $late $early]
}
if {[dict size $reference] != [llength $groups]} {
  finish
}

# Worst of the rise and fall figures at a pin, empty where nothing is timed
proc pin_figure {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Required time at a pin, the earliest for setup and the latest for hold
proc pin_required {pin side} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e6 || abs($slack) > 1e6} {
      continue
    }
    lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

# Measure each pin of each group against its budget
puts "\nMargin = budget less the outside's share of the cycle, at the first cell inside"
puts "the partition (inputs) or at its driver (outputs), against the instance's mean"
puts "register arrival (late for max, early for min)"
foreach budget $budgets {
  lassign $budget group direction modes max min patterns
  if {$mode ni $modes} {
    puts "BOUNDARY $mode $corner $group not constrained in this mode ($modes)"
    continue
  }
  set worst {max {} min {}}
  set timed 0
  set constant {}
  set unused {}
  set unclocked {}
  foreach instance $groups {
    lassign [dict get $reference $instance] mean_late mean_early
    set pins {}
    foreach pattern $patterns {
      set found [get_pins -quiet $instance/$pattern]
      if {![llength $found]} {
        fail "$group: no pin $instance/$pattern"
      }
      lappend pins {*}$found
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set net [get_nets -quiet $name]
      set inner {}
      if {$net ne ""} {
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_property [get_cells -of_objects $other] is_hierarchical]} {
            continue
          }
          if {[get_property $other direction] eq ($direction eq "in" ? "input" : "output")} {
            lappend inner $other
          }
        }
      }
      if {![llength $inner]} {
        fail "$group: $name reaches no cell inside the partition"
        continue
      }
      set outside [get_nets -of_objects $pin]
      if {$direction eq "out" && [llength [get_pins -quiet -of_objects $outside]] < 2
          && ![llength [get_ports -quiet -of_objects $outside]]} {
        lappend unused $name
        continue
      }
      if {![llength [get_property [lindex $inner 0] clock_domains]]} {
        if {[sta::pin_sim_logic_value [lindex $inner 0]] in {0 1}} {
          lappend constant $name
        } else {
          lappend unclocked $name
        }
        continue
      }
      set margins {}
      foreach other $inner {
        if {$direction eq "in"} {
          set late [pin_figure $other arrival_max max]
          set early [pin_figure $other arrival_min min]
          if {$late eq "" || $early eq ""} {
            continue
          }
          dict set margins max [expr {$mean_late + $max - $late}]
          dict set margins min [expr {$early - ($mean_early + $min)}]
        } else {
          set setup [pin_required $other max]
          set hold [pin_required $other min]
          if {$setup eq "" || $hold eq ""} {
            continue
          }
          dict set margins max [expr {$setup - ($mean_late + $period - $setup_uncertainty - $max)}]
          dict set margins min [expr {($mean_early - $min + $hold_uncertainty) - $hold}]
        }
      }
      if {![dict size $margins]} {
        fail "$group: $name carries clk_core data but no arrival or required time"
        continue
      }
      incr timed
      foreach side {max min} {
        set margin [dict get $margins $side]
        set previous [dict get $worst $side]
        if {$previous eq "" || $margin < [lindex $previous 0]} {
          dict set worst $side [list $margin $name]
        }
      }
    }
  }
  set untimed [list constant $constant "unused at the top" $unused "reached from unclocked ports only" $unclocked]
  if {!$timed} {
    if {[llength [concat $constant $unused $unclocked]]} {
      puts "BOUNDARY $mode $corner $group: no pin timed on clk_core in this mode"
    } else {
      fail "$group: no pin of the group is timed in $mode"
    }
  }
  foreach {reason pins} $untimed {
    if {[llength $pins]} {
      puts "BOUNDARY $mode $corner $group: [llength $pins] pins $reason, [join [lrange $pins 0 3] { }][expr {[llength $pins] > 4 ? " ..." : ""}]"
    }
  }
  if {!$timed} {
    continue
  }
  set line [format "BOUNDARY %s %s %-13s %-3s %3d pins  max %5.1f ns margin %+.3f ns at %-28s  min %4.1f ns margin %+.3f ns at %s" \
    $mode $corner $group $direction $timed $max {*}[dict get $worst max] $min {*}[dict get $worst min]]
  puts $line
  foreach side {max min} {
    if {[lindex [dict get $worst $side] 0] < 0} {
      fail "$group: $side budget missed by [format %.3f [expr {-[lindex [dict get $worst $side] 0]}]] ns at [lindex [dict get $worst $side] 1]"
    }
  }
}
