# Register file cell count
#
# Usage: REGISTER_FILE_RTL=rtl/register_file.sv OUT=build/FOLDER yosys -c tests/register_file/synth_cells.tcl

yosys -import

set flow_home $::env(FLOW_HOME)
set platform $flow_home/platforms/ihp-sg13g2
set liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rtl $::env(REGISTER_FILE_RTL)
set out $::env(OUT)
file mkdir $out

# Read the cells and the unit
puts "synth_cells: reading $rtl"
read_liberty -overwrite -setattr liberty_cell -lib $liberty
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $liberty
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top register_file \
  rtl/sync_2ff.sv rtl/clock_gate.sv $rtl
setattr -unset init
hierarchy -check -top register_file
opt_clean -purge

# Synthesize as the top's flow does: hierarchical, ABC area script at the
# core period, slow-corner Liberty and the kit's dont-use list
puts "synth_cells: synthesizing"
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
synth -top register_file -run fine: -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches, flops and logic
techmap -map $platform/cells_latch.v
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $flow_home/scripts/abc_area.script -liberty $liberty {*}$dont_use -constr $out/abc.constr -D 8333
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped

# Report, buffers included, which the floorplan stage removes
puts "synth_cells: statistics in $out/stat.txt"
tee -o $out/stat.txt stat -liberty $liberty
write_verilog -noattr -nohex -nodec $out/register_file.v
