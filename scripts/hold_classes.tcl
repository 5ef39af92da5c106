# Hold buffers by endpoint class

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/schedule.tcl
read_schedule $clock_schedule

# Read the database
set database $::env(DATABASE)
if {![file readable $database]} {
  utl::error FLW 921 "hold classes: cannot read $database"
}
puts "hold classes: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the hold buffers. repair_timing names the buffers that it inserts
# hold<N>, so a BUF of that name counts as well as the delay cells.
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $hold_cells || ([string match BUF* $master] && [regexp {^hold_?[0-9]+$} [$inst getName]])} {
    lappend hold_buffers $inst
  }
}
puts "hold classes: [llength $hold_buffers] hold buffers"

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# Walk back through buffers and inverters to the start of the chain
proc starts_at_port {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Class an endpoint pin
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  if {[[$inst getMaster] getName] eq $::macro_master} {
    return sram
  }
  return register:[group_of [$inst getName]]
}

# Walk forward through buffers and logic to the register, SRAM and port pins
# of a net, remembering each net's classes
set net_classes {}
proc classes_of {net} {
  global net_classes
  set id [$net getId]
  if {[dict exists $net_classes $id]} {
    return [dict get $net_classes $id]
  }
  dict set net_classes $id {}
  set classes {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend classes [expr {[string match scan_out* [$bterm getName]] ? "scan" : "output"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_endpoint $inst]} {
      lappend classes [endpoint_class $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend classes {*}[classes_of [$output getNet]]
      }
    }
  }
  set classes [lsort -unique $classes]
  dict set net_classes $id $classes
  return $classes
}

# Table rows in order of precedence
set rows [list scan "scan shift (SI pins, scan_out)" port "port inputs" sram "SRAM inputs"]
foreach group [dict keys $::schedule] {
  lappend rows register:$group "register to register, $group"
}
lappend rows register: "register to register, unscheduled" output "output ports"
set order [dict keys $rows]

# Class each buffer under its first class. A chain from an input port into a
# register is a port input whatever the register's group.
set counts [dict create {*}[concat {*}[lmap key $order {list $key 0}]]]
set areas [dict create {*}[concat {*}[lmap key $order {list $key 0.0}]]]
set shared 0
set unserved {}
foreach inst $hold_buffers {
  set net [[$inst findITerm Y] getNet]
  set classes [expr {$net eq "NULL" ? {} : [classes_of $net]}]
  if {![llength $classes]} {
    lappend unserved [$inst getName]
    continue
  }
  if {[starts_at_port $inst]} {
    set classes [lmap class $classes {expr {$class in {scan sram output} ? $class : "port"}}]
  }
  set ranks [lsort -integer [lmap class [lsort -unique $classes] {lsearch $order $class}]]
  if {[lindex $ranks 0] < 0} {
    utl::error FLW 922 "hold classes: [$inst getName] has a class outside the table ($classes)"
  }
  if {[llength $ranks] > 1} {
    incr shared
  }
  set first [lindex $order [lindex $ranks 0]]
  set master [$inst getMaster]
  dict incr counts $first
  dict set areas $first [expr {[dict get $areas $first] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Print the table
puts [format "%-40s %8s %10s" class buffers "area um2"]
set total 0
set total_area 0.0
foreach {key label} $rows {
  puts [format "%-40s %8d %10.1f" $label [dict get $counts $key] [dict get $areas $key]]
  incr total [dict get $counts $key]
  set total_area [expr {$total_area + [dict get $areas $key]}]
}
puts [format "%-40s %8d %10.1f" total $total $total_area]
puts "hold classes: $shared buffers serve endpoints of more than one class, each counted once under the first of them in the table"

# Stop unless every hold buffer is in the table
foreach name [lrange $unserved 0 4] {
  puts "hold classes: $name reaches no register, SRAM or port"
}
if {$total != [llength $hold_buffers]} {
  utl::error FLW 923 "hold classes: FAIL, the table holds $total buffers and the design [llength $hold_buffers]"
}
puts "hold classes: PASS, the table holds all [llength $hold_buffers] hold buffers"
