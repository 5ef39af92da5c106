# SRAM setup and hold times under each mode's constraints
#
# The SRAM view is typical only, and the constraints take its setup and hold
# times 10% larger. This times one path into an input pin of every SRAM in one
# mode and corner, reads the library setup and hold times from the path
# report, and fails unless each is the view's 50 ps times 1.10. A missing
# file, an SRAM without the pin or a report without the line fails too.

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set database $::env(DATABASE)
set sdc $::env(MODE_SDC)
set corner $::env(CORNER)
set macro_name [file rootname [file tail $macro_lib]]
set pin_name addr_in\[0\]
set view_time 50.0
set factor 1.10
foreach path [list $database $sdc] {
  if {![file readable $path]} {
    puts "sram checks: cannot read $path"
    puts "SRAM CHECKS FAIL"
    exit 1
  }
}

# Read the library time of a check type from a full path report
proc library_time {report kind} {
  if {[regexp -line "^\\s*(-?\[0-9.\]+)\\s+\[-0-9.\]+\\s+library $kind time" $report -> value]} {
    return [format %.2f [expr {abs($value)}]]
  }
  return ""
}

# Load the database and one corner, then the mode
puts "sram checks: [file tail $sdc] at the $corner corner"
suppress_message STA 1212
read_db $database
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_liberty $macro_lib
read_sdc $sdc
set expected [format %.2f [expr {$view_time * $factor}]]
set failed 0
set seen 0

# Time one path into each SRAM
set macros [get_cells -hierarchical -filter "ref_name == $macro_name"]
if {[llength $macros] == 0} {
  puts "sram checks: no instance of $macro_name"
  incr failed
}
foreach macro $macros {
  set instance [get_full_name $macro]
  set pin [get_pins -quiet "$instance/$pin_name"]
  if {[llength $pin] == 0} {
    puts "sram checks: $instance has no pin $pin_name"
    incr failed
    continue
  }
  foreach {delay kind} {max setup min hold} {
    utl::redirectStringBegin
    report_checks -to $pin -path_delay $delay -format full -digits 2 -no_line_splits
    set report [utl::redirectStringEnd]
    set value [library_time $report $kind]
    incr seen
    if {$value eq ""} {
      puts "sram checks: $instance/$pin_name: no library $kind time in the report"
      incr failed
    } elseif {$value != $expected} {
      puts "sram checks: $instance/$pin_name: library $kind time $value ps, expected $expected"
      incr failed
    } else {
      puts "sram checks: $instance/$pin_name: library $kind time $value ps"
    }
  }
}

puts "sram checks: $seen checks, $failed failed"
if {$failed > 0 || $seen == 0} {
  puts "SRAM CHECKS FAIL"
  exit 1
}
puts "SRAM CHECKS PASS"
