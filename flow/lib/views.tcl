# Hand-off views at one corner

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
set corner $::env(CORNER)
set tag [dict get {slow ss fast ff} $corner]
set_thread_count $::env(THREADS)
file mkdir $view_dir

# Load this corner alone. With both loaded, write_timing_model gives the fast
# view the slow clock-to-output, which hides hold misses at the top level.
suppress_message STA 1212
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
define_corners $corner
foreach lib $kit_libs($corner) {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $macro_lib
read_db $out_dir/final.odb
read_spef -corner $corner $out_dir/final.spef

# Derive the views' SDC from the functional one with the driving cell on data
# inputs only, because write_timing_model counts a clock port's driving cell
# into every arc of the model
set file [open $::env(SDC)]
set text [read $file]
close $file
if {[regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text] != 1} {
  utl::error FLW 701 "$::env(SDC): expected one set_driving_cell on \[all_inputs\]"
}
set sdc $out_dir/tmp/views.$corner.sdc
file mkdir [file dirname $sdc]
set file [open $sdc w]
puts -nonewline $file $text
close $file

# Read it as the flow does, stopping on any name that matches nothing
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  utl::error FLW 702 "$sdc: $message"
}
if {[regexp -line {^.*not found.*$} $log line]} {
  utl::error FLW 703 "$sdc matches nothing: $line"
}
write_sdc -no_timestamp $view_dir/$::env(BLOCK)_$tag.sdc

# Write the timing model and the parasitics of this corner
write_timing_model -library_name $::env(BLOCK)_$tag -cell_name $::env(BLOCK) $view_dir/$::env(BLOCK)_$tag.lib
file copy -force $out_dir/final.spef $view_dir/$::env(BLOCK)_$tag.spef
puts "views: wrote $::env(BLOCK)_$tag.lib, .sdc and .spef"

# Write the abstract and the netlist once, from the slow session, leaving out
# taps, decap and fill, which have no function
if {$corner eq [lindex $kit_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(BLOCK).lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $kit_fill_masters {
        if {[string match $pattern [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/$::env(BLOCK).v
  puts "views: wrote $::env(BLOCK).lef and $::env(BLOCK).v"
}
