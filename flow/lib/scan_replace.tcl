# Scan replacement

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set excluded 0

# Swap each plain flop for its scan twin of the same drive and threshold
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr excluded
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}

# Count the flops left out
set asynchronous 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr asynchronous
  }
}
puts "scan: $replaced flops replaced, $excluded kept by name, $asynchronous with asynchronous clear kept"
