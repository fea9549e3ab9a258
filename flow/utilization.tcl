# Utilization as the architecture counts it: placed standard cells over the
# rows, which leave out the macros and their halos. Where the level has logic
# areas, only their rows and the cells in them count, and the repeater lanes
# are left out. Fill cells are left out at every level.
# Returns a dict: cells, lane_cells, cell_area_um2, row_area_um2, utilization_pct.

proc box_overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set width [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set height [expr {min($by1, $y1) - max($by0, $y0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc block_utilization {block fill_cells} {
  set areas {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[llength $areas] == 0} {
      set row_area [expr {$row_area + [box_overlap $corners {*}$corners]}]
    }
    foreach area $areas {
      set row_area [expr {$row_area + [box_overlap $corners {*}$area]}]
    }
  }
  set cell_area 0.0
  set cell_count 0
  set lane_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getName] in $fill_cells} {
      continue
    }
    set box [$inst getBBox]
    set inside [expr {[llength $areas] == 0}]
    foreach area $areas {
      if {[box_overlap $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
        set inside 1
      }
    }
    if {$inside} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      incr cell_count
    } else {
      incr lane_count
    }
  }
  if {$row_area <= 0} {
    error "no rows found in [$block getName]"
  }
  set dbu [$block getDbUnitsPerMicron]
  return [dict create \
    cells $cell_count \
    lane_cells $lane_count \
    cell_area_um2 [expr {$cell_area / $dbu / $dbu}] \
    row_area_um2 [expr {$row_area / $dbu / $dbu}] \
    utilization_pct [expr {100.0 * $cell_area / $row_area}]]
}
