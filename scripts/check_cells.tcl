# Instance dump for the cell checks

set_thread_count $::env(THREADS)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set dump [open $::env(DUMP) w]

# core size in um
set core [$block getCoreArea]
puts $dump [format "core\t%.4f\t%.4f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# Write one line an instance, with the name last because it may hold any character
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $dump [format "instance\t%s\t%.6f\t%d\t%s\t%s" [$master getName] $area [$master isBlock] \
    [$inst getPlacementStatus] [$inst getName]]
  incr count
}
puts $dump "end\t$count"
close $dump
