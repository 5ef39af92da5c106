# Port timing and pins of the routed block

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
foreach path [list $::env(DATABASE) $::env(SPEF) $::env(VIEW_SDC)] {
  if {![file readable $path]} {
    utl::error FLW 711 "cannot read $path"
  }
}

# Load this corner alone, as the views were written
suppress_message STA 1212
read_db $::env(DATABASE)
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_liberty $macro_lib
read_spef $::env(SPEF)
read_sdc $::env(VIEW_SDC)

# Time without OCV derates, because write_timing_model leaves them out and the
# top level applies its own to the model's arcs
unset_timing_derate

# Print the outline, the signal pins and the supply straps in um
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
  upvar dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set die [$block getDieArea]
puts "outline [microns [$die dx]] [microns [$die dy]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "pin [$bterm getName] [[$box getTechLayer] getName] [microns [$box xMin]]\
        [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach layer $supply_only_layers {
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr count
        }
      }
    }
    puts "straps [$net getName] $layer $count"
  }
}

# Print setup and hold of each input as the model defines them: the data
# delay from the port, plus the library check, less the capture clock's delay
foreach port $::env(INPUTS) {
  foreach transition {rise fall} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        utl::error FLW 712 "no $check path from $port"
      }
      set end [lindex $ends 0]
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
      set margin [sta::time_sta_ui [$end margin]]
      set clock [sta::time_sta_ui [$end target_clk_delay]]
      if {$check eq "setup"} {
        set value [expr {$data + $margin - $clock}]
      } else {
        set value [expr {$clock + $margin - $data}]
      }
      puts [format "%s %s %s %.2f" $check $port $transition $value]
    }
  }
}

# Print the late and early clock-to-output of each output at the SDC's load
foreach port $::env(OUTPUTS) {
  foreach transition {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        utl::error FLW 713 "no path to $port"
      }
      set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      puts [format "output_%s %s %s %.2f" $side $port $transition $arrival]
    }
  }
}
