# Partition with one cell off its power net

# Disconnect the VDD pin of the first flop
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    break
  }
}
[$inst findITerm VDD] disconnect
write_db $::env(CASE_OUTPUT)
puts "[$inst getName]/VDD disconnected in $::env(CASE_OUTPUT)"
