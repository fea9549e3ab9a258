# Scan flops for plain ones, before the power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Scan twins from the cell library: a flop with SCD and SCE whose name less
# the leading s names a plain flop with the same other pins
set twins [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
      continue
    }
    if {![regexp {^(sg13g2_)s(d\w+)$} $name -> prefix base]} {
      continue
    }
    set plain [$db findMaster $prefix$base]
    if {$plain eq "NULL"} {
      continue
    }
    set pins_match 1
    foreach mterm [$plain getMTerms] {
      if {[$master findMTerm [$mterm getName]] eq "NULL"} {
        set pins_match 0
      }
    }
    if {$pins_match} {
      dict set twins $prefix$base $name
      puts "scan twin: $prefix$base -> $name"
    }
  }
}
if {[dict size $twins] == 0} {
  error "no scan twins found in the cell library"
}

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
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
