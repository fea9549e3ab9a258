# Clock tree, then repair of setup and hold against the built tree

source [file join [file dirname [info script]] setup.tcl]
load_stage place
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Tree. Liberty's fanout limit of 8 binds clock nets too, so no cluster of
# sinks is larger than that. A level may hang its spare flops on the built
# tree's leaves instead of giving them to the tree builder. The memories get short branches of their own,
# which clock them ahead of their pin registers. That lead is kept, since
# the rings' read paths need it (specification, "Clock tree").
set spare_leaves [expr {[info exists spare_clock_after_tree] && $spare_clock_after_tree}]
if {$spare_leaves} {
  source $flow_dir/spare_islands.tcl
  source $flow_dir/spare_clock.tcl
  set released [spare_clock_release]
}
source [file join $flow_dir .. tools clock_tree.tcl]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance {*}$clock_tree_options {*}[clock_tree_tool_options]
if {$spare_leaves} {
  spare_clock_attach $released
}
if {[info exists memory_trunk_masters]} {
  source $flow_dir/memory_clock.tcl
  memory_clock_trunk $memory_trunk_masters $memory_trunk_buffers
}

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]
join_logic_areas
detailed_placement

# Repair
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_logic_areas
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
file mkdir $build_dir/cts
report_clock_latency -scenes slow > $build_dir/cts/clock_latency.rpt
report_clock_skew > $build_dir/cts/clock_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
