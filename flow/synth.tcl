# Synthesis of one level, run as: yosys -c flow/synth.tcl (LEVEL and BUILD_DIR in the environment)

yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/config.tcl
source flow/$level.tcl

# Cell and macro views
read_liberty -lib $cell_lib(slow)
read_liberty -lib $sram_lib(slow)

# Elaboration
foreach file $blackbox_files {
  read_verilog -sv -lib $file
}
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $top

# Generic synthesis
# Every unit keeps its own module, so cells can be counted by unit and ABC works on one unit at a time.
# Multiplies and multiply-adds become carry-save trees with one final adder, and every adder a
# Kogge-Stone carry tree. The default mapping builds array multipliers and Brent-Kung trees, which
# ABC folded back into ripple carries that missed the period by 1.1 ns in eng_rsqrt.
# No state machine is re-encoded (-nofsm): a recoded state register has no partner in the RTL, and
# sign-off's register-by-register comparison with the RTL left 1,373 registers downstream of the
# sequencer's recoded states unproved.
synth -top $top -nofsm -run :fine
maccmap
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -run fine:check
opt -purge

# Clock gates
# SCE is tied low here and moved to the level's test enable at the floorplan.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
yosys rename -wire t:*DFF*

# Registers
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# Logic
setundef -zero
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $port_driver"
puts $handle "set_load $abc_load_ff"
close $handle
# ABC maps for delay against a target a little inside the clock period. Its area-led script left
# the multiplier and adder carry chains as ripples (1.07 ns short at placement) and gave 15% more cells.
abc -D $abc_target_ps -constr $constraint_file \
  -liberty $cell_lib(slow) {*}$dont_use_args
splitnets
opt_clean -purge

# Ties
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports and netlist
tee -o $build_dir/synth_check.txt check -assert
tee -o $build_dir/synth_stat.txt stat -liberty $cell_lib(slow) -liberty $sram_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
