# ECO 1: detailed route of the patch

source $::env(FLOW_DIR)/lib/open.tcl
source [file join [file dirname [info script]] feeds.tcl]
read_db $out_dir/eco1.pre_route.odb
set block [ord::get_db_block]

set report [open $out_dir/eco1.report.txt a]
proc report_line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
  flush $report
}

# Take the wires off every net of the cells whose pins the router found with
# no access point in earlier sessions (DRT-1231), as the hold ECO's retries do
set blocked_path $out_dir/eco1.blocked
if {[file exists $blocked_path]} {
  set stream [open $blocked_path]
  set cleared 0
  while {[gets $stream pin_name] >= 0} {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 932 "eco1 route: no cell for the blocked pin $pin_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  close $stream
  report_line "eco1 route: retry $::env(ECO1_RETRY), wires taken off $cleared nets of the cells in eco1.blocked"
}

# Route in detail, with the feeds held as fixed wires. The router moved 5
# feeds in run release-13 and 3 in release-14, one of them the hub of region 6,
# whose 1,099 registers then arrived 11 ps later.
set feeds [feed_nets]
set feed_before {}
foreach net $feeds {
  dict set feed_before [$net getName] [wire_shapes $net]
}
set held [hold_feed_wires $feeds]
set shapes 0
dict for {name entry} $held {
  incr shapes [lindex $entry 3]
}
report_line "eco1: [dict size $held] clock feed nets held as $shapes fixed shapes for the detailed route"

# A route that stops on DRT-1231 names the pin and stops with code 3, so that
# the Makefile starts a retry session
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
utl::redirectStringBegin
set failed [catch {detailed_route -output_drc $out_dir/eco1.drc.rpt -verbose 1 \
  -droute_end_iter $route_end_iteration} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    report_line "eco1: the detailed route stopped after [expr {[clock seconds] - $start}] s;\
 $pin_name has no access point (DRT-1231)"
    set blocked [open $blocked_path a]
    puts $blocked $pin_name
    close $blocked
    close $report
    exit 3
  }
  utl::error FLW 933 "eco1: the detailed route stopped: $message"
}
set violations [drt::detailed_route_num_drvs]
release_feed_wires $held
report_line "eco1: detailed route $violations violations, [expr {[clock seconds] - $start}] s"

# Check each place where the router left a violation beside a feed again,
# with the feeds' own wires back in place. The router judged the wider special
# wires, so a wire that keeps the minimum spacing but not the margin to a feed
# counts as a violation there (three of them on M2 in a trial of run
# release-16). Other violations count as they are.
proc names_feed {sources} {
  upvar #0 held held
  foreach source $sources {
    if {[dict exists $held [string range $source 4 end]]} {
      return 1
    }
  }
  return 0
}
if {$violations > 0} {
  set dbu [$block getDefUnits]
  set stream [open $out_dir/eco1.drc.rpt]
  set places 0
  set beside {}
  set sources {}
  while {[gets $stream line] >= 0} {
    regexp {^\s*srcs:(.*)$} $line -> sources
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      incr places
      if {[names_feed $sources]} {
        lappend beside [list [expr {round(($x1 - 1) * $dbu)}] [expr {round(($y1 - 1) * $dbu)}] \
          [expr {round(($x2 + 1) * $dbu)}] [expr {round(($y2 + 1) * $dbu)}]]
      }
    }
  }
  close $stream
  if {$places != $violations} {
    utl::error FLW 934 "eco1: $places places read from eco1.drc.rpt for $violations violations"
  }

  # Count the violations there that name a feed. The check also reports
  # markers of release 1.2's own wires that sign-off does not count (431 over
  # the whole die of run release-15), so those are left to sign-off.
  set found 0
  set index 0
  foreach box $beside {
    set path $out_dir/eco1.check_[incr index].rpt
    drt::check_drc -box $box -output_file $path
    set check [open $path]
    foreach line [split [read $check] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources] && [names_feed $sources]} {
        incr found
      }
    }
    close $check
  }
  set violations [expr {$violations - [llength $beside] + $found}]
  report_line "eco1: [llength $beside] of them beside a feed, $found violations there with the feeds' own wires\
 (check_drc), $violations in all"
}
set_thread_count $::env(THREADS)

# Count the feeds that the router moved
set moved_feeds {}
foreach net $feeds {
  if {[wire_shapes $net] ne [dict get $feed_before [$net getName]]} {
    lappend moved_feeds [$net getName]
  }
}
report_line "eco1: [llength $moved_feeds] clock feed nets routed again {[join $moved_feeds {, }]}"
write_db $::env(ECO1_OUTPUT)
close $report
if {$violations > 0} {
  utl::error FLW 916 "eco1: $violations routing violations left, see eco1.drc.rpt"
}
