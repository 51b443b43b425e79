# Memory clock pins off the register tree

# Take every memory clock pin off its net before the tree is built, so that
# the tree balances the registers alone. macro_clock.tcl hangs the memories
# on a branch of their own afterwards. Hooks run in one session, so the pins
# and their nets are kept in a global.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {![llength $::macro_clock_pins]} {
  utl::error FLW 930 "No memory clock pin was found to take off the tree"
}
puts "Memory clock pins taken off the tree: [llength $::macro_clock_pins]"
