# Partition with two macros on top of each other

# Move u_mem1 onto u_mem0, one database unit off the grid
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set anchor [$block findInst u_mem0/u_macro]
set moved [$block findInst u_mem1/u_macro]
lassign [$anchor getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1}] $y
$moved setPlacementStatus FIRM
write_db $::env(CASE_OUTPUT)
puts "u_mem1/u_macro moved onto u_mem0/u_macro in $::env(CASE_OUTPUT)"
