# Spare-cell islands, made after a first global placement beside the
# likely-fix units that the level's settings name

source $flow_dir/spare_islands.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set row_dbu [ord::microns_to_dbu $row_height]

# A spare flop takes the clock port, the reset net and the scan enable that
# most of its unit's registers use, so that the clock, reset and scan enable
# trees are built with it and a fix needs none of them in metal. Where the
# unit's registers hold a pin at a constant (the TAP's scan enable), the
# spare's pin is tied the same way by its own island.
proc spare_flop_nets {patterns} {
  set counts [dict create CLK {} RESET_B {} SCE {}]
  foreach inst [spare_unit_registers $patterns] {
    foreach pin {CLK RESET_B SCE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set key [expr {$pin eq "CLK" ? [clock_port $iterm] : [$iterm getNet]}]
      set pin_counts [dict get $counts $pin]
      dict incr pin_counts $key
      dict set counts $pin $pin_counts
    }
  }
  set nets [dict create]
  dict for {pin pin_counts} $counts {
    if {[dict size $pin_counts] == 0} {
      error "spare cells: no $pin connection among the registers of $patterns"
    }
    set chosen ""
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $pin_counts] {
      set net [expr {$pin eq "CLK" ? [[$::block findBTerm $key] getNet] : $key}]
      set held ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          switch [[[$driver getInst] getMaster] getName] \
            $::spare_tie_low {set held low} \
            $::spare_tie_high {set held high}
        }
      }
      # Most registers of the datapath have no reset, so the reset is the
      # most common driven net, and a tie only where the unit has none
      if {$held eq ""} {
        set chosen $net
        break
      }
      if {$chosen eq ""} {
        set chosen $held
      }
      if {$pin ne "RESET_B"} {
        break
      }
    }
    dict set nets $pin $chosen
  }

  # Flops on another clock than the scan clocks are no scan flops of the
  # block (the TAP's), so their spares' scan enable is tied too
  if {[[dict get $nets CLK] getName] ni [lmap port $::scan_clock_ports {[[$::block findBTerm $port] getNet] getName}]} {
    dict set nets SCE low
  }
  return $nets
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
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        set joined [expr {[dict exists $flop_nets $pin] ? [dict get $flop_nets $pin] : "low"}]
        if {$joined ni {low high}} {
          $iterm connect $joined
        } elseif {$joined eq "high"} {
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
