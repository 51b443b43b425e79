# Macro clock pins off the tree

# Take the clock pins of the top memories and the partitions off clk_core
# before the tree is built. The tree builder would balance them with the
# flops, and the memories must lead their flops by about 1 ns and the
# partitions by their own insertion delay (clock_finish.tcl feeds both).
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    set pins {A_CLK A_BIST_CLK}
  } elseif {$master eq "channel_group"} {
    set pins {clk_core}
  } else {
    continue
  }
  set net [odb::dbNet_create $block "[string map {/ _} [$inst getName]]_clock"]
  $net setSigType CLOCK
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
}
puts "Macro clock pins taken off the tree: $moved"

# Keep the memory input nets short before the tree is built
source [file join [file dirname [info script]] memory_scan.tcl]
