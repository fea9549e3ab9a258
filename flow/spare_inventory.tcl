# Spare-cell inventory of a level's final layout, and the check that every
# spare is still as the stitch stage made it

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spare_islands.tcl
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(SPARE_REPORT)
set faults {}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Spares that an ECO used (SPARE_USES, the ECO stage's mapping.tsv beside
# its shared.tsv), and the spare flops that it renamed to their registers
set used [dict create]
set renamed [dict create]
if {[info exists ::env(SPARE_USES)]} {
  foreach file [list $::env(SPARE_USES) [file join [file dirname $::env(SPARE_USES)] shared.tsv]] {
    set handle [open $file]
    gets $handle header
    set columns [split $header \t]
    while {[gets $handle line] >= 0} {
      set row [dict create {*}[concat {*}[lmap column $columns value [split $line \t] {list $column $value}]]]
      if {[dict exists $row register]} {
        dict set renamed [dict get $row register] [dict get $row spare_flop]
        dict set used [dict get $row spare_flop] 1
        foreach cell [split [dict get $row cells]] {
          if {[dict exists $renamed $cell]} {
            set cell [dict get $renamed $cell]
          }
          dict set used $cell 1
        }
      } else {
        dict set used [dict get $row cell] 1
      }
    }
    close $handle
  }
}

# Spares by island, from their names: spare_<island>_<cell>_<index>
set islands [dict create]
set spare_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  dict set spare_names $inst $name
  if {![string match "${spare_prefix}*" $name]} {
    continue
  }
  if {![regexp "^${spare_prefix}(.+?)_(tielow|tiehigh|\[a-z0-9\]+_\[0-9\]+)_\[0-9\]+\$" $name -> island]} {
    lappend faults "$name: name not in the form of a spare"
    continue
  }
  dict lappend islands $island $inst
}

# Each spare: locked, its inputs on its own ties or the clock, its outputs open
set tie_masters [list $spare_tie_low $spare_tie_high]
dict for {island cells} $islands {
  foreach inst $cells {
    set name [dict get $spare_names $inst]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend faults "$name: placement [$inst getPlacementStatus], not locked"
    }
    if {[dict exists $used $name]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$master_name in $tie_masters} {
          foreach load [$net getITerms] {
            if {$load ne $iterm && ![string match "${spare_prefix}${island}_*" [dict get $spare_names [$load getInst]]]} {
              lappend faults "$name: drives [[$load getInst] getName], which is not a spare of its island"
            }
          }
        } elseif {$net ne "NULL"} {
          lappend faults "$name/$pin: output connected to [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend faults "$name/$pin: input open"
      } elseif {$pin eq "SCE" && [clock_port [$inst findITerm CLK]] ni $scan_clock_ports} {
        set driven 0
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $spare_tie_low} {
            set driven 1
          }
        }
        if {!$driven} {
          lappend faults "$name/$pin: a spare flop off the scan clocks must have its scan enable tied low"
        }
      } elseif {$pin in $spare_net_pins} {
        if {$pin eq "CLK" && [$net getSigType] ne "CLOCK"} {
          lappend faults "$name/$pin: on [$net getName], which is not a clock net"
        }
        set driven [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            incr driven
            if {[string match "${spare_prefix}*" [[$driver getInst] getName]]} {
              lappend faults "$name/$pin: held by a spare tie, not on its unit's net"
            }
          }
        }
        if {!$driven} {
          lappend faults "$name/$pin: on [$net getName], which nothing drives"
        }
      } else {
        set tie [expr {$pin in $spare_high_pins ? $spare_tie_high : $spare_tie_low}]
        set driven 0
        foreach driver [$net getITerms] {
          set driver_inst [$driver getInst]
          if {[$driver isOutputSignal] && [[$driver_inst getMaster] getName] eq $tie &&
              [string match "${spare_prefix}${island}_*" [$driver_inst getName]]} {
            set driven 1
          }
        }
        if {!$driven} {
          lappend faults "$name/$pin: not held by a $tie of its island"
        }
      }
    }
  }
}

# Islands against the plan: kinds, cells and ties
set planned [spare_island_places]
if {[llength $planned] != [dict size $islands]} {
  lappend faults "[dict size $islands] islands, [llength $planned] planned"
}
set island_rows {}
set island_centres [dict create logic {} buffer {}]
set totals [dict create]
foreach place $planned {
  lassign $place island kind
  if {![dict exists $islands $island]} {
    lappend faults "island $island is missing"
    continue
  }
  set counts [dict create]
  set sum_x 0
  set sum_y 0
  set area 0.0
  foreach inst [dict get $islands $island] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    dict incr totals [$master getName]
    lassign [spare_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  # Ties: as many as the island's held inputs need at the tie fanout
  set held [dict create $spare_tie_low 0 $spare_tie_high 0]
  foreach inst [dict get $islands $island] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        set tie_master [[[$driver getInst] getMaster] getName]
        if {[$driver isOutputSignal] && [dict exists $held $tie_master]} {
          dict incr held $tie_master
        }
      }
    }
  }
  set low [expr {([dict get $held $spare_tie_low] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set high [expr {([dict get $held $spare_tie_high] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  # After an ECO the ties stay as placed, with fewer inputs on them
  set island_used 0
  foreach inst [dict get $islands $island] {
    incr island_used [dict exists $used [dict get $spare_names $inst]]
  }
  if {[dict size $used] > 0} {
    set low [expr {[dict exists $counts $spare_tie_low] ? [dict get $counts $spare_tie_low] : 0}]
    set high [expr {[dict exists $counts $spare_tie_high] ? [dict get $counts $spare_tie_high] : 0}]
  }
  set expected [dict get $spare_island_kinds $kind]
  lappend expected $spare_tie_low $low $spare_tie_high $high
  foreach {master_name count} $expected {
    set found [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
    if {$found != $count} {
      lappend faults "island $island: $found $master_name, $count planned"
    }
  }
  set cell_count [llength [dict get $islands $island]]
  set x [expr {$sum_x / $cell_count}]
  set y [expr {$sum_y / $cell_count}]
  dict lappend island_centres $kind [list $island $x $y]
  set flops [expr {[dict exists $counts sg13g2_sdfrbpq_1] ? [dict get $counts sg13g2_sdfrbpq_1] : 0}]
  set ties [expr {$low + $high}]
  lappend island_rows [list $island $kind [um $x] [um $y] $cell_count $flops [expr {$cell_count - $flops - $ties}] $ties \
    $island_used [expr {$cell_count - $ties - $island_used}] [format %.0f $area]]
}

# Likely-fix units: distance from the box of their registers to each kind's
# nearest island, and the islands within 150 um of that box
set reach [expr {150 * $dbu}]
set unit_rows {}
dict for {unit setting} $spare_units {
  set registers [spare_unit_registers [expr {[info exists spare_grid] ? $setting : [lindex $setting 0]}]]
  if {[llength $registers] == 0} {
    lappend faults "unit $unit has no registers"
    continue
  }
  set points [lmap inst $registers {spare_centre $inst}]
  set box_x0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set box_x1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
  set box_y0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set box_y1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
  set row [list $unit [llength $registers]]
  foreach kind {logic buffer} {
    set nearest ""
    set within 0
    foreach centre [dict get $island_centres $kind] {
      lassign $centre island x y
      set dx [expr {max(0, $box_x0 - $x, $x - $box_x1)}]
      set dy [expr {max(0, $box_y0 - $y, $y - $box_y1)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $island $distance]
      }
      if {$distance <= $reach} {
        incr within
      }
    }
    lappend row "[lindex $nearest 0], [um [lindex $nearest 1]]" $within
  }
  lappend unit_rows $row
}

# Clock tree depth of each spare flop against its unit's registers: the
# cells between the clock port and the clock pin. The tree builder balances
# arrival, not depth, so this is shown only; flat timing holds every sink,
# the spares too, to the insertion caps.
proc clock_depth {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $depth
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "NULL"} {
      return -1
    }
    set net [$next getNet]
  }
  return -1
}
# Depths of every register of the level, by clock port
set level_depths [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [string match "${spare_prefix}*" [dict get $spare_names $inst]]} {
    continue
  }
  dict lappend level_depths [clock_port $clock_pin] [clock_depth $clock_pin]
}
set depth_rows {}
foreach place $planned {
  lassign $place island kind x y unit
  if {$kind ne "logic" || ![dict exists $islands $island]} {
    continue
  }
  set patterns [expr {$unit eq "grid" ? [concat {*}[dict values $spare_units]] : [lindex [dict get $spare_units $unit] 0]}]
  set unit_depths {}
  foreach inst [spare_unit_registers $patterns] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend unit_depths [clock_depth $clock_pin]
    }
  }
  set spare_depths {}
  foreach inst [dict get $islands $island] {
    if {[[$inst getMaster] isSequential]} {
      lappend spare_depths [clock_depth [$inst findITerm CLK]]
    }
  }
  set low [tcl::mathfunc::min {*}$unit_depths]
  set high [tcl::mathfunc::max {*}$unit_depths]
  set port ""
  foreach inst [dict get $islands $island] {
    if {[[$inst getMaster] isSequential]} {
      set port [clock_port [$inst findITerm CLK]]
    }
  }
  set level_low [tcl::mathfunc::min {*}[dict get $level_depths $port]]
  set level_high [tcl::mathfunc::max {*}[dict get $level_depths $port]]
  lappend depth_rows [list $island $unit $port "[tcl::mathfunc::min {*}$spare_depths] to [tcl::mathfunc::max {*}$spare_depths]" \
    "$low to $high" "$level_low to $level_high"]
}

# Reach: each likely-fix unit has the level's least number of logic islands within 150 um
foreach row $unit_rows {
  if {[lindex $row 3] < $spare_reach_islands} {
    lappend faults "unit [lindex $row 0]: [lindex $row 3] logic islands within 150 um, at least $spare_reach_islands planned"
  }
}

# Report
proc table {handle title header rows} {
  puts $handle ".. list-table:: $title"
  puts $handle "   :header-rows: 1\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      puts $handle [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $handle ""
}
set cells_total 0
foreach {master_name count} $totals {
  incr cells_total $count
}
set handle [open $report_file w]
set title "Spare cells of $design"
puts $handle "$title\n[string repeat = [string length $title]]\n"
puts $handle "Generated by ``flow/spare_inventory.tcl`` (``make spare-inventory``) from the final layout"
puts $handle "``$build_dir/final/$design.odb``. Places are island centres in um, in the level's own frame.\n"
puts $handle "[dict size $islands] islands, $cells_total cells, [dict size $used] used by an ECO, [llength $faults] faults.\n"
table $handle "Islands" {Island Kind x y Cells Flops Gates Ties Used Free "Area (um2)"} $island_rows
table $handle "Cells" {Cell Count} [lmap {master_name count} [lsort -stride 2 $totals] {list "``$master_name``" $count}]
table $handle "Likely-fix units: nearest island of each kind from the box of the unit's registers (um), and islands within 150 um" \
  {Unit Registers "Nearest logic island" "Logic islands within 150 um" "Nearest buffer island" "Buffer islands within 150 um"} $unit_rows
table $handle "Clock tree depth of the spare flops against the registers of their unit and of the level on the same clock (cells from the clock port)" \
  {Island Unit Clock "Spare flops" "Unit's registers" "Level's registers"} $depth_rows
if {[llength $faults]} {
  puts $handle "Faults:\n"
  foreach fault $faults {
    puts $handle "- $fault"
  }
}
close $handle
foreach fault $faults {
  puts "spare inventory: $fault"
}
puts "spare inventory: [dict size $islands] islands, $cells_total cells, [llength $faults] faults, written to $report_file"
if {[llength $faults]} {
  exit 1
}
