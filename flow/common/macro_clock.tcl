# Memory clock branch

# Hang each memory's clock pins on a buffer chain of its own from the clock
# root, and tune chains and root so that every memory is clocked at least
# MACRO_CLOCK_LEAD before the earliest flop that drives its inputs, at the
# slow corner. The memory needs 0.7 to 1.05 ns of hold on A_ADDR and A_DIN
# there, and those nets take no buffer. The tree builder ignores
# set_clock_latency on pins, so the branch is built here, after the
# register tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::macro_clock_lead [expr {$::env(MACRO_CLOCK_LEAD) * 1e-9}]
set early_limit 0.2e-9
set step [expr {round(250.0 * $dbu)}]
set chain_master [[ord::get_db] findMaster sg13g2_buf_16]
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]

# Clock arrival of a pin at one corner, midway between early and late
proc clock_arrival {pin_name corner} {
  worst_slack -max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [dict get [lindex [dict values $times] 0] $corner]
}

# New buffer at a place, driving a new clock net
proc add_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

# New buffer between the net of some loads and those loads
proc add_ahead {block master name loads} {
  set input [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set inst [add_buffer $block $master $name $x $y $input]
  set output [[$inst findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

# Slow arrival at each memory's clock pin less its target
proc lateness {chains} {
  set result {}
  dict for {inst_name chain} $chains {
    lassign $chain clock_pin flops
    set earliest 1.0
    foreach flop $flops {
      set earliest [expr {min($earliest, [clock_arrival $flop slow])}]
    }
    set target [expr {$earliest - $::macro_clock_lead}]
    dict set result $inst_name [expr {[clock_arrival $clock_pin slow] - $target}]
  }
  return $result
}

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# Group the pins taken off the tree by memory
set memories {}
foreach item $::macro_clock_pins {
  lassign $item inst_name pin_name net_name
  dict lappend memories $inst_name [list $pin_name $net_name]
}

# Keep the register tree's own inputs on the root
set root [$block findNet [lindex [dict values $memories] 0 0 1]]
set register_loads [$root getITerms]

# Lay out one chain for each memory
set chains {}
dict for {inst_name pins} $memories {
  set memory [$block findInst $inst_name]

  # Find the flops that drive the memory's inputs
  set flops {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set flop [$other getInst]
      set master [$flop getMaster]
      if {![$master isBlock] && [$master isSequential]} {
        lappend flops "[$flop getName]/CLK"
      }
    }
  }
  if {![llength $flops]} {
    utl::error FLW 931 "No flop drives or captures $inst_name"
  }

  # Start at the root's pin, or at its driver
  if {[llength [$root getBTerms]]} {
    set box [[lindex [$root getBTerms] 0] getBBox]
  } else {
    set box [[[$root getDrivingITerm] getInst] getBBox]
  }
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]

  # End in front of the clock pin, on the side that the pins face
  set pin_box [[$memory findITerm [lindex $pins 0 0]] getBBox]
  set x1 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set memory_box [$memory getBBox]
  if {[$pin_box yMin] - [$memory_box yMin] < [$memory_box yMax] - [$pin_box yMax]} {
    set y1 [expr {[$memory_box yMin] - round(12.0 * $dbu)}]
  } else {
    set y1 [expr {[$memory_box yMax] + round(8.0 * $dbu)}]
  }

  # Run down from the root, then along the memory's channel
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set stages [expr {max(1, ($length + $step - 1) / $step)}]
  set net $root
  set name [string map {/ _} $inst_name]
  for {set i 1} {$i <= $stages} {incr i} {
    set along [expr {$length * $i / $stages}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set y $y1
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
    }
    set buffer [add_buffer $block $chain_master "${name}_clock_$i" $x $y $net]
    if {$i == 1} {
      set head [$buffer findITerm A]
    }
    set net [[$buffer findITerm X] getNet]
  }
  foreach pin $pins {
    [$memory findITerm [lindex $pin 0]] connect $net
  }
  dict set chains $inst_name [list "$inst_name/[lindex $pins 0 0]" $flops $head $stages]
}
detailed_placement
estimate_parasitics -placement

# Delay the register tree while some memory is clocked after its target
set register_delays 0
while {[tcl::mathfunc::max {*}[dict values [lateness $chains]]] > 0} {
  if {[incr register_delays] > 12} {
    utl::error FLW 932 "The memory chains stay later than their targets"
  }
  add_ahead $block $chain_master "clock_register_delay_$register_delays" $register_loads
  detailed_placement
  estimate_parasitics -placement
}

# Pad each chain at its head while its memory is clocked before its target
dict for {inst_name chain} $chains {
  lassign $chain clock_pin flops head stages
  set name [string map {/ _} $inst_name]
  set pads 0
  while {[dict get [lateness [dict create $inst_name $chain]] $inst_name] < -$early_limit} {
    if {[incr pads] > 12} {
      utl::error FLW 933 "The chain of $inst_name stays earlier than its target"
    }
    add_ahead $block $pad_master "${name}_clock_pad_$pads" [list $head]
    detailed_placement
    estimate_parasitics -placement
  }
  dict set chains $inst_name [list $clock_pin $flops $head $stages $pads]
}

# Report each memory's clock against the earliest and the mean of its flops
dict for {inst_name chain} $chains {
  lassign $chain clock_pin flops head stages pads
  foreach corner {slow fast} {
    set total 0.0
    set earliest 1.0
    foreach flop $flops {
      set arrival [clock_arrival $flop $corner]
      set total [expr {$total + $arrival}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    set mean [expr {$total / [llength $flops] * 1e9}]
    set earliest [expr {$earliest * 1e9}]
    set memory_arrival [expr {[clock_arrival $clock_pin $corner] * 1e9}]
    puts [format "Memory %s at %s: clock %.3f ns, its %d flops %.3f ns earliest and %.3f ns mean, lead %.3f ns (%d buffers, %d pads)" \
      $inst_name $corner $memory_arrival [llength $flops] $earliest $mean \
      [expr {$earliest - $memory_arrival}] $stages $pads]
  }
}
puts "Register tree delayed by $register_delays buffers"
