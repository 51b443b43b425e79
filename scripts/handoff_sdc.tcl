# Stand-alone hand-off constraints

# The project's SDC counts every port budget from the register nearest the
# clock's mean arrival (at_mean_arrival), which needs the sign-off helper in
# the reading session. This session reads the SDC on the routed level with
# the extraction of one corner, finds the register that it chose for each
# clock, and writes the SDC again with that register's arrival added to
# every budget. OpenSTA takes the late arrival of a reference pin for -max
# and the early one for -min, on inputs and outputs alike.

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SDC)

# Load the routed level at this corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints as sign-off does, with the tree built
set ::clock_tree_built 1
source $source_sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(HANDOFF_SPEF)

# Find each clock's reference register in the constraints as read
set effective [file join $::env(HANDOFF_DIR) ${level}_${mode}_${corner}.effective.sdc]
write_sdc -no_timestamp $effective
set channel [open $effective]
set text [read $channel]
close $channel
file delete $effective
set references {}
foreach {-> clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
if {![dict size $references]} {
  puts "FAIL no port delay of $source_sdc has a reference pin"
  exit 1
}

# Measure the reference arrivals
set arrivals {}
dict for {clock name} $references {
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} {
    puts "FAIL $clock reference pin $name has no arrival"
    exit 1
  }
  set mean [mean_clock_arrival $clock]
  dict set arrivals $clock [list $late $early $mean $name]
  puts [format "handoff_sdc: %s %s %s %s reference %s late %.3f early %.3f, mean of the registers %.3f ns" \
    $level $mode $corner $clock $name $late $early $mean]
}

# Rewrite the source, budget by budget
set channel [open $source_sdc]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set variables {}
set header 0
set skip_blank 0
foreach line $lines {
  if {$skip_blank && $line eq ""} {
    set skip_blank 0
    continue
  }
  set skip_blank 0
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    set skip_blank 1
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
    if {![dict exists $arrivals $clock]} {
      puts "FAIL $clock has no reference register, line: $line"
      exit 1
    }
    lassign [dict get $arrivals $clock] late early mean name
    dict set variables $variable $clock
    lappend output "${indent}# $clock reaches the reference register $name"
    lappend output [format "%s# at %.3f ns (late) and %.3f ns (early), and its registers at %.3f ns on average." \
      $indent $late $early $mean]
    lappend output "${indent}# Each -max budget below has the late arrival added (inputs) or taken off (outputs),"
    lappend output "${indent}# and each -min budget the early one."
    continue
  }
  while {[regexp {\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)} $line whole variable side value]} {
    if {![dict exists $variables $variable]} {
      puts "FAIL \$$variable is not a clock arrival, line: $line"
      exit 1
    }
    set clock [dict get $variables $variable]
    lassign [dict get $arrivals $clock] late early
    set offset [expr {$side eq "max" ? $late : $early}]
    if {[regexp {set_output_delay} $line]} {
      set offset [expr {-$offset}]
    }
    set line [string map [list $whole [format "-clock %s -%s %.3f" $clock $side [expr {$value + $offset}]]] $line]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
    puts "FAIL cannot rewrite: $line"
    exit 1
  }
  lappend output $line
  if {!$header && [string match "#*" $line]} {
    lappend output "# Hand-off constraints at the $corner corner, written by scripts/handoff_sdc.tcl"
    lappend output "# from [file tail $source_sdc] on the routed layout and its extraction. Do not edit."
    set header 1
  }
}
set target [file join $::env(HANDOFF_DIR) ${level}_${mode}_${corner}.sdc]
set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "handoff_sdc: wrote $target"
