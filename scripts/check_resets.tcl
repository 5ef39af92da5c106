# Elaborated RTL for the reset check

yosys -import
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

# Read cells as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$kit_synth_libs $macro_lib

# Read and elaborate the RTL as synthesis does
set slang_args [list --top $::env(BLOCK) --ignore-assertions]
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $::env(BLOCK)

# Keep the word-level cells, without folding resets or enables into the flops
yosys proc
flatten
opt_clean
tee -o $::env(RESET_STAT) stat
write_json $::env(RESET_JSON)
