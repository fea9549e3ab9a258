# Placed timing and utilization, at the slow corner with ideal clocks

source [file join [file dirname [info script]] setup.tcl]
load_stage place
estimate_parasitics -placement

set report_dir $build_dir/place
set block [ord::get_db_block]

# Utilization of the placed cells, before fill
source [file join [file dirname [info script]] utilization.tcl]
set utilization [block_utilization $block {}]

# Figures
set figures [open $report_dir/figures.txt w]
puts $figures "mode $::env(SDC_MODE)"
puts $figures "cells [dict get $utilization cells]"
puts $figures "lane_cells [dict get $utilization lane_cells]"
puts $figures [format "cell_area_um2 %.0f" [dict get $utilization cell_area_um2]]
puts $figures [format "row_area_um2 %.0f" [dict get $utilization row_area_um2]]
puts $figures [format "utilization_pct %.1f" [dict get $utilization utilization_pct]]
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
