# Setup slack of the tracker loop on a routed database at one corner (design review DR-15)
#
# The loop runs from the tracker's entry registers through the set compare and
# back into the dependency matrix (u_tracker.dep). This prints the worst setup
# slack into the dependency registers, in the functional mode with one corner
# loaded as sign-off times it, and the worst from the entry registers into
# them. It stops on a missing file or a group of registers that matches
# nothing.

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set database $::env(DATABASE)
set corner $::env(CORNER)
foreach path [list $database $::env(SDC) $::env(SPEF)] {
  if {![file readable $path]} {
    utl::error FLW 901 "cannot read $path"
  }
}
suppress_message STA 1212
read_db $database
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_liberty $macro_lib
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set dep {}
foreach pin [all_registers -data_pins] {
  if {[string match {u_tracker.dep\[*/D} [get_full_name $pin]]} {
    lappend dep $pin
  }
}
set entries {}
foreach cell [all_registers -cells] {
  if {[string match {u_tracker.g_entry\[*} [get_full_name $cell]]} {
    lappend entries $cell
  }
}
if {[llength $dep] == 0 || [llength $entries] == 0} {
  utl::error FLW 902 "tracker loop: [llength $dep] dependency register inputs, [llength $entries] entry registers"
}
puts "tracker loop: $database, $::env(SPEF), $corner corner, [llength $dep] dependency register inputs"
foreach {label from} [list "into u_tracker.dep" {} "from the entry registers into u_tracker.dep" $entries] {
  if {$from eq ""} {
    set paths [find_timing_paths -to $dep -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $dep -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    utl::error FLW 903 "tracker loop: no path $label"
  }
  set path [lindex $paths 0]
  puts [format "tracker loop %s: worst setup slack %.1f ps, from %s to %s" $label \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
