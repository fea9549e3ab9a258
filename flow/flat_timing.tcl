# Flat timing of the routed top with the routed partition's netlist in each
# copy, for one mode (SDC_MODE) and one corner (FLAT_CORNER) a session, since
# with several corners loaded a clock's latency mixes them. Writes the slack,
# the clock insertion delays and skew, and reports, into FLAT_OUT.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/gifhorn.settings.tcl
set partition gifhorn_partition
set partition_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set mode $::env(SDC_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_OUT)
if {$corner ni {slow fast}} {
  error "FLAT_CORNER $corner is neither slow nor fast"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master [concat $partition_masters $sram_masters] {
  read_lef [macro_view $master lef]
}
read_liberty [cell_liberty [dict get $cell_corners $corner]]
foreach master [concat $partition_masters $sram_masters] {
  read_liberty [macro_view $master lib [dict get $sram_corners $corner]]
}

# Both levels' netlists; a partition's parasitics attach below its instance
# only in a hierarchical link
read_verilog build/$partition/final/$partition.v
read_verilog build/gifhorn/final/gifhorn.v
link_design -hier gifhorn

# The hierarchical link names each further copy of a module after its instance
set copies [get_cells -filter "ref_name =~ $partition*" *]
if {[llength $copies] != 4} {
  error "found [llength $copies] partition copies, not 4"
}

read_spef build/gifhorn/final/gifhorn_$corner.spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] build/$partition/final/${partition}_$corner.spef
}

# The port budgets count from the mean clock arrival, which needs the wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]

file mkdir $report_dir

# Arrival of the clock's rising edge at a pin, latest or earliest, in ns
# (the falling edge arrives half a period later, and no clock is inverted)
proc clock_arrival {pin min_max} {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$worst eq "" || ($min_max eq "max" && $arrival > $worst) || ($min_max eq "min" && $arrival < $worst)} {
      set worst $arrival
    }
  }
  return $worst
}

# Clock pins of every flop, latch, clock gate and memory on clk
set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  lappend sinks $pin
}
if {[llength $sinks] == 0} {
  error "no clock pins found on clk"
}

set clock_rows [open $report_dir/clock_pins.tsv w]
puts $clock_rows "pin\tlevel\tlatest_ns\tearliest_ns\tfrom_partition_pin_ns"
set top_max -1e9
set top_min 1e9
set unclocked 0
array set part_max {}
array set part_min {}
array set part_pin {}
foreach copy $copies {
  set name [get_full_name $copy]
  # A hierarchical pin has no arrival of its own: take the earliest of the
  # cell inputs that the partition's clk port drives, a wire behind the pin
  set part_pin($name) ""
  foreach load [get_pins -of_objects [get_nets $name/clk] -filter "direction == input"] {
    if {[$load is_hierarchical]} {
      continue
    }
    if {[string first "$name/" [get_full_name $load]] != 0} {
      continue
    }
    set arrival [clock_arrival $load min]
    if {$arrival ne "" && ($part_pin($name) eq "" || $arrival < $part_pin($name))} {
      set part_pin($name) $arrival
    }
  }
  if {$part_pin($name) eq ""} {
    error "no clocked load behind $name/clk"
  }
  set part_max($name) -1e9
  set part_min($name) 1e9
}
foreach pin $sinks {
  set late [clock_arrival $pin max]
  set early [clock_arrival $pin min]
  set full [get_full_name $pin]
  if {$late eq "" || $early eq ""} {
    incr unclocked
    puts $clock_rows "$full\t-\tunclocked\tunclocked\t-"
    continue
  }
  set level top
  set inside "-"
  foreach copy $copies {
    set name [get_full_name $copy]
    if {[string first "$name/" $full] == 0} {
      set level $name
      set inside [format %.3f [expr {$late - $part_pin($name)}]]
      set part_max($name) [expr {max($part_max($name), $late - $part_pin($name))}]
      set part_min($name) [expr {min($part_min($name), $early - $part_pin($name))}]
      break
    }
  }
  set top_max [expr {max($top_max, $late)}]
  set top_min [expr {min($top_min, $early)}]
  puts $clock_rows [format "%s\t%s\t%.3f\t%.3f\t%s" $full $level $late $early $inside]
}
close $clock_rows

set figures [open $report_dir/figures.txt w]
puts $figures [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $figures [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $figures [format "clock_pins %d" [llength $sinks]]
puts $figures [format "clock_pins_unclocked %d" $unclocked]
puts $figures [format "insertion_block_max_ns %.3f" $top_max]
puts $figures [format "insertion_block_min_ns %.3f" $top_min]
puts $figures [format "skew_block_ns %.3f" [expr {$top_max - $top_min}]]
foreach copy $copies {
  set name [get_full_name $copy]
  puts $figures [format "insertion_%s_max_ns %.3f" $name $part_max($name)]
  puts $figures [format "insertion_%s_min_ns %.3f" $name $part_min($name)]
  puts $figures [format "skew_%s_ns %.3f" $name [expr {$part_max($name) - $part_min($name)}]]
}
close $figures

# Paths across the partitions' edges, and the worst paths overall
set edge_pins [get_pins -of_objects $copies]
report_checks -path_delay min -through $edge_pins -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $report_dir/edge_hold.rpt
report_checks -path_delay max -through $edge_pins -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $report_dir/edge_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $report_dir/setup.rpt
puts [exec cat $report_dir/figures.txt]
