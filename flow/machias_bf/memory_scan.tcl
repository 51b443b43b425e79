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
