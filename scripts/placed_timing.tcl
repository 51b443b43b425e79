# Placed timing at the slow corner

if {![file exists $::env(STA_DATABASE)]} {
  puts "FAIL missing database $::env(STA_DATABASE)"
  exit 1
}

# Load the layout with the functional constraints, scan held off
foreach lib $::env(STA_LIBS) {
  read_liberty $lib
}
read_db $::env(STA_DATABASE)
read_sdc $::env(STA_SDC)
source $::env(STA_RC)
if {$::env(STA_SPEF) ne ""} {
  read_spef $::env(STA_SPEF)
} else {
  estimate_parasitics -placement
}

# Summary
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst setup paths, one per endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 3

# Logic depth of the worst paths: cells after the launching register
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  set outputs 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr outputs
    }
  }
  lappend worst [list [get_property $path slack] [expr {$outputs - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach item [lrange [lsort -real -index 0 $worst] 0 19] {
  puts [format "%8.3f ns  depth %2d  %s -> %s" {*}$item]
}
