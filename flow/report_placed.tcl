# Placed timing and utilization, at the slow corner with ideal clocks

source [file join [file dirname [info script]] setup.tcl]
load_stage place
estimate_parasitics -placement

set report_dir $build_dir/place
set block [ord::get_db_block]

# Utilization: cells over the rows, which leave out the macros and their
# halos. Where the level has logic areas, only their rows and the cells in
# them count, and the repeater lanes are left out.
set areas {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set width [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set height [expr {min($by1, $y1) - max($by0, $y0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength $areas] == 0} {
    set row_area [expr {$row_area + [overlap $corners {*}$corners]}]
  }
  foreach area $areas {
    set row_area [expr {$row_area + [overlap $corners {*}$area]}]
  }
}
set cell_area 0.0
set cell_count 0
set lane_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[llength $areas] == 0}]
  foreach area $areas {
    if {[overlap $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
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
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {100.0 * $cell_area / $row_area}]

# Figures
set figures [open $report_dir/figures.txt w]
puts $figures "mode $::env(SDC_MODE)"
puts $figures "cells $cell_count"
puts $figures "lane_cells $lane_count"
puts $figures [format "cell_area_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]]
puts $figures [format "row_area_um2 %.0f" [expr {$row_area / $dbu / $dbu}]]
puts $figures [format "utilization_pct %.1f" $utilization]
puts $figures [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $figures [format "tns_ns %.3f" [sta::total_negative_slack -max]]
close $figures
puts [exec cat $report_dir/figures.txt]

# Worst paths, and the ring read path
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/worst_paths.rpt
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*"]
report_checks -path_delay max -from $flops -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_dir/register_paths.rpt
foreach hard_block $hard_blocks {
  set blocks [get_cells -hierarchical -filter "ref_name == $hard_block"]
  report_checks -path_delay max -through [get_pins -of_objects $blocks] -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/block_paths.rpt
}
if {[info exists ring_master]} {
  set rings [get_cells -hierarchical -filter "ref_name == $ring_master"]
  report_checks -path_delay max -from $rings -group_path_count 4 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report_dir/ring_read.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
