# Top with one partition channel widened to 60 um

# Move u_group3 20 um east, away from u_group2
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set partition [$block findInst u_group3]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(CASE_OUTPUT)
puts "u_group3 moved 20 um east in $::env(CASE_OUTPUT)"
