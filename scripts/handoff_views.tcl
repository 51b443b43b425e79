# Hand-off views, one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)

# Load the final layout with the extraction of this corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Drop the SDC's driving cells, or every arc of the model would count the
# driver once more in the chip's own timing. The partition's SDC does this
# under ABSTRACT_VIEW, the top's has no such switch.
set ::env(ABSTRACT_VIEW) 1
set ::env(FLOW_SCAN_FREE) 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Write the timing model with the clock tree inside its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner [file join $dir ${level}_$corner.lib]
puts "handoff_views: $level Liberty at $corner"
if {$corner ne "slow_1p08V_125C"} {
  exit
}

# Write the abstract and both netlists once
set lef [file join $dir $level.lef]
write_abstract_lef -bloat_occupied_layers $lef
puts "handoff_views: $level abstract"

# Open the keep-out below TopMetal2 in the abstract. The bloated
# obstructions cover the whole die on every layer, which would hide the
# room left for the chip's monitor.
if {$::env(HANDOFF_KEEPOUT) ne ""} {
  lassign $::env(HANDOFF_KEEPOUT) kx0 ky0 kx1 ky1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set output {}
  set layer ""
  set opened 0
  foreach line $lines {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$layer ne "TopMetal2" && [regexp {^(\s*)RECT\s+0 0 ([0-9.]+) ([0-9.]+) ;} $line -> indent x y]
        && abs($x - $width) < 0.001 && abs($y - $height) < 0.001} {
      foreach box [list [list 0 0 $x $ky0] [list 0 $ky1 $x $y] [list 0 $ky0 $kx0 $ky1] [list $kx1 $ky0 $x $ky1]] {
        lappend output "${indent}RECT  [join $box { }] ;"
      }
      incr opened
      continue
    }
    lappend output $line
  }
  if {!$opened} {
    puts "FAIL no whole-die obstruction in $lef to open the keep-out in"
    exit 1
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "handoff_views: $level abstract open over the keep-out $::env(HANDOFF_KEEPOUT) on $opened layers"
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $dir $level.v]
write_verilog -include_pwr_gnd [file join $dir ${level}_supplies.v]
puts "handoff_views: $level netlists, without [llength $physical] physical-only cell types in $level.v"
