# Spare-cell islands: contents, ties and the places that a level's settings ask for

# Cells of each island kind, with their counts
set spare_island_kinds {
  logic {
    sg13g2_sdfrbpq_1 9
    sg13g2_inv_1 6
    sg13g2_inv_4 2
    sg13g2_nand2_1 10
    sg13g2_nor2_1 10
    sg13g2_nand3_1 4
    sg13g2_nor3_1 4
    sg13g2_and2_1 4
    sg13g2_or2_1 4
    sg13g2_a21oi_1 6
    sg13g2_o21ai_1 6
    sg13g2_a22oi_1 4
    sg13g2_mux2_1 4
    sg13g2_xor2_1 3
    sg13g2_xnor2_1 3
  }
  buffer {
    sg13g2_buf_2 4
    sg13g2_buf_4 2
    sg13g2_buf_8 2
    sg13g2_dlygate4sd3_1 2
  }
}
set spare_prefix spare_
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8

# A spare flop's clock, reset and scan enable join its unit's nets, and every
# other input is held low by a tie
set spare_high_pins {}
set spare_net_pins {CLK RESET_B SCE}

# Tie cells that an island needs: {low high}
proc spare_island_ties {kind} {
  set db [ord::get_db]
  set low 0
  set high 0
  foreach {master_name count} [dict get $::spare_island_kinds $kind] {
    foreach mterm [[$db findMaster $master_name] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$pin in $::spare_net_pins} {
        continue
      }
      if {$pin in $::spare_high_pins} {
        incr high $count
      } else {
        incr low $count
      }
    }
  }
  set fanout $::spare_tie_fanout
  return [list [expr {($low + $fanout - 1) / $fanout}] [expr {($high + $fanout - 1) / $fanout}]]
}

# Cell area of an island, ties included, in um2
proc spare_island_area {kind} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells [dict get $::spare_island_kinds $kind]
  lassign [spare_island_ties $kind] low high
  lappend cells $::spare_tie_low $low $::spare_tie_high $high
  set area 0.0
  foreach {master_name count} $cells {
    set master [$db findMaster $master_name]
    set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Registers of a likely-fix unit, by instance name patterns
proc spare_unit_registers {patterns} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [string match "$::spare_prefix*" [$inst getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  return $registers
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Islands of the level as {name kind x y unit}, in database units. A level
# with spare_grid spreads its logic islands over the box of all the units'
# registers, in columns that split its width evenly and rows at the middle of
# equal bands of its height, and its buffer islands on the box's middle
# column; one without it puts islands at the centre of each unit's
# registers, split along the longer side where a unit has two.
proc spare_island_places {} {
  set islands {}
  if {[info exists ::spare_grid]} {
    lassign $::spare_grid columns rows
    set xs {}
    set ys {}
    dict for {unit patterns} $::spare_units {
      set registers [spare_unit_registers $patterns]
      if {[llength $registers] == 0} {
        error "spare cells: no registers of $unit"
      }
      foreach inst $registers {
        lassign [spare_centre $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set logic_count 0
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($x1 - $x0) * ($column + 1) / ($columns + 1)}]
        lappend islands [list "logic[incr logic_count]" logic $x $y grid]
      }
      lappend islands [list "buffer[expr {$row + 1}]" buffer [expr {($x0 + $x1) / 2}] $y grid]
    }
    return $islands
  }
  dict for {unit setting} $::spare_units {
    lassign $setting patterns count
    set registers [spare_unit_registers $patterns]
    if {[llength $registers] == 0} {
      error "spare cells: no registers of $unit"
    }
    set points [lmap inst $registers {spare_centre $inst}]
    set parts [list $points]
    if {$count == 2} {
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -index $index $points]
      set half [expr {[llength $sorted] / 2}]
      set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    set part_number 0
    foreach part $parts {
      set sum_x 0
      set sum_y 0
      foreach point $part {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      set suffix [expr {$count == 2 ? $part_number : ""}]
      lappend islands [list "${unit}${suffix}_logic" logic $x $y $unit]
      lappend islands [list "${unit}${suffix}_buffer" buffer $x $y $unit]
      incr part_number
    }
  }
  return $islands
}
