# Antenna diodes at the partitions

# The partition's abstract carries no antenna values, so the router's own
# repair can't see a long top wire on a gate inside it, nor a top gate that
# only a higher metal joins to the partition's driver. Put an
# sg13g2_antennanp beside each partition input, beside each top gate that
# drives one, and beside each top gate that a partition drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::partition_diodes 0

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::diode_master "partition_diode_$::partition_diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr ::partition_diodes
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set step [expr {round(8.0 * $dbu)}]
set done {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "channel_group"} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Step out of the partition's edge, to the row outside its pin
    lassign [iterm_centre $iterm] x y
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $step : [$box yMin] - $step}]
    if {[$iterm isInputSignal]} {
      add_diode $net $x $y
    }

    # Diodes on the top's gates of the net, once for each gate pin
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] getType] ne "CORE" || [dict exists $done $other]} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        lassign [iterm_centre $other] gx gy
        add_diode $net $gx $gy
        dict set done $other 1
      }
    }
  }
}
puts "Partition antenna diodes: $::partition_diodes"

global_connect
detailed_placement
check_placement -verbose
