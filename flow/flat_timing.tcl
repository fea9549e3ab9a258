# Flat timing of the routed top with the routed partition's netlist in each copy

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/gifhorn.settings.tcl
set partition gifhorn_partition
set partition_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set corners {slow fast}
define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach master [concat $partition_masters $sram_masters] {
  read_lef [macro_view $master lef]
}
foreach corner $corners {
  read_liberty -corner $corner [cell_liberty [dict get $cell_corners $corner]]
  foreach master [concat $partition_masters $sram_masters] {
    read_liberty -corner $corner [macro_view $master lib [dict get $sram_corners $corner]]
  }
}

# Both levels' netlists; a partition's parasitics attach below its instance
# only in a hierarchical link
read_verilog build/$partition/final/$partition.v
read_verilog build/gifhorn/final/gifhorn.v
link_design -hier gifhorn

# The hierarchical link names each further copy of a module after its instance
set copies [get_cells -filter "ref_name =~ $partition*" *]

foreach corner $corners {
  read_spef -corner $corner build/gifhorn/final/gifhorn_$corner.spef
  foreach copy $copies {
    read_spef -corner $corner -path [get_full_name $copy] build/$partition/final/${partition}_$corner.spef
  }
}

# The port budgets count from the mean clock arrival, which needs the wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]

# Figures, and the paths across the partitions' edges
set report_dir build/gifhorn/flat
file mkdir $report_dir
set edge_pins [get_pins -of_objects $copies]
set figures [open $report_dir/figures.txt w]
puts $figures [format "setup_wns_slow_ns %.3f" [sta::worst_slack -max -scene slow]]
puts $figures [format "hold_wns_fast_ns %.3f" [sta::worst_slack -min -scene fast]]
close $figures
report_checks -path_delay min -scenes fast -through $edge_pins -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $report_dir/edge_hold.rpt
report_checks -path_delay max -scenes slow -through $edge_pins -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $report_dir/edge_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $report_dir/hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $report_dir/setup.rpt
puts [exec cat $report_dir/figures.txt]
