# ECO 1 logic, mapped like the release

yosys -import
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set release_dir $::env(RELEASE_DIR)
set out_dir $::env(ECO1_DIR)

# Read the cells and the added logic
read_liberty -overwrite -setattr liberty_cell -lib {*}$kit_synth_libs
read_slang --top eco1_delta $::env(ECO1_DELTA)
setattr -unset init
hierarchy -check -top eco1_delta

# Synthesize as the release did, with its merged library
synth -flatten -noabc -top eco1_delta
opt -purge
splitnets
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire t:*DFF*
set dont_use_args {}
foreach pattern $kit_synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $kit_synth_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
# Map for area. The placed repair buffers the new nets where they run: mapped
# for delay, ABC placed 47 buffers blind among 430 cells.
abc -liberty $release_dir/abc_cells.lib

# Tidy and write the netlist
splitnets
opt_clean -purge
insbuf -buf {*}$kit_buffer
check -assert -mapped
tee -o $out_dir/eco1_delta_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/eco1_delta.v
