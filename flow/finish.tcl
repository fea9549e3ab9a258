# Fill, final figures at both corners from extracted wires, and the netlist

source [file join [file dirname [info script]] setup.tcl]
load_stage [expr {[info exists ::env(FLOW_FINISH_FROM)] ? $::env(FLOW_FINISH_FROM) : "eco"}]

# Fill cells only: decap cells placed next to routed wires break rule M1.b.
# A metal-only ECO keeps the released fill.
if {![info exists ::env(FLOW_KEEP_FILL)]} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose
save_stage final
write_verilog $build_dir/final/$design.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_corner_spef $build_dir/final/$design.spef
set figures [open $build_dir/final/figures.txt w]
foreach timing_corner $corners {
  puts $figures [format "setup_wns_%s_ns %.3f" $timing_corner [sta::worst_slack -max -scene $timing_corner]]
  puts $figures [format "setup_tns_%s_ns %.3f" $timing_corner [sta::total_negative_slack -max -scene $timing_corner]]
  puts $figures [format "hold_wns_%s_ns %.3f" $timing_corner [sta::worst_slack -min -scene $timing_corner]]
}
close $figures
report_clock_latency -scenes slow > $build_dir/final/clock_latency.rpt
report_clock_skew > $build_dir/final/clock_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build_dir/final/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build_dir/final/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final/limits.rpt
puts [exec cat $build_dir/final/figures.txt]
