# OpenROAD session

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Read the kit and the macro. Silence the warning on timing groups of outputs,
# which every ASAP7 Liberty file raises.
suppress_message STA 1212
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
define_corners {*}$kit_corners
foreach corner $kit_corners {
  foreach lib $kit_libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_lib
}

# Read a mode's SDC, and stop on any name in it that matches nothing
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 101 "$sdc: $message"
  }
  if {[regexp -line {^.*not found.*$} $log line]} {
    utl::error FLW 102 "$sdc matches nothing: $line"
  }
}
