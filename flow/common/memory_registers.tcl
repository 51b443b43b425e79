# Memory register placement

# Move each flop that drives or captures a macro pin directly in front of
# that pin, inside its memory band, and leave the legalizing to detailed
# placement. The placer alone spreads these flops along the band towards
# their other loads, which stretches the unbuffered macro nets.
set block [ord::get_db_block]
set memory_pins {^A_(ADDR|DIN|MEN|WEN|REN|DOUT)(\[|$)}
set moved 0
foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
    continue
  }
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp $memory_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $memory || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      set name [[$other getMTerm] getName]
      if {$name ne "Q" && $name ne "D"} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "Memory registers moved to their pins: $moved"
