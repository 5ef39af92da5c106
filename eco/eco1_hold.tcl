# Hold ECO of ECO 1

# Run the release's hold ECO session, with the clock feeds held as fixed wires
# while it routes. Its detailed route moved one feed of release 1.2 in run
# release-14.
source [file join [file dirname [info script]] feeds.tcl]
rename detailed_route release_detailed_route
proc detailed_route {args} {
  set held [hold_feed_wires [feed_nets]]
  puts "eco1 hold: [dict size $held] clock feed nets held as fixed wires for the detailed route"
  set failed [catch {release_detailed_route {*}$args} message options]
  release_feed_wires $held
  return -options $options $message
}
source $::env(FLOW_DIR)/lib/hold_eco.tcl
