# Fill of release 1.2 put back after the ECO

source $::env(FLOW_DIR)/lib/open.tcl
read_db $out_dir/hold.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Mark the sites that the placed cells take, on the rows' common grid
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set origin_x [[$block getCoreArea] xMin]
set origin_y [[$block getCoreArea] yMin]
foreach row [$block getRows] {
  set origin_x [expr {min($origin_x, [[$row getBBox] xMin])}]
  set origin_y [expr {min($origin_y, [[$row getBBox] yMin])}]
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {([$box xMin] - $origin_x) / $site_width}]
  set last [expr {([$box xMax] - $origin_x + $site_width - 1) / $site_width}]
  set bottom [expr {max(0, ([$box yMin] - $origin_y) / $row_height)}]
  set top [expr {([$box yMax] - $origin_y + $row_height - 1) / $row_height}]
  for {set row $bottom} {$row < $top} {incr row} {
    for {set site $first} {$site < $last} {incr site} {
      dict set taken "$row,$site" 1
    }
  }
}

# Put back each listed fill cell whose sites are all free
set stream [open $out_dir/eco1.fill.txt]
set restored 0
set left_out 0
while {[gets $stream line] >= 0} {
  lassign $line name master x y orient
  if {[$block findInst $name] ne "NULL"} {
    incr restored
    continue
  }
  set cell [$db findMaster $master]
  set row [expr {($y - $origin_y) / $row_height}]
  set first [expr {($x - $origin_x) / $site_width}]
  set last [expr {$first + [$cell getWidth] / $site_width}]
  set free 1
  for {set site $first} {$site < $last} {incr site} {
    if {[dict exists $taken "$row,$site"]} {
      set free 0
      break
    }
  }
  if {!$free} {
    incr left_out
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream
global_connect
check_placement -verbose
write_db $out_dir/hold.odb
puts "eco1 refill: $restored fill cells of the release in place, $left_out left out where new cells stand"
