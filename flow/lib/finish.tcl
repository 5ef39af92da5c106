# Fill and final database step

source $::env(FLOW_DIR)/lib/open.tcl
read_db $out_dir/hold_fix.odb

set block [ord::get_db_block]
set report [open $out_dir/final.report.txt w]
proc report_line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
  flush $report
}

# Fill every empty site, widest cell first, so that decap takes each gap it
# fits. Each threshold needs its own set, to continue the implant of its row.
set fill_masters {}
foreach flavour {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement -verbose
set decaps 0
set fillers 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    DECAP* {incr decaps}
    FILLER* {incr fillers}
  }
}
report_line "final fill: $decaps decap cells, $fillers filler cells"

# Connect the supplies of every new cell, then check that none is left off its net
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 601 "final: $unconnected supply pins are not on a supply net"
}
report_line "final supplies: every pin connected"

# Write the database and the DEF now, because extraction drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def

# Extract with the kit's one rule set, which serves both corners
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $kit_corners {
  read_spef -corner $corner $out_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Report setup and hold at each corner on the extracted parasitics
foreach corner $kit_corners {
  set scene [sta::find_scene $corner]
  report_line [format "final %s setup WNS: %.1f ps, TNS: %.1f ps, hold WNS: %.1f ps, TNS: %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  report_checks -scenes $corner -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {fanout capacitance slew} -format full_clock_expanded > $out_dir/final.$corner.setup.txt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -sort_by_slack \
    -fields {fanout capacitance slew} -format full_clock_expanded > $out_dir/final.$corner.hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final.electrical.txt
close $report
