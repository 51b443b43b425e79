# Pin table with two pins swapped

# Swap the places of sum_valid and cap_done in a copy of the partition's table
set channel [open $::env(CASE_INPUT)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set places {}
foreach line $lines {
  set fields [split $line "\t"]
  if {[lindex $fields 0] in {sum_valid cap_done}} {
    dict set places [lindex $fields 0] [lrange $fields 1 end]
  }
}
if {[dict size $places] != 2} {
  puts "swap_pins: sum_valid or cap_done missing from $::env(CASE_INPUT)"
  exit 1
}
set channel [open $::env(CASE_OUTPUT) w]
foreach line $lines {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    sum_valid { set line [join [concat sum_valid [dict get $places cap_done]] "\t"] }
    cap_done { set line [join [concat cap_done [dict get $places sum_valid]] "\t"] }
  }
  puts $channel $line
}
close $channel
puts "sum_valid and cap_done swapped in $::env(CASE_OUTPUT)"
