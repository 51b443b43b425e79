# Scan chain stitching by location

# SCAN_GROUPS holds, for each clock, the clock name, the first scan port
# index and the number of chains, so that no chain mixes clock domains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives nothing, so the chains cannot be enabled"
}

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "The scan port $name does not exist"
  }
  return $bterm
}

# A flop whose output net is kept free of buffers (a memory register) must
# hand the chain on to a close neighbour only
proc output_kept {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [$net isDoNotTouch]}]
}

# Order a placement group along x: first the flops whose outputs are kept
# free of buffers, then back along the others, so that the chain leaves the
# group from a flop whose output may be buffered
proc group_order {insts} {
  set kept {}
  set free {}
  foreach inst $insts {
    set x [lindex [$inst getLocation] 0]
    if {[output_kept $inst]} {
      lappend kept [list $x $inst]
    } else {
      lappend free [list $x $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $kept] {
    lappend ordered [lindex $item 1]
  }
  foreach item [lsort -integer -decreasing -index 0 $free] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Order flops in a serpentine through horizontal stripes, so that each chain
# covers one stripe of the layout. A placement group enters the order as one
# piece at its first flop's place.
proc location_order {insts} {
  set stripe 30000
  set keyed {}
  set groups {}
  foreach inst $insts {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      dict lappend groups [$group getName] $inst
      if {[llength [dict get $groups [$group getName]]] > 1} {
        continue
      }
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      lappend ordered $inst
    } else {
      lappend ordered {*}[group_order [dict get $groups [$group getName]]]
    }
  }
  return $ordered
}

# The first stage of a synchronizer must never end a chain
proc is_sync_first_stage {inst} {
  return [regexp {(^|[./])stage1([^0-9A-Za-z_]|$)} [$inst getName]]
}

# A chain may end only where its last flop can drive the port
proc can_end {inst} {
  return [expr {![is_sync_first_stage $inst] && ![output_kept $inst]}]
}

# Connect a scan pin, also to a net that is kept free of repair buffers
proc connect_scan {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Remove the tie cell, and any port buffer, left driving nothing
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  odb::dbNet_destroy $net
  if {$driver eq "" || ![$driver isOutputSignal]} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dangling $input
  }
}

set total 0
foreach {clock first count} $::env(SCAN_GROUPS) {
  # Collect the scan flops of this clock
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [location_order $flops]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 903 "$clock needs chains of $length flops, over $::env(SCAN_MAX_LENGTH)"
  }

  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    # Cut the chain where its last flop may end it, never past the limit
    set end [expr {min($start + $length, [llength $flops]) - 1}]
    if {$chain == $count - 1} {
      set end [expr {[llength $flops] - 1}]
    }
    set cut $end
    while {$cut > $start && ![can_end [lindex $flops $cut]]} {
      incr cut -1
    }
    if {![can_end [lindex $flops $cut]]} {
      utl::error FLW 904 "Chain [expr {$first + $chain}] finds no flop that may end it"
    }

    # The last chain takes every remaining flop, so move its ending flop last
    if {$cut != $end && $chain == $count - 1} {
      set ending [lindex $flops $cut]
      set flops [lreplace $flops $cut $cut]
      lappend flops $ending
      set cut $end
    }
    set members [lrange $flops $start $cut]
    set start [expr {$cut + 1}]
    if {[llength $members] > $::env(SCAN_MAX_LENGTH)} {
      utl::error FLW 906 "Chain [expr {$first + $chain}] holds [llength $members] flops, over $::env(SCAN_MAX_LENGTH)"
    }
    set port [expr {$first + $chain}]

    # Feed the chain from its scan input port
    set scan_in [scan_port $block "scan_in\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $previous
    }

    # Link each flop's scan data to the previous flop's output
    foreach inst $members {
      connect_scan [$inst findITerm SCE] $scan_enable
      connect_scan [$inst findITerm SCD] $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
    }

    # Drive the scan output port from the last flop, through its port buffer
    # where it has one, and drop the tie cell
    set scan_out [scan_port $block "scan_out\[$port\]"]
    set port_net [$scan_out getNet]
    set port_buffer ""
    if {$port_net ne "NULL" && [llength [$port_net getITerms]] == 1} {
      set driver [lindex [$port_net getITerms] 0]
      if {[$driver isOutputSignal] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set port_buffer [[$driver getInst] findITerm A]
      }
    }
    if {$port_buffer ne ""} {
      set tied [$port_buffer getNet]
      $port_buffer disconnect
      connect_scan $port_buffer $previous
    } else {
      # Give a tied port, which has no port buffer, one at its pin, because
      # the resizer never repairs the net between a driver and its port
      set tied $port_net
      $scan_out disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$port"]
      set pin_box [$scan_out getBBox]
      set core [$block getCoreArea]
      set width [[$buffer getMaster] getWidth]
      set height [[$buffer getMaster] getHeight]
      set x [expr {max([$core xMin], min(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$core xMax] - $width))}]
      set y [expr {max([$core yMin], min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - $height))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set port_net [odb::dbNet_create $block "scan_out_$port"]
      $scan_out connect $port_net
      [$buffer findITerm X] connect $port_net
      connect_scan [$buffer findITerm A] $previous
    }
    remove_dangling $tied
    puts "Scan chain $port on $clock: [llength $members] flops, ends at [[lindex $members end] getName]"
    incr total [llength $members]
  }
  if {$start != [llength $flops]} {
    utl::error FLW 907 "[expr {[llength $flops] - $start}] flops of $clock were left off the chains"
  }
}
puts "Scan flops stitched: $total"
