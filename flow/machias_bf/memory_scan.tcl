# Scan branches off the memory input nets

# A flop that drives a memory input pin also starts the next link of its
# scan chain, and the chains are stitched by location over the whole top,
# so that link can run a millimetre away. The memory nets are dont_touch
# and take no repair buffer, and in the first routed top those
# links broke the memories' 0.595 ns slew limit at the slow corner
# (u_seed_mem A_DIN[0], 1.685 ns). Put a buffer beside each such flop and
# hang the net's other loads on it, so that the memory pin stays on a short
# net of its own, with no cell between it and its flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_inputs {^A_(BIST_)?(ADDR|DIN|MEN|WEN|REN|BM)(\[|$)}
set branch_master [[ord::get_db] findMaster sg13g2_buf_2]
set branches 0
foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
    continue
  }
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp $memory_inputs [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver ""
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $memory} {
        continue
      }
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        lappend others $other
      }
    }
    if {$driver eq "" || [llength $others] == 0 ||
        ![regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # The memory net is dont_touch, so that repair leaves it alone: lift
    # that for the edit and set it again after
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set tag "memory_branch_$branches"
    set buffer [odb::dbInst_create $block $branch_master $tag]
    set branch [odb::dbNet_create $block "${tag}_net"]
    foreach other $others {
      $other disconnect
      $other connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch $kept
    incr branches
  }
}
puts "Memory input nets with their other loads behind a buffer: $branches"

# Memory input flops far from their pins
# The placer pulls a flop towards the logic at its D pin, and the hook at
# global placement moves it only along the memory's pin edge, so a flop can
# stand a few hundred um from its pin, on a net that takes no repair. The
# seed memory's address flops stood 210 to 320 um from their pins, and
# sg13g2_sdfrbpq_1 gave their A_ADDR pins up to 0.586 ns at the slow corner
# on placement parasitics, against the memory's 0.595 ns limit. Each flop
# more than memory_flop_reach from its pin takes its drive-2 variant, which
# gave 0.327 ns on the same placement. The tree stage legalizes after this.
set memory_flop_reach 100.0
set stronger 0
foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
    continue
  }
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp $memory_inputs [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {![$other isOutputSignal] || ![regexp {^(sg13g2_s?df[a-z]*)_1$} $master -> family]} {
        continue
      }
      set box [$other getBBox]
      set reach [expr {(abs(([$box xMin] + [$box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) +
        abs(([$box yMin] + [$box yMax]) - ([$pin_box yMin] + [$pin_box yMax]))) / 2.0 / $dbu}]
      set strong [[ord::get_db] findMaster ${family}_2]
      if {$reach > $memory_flop_reach && $strong ne "NULL"} {
        $inst swapMaster $strong
        puts [format "Memory flop %s at %.0f um from %s/%s: %s" [$inst getName] $reach \
          [$memory getName] [[$iterm getMTerm] getName] ${family}_2]
        incr stronger
      }
    }
  }
}
puts "Memory input flops given drive 2: $stronger"
