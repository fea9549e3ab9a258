# Scan flops for plain ones, before the power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set twins [scan_twins]
dict for {plain scan} $twins {
  puts "scan twin: $plain -> $scan"
}

set enable_bterm [$block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL"} {
  error "no port $scan_enable_port"
}
set scan_enable [$enable_bterm getNet]

# Swap
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni $scan_clock_ports} {
    dict incr kept "$plain on '$clock'"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped"
dict for {what count} $kept {
  puts "scan swap: $count kept plain, $what"
}
if {$swapped == 0} {
  error "no flop was swapped"
}

save_stage scan
