# Abstract and timing view of the placed partition, one corner a session

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/place/$design.odb
read_sdc $build_dir/abstract/${design}_view.sdc
read_sdc $::env(FLOW_SCAN_SDC)
set_parasitics_model
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/abstract/${design}_$corner.lib
