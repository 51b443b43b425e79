# Clock arrangement and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the port budgets again, now against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the flops on a macro's signal pins
proc neighbour_clock_pins {inst pattern} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![regexp $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} {
        lappend pins "[$cell getName]/CLK"
      }
    }
  }
  return [lsort -unique $pins]
}

proc place_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Put a cell of a given master between a chain's source net and its first
# load, and return it, so that it can be taken out again
proc insert_head {name master source loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  place_cell $inst $x $y
  return $inst
}

proc remove_head {inst source} {
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $source
  }
  odb::dbNet_destroy $net
}

# Clock nets over the fanout limit and with far sinks
# The tree builder's cluster size binds only the leaves: the root buffer of
# each gated tree drove 16 to 32 leaf buffers in the first routed top. And
# a leaf cluster took sinks up to 900 um from its buffer, which broke the
# clock slew limit at the typical corner. Split such nets by location into
# groups of at most eight, each behind a buffer of its own at the group's
# centre, before the leaves are balanced.
set ::clock_fanout_limit 8
set ::clock_reach 250.0

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc split_group {net group tag} {
  set block [ord::get_db_block]
  set sx 0.0
  set sy 0.0
  foreach iterm $group {
    lassign [iterm_location $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $group]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $tag]
  set child [odb::dbNet_create $block "${tag}_net"]
  $child setSigType CLOCK
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $child
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $child
  place_cell $buffer [expr {$sx / $n}] [expr {$sy / $n}]
}

set split_nets 0
set split_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [iterm_location $driver] dx dy
  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [iterm_location $iterm] x y
    # The tree's own levels are far apart by design: only sinks count here
    set sink [expr {![string match clkbuf_* [[$iterm getInst] getName]]}]
    if {$sink && abs($x - $dx) + abs($y - $dy) > $::clock_reach} {
      lappend far [list $iterm $x $y]
    } else {
      lappend near [list $iterm $x $y]
    }
  }
  set groups {}
  # Far sinks in groups along x
  set far [lsort -real -index 1 $far]
  for {set i 0} {$i < [llength $far]} {incr i $::clock_fanout_limit} {
    lappend groups [lmap item [lrange $far $i [expr {$i + $::clock_fanout_limit - 1}]] {lindex $item 0}]
  }
  # Near sinks in groups along x, once the net would stay over the limit
  if {[llength $near] + [llength $groups] > $::clock_fanout_limit} {
    set near [lsort -real -index 1 $near]
    set count [expr {int(ceil([llength $near] / double($::clock_fanout_limit)))}]
    set size [expr {int(ceil([llength $near] / double($count)))}]
    for {set i 0} {$i < [llength $near]} {incr i $size} {
      lappend groups [lmap item [lrange $near $i [expr {$i + $size - 1}]] {lindex $item 0}]
    }
  }
  if {[llength $groups] == 0} {
    continue
  }
  set tag [regsub -all {[^A-Za-z0-9_]} [[$driver getInst] getName] _]
  set index 0
  foreach group $groups {
    split_group $net $group "clock_split_${tag}_$index"
    incr index
    incr split_cells
  }
  incr split_nets
}
estimate_parasitics -placement
puts "Clock nets split for fanout or reach: $split_nets, with $split_cells buffers"

# Free leaves against gated ones
# The tree builder hangs each clock gate on the tree like a flop and builds
# the gated tree below it, so the flops behind a gate arrive 0.6 to 1.1 ns
# after the free flops at the slow corner. Put delay cells ahead of each free
# leaf buffer, so that its flops meet the mean of the gated ones.
proc leaf_loads {leaf} {
  set loads {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_arrival {loads} {
  set arrivals {}
  foreach iterm $loads {
    lappend arrivals [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return [mean $arrivals]
}

set free {}
set free_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_.*_clk_core(_regs)?$} [$inst getName]]} {
    continue
  }
  set loads [leaf_loads $inst]
  set flops_only 1
  foreach iterm $loads {
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$flops_only} {
    lappend free [list $inst [load_arrival $loads]]
    foreach iterm $loads {
      dict set free_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}
set gated {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && ![dict exists $free_pins [get_full_name $pin]]} {
    lappend gated $arrival
  }
}
set gated_mean [mean $gated]
# Count about 0.3 ns for each sg13g2_dlygate4sd1_1 at the slow corner
set step_cell sg13g2_dlygate4sd1_1
set step_delay 0.3
set delayed 0
set cells 0
foreach item $free {
  lassign $item leaf arrival
  set count [expr {int(round(($gated_mean - $arrival) / $step_delay))}]
  if {$count <= 0} {
    continue
  }
  set source [[$leaf findITerm A] getNet]
  lassign [$leaf getLocation] lx ly
  set load [$leaf findITerm A]
  for {set i 0} {$i < $count} {incr i} {
    set head [insert_head "clock_balance_${delayed}_$i" $step_cell $source [list $load] \
      [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
    set load [$head findITerm A]
    incr cells
  }
  incr delayed
}
estimate_parasitics -placement
set after {}
foreach item $free {
  lappend after [load_arrival [leaf_loads [lindex $item 0]]]
}
puts [format "Free leaves: %d of %d delayed by %d cells, free flops from %.3f to %.3f ns against gated %.3f ns" \
  $delayed [llength $free] $cells [mean [lmap item $free {lindex $item 1}]] [mean $after] $gated_mean]

# Build a chain of buffers from the clock port to a point, its first buffer
# at the port and then one every feed_spacing, and return the chain's first
# input with its count of buffers. The chain runs down from the port to the
# point's height, then along it. The delay cells that a feed takes go ahead
# of its first buffer, so that none of them drives a long wire.
proc build_chain {tag tx ty sink_net} {
  set block [ord::get_db_block]
  set length [expr {abs($::port_y - $ty) + abs($::port_x - $tx)}]
  set count [expr {max(1, int(ceil($length / $::feed_spacing)))}]
  set net $::clock_root
  for {set i 0} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count)}]
    if {$along <= abs($::port_y - $ty)} {
      set x $::port_x
      set y [expr {$::port_y - $along}]
    } else {
      set x [expr {$::port_x + ($tx > $::port_x ? 1 : -1) * ($along - abs($::port_y - $ty))}]
      set y $ty
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clock_feed_${tag}_$i"]
    [$buffer findITerm A] connect $net
    if {$i == $count} {
      set net $sink_net
    } else {
      set net [odb::dbNet_create $block "clock_feed_${tag}_${i}_net"]
      $net setSigType CLOCK
    }
    [$buffer findITerm X] connect $net
    place_cell $buffer $x $y
    if {$i == 0} {
      set first [$buffer findITerm A]
    }
  }
  return [list $first [expr {$count + 1}]]
}

# A feed to a macro's clock pins ends 12 um outside the macro's edge that
# holds them
proc build_feed {inst pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tag [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set sink_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set inst_box [$inst getBBox]
  set sx [expr {([$sink_box xMin] + [$sink_box xMax]) / 2.0 / $dbu}]
  if {[$sink_box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$sink_box yMax]} {
    set sy [expr {[$inst_box yMin] / double($dbu) - 12.0}]
  } else {
    set sy [expr {[$inst_box yMax] / double($dbu) + 12.0}]
  }
  return [build_chain $tag $sx $sy [[$inst findITerm [lindex $pins 0]] getNet]]
}

# Add delay cells at the head of a chain until the pin meets its target, and
# return the pin's arrival with the number of cells added
proc delay_feed {tag first pin target} {
  estimate_parasitics -placement
  set arrival [clock_arrival $pin]
  set added 0
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    while {$arrival < $target - $::feed_tolerance && $added < 24} {
      set head [insert_head "clock_delay_${tag}_$added" $master $::clock_root [list $first] $::port_x $::port_y]
      estimate_parasitics -placement
      set later [clock_arrival $pin]
      if {$later > $target + $::feed_tolerance} {
        remove_head $head $::clock_root
        estimate_parasitics -placement
        break
      }
      set first [$head findITerm A]
      set arrival $later
      incr added
    }
  }
  return [list $arrival $added]
}

proc core_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [mean $arrivals]
}

# The flow sources this file inside a procedure, so the chains' settings
# are global
set ::feed_spacing 250.0
set ::feed_tolerance 0.1
set port [$block findBTerm clk_core]
set ::clock_root [$port getNet]
set port_box [$port getBBox]
set ::port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set ::port_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]
set tree_loads {}
foreach iterm [$::clock_root getITerms] {
  lappend tree_loads $iterm
}

# Partition clock feeds
# The partition's flops lie behind its own tree, whose insertion delay its
# timing view gives as max_clock_tree_path. Its clock pin must lead the top's
# flops by that much, so that the flops on both sides of its ports are
# balanced. The far partitions' chains are longer than the top's tree less
# that delay, so the top's tree is delayed at its root to make room.
set latency 0.0
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match */channel_group_slow.lib $lib]} {
    set text [read [set channel [open $lib]]]
    close $channel
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latency
  }
}
puts "Partition insertion delay at the slow corner: $latency ns"
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel_group"} {
    lappend partitions [list $inst {*}[build_feed $inst clk_core]]
  }
}
estimate_parasitics -placement
set latest 0.0
foreach item $partitions {
  set latest [expr {max($latest, [clock_arrival "[[lindex $item 0] getName]/clk_core"])}]
}
set wanted [expr {$latest + $latency + $::feed_tolerance}]
# The top tree's root hangs on a buffered trunk from the port, so that the
# root delay cells drive no long wire: in the first routed top, a delay cell
# on the 1.3 mm wire to the root made the estimated tree 1.2 ns slower than
# the extracted one.
set root_net [odb::dbNet_create $block "clock_trunk_root_net"]
$root_net setSigType CLOCK
set root_buffer [$block findInst clkbuf_0_clk_core]
if {$root_buffer eq "NULL"} {
  utl::error FLW 940 "The tree has no root buffer clkbuf_0_clk_core"
}
lassign [iterm_location [$root_buffer findITerm A]] tx ty
# The tree builder's own repair may have put a buffer between the port and
# the root, half-way along the wire: the trunk replaces it
set direct {}
foreach iterm $tree_loads {
  set inst [$iterm getInst]
  if {$inst ne $root_buffer && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set out [[$inst findITerm X] getNet]
    puts "Top tree buffer [$inst getName] taken out ahead of the trunk"
    foreach load [$out getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        lappend direct $load
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  } else {
    lappend direct $iterm
  }
}
set tree_loads $direct
foreach iterm $tree_loads {
  puts "Top tree load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [iterm_location $iterm]"
  $iterm disconnect
  $iterm connect $root_net
}
lassign [build_chain trunk $tx $ty $root_net] trunk_first trunk_count
puts "Top tree trunk: $trunk_count buffers from the port to the root at $tx $ty"
set tree_loads [list $trunk_first]
estimate_parasitics -placement
set root_cells 0
set mean [core_mean]
while {$mean < $wanted && $root_cells < 16} {
  set head [insert_head "clock_root_delay_$root_cells" sg13g2_dlygate4sd3_1 $::clock_root $tree_loads $::port_x $::port_y]
  set tree_loads [list [$head findITerm A]]
  estimate_parasitics -placement
  set mean [core_mean]
  incr root_cells
}
puts [format "Top tree delayed by %d cells at its root: core flops at %.3f ns, latest partition chain %.3f ns" $root_cells $mean $latest]
foreach item $partitions {
  lassign $item inst first count
  lassign [delay_feed [string map {/ _} [$inst getName]] $first "[$inst getName]/clk_core" [expr {$mean - $latency}]] arrival added
  puts [format "Partition %s: clock pin %.3f ns for %.3f ns, %d buffers, %d delay cells" [$inst getName] $arrival [expr {$mean - $latency}] $count $added]
}

# Memory clock feeds
# Each top memory leads the earliest flop on its address, data and enable
# pins by MEMORY_CLOCK_LEAD at the slow corner. That clears the macros' input
# hold without cells on the memory nets, which stay dont_touch.
set memory_pins {^A_(ADDR|DIN|MEN|WEN|REN)\[?}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [build_feed $inst {A_CLK A_BIST_CLK}] first count
  estimate_parasitics -placement
  set arrivals [lmap pin [neighbour_clock_pins $inst $memory_pins] {clock_arrival $pin}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set target [expr {$earliest - $::env(MEMORY_CLOCK_LEAD)}]
  lassign [delay_feed [string map {/ _} [$inst getName]] $first "[$inst getName]/A_CLK" $target] arrival added
  puts [format "Memory %s: %d flops from %.3f ns, clock pin %.3f ns, %d buffers, %d delay cells" \
    [$inst getName] [llength $arrivals] $earliest $arrival $count $added]
}

# Strings of single-fanout rebuffer cells
# Setup repair at placement left strings of up to 26 sg13g2_buf_1 rebuffer
# cells on the estimator's divider paths, 2.7 ns of a -0.37 ns path at
# global routing. Take out every rebuffer cell that drives one other
# rebuffer cell and nothing else, and let the repair below start again.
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
puts "Rebuffer cells in strings: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
}

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
