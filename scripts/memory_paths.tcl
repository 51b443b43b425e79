# Functional memory path report

set problems 0

proc problem {message} {
  global problems
  incr problems
  puts "FAIL $message"
}

if {![file exists $::env(STA_DATABASE)]} {
  puts "FAIL missing database $::env(STA_DATABASE)"
  puts "memory paths: 0 passed, 1 failed"
  exit 1
}

# Load the layout at the slow corner with the functional constraints
foreach lib $::env(STA_LIBS) {
  read_liberty $lib
}
read_db $::env(STA_DATABASE)
read_sdc $::env(STA_SDC)
source $::env(STA_RC)
# A routed level has its clock tree and extracted parasitics; a placed one
# ideal clocks and placement estimates
if {$::env(STA_SPEF) ne ""} {
  if {[catch {read_spef $::env(STA_SPEF)} message]} {
    puts "FAIL cannot read $::env(STA_SPEF): $message"
    puts "memory paths: 0 passed, 1 failed"
    exit 1
  }
  set_propagated_clock [all_clocks]
  puts "memory paths: extracted parasitics from $::env(STA_SPEF), propagated clocks"
} else {
  estimate_parasitics -placement
  puts "memory paths: placement parasitics, ideal clocks (estimate)"
}
set block [ord::get_db_block]

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc describe {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName] ([[$inst getMaster] getName]/[[$iterm getMTerm] getName])"
}

set memories {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
if {[llength $memories] == 0} {
  problem "no SRAM instance in the layout"
}

set passed 0
set worst_all ""
foreach memory [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
  set name [$memory getName]
  set clean 1

  # Read data: each A_DOUT net reaches flop D pins only
  set unused 0
  foreach iterm [$memory getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      incr unused
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set inst [$load getInst]
      if {![is_flop $inst] || [[$load getMTerm] getName] ne "D"} {
        problem "$name/$pin drives [describe $load]"
        set clean 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      problem "$name/$pin drives a port"
      set clean 0
    }
  }

  # Address, write data and enables: each net driven by a flop's Q
  foreach iterm [$memory getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)(\[|$)} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      problem "$name/$pin is unconnected"
      set clean 0
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      problem "$name/$pin is driven from a port"
      set clean 0
    } elseif {[llength $drivers] != 1} {
      problem "$name/$pin has [llength $drivers] drivers"
      set clean 0
    } else {
      set driver [lindex $drivers 0]
      if {![is_flop [$driver getInst]] || [[$driver getMTerm] getName] ne "Q"} {
        problem "$name/$pin is driven by [describe $driver]"
        set clean 0
      }
    }
  }

  # Worst functional setup slack into and out of the macro
  set sta_name $name
  set inputs [get_pins -quiet [list $sta_name/A_ADDR* $sta_name/A_DIN* $sta_name/A_MEN $sta_name/A_WEN $sta_name/A_REN]]
  set outputs [get_pins -quiet $sta_name/A_DOUT*]
  # Read each slack at once, because the next search frees the paths
  set worst ""
  set report ""
  foreach {label option pins} [list "into" -to $inputs "out of" -through $outputs] {
    foreach path [find_timing_paths $option $pins -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
      append report [format " %s %.3f ns," $label $slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    problem "$name has no timed functional path"
    set clean 0
  } else {
    puts [format "%s: worst functional setup slack %.3f ns (%s), %d unused read data bits" \
      $name $worst [string trimright [string trim $report] ","] $unused]
    if {$worst_all eq "" || $worst < $worst_all} {
      set worst_all $worst
    }
  }
  if {$clean} {
    incr passed
    puts "PASS $name: no cell between the macro and its flops"
  }
}

if {$worst_all ne ""} {
  puts [format "worst functional SRAM setup slack at the slow corner: %.3f ns" $worst_all]
}
puts "memory paths: $passed passed, $problems failed"
exit [expr {$problems > 0}]
