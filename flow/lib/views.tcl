# Hand-off views at one corner

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
set name $::env(BLOCK)
set corner $::env(CORNER)
set mode $::env(MODE)
set tag [dict get {slow ss fast ff} $corner]
set_thread_count $::env(THREADS)
file mkdir $view_dir

# Load this corner alone. With both loaded, write_timing_model gives the fast
# view the slow clock-to-output, which hides hold misses at the top level.
suppress_message STA 1212
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
define_corners $corner
foreach lib $kit_libs($corner) {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $macro_lib
read_db $out_dir/final.odb
read_spef -corner $corner $out_dir/final.spef

# Derive the views' SDC from the mode's own with the driving cell on data
# inputs only, because write_timing_model counts a clock port's driving cell
# into every arc of the model
set file [open $::env(MODE_SDC)]
set text [read $file]
close $file
if {[regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text] != 1} {
  utl::error FLW 701 "$::env(MODE_SDC): expected one set_driving_cell on \[all_inputs\]"
}
set sdc $out_dir/tmp/views.$mode.$corner.sdc
file mkdir [file dirname $sdc]
set file [open $sdc w]
puts -nonewline $file $text
close $file

# Read it as the flow does, stopping on any name that matches nothing
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  utl::error FLW 702 "$sdc: $message"
}
if {[regexp -line {^.*not found.*$} $log line]} {
  utl::error FLW 703 "$sdc matches nothing: $line"
}
write_sdc -no_timestamp $view_dir/${name}_${mode}_$tag.sdc
puts "views: wrote ${name}_${mode}_$tag.sdc"

# Stop here in shift mode, whose only view is its SDC
if {$mode ne "func"} {
  exit
}

# Read the parasitics again before the model. The SDC's mean-arrival measure
# times the design once, and write_timing_model then put 8 to 29 ps too much
# into every clock-to-output arc (run release-4).
read_spef -corner $corner $out_dir/final.spef

# Write the timing model and the parasitics of this corner. The kit's one
# extraction rule set serves both corners, so both get the same SPEF.
write_timing_model -library_name ${name}_$tag -cell_name $name $view_dir/${name}_$tag.lib
file copy -force $out_dir/final.spef $view_dir/${name}_$tag.spef
puts "views: wrote ${name}_$tag.lib and ${name}_$tag.spef"

# Write the netlist and the abstract once, from the slow session
if {$corner ne [lindex $kit_corners 0]} {
  exit
}

# Write the netlist with supply connections, leaving out taps, decap and fill,
# which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $kit_fill_masters {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/$name.v
puts "views: wrote $name.v"

# Write the abstract from the database. write_abstract_lef obstructs every
# layer up to M9, over the top grid's straps and pins as well, so the top
# level could not connect to them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc rect {box} {
  upvar dbu dbu
  return [format "RECT %.3f %.3f %.3f %.3f ;" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set lef [open $view_dir/$name.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $name 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Give each signal pin its shapes as the floorplan placed them
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  puts $lef "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE $type ;\n    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;\n        [rect $box]"
    }
  }
  puts $lef "    END\n  END [$bterm getName]"
}

# Make the supply pins of the straps on the layers that the top grid joins
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  puts $lef "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT"
  foreach layer $supply_only_layers {
    puts $lef "      LAYER $layer ;"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          puts $lef "        [rect $box]"
        }
      }
    }
  }
  puts $lef "    END\n  END [$net getName]"
}

# Obstruct the signal layers over the whole block
puts $lef "  OBS"
set tech [ord::get_db_tech]
set bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom && $level <= $top} {
    puts $lef "    LAYER [$layer getName] ;\n      [rect $die]"
  }
}
puts $lef "  END\nEND $name\n\nEND LIBRARY"
close $lef
puts "views: wrote $name.lef"
