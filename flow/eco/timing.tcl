# Timing ECO on a routed level
#
# Runs under the flow's environment (make run with FLOW_VARIANT=eco, see
# scripts/eco_stage.sh), on eco_input.odb, the routed level, and sign-off's
# extraction of it in ECO_SPEF_DIR. It repairs
# setup and hold at the slow and fast corners on those parasitics, legalizes,
# reroutes only the nets whose pins changed or moved, fills the rows again
# and writes 6_1_fill.odb for the flow's final report and GDS stages.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Sign-off's extraction of the routed level, one file for each corner
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_SPEF_DIR)/$name.spef
  if {![file exists $spef]} {
    utl::error FLW 950 "ECO: no extracted parasitics $spef"
  }
  read_spef -corner $corner $spef
}

proc eco_report {when} {
  puts "ECO $when:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
eco_report before

# What each net connects and where each cell stands, to find the nets that
# the repair touches
proc net_state {} {
  set block [ord::get_db_block]
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set before [net_state]

# Strings of single-fanout rebuffer cells
# The repairs after the clock tree and at global routing string up to 50
# rebuffer cells, each driving the next and nothing else, on the compound
# bank's read-modify-write paths: 5 ns of the worst path in the frozen
# RTL's top. Take every rebuffer cell out that drives one other rebuffer
# cell and nothing else; their nets are routed again below.
set chained {}
foreach inst [$block getInsts] {
  if {![regexp {rebuffer[0-9]+$} [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {rebuffer[0-9]+$} [[lindex $loads 0] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "ECO: rebuffer cells in strings: [llength $chained]"
if {[llength $chained] > 0} {
  # Their nets lose their wires first, and the cells go before the global
  # router takes up the routed nets: it can't follow one whose pins go
  # (GRT-0703)
  foreach name $chained {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  remove_buffers {*}$chained
}
eco_report "without the strings, with estimates for the merged nets"

# Hold cells on the input stems that the extraction no longer needs
# The hold repairs after the tree and at global routing work on estimated
# parasitics, and where an input feeds both a top register and a partition
# pin they put the register's cells on the shared stem: three cells of
# 0.6 ns at the slow corner ahead of each rx*_first and rx*_valid partition
# pin in signoff-all-2, where the extraction needs none. Take out, one at a
# time, each hold cell fed from a top input through buffers alone whose
# removal still leaves 0.15 ns of hold slack at its output; the hold repair
# below puts back whatever falls short. Cells on paths from the partitions'
# outputs stay, because they hold the partitions' minimum output budgets.
proc fed_from_input {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}
set hold_margin 0.15
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && [fed_from_input $inst]} {
    lappend hold_cells [$inst getName]
  }
}

# Loads behind a cell's output through buffers, as partition pins and the
# rest by net; antenna diodes count as neither
proc stem_loads {inst} {
  set partition_pins {}
  set branches {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {$master eq "channel_group"} {
        lappend partition_pins "[$load getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {![string match sg13g2_antenna* $master]} {
        dict lappend branches [$net getName] "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $partition_pins $branches]
}

set removed_hold {}
set moved_hold {}
foreach name $hold_cells {
  set cell [get_cells -quiet $name]
  set output [get_pins -quiet $name/X]
  set input [get_pins -quiet $name/A]
  if {[llength $cell] != 1 || $output eq "" || $input eq ""} {
    continue
  }
  set slack [get_property $output slack_min]
  set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  if {$slack eq ""} {
    continue
  }

  # Move a cell that only a top register needs off a shared stem
  # In signoff-all-4 one cell ahead of the rx*_first and rx*_valid pins of
  # three partitions held u_sequencer's late-clocked receive registers and
  # cost the partitions' receive budget 0.6 ns at the slow corner. Where the
  # partition pins keep the margin without it, the same cell goes ahead of
  # the other loads alone.
  set branches {}
  if {$slack - $delay <= $hold_margin} {
    set db_inst [$block findInst $name]
    lassign [stem_loads $db_inst] partition_pins branches
    set partition_slack 1e9
    foreach pin $partition_pins {
      set pin_slack [get_property [get_pins $pin] slack_min]
      if {$pin_slack ne "" && $pin_slack < $partition_slack} {
        set partition_slack $pin_slack
      }
    }
    if {[llength $partition_pins] == 0 || [dict size $branches] == 0
        || $partition_slack - $delay <= $hold_margin} {
      continue
    }
    set master [[$db_inst getMaster] getName]
    lassign [$db_inst getLocation] x y
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Name the cell as an object: remove_buffers with no match strips every buffer
  remove_buffers $cell
  if {[dict size $branches] == 0} {
    lappend removed_hold $name
  } else {
    lappend moved_hold [list $name $master $x $y $branches]
  }
}
puts "ECO: [llength $removed_hold] of [llength $hold_cells] hold cells on input stems removed: [lrange $removed_hold 0 40]"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Put the moved cells back ahead of the top's own loads
foreach move $moved_hold {
  lassign $move name master x y branches
  set index 0
  dict for {net pins} $branches {
    set tag [string map {/ _} "${name}_branch_$index"]
    insert_buffer -buffer_cell $master -load_pins [get_pins $pins] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $tag -net_name ${tag}_net
    puts "ECO: hold cell $name moved off the partition stem, $tag ahead of $pins"
    incr index
  }
}
puts "ECO: [llength $moved_hold] hold cells moved off partition stems"
eco_report "without the hold cells that the extraction does not need"

# Port registers against the mean clock arrival
# The tree balances its free leaves against the gated ones on placement
# parasitics, and on the extraction some port registers then arrive early:
# u_sequencer/tx_last_q by 0.70 ns at the slow corner in the first complete
# run, past the specification's 0.5 ns from the mean of every clk_core
# register. Put delay cells ahead of the clock pin of each port register
# that is more than 0.3 ns early, one for about 0.3 ns at the slow corner.
set core_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend core_arrivals $arrival
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / double([llength $core_arrivals])}]

# Find the registers on paths from the inputs and to the outputs. The
# outputs include scan_out, whose last chain flops sign-off counts too
# (u_regs/seed_write_data[63] was 0.53 ns early in signoff-all-2).
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]

# Trace them in functional mode, as sign-off's func mode does, so that
# scan paths through the partitions don't count
set_case_analysis 0 [get_ports {scan_en test_mode}]
set port_pins {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $end endpoint]
}
set port_registers {}
foreach pin [concat $port_pins [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    if {"clk_core" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
      dict set port_registers [get_full_name $cell] [list [get_property $clock_pin arrival_max_rise] $cell $clock_pin]
    }
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
if {[dict size $port_registers] == 0} {
  utl::error FLW 951 "ECO: found no clk_core port registers"
}

# Delay the early ones
set skew_cells 0
set skew_registers 0
dict for {name register} $port_registers {
  lassign $register arrival cell clock_pin
  set early [expr {$core_mean - $arrival}]
  if {$early <= 0.3} {
    continue
  }
  set count [expr {int(round($early / 0.3))}]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  for {set i 0} {$i < $count} {incr i} {
    set tag "port_skew_${skew_registers}_$i"
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $clock_pin \
      -location $location -buffer_name $tag -net_name ${tag}_net
    incr skew_cells
  }
  puts [format "ECO: port register %s at %.3f ns against a mean of %.3f ns, %d delay cells" $name $arrival $core_mean $count]
  incr skew_registers
}
puts [format "ECO: %d clk_core port registers against a mean of %.3f ns, %d delayed by %d cells" \
  [dict size $port_registers] $core_mean $skew_registers $skew_cells]

# Clock sinks over the slew limit
# Sign-off holds clock pins to 150 ps at the typical corner. In
# signoff-all-3 a sg13g2_buf_16 wire repeater of clk_fabric drove seven AHB
# flops at 155 ps there and 190 ps at the slow corner, the only corner
# loaded here. Give the sinks over 170 ps at the slow corner a buffer of
# their own at their centre.
set clock_slew_limit 0.170
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_slew_limit} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow_sinks $net $pin
  }
}
set clock_slew_buffers 0
dict for {net pins} $slow_sinks {
  set xs {}
  set ys {}
  # Use the pins' own places: a partition's origin lies 1.4 mm from its
  # clock pin
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]]
  set tag "clock_slew_$clock_slew_buffers"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name $tag -net_name ${tag}_net
  puts [format "ECO: %d clock sinks of %s over %.0f ps at the slow corner, buffer %s at %s" \
    [llength $pins] $net [expr {$clock_slew_limit * 1000}] $tag $location]
  incr clock_slew_buffers
}
puts "ECO: $clock_slew_buffers clock slew buffers"

# Setup first, then hold, each with a margin that covers the difference
# between these estimates for the new nets and the extraction. Setup repair
# sizes and swaps pins only: a new buffer on a routed net needs a global
# route for it, which a finished layout doesn't keep (RSZ-0074 on
# u_accumulator's fanout7028 in the first try), and the global router can't
# follow a routed net that loses a buffer (GRT-0703).
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set after [net_state]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO: $touched nets rerouted"
global_route -end_incremental

# Detailed routing of those nets, as the flow's own stage does it
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas

# Fill the rows again and join the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_report "after, with estimates for the new nets"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
