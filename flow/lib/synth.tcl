# Synthesis

yosys -import
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)

# Read cells as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$kit_synth_libs $macro_lib

# Read and elaborate the RTL
set slang_args [list --top $::env(BLOCK) --ignore-assertions]
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(BLOCK)

# Run generic synthesis
synth -flatten -noabc -top $::env(BLOCK)
chformal -remove
opt -purge

# Name flops after the registers they hold. Legalize first, because mapping
# enables and resets to muxes would make new, unnamed flops.
splitnets
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFSR_PNN_} 01
yosys rename -wire t:*DFF*

# Map flops, then logic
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
setundef -zero

# Merge the logic libraries into one run-time copy without the barred cells.
# ABC crashes on the merged library that yosys builds when given several files
# or dont_use patterns.
set merged [open $out_dir/abc_cells.lib w]
foreach lib [lsearch -all -inline -not $kit_synth_libs *_SEQ_*] {
  set stream [open $lib rb]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  set starts [lmap pair [regexp -all -indices -inline {\n  cell \(} $text] {lindex $pair 0}]
  if {[tell $merged] == 0} {
    puts -nonewline $merged [string range $text 0 [lindex $starts 0]-1]
  }
  lappend starts [string last "\n\}" $text]
  foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    set cell [string range $text $start $next-1]
    regexp {^\n  cell \(([^)]+)\)} $cell -> name
    set barred 0
    foreach pattern $kit_synth_dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      puts -nonewline $merged $cell
    }
  }
}
puts $merged "\n\}"
close $merged

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $kit_buffer 0]"
puts $constraints "set_load $synth_abc_load"
close $constraints
abc -D $clock_period_ps -constr $out_dir/abc.constr -liberty $out_dir/abc_cells.lib

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf {*}$kit_buffer
check -assert -mapped

# Write reports and netlist
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
