# Logic areas and repeater lanes of a level that has them, sourced by the floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units by instance name
set area_of_unit [dict create]
dict for {area units} $logic_units {
  foreach unit $units {
    dict set area_of_unit $unit $area
  }
}
set members [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $area_of_unit $unit] && ![[$inst getMaster] isBlock]} {
    dict set members $inst [dict get $area_of_unit $unit]
    lappend frontier $inst
  }
}

# Cells without a unit's name go to the area that reaches them first through
# the netlist
set members [spread_through_netlist $members $frontier]

# Row area of each logic area: cells with their scan twins, grown by repair
# and the trees, at the utilization target
set twins [scan_twins]
set db [ord::get_db]
set cell_areas [dict create]
dict for {inst area} $members {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {[dict exists $twins [$master getName]] && $clock_pin ne "NULL" && [clock_port $clock_pin] in $scan_clock_ports} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  set sum [expr {[dict exists $cell_areas $area] ? [dict get $cell_areas $area] : 0.0}]
  dict set cell_areas $area [expr {$sum + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# Spare islands of each area's units, which repair does not grow
set spare_areas [dict map {area cell_area} $cell_areas {expr 0.0}]
if {[info exists spare_units]} {
  source $flow_dir/spare_islands.tcl
  set island_area [expr {[spare_island_area logic] + [spare_island_area buffer]}]
  dict for {unit setting} $spare_units {
    lassign $setting patterns count
    set area [dict get $area_of_unit [lindex [split [lindex $patterns 0] .] 0]]
    dict set spare_areas $area [expr {[dict get $spare_areas $area] + $count * $island_area}]
  }
  puts "logic areas: spare islands [dict map {area spare} $spare_areas {format %.0f $spare}] um2"
}
set row_areas [dict map {area cell_area} $cell_areas {
  expr {($cell_area * $logic_growth + [dict get $spare_areas $area]) * 100.0 / $utilization_target}
}]

# Boxes snapped outwards to the rows and sites
set core [$block getCoreArea]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {round(($origin + $steps * $pitch) * $::dbu)}]
}
set area_boxes [dict create]
dict for {area box} [logic_area_boxes $row_areas] {
  lassign $box x0 y0 x1 y1
  dict set area_boxes $area [list [snap $x0 $core_x0 $site_width down] [snap $y0 $core_y0 $row_height down] \
    [snap $x1 $core_x0 $site_width up] [snap $y1 $core_y0 $row_height up]]
}
set lane_boxes [lmap box $repeater_lanes {lmap value $box {expr {round($value * $dbu)}}}]

# Rows only where a logic area or a lane covers them
set min_row [expr {round($row_min_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach keep [concat [dict values $area_boxes] $lane_boxes] {
    lassign $keep x0 y0 x1 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  set site [$row getSite]
  set pitch [$site getWidth]
  set origin [$box xMin]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set piece 0
  foreach span $merged {
    lassign $span x0 x1
    set x0 [expr {$origin + (($x0 - $origin + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($x1 - $x0) / $pitch}]
    if {$sites * $pitch >= $min_row} {
      odb::dbRow_create $block ${name}_[incr piece] $site $x0 $y $orient HORIZONTAL $sites $pitch
    }
  }
}

# Fences: each area holds its own cells and no others
dict for {area box} $area_boxes {
  set region [odb::dbRegion_create $block $area]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $area]
  set count 0
  dict for {inst member_area} $members {
    if {$member_area eq $area} {
      $group addInst $inst
      incr count
    }
  }
  set row_area 0.0
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + double($width) * $height / $dbu / $dbu}]
    }
  }
  puts [format "logic area %-7s %5d cells, %8.0f um2 of cells, %8.0f um2 of rows, box %s" $area $count \
    [dict get $cell_areas $area] $row_area [lmap value $box {expr {double($value) / $dbu}}]]
}
set loose 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $members $inst]} {
    incr loose
  }
}
puts "logic areas: $loose cells outside every area, for the repeater lanes"
