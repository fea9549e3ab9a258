# Spare-cell islands, made after a first global placement beside the
# likely-fix units that the level's settings name

source $flow_dir/spare_islands.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set row_dbu [ord::microns_to_dbu $row_height]

# A spare flop takes the clock port and the reset net that most of its
# unit's registers use, and the scan enable, so that the clock, reset and
# scan enable trees are built with it and a fix needs none of them in metal
proc spare_flop_nets {patterns} {
  set clocks [dict create]
  set resets [dict create]
  foreach inst [spare_unit_registers $patterns] {
    set clock_pin [$inst findITerm CLK]
    set reset_pin [$inst findITerm RESET_B]
    if {$clock_pin ne "NULL"} {
      dict incr clocks [clock_port $clock_pin]
    }
    if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} {
      dict incr resets [$reset_pin getNet]
    }
  }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  set reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]
  set bterm [$::block findBTerm $clock]
  if {$clock eq "" || $bterm eq "NULL" || $reset eq ""} {
    error "spare cells: no clock port or reset net among the registers of $patterns"
  }
  return [dict create CLK [$bterm getNet] RESET_B $reset SCE [[$::block findBTerm $::scan_enable_port] getNet]]
}

# Tie cells of one island, each driving at most the tie fanout, made as they fill
proc spare_tie_pin {island master_name kind} {
  global block db spare_tie_fanout spare_ties
  set key "$island $kind"
  if {![dict exists $spare_ties $key] || [lindex [dict get $spare_ties $key] 1] >= $spare_tie_fanout} {
    set number [expr {[dict exists $spare_ties "$key count"] ? [dict get $spare_ties "$key count"] : 0}]
    dict set spare_ties "$key count" [expr {$number + 1}]
    set name "${::spare_prefix}${island}_tie${kind}_$number"
    set tie [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    dict set spare_ties $key [list $net 0 $tie]
    lappend ::spare_new_ties $tie
  }
  lassign [dict get $spare_ties $key] net loads tie
  dict set spare_ties $key [list $net [expr {$loads + 1}] $tie]
  return [list $net $tie]
}

# Island cells in rows around the island's centre, about half full
proc spare_layout {cells x y} {
  global row_dbu
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_count [expr {max(1, int(ceil(sqrt(2.0 * $width / $row_dbu) / 2.0)))}]
  set row_width [expr {2 * $width / $row_count}]
  set left [expr {$x - $row_width / 2}]
  set position $left
  set row 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$position + $cell_width > $left + $row_width} {
      set position $left
      incr row
    }
    $inst setLocation $position [expr {$y + ($row - $row_count / 2) * $row_dbu}]
    $inst setPlacementStatus PLACED
    incr position [expr {2 * $cell_width}]
  }
}

set spare_ties [dict create]
set made 0
set island_count 0
foreach island [spare_island_places] {
  lassign $island name kind x y unit
  set flop_nets [spare_flop_nets [expr {$unit eq "grid" ? [concat {*}[dict values $spare_units]] : [lindex [dict get $spare_units $unit] 0]}]]
  set cells {}
  set spare_new_ties {}
  foreach {master_name count} [dict get $spare_island_kinds $kind] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${spare_prefix}${name}_[string map {sg13g2_ {}} $master_name]_$index"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {[dict exists $flop_nets $pin]} {
          $iterm connect [dict get $flop_nets $pin]
        } elseif {$pin in $spare_high_pins} {
          lassign [spare_tie_pin $name $spare_tie_high high] net tie
          $iterm connect $net
        } else {
          lassign [spare_tie_pin $name $spare_tie_low low] net tie
          $iterm connect $net
        }
      }
      lappend cells $inst
    }
  }
  lappend cells {*}$spare_new_ties
  spare_layout $cells $x $y

  # At a level with logic areas the island joins the area of its unit's registers
  if {$unit ne "grid"} {
    set group [[lindex [spare_unit_registers [lindex [dict get $spare_units $unit] 0]] 0] getGroup]
    if {$group ne "NULL"} {
      foreach inst $cells {
        $group addInst $inst
      }
    }
  }

  # Gates and ties may not be changed by repair. The flops stay free of
  # don't-touch, since the tree builder and the reset and scan enable trees
  # must connect their pins.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  incr made [llength $cells]
  incr island_count
  puts "spare cells: island $name ($kind) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um, [llength $cells] cells"
}
puts "spare cells: $made cells in $island_count islands"

# Islands legalized among the first placement, then locked, so that the
# second placement moves the logic round them and no later stage moves them
detailed_placement
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
