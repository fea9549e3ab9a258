# Utilization of a level's final layout and the figures of its outline, for
# flow/outline.py: placed standard cells over the rows (fill left out), the
# die, the core, and the macros with their halos

set design $::env(FLOW_DESIGN)
set build_dir $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$design.settings.tcl
source $flow_dir/utilization.tcl

read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization [block_utilization $block $fill_cells]

set die [$block getDieArea]
set core [$block getCoreArea]
set macro_area 0.0
set macro_halo_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  set macro_area [expr {$macro_area + $width * $height}]
  set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
}

set out [open $build_dir/final/outline.txt w]
puts $out "# $design final layout, written by flow/outline.tcl"
dict for {key value} $utilization {
  puts $out [format "%s %.3f" $key $value]
}
puts $out [format "die_width_um %.3f" [expr {double([$die dx]) / $dbu}]]
puts $out [format "die_height_um %.3f" [expr {double([$die dy]) / $dbu}]]
puts $out [format "core_width_um %.3f" [expr {double([$core dx]) / $dbu}]]
puts $out [format "core_height_um %.3f" [expr {double([$core dy]) / $dbu}]]
puts $out "macros $macros"
puts $out [format "macro_area_um2 %.3f" $macro_area]
puts $out [format "macro_halo_area_um2 %.3f" $macro_halo_area]
puts $out [format "utilization_target_pct %.1f" $utilization_target]
close $out
puts [exec cat $build_dir/final/outline.txt]
