# Abstract and timing view of the partition, placed or final, one corner a session

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "place"}]
set view_dir $build_dir/[expr {$stage eq "place" ? "abstract" : $stage}]
read_db $build_dir/$stage/$design.odb

# The final views time the built tree, so the port budgets count from its mean arrival
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $view_dir/${design}_view.sdc
read_sdc $::env(FLOW_SCAN_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_parasitics_model
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  read_corner_spef $view_dir/$design.spef
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
