# Nets that hold repair leaves alone, after the tree (clock.tcl) and on the
# routed database (hold_eco.tcl)

# Keep hold repair off the nets from port registers to functional output
# ports. A hold buffer there, shared with the scan path, would cost the output
# budget of a register clocked early, and shift mode strobes those outputs at
# the mean. The scan outputs are left to the repair: the last chain ends in the
# early channel command group, whose hold at scan_out needs buffers.
#
# Move the scan inputs on such a net behind a buffer of their own first. A port
# register's output also feeds the next register of its chain, and with the
# net held, the hold misses on those scan inputs (22 ps at FF) went unrepaired.
proc keep_port_paths {keep} {
  global kit_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $kit_buffer 0]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set scan [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} continue
        set iterm
      }]
      if {$keep && [llength $scan]} {
        set name scan_split_[$net getId]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}[[[lindex $scan 0] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set scan_net [odb::dbNet_create $block ${name}_net]
        foreach iterm $scan {
          $iterm disconnect
          $iterm connect $scan_net
        }
        [$buffer findITerm [lindex $kit_buffer 1]] connect $net
        [$buffer findITerm [lindex $kit_buffer 2]] connect $scan_net
      }
      $net setDoNotTouch $keep
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] || $input eq "NULL"} break
      set net [$input getNet]
    }
  }
}
