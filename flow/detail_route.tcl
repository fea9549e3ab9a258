# Detailed route

source [file join [file dirname [info script]] setup.tcl]
load_stage groute
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_guides $build_dir/groute/$design.guide
file mkdir $build_dir/route

detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/route/antennas.rpt

save_stage route
