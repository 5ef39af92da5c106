# Clock arrivals at the clk_mem sinks

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set database $::env(DATABASE)
set corner $::env(CORNER)
set arrivals $::env(ARRIVALS)
set clock_name clk_mem
foreach path [list $database $::env(SDC)] {
  if {![file readable $path]} {
    utl::error FLW 501 "cannot read $path"
  }
}
if {![info exists kit_libs($corner)]} {
  utl::error FLW 502 "corner $corner is not one of [array names kit_libs]"
}
puts "arrivals: $database at the $corner corner"

# Load one corner only, as sign-off does
suppress_message STA 1212
read_db $database
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_liberty $macro_lib

# Read the SDC with the tree built, so that every clock is propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Annotate the routed parasitics when given, else estimate from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    utl::error FLW 503 "cannot read $::env(SPEF)"
  }
  puts "arrivals: parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  puts "arrivals: parasitics estimated from placement, clock wires on M5"
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}
sta::worst_slack_cmd max

# Take the earliest early and the latest late arrival of the rising edge
proc edge_arrival {pin side} {
  upvar clock_name clock_name
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $clock_name ^ (clock prop)*" [$path tag]]} continue
    lappend found [$path arrival]
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# Write one line a sink: pin, master, early, late and slew in ps
set sinks [all_registers -clock_pins -clock $clock_name]
if {![llength $sinks]} {
  utl::error FLW 504 "$clock_name reaches no register"
}
set output [open $arrivals w]
puts $output "# clock $clock_name corner $corner database $database parasitics $parasitics"
puts $output "# pin master early_ps late_ps slew_ps"
set missing 0
foreach pin $sinks {
  set early [edge_arrival $pin min]
  set late [edge_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    puts "arrivals: no propagated $clock_name edge at [get_full_name $pin]"
    incr missing
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $output [format "%s %s %.2f %.2f %.2f" [get_full_name $pin] $master \
    $early $late [get_property $pin slew_max]]
}
close $output
if {$missing} {
  utl::error FLW 505 "$missing sinks have no propagated $clock_name arrival"
}
puts "arrivals: [llength $sinks] sinks written to $arrivals"
