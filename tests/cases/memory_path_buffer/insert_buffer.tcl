# Partition with a buffer on a memory address

# Put a buffer between u_mem0's address register and its A_ADDR[0] pin
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set memory [$block findInst u_mem0/u_macro]
set pin [$memory findITerm {A_ADDR[0]}]
set net [$pin getNet]
$net setDoNotTouch 0
lassign [$memory getLocation] x y
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] case_address_buffer]
$buffer setLocation $x [expr {$y - 20000}]
$buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block case_address_buffered]
$pin disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $buffered
$pin connect $buffered
write_db $::env(CASE_OUTPUT)
puts "Buffer inserted on u_mem0/u_macro/A_ADDR\[0\] in $::env(CASE_OUTPUT)"
