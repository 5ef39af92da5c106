# Wires of the clock feeds, one line a shape

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Every net driven by a feed's buffer, delay buffers, repeaters and hub, as route.tcl gives them their rule
set out [open $::env(FEED_WIRES) w]
set nets 0
foreach inst [$block getInsts] {
  if {![regexp {^(?:clk_mem|clock)_(.+)_(?:buffer|delay_[0-9]+|repeater_[0-9]+|hub)$} [$inst getName] -> feed]} continue
  if {$feed in $route_feed_default_rule || $feed in {root ring}} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $out "[$net getName] none"
      continue
    }
    foreach shape [$wire getShapes] {
      set box [$shape getBox]
      puts $out [list [$net getName] [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $out
puts "feed wires: $nets nets written to $::env(FEED_WIRES)"
