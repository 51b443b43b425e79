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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $tag]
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

# Clock trunk
# The partition pins, the top memories and the register tree hang on one
# trunk from the port, with a buffer at most trunk_spacing apart. Global
# routing takes its nets, like every clock net, to Metal4 to TopMetal1
# (route_prepare.tcl), at the layers' own width and spacing: the detailed
# router can't bring a wider wire onto a cell's Metal1 pin or a partition's
# clock pin. The trunk runs down from the
# port to a band below the memories' pins, along it to the centre of the
# partition pins, and down to a spine just above the partition row. There
# two matched arms of two stages each feed the pins in pairs.
set ::trunk_spacing 900.0
set ::trunk_nets {}
set ::trunk_points {}

# Two estimates of the clock wires
# The trunk lies on Metal4 and Metal5, where the platform's clock wire is
# nearly four times too resistive (its Metal4 and Metal5 figures are
# 6.3e-4 and 6.8e-4 kOhm/um, 1.7e-4 and 0.9e-4 pF/um), and the register tree
# lies on the lower layers, where that wire is right. Trunk arrivals are read
# with the trunk's wire, and the register tree's own delay, from its root to
# each flop, with the platform's.
proc trunk_wires {} {
  set_wire_rc -clock -resistance 6.6e-4 -capacitance 1.3e-4
  estimate_parasitics -placement
}

proc tree_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Arrival at each clk_core register clock pin, as the register tree's root
# sees the trunk and each flop sees the tree
proc register_arrivals {} {
  tree_wires
  set root [clock_arrival $::register_root]
  set arrivals [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  trunk_wires
  set shift [expr {[clock_arrival $::register_root] - $root}]
  dict for {pin arrival} $arrivals {
    dict set arrivals $pin [expr {$arrival + $shift}]
  }
  return $arrivals
}

proc trunk_buffer {name source x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  place_cell $buffer $x $y
  lappend ::trunk_nets $net
  lappend ::trunk_points [list $source $x $y]
  return $net
}

# Point at a distance along a path of points
proc path_point {points along} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set segment [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$along <= $segment} {
      set t [expr {$segment > 0 ? $along / $segment : 0.0}]
      return [list [expr {$ax + ($bx - $ax) * $t}] [expr {$ay + ($by - $ay) * $t}]]
    }
    set along [expr {$along - $segment}]
  }
  return [lindex $points end]
}

# Lay buffers along a path from a source net, the first at the path's start
# and the rest at equal steps of at most trunk_spacing, and return the net
# of the last one, which runs on to the path's end
proc build_path {tag source points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / $::trunk_spacing - 0.01)))}]
  set net $source
  for {set i 0} {$i < $count} {incr i} {
    lassign [path_point $points [expr {$length * $i / double($count)}]] x y
    set net [trunk_buffer "clock_trunk_${tag}_$i" $net $x $y]
  }
  return $net
}

# The trunk's buffer input nearest to a point, as a net with its place
proc trunk_tap {x y} {
  set best {}
  set distance 1e9
  foreach item $::trunk_points {
    lassign $item net tx ty
    set d [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $item
    }
  }
  return $best
}

# Move a macro's clock pins from the net that clock_prepare.tcl gave them
# onto another
proc move_clock_pins {inst pins net} {
  set old [[$inst findITerm [lindex $pins 0]] getNet]
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Add delay cells ahead of a branch's first buffer until the pin meets its
# target, and return the pin's arrival with the number of cells added
proc delay_feed {tag first pin target source x y} {
  trunk_wires
  set arrival [clock_arrival $pin]
  set added 0
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    while {$arrival < $target - $::feed_tolerance && $added < 24} {
      set head [insert_head "clock_delay_${tag}_$added" $master $source [list $first] $x $y]
      trunk_wires
      set later [clock_arrival $pin]
      if {$later > $target + $::feed_tolerance} {
        remove_head $head $source
        trunk_wires
        break
      }
      set first [$head findITerm A]
      set arrival $later
      incr added
    }
  }
  return [list $arrival $added]
}

# The same for a list of flop clock pins
proc tree_arrivals {pins} {
  tree_wires
  set root [clock_arrival $::register_root]
  set arrivals [lmap pin $pins {clock_arrival $pin}]
  trunk_wires
  set shift [expr {[clock_arrival $::register_root] - $root}]
  return [lmap arrival $arrivals {expr {$arrival + $shift}}]
}

proc core_mean {} {
  return [mean [dict values [register_arrivals]]]
}

# The flow sources this file inside a procedure, so the trunk's settings
# are global
set ::feed_tolerance 0.1
set port [$block findBTerm clk_core]
set ::clock_root [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]
set tree_loads {}
foreach iterm [$::clock_root getITerms] {
  lappend tree_loads $iterm
}

# Trunk geometry from the partition pins and the memories
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "channel_group"} {
    lassign [iterm_location [$inst findITerm clk_core]] px py
    lappend partitions [list $inst $px $py]
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend memories $inst
  }
}
set partitions [lsort -real -index 1 $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 941 "The trunk expects 4 partitions, found [llength $partitions]"
}
set pin_xs [lmap item $partitions {lindex $item 1}]
set pin_y [tcl::mathfunc::max {*}[lmap item $partitions {lindex $item 2}]]
set centre [expr {([lindex $pin_xs 0] + [lindex $pin_xs 3]) / 2.0}]
set west_arm [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2.0}]
set east_arm [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2.0}]
set spine_y [expr {$pin_y + 40.0}]
set memory_y [tcl::mathfunc::min {*}[lmap inst $memories {expr {[[$inst getBBox] yMin] / double($dbu)}}]]
set band_y [expr {$memory_y - 150.0}]

# Trunk, arms and legs
set centre_net [build_path main $::clock_root [list [list $port_x $port_y] [list $port_x $band_y] \
  [list $centre $band_y] [list $centre $spine_y]]]
set main_points $::trunk_points
# Each pin has a leg of its own from the arm's end: one buffer driving both
# 660 um legs gave the pins 170 ps of slew at the slow corner
foreach side {west east} arm [list $west_arm $east_arm] pair {{0 1} {2 3}} {
  set arm_net [build_path $side $centre_net [list [list $centre $spine_y] [list $arm $spine_y]]]
  foreach index $pair {
    set leg_net [build_path leg_$index $arm_net [list [list $arm $spine_y] [list $arm $spine_y]]]
    move_clock_pins [lindex $partitions $index 0] {clk_core} $leg_net
  }
}
set all_points $::trunk_points
set ::trunk_points $main_points
puts [format "Clock trunk: %d buffers, centre at x %.1f, band at y %.1f, spine at y %.1f" \
  [llength $::trunk_nets] $centre $band_y $spine_y]

# Partition insertion delay
# The partition's flops lie behind its own tree, whose insertion delay its
# timing view gives as max_clock_tree_path. The top's flops must lag the
# partition pins by that much, so that the flops on both sides of each
# partition port are balanced.
set latency 0.0
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match */channel_group_slow.lib $lib]} {
    set text [read [set channel [open $lib]]]
    close $channel
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latency
  }
}
puts "Partition insertion delay at the slow corner: $latency ns"
trunk_wires
set latest 0.0
foreach item $partitions {
  set arrival [clock_arrival "[[lindex $item 0] getName]/clk_core"]
  puts [format "Partition %s: clock pin at %.3f ns" [[lindex $item 0] getName] $arrival]
  set latest [expr {max($latest, $arrival)}]
}
set wanted [expr {$latest + $latency}]

# Register tree
# The register tree's root hangs on a branch from the nearest trunk buffer,
# and the delay it needs to meet the partitions goes at the branch's head.
set root_buffer [$block findInst clkbuf_0_clk_core]
if {$root_buffer eq "NULL"} {
  utl::error FLW 940 "The tree has no root buffer clkbuf_0_clk_core"
}
lassign [iterm_location [$root_buffer findITerm A]] tx ty
# The tree builder's own repair may have put a buffer between the port and
# the root, half-way along the wire: the branch replaces it
set direct {}
foreach iterm $tree_loads {
  set inst [$iterm getInst]
  if {$inst ne $root_buffer && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set out [[$inst findITerm X] getNet]
    puts "Top tree buffer [$inst getName] taken out ahead of the branch"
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
lassign [trunk_tap $tx $ty] tap_net bx by
set root_net [build_path registers $tap_net [list [list $bx $by] [list $tx $by] [list $tx $ty]]]
foreach iterm $direct {
  puts "Top tree load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [iterm_location $iterm]"
  $iterm disconnect
  $iterm connect $root_net
}
set ::trunk_points $main_points
set ::register_root "[$root_buffer getName]/A"
set branch_first [$block findInst clock_trunk_registers_0]
set tree_loads [list [$branch_first findITerm A]]
set root_cells 0
set mean [core_mean]
foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
  while {$mean < $wanted - $::feed_tolerance / 2 && $root_cells < 24} {
    set head [insert_head "clock_root_delay_$root_cells" $master $tap_net $tree_loads $bx $by]
    set later [core_mean]
    if {$later > $wanted + $::feed_tolerance / 2} {
      remove_head $head $tap_net
      break
    }
    set tree_loads [list [$head findITerm A]]
    set mean $later
    incr root_cells
  }
}
puts [format "Top tree delayed by %d cells at its branch: core flops at %.3f ns, latest partition pin %.3f ns, target %.3f ns" \
  $root_cells $mean $latest $wanted]

# Memory clock feeds
# Each top memory leads the earliest flop on its address, data and enable
# pins by MEMORY_CLOCK_LEAD at the slow corner. That clears the macros' input
# hold without cells on the memory nets, which stay dont_touch. A feed ends
# 12 um outside the macro's edge that holds its pins.
set memory_pins {^A_(ADDR|DIN|MEN|WEN|REN)\[?}
foreach inst $memories {
  set tag [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set sink_box [[$inst findITerm A_CLK] getBBox]
  set inst_box [$inst getBBox]
  set sx [expr {([$sink_box xMin] + [$sink_box xMax]) / 2.0 / $dbu}]
  if {[$sink_box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$sink_box yMax]} {
    set sy [expr {[$inst_box yMin] / double($dbu) - 12.0}]
  } else {
    set sy [expr {[$inst_box yMax] / double($dbu) + 12.0}]
  }
  lassign [trunk_tap $sx $sy] tap_net bx by
  set before [llength $::trunk_nets]
  set feed_net [build_path $tag $tap_net [list [list $bx $by] [list $sx $by] [list $sx $sy]]]
  set count [expr {[llength $::trunk_nets] - $before}]
  move_clock_pins $inst {A_CLK A_BIST_CLK} $feed_net
  set ::trunk_points $main_points
  set first [[$block findInst clock_trunk_${tag}_0] findITerm A]
  set arrivals [tree_arrivals [neighbour_clock_pins $inst $memory_pins]]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set target [expr {$earliest - $::env(MEMORY_CLOCK_LEAD)}]
  lassign [delay_feed $tag $first "[$inst getName]/A_CLK" $target $tap_net $bx $by] arrival added
  puts [format "Memory %s: %d flops from %.3f ns, clock pin %.3f ns, %d buffers, %d delay cells" \
    [$inst getName] [llength $arrivals] $earliest $arrival $count $added]
}

# Late leaves
# Leaves far below the trunk, such as those of u_sequencer's receive flops
# along the south edge, reach their flops about 1 ns after the mean, at the
# end of 1.4 mm of tree down a channel between the partitions. Each leaf
# whose flops lie more than late_limit after the mean gets a branch of its
# own from the nearest trunk buffer down the nearest channel, with delay
# cells at the branch's head until its flops meet the mean. The tree
# buffers that fed only such leaves are taken out.
proc prune_branch {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Arrival at each register clock pin, keyed by the database's pin
proc iterm_arrivals {} {
  tree_wires
  set root [clock_arrival $::register_root]
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals [sta::sta_to_db_pin $pin] $arrival
    }
  }
  trunk_wires
  set shift [expr {[clock_arrival $::register_root] - $root}]
  return [dict map {iterm arrival} $arrivals {expr {$arrival + $shift}}]
}

set late_limit 0.3
set all_arrivals [iterm_arrivals]
set mean [mean [dict values $all_arrivals]]
set boxes [lsort -real -index 0 [lmap item $partitions {
  set box [[lindex $item 0] getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
set channels {}
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
}
set late_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set loads [leaf_loads $inst]
  set known [lmap iterm $loads {expr {[dict exists $all_arrivals $iterm] ? [dict get $all_arrivals $iterm] : [continue]}}]
  if {[llength $known] == 0 || [mean $known] < $mean + $late_limit} {
    continue
  }
  set leaf_mean [mean $known]
  set pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lassign [iterm_location [$inst findITerm A]] lx ly
  set cx [lindex $channels 0]
  foreach x $channels {
    if {abs($x - $lx) < abs($cx - $lx)} {
      set cx $x
    }
  }
  set ::trunk_points $all_points
  lassign [trunk_tap $cx $spine_y] source bx by
  set ::trunk_points $main_points
  set old [[$inst findITerm A] getNet]
  [$inst findITerm A] disconnect
  prune_branch $old
  set tag late_$late_leaves
  set net [build_path $tag $source [list [list $bx $by] [list $cx $by] [list $cx $ly] [list $lx $ly]]]
  [$inst findITerm A] connect $net
  set first [[$block findInst clock_trunk_${tag}_0] findITerm A]
  trunk_wires
  set arrival [mean [lmap pin $pins {clock_arrival $pin}]]
  set added 0
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    while {$arrival < $mean - $::feed_tolerance / 2 && $added < 24} {
      set head [insert_head "clock_late_${late_leaves}_$added" $master $source [list $first] $bx $by]
      trunk_wires
      set later [mean [lmap pin $pins {clock_arrival $pin}]]
      if {$later > $mean + $::feed_tolerance / 2} {
        remove_head $head $source
        trunk_wires
        break
      }
      set first [$head findITerm A]
      set arrival $later
      incr added
    }
  }
  puts [format "Late leaf %s: %d flops from %.3f to %.3f ns against %.3f ns, %d delay cells" \
    [$inst getName] [llength $pins] $leaf_mean $arrival $mean $added]
  incr late_leaves
}
puts "Late leaves fed from the trunk: $late_leaves"

puts "Clock trunk nets: [llength $::trunk_nets]"
tree_wires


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
