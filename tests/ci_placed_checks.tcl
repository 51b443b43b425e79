# Placed level checks

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Load the placed level with one mode's constraints
foreach lib $::env(CI_LIBS) {
  read_liberty $lib
}
read_db $::env(CI_DATABASE)
puts "ci_placed: reading $::env(CI_SDC)"
read_sdc $::env(CI_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check endpoints, clocks and loops
puts "ci_placed: check_setup"
if {![check_setup -verbose]} {
  fail "check_setup found unconstrained endpoints, unclocked registers, loops or missing port delays"
}

# Check the macros: placed, inside the core, on the grid, apart
puts "ci_placed: macro placement"
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed ([$inst getPlacementStatus])"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name at ([um [$box xMin]], [um [$box yMin]]) leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ([um $x], [um $y]) is off the [um $grid] um grid"
  }
  foreach other $macros {
    set another [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$another xMax] && [$another xMin] < [$box xMax]
        && [$box yMin] < [$another yMax] && [$another yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "ci_placed: [llength $macros] macros"

# Check that every supply pin is on a supply net of its kind
puts "ci_placed: supply pins"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  fail "$loose supply pins in all are off their nets"
}

# Check that each supply grid reaches every pin
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    fail "supply net [$net getName]: $message"
  }
}

puts "ci_placed: $failures failed"
exit [expr {$failures > 0}]
