# Read-back of a level in one mode: slack, clock latency and the constraints' warnings

set out $::env(VIEWS_CHECK_OUT)
source [file join [file dirname [file normalize [info script]]] views_read.tcl]
file mkdir $out

# The committed constraints need the sign-off helper and the built tree's
# flag; the hand-off ones need neither. Every warning between the marks is
# counted by the summary.
set ::clock_tree_built 1
puts "views-check: constraints begin"
flush stdout
foreach file $::env(VIEWS_SDC) {
  read_sdc $file
}
puts "views-check: constraints end"
flush stdout
set stream [open $out/constraints.txt w]
puts $stream [join $::env(VIEWS_SDC) \n]
close $stream
set_propagated_clock [all_clocks]

set figures [open $out/figures.txt w]
puts $figures [format "clock_period_ns %.3f" [get_property [get_clocks clk] period]]
foreach corner $corners {
  puts $figures [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $figures [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $figures [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -scene $corner]]
  puts $figures [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
}

# Insertion of clk's rising edge: earliest and latest sink, with its name
foreach corner $corners {
  report_clock_latency -clocks clk -scenes $corner -digits 3 > $out/clock_latency_$corner.rpt
  set stream [open $out/clock_latency_$corner.rpt]
  set report [read $stream]
  close $stream
  if {![regexp {rise -> rise\n(.*?)\n-+\n\s*(\S+)\s+(\S+) latency} $report -> sinks earliest latest]} {
    error "no rise latency of clk in $out/clock_latency_$corner.rpt"
  }
  regexp -line {^\s{0,4}\S+\s{2,}network latency (\S+)$} $sinks -> earliest_pin
  regexp -line {^\s{8,}\S+ network latency (\S+)$} $sinks -> latest_pin
  puts $figures [format "latency_min_%s_ns %.3f %s" $corner $earliest $earliest_pin]
  puts $figures [format "latency_max_%s_ns %.3f %s" $corner $latest $latest_pin]
}

check_setup -verbose > $out/check_setup.rpt
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
close $figures

foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -digits 3 > $out/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -digits 3 > $out/hold_$corner.rpt
}
puts [exec cat $out/figures.txt]
