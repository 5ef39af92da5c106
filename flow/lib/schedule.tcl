# Skew schedule: read the committed table into the dict ::schedule
# {group {patterns {...} offset slow_ps offset_fast fast_ps}}, and find a
# register's group by its instance name

package require csv

proc read_schedule {path} {
  set table [open $path]
  set header [csv::split [gets $table]]
  if {$header ne {group instances offset_slow_ps offset_fast_ps reason}} {
    utl::error FLW 401 "$path: unexpected header $header"
  }
  set ::schedule {}
  while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [csv::split $line] group patterns offset_slow offset_fast reason
    if {![string is double -strict $offset_slow] || ![string is double -strict $offset_fast] || $reason eq ""} {
      utl::error FLW 402 "$path: group $group needs two offsets and a reason"
    }
    dict set ::schedule $group [dict create patterns $patterns offset $offset_slow offset_fast $offset_fast]
  }
  close $table
}

proc group_of {name} {
  set name [string map {\\ ""} $name]
  dict for {group entry} $::schedule {
    foreach pattern [dict get $entry patterns] {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# The slow-corner offset of an instance's group, 0 outside every group
proc offset_of_inst {name} {
  set group [group_of $name]
  return [expr {$group eq "" ? 0.0 : double([dict get $::schedule $group offset])}]
}

# Before the tree, give the ideal clk_mem the planned mean insertion delay and
# each scheduled register or SRAM clock pin the mean plus its group's offset,
# so that placement and its repair see the paths that the tree will make. The
# SDC times the channel outputs against the clock pin with the network latency
# included, so the planned insertion counts on those paths as it will after the
# tree.
proc apply_ideal_schedule {mean} {
  set_clock_latency $mean [get_clocks clk_mem]
  set pins 0
  foreach pin [sta::all_registers -clock_pins] {
    set group [group_of [sta::get_full_name [$pin instance]]]
    if {$group eq ""} {
      continue
    }
    set_clock_latency [expr {$mean + [dict get $::schedule $group offset]}] $pin
    incr pins
  }
  puts "schedule: ideal clk_mem latency $mean ps, $pins scheduled clock pins"
}
