# Flat timing of the routed top with the routed partition's netlist in each
# copy, for one mode (SDC_MODE), one corner (FLAT_CORNER) and one speed grade
# (SDC_GRADE) a session, since with several corners loaded a clock's latency
# mixes them. Writes the clock's period, the slack, the clock insertion delays
# and skew, and reports, into FLAT_OUT.
# FLAT_TOP_BUILD and FLAT_PARTITION_BUILD take a level's final netlist and
# parasitics from another build folder than build/gifhorn and
# build/gifhorn_partition.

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
set top_build [expr {[info exists ::env(FLAT_TOP_BUILD)] ? $::env(FLAT_TOP_BUILD) : "build/gifhorn"}]
set partition_build [expr {[info exists ::env(FLAT_PARTITION_BUILD)] ? $::env(FLAT_PARTITION_BUILD) : "build/$partition"}]
read_verilog $partition_build/final/$partition.v
read_verilog $top_build/final/gifhorn.v
link_design -hier gifhorn

# The hierarchical link names each further copy of a module after its instance
set copies [get_cells -filter "ref_name =~ $partition*" *]
if {[llength $copies] != 4} {
  error "found [llength $copies] partition copies, not 4"
}

read_spef $top_build/final/gifhorn_$corner.spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] $partition_build/final/${partition}_$corner.spef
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
puts $figures [format "clock_period_ns %.3f" [get_property [get_clocks clk] period]]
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

# Memories: the worst read paths (from their outputs) and write paths (to
# their inputs), and how far their clock pins lead the registers on those
# paths, for the rings, the banks and the report queue
proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path [join $args]"
  }
  return $worst
}

set memory_classes [dict create \
  ring [lindex $partition_masters 0] bank [lindex $partition_masters 1] queue [lindex $sram_masters 0]]
dict for {class master} $memory_classes {
  set macros [get_cells -hierarchical -filter "ref_name == $master" *]
  if {[llength $macros] == 0} {
    error "no $master in the design"
  }
  set outputs {}
  set inputs {}
  set leads {}
  foreach macro $macros {
    set macro_outputs [get_pins -of_objects $macro -filter "direction == output"]
    set macro_inputs {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[string match *CLK [lindex [split [get_full_name $pin] /] end]]} {
        lappend clock_pins $pin
      } else {
        lappend macro_inputs $pin
      }
    }
    lappend outputs {*}$macro_outputs
    lappend inputs {*}$macro_inputs
    set macro_arrivals {}
    foreach pin $clock_pins {
      set arrival [clock_arrival $pin max]
      if {$arrival ne ""} {
        lappend macro_arrivals $arrival
      }
    }
    set macro_arrival [tcl::mathfunc::min {*}$macro_arrivals]
    set register_arrivals {}
    set neighbours [dict create]
    set frontier [concat $macro_outputs $macro_inputs]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
      set next {}
      foreach pin $frontier {
        foreach net [get_nets -of_objects $pin] {
          foreach other [get_pins -of_objects $net -filter "is_hierarchical == 0"] {
            set cell [get_cells -of_objects $other]
            set name [get_full_name $cell]
            if {[dict exists $neighbours $name] || [get_property $cell ref_name] eq $master} {
              continue
            }
            dict set neighbours $name $cell
            # Buffers and delay cells between a memory and its registers
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [get_property $cell ref_name]]} {
              foreach through [get_pins -of_objects $cell] {
                if {$through ne $other} {
                  lappend next $through
                }
              }
            }
          }
        }
      }
      set frontier $next
    }
    dict for {name cell} $neighbours {
      foreach clock_pin [get_pins -of_objects $cell] {
        if {[lindex [split [get_full_name $clock_pin] /] end] ne "CLK"} {
          continue
        }
        set arrival [clock_arrival $clock_pin max]
        if {$arrival ne ""} {
          lappend register_arrivals $arrival
        }
      }
    }
    if {[llength $register_arrivals] == 0} {
      error "no clocked register on the pins of [get_full_name $macro]"
    }
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    lappend leads [expr {$mean - $macro_arrival}]
  }
  puts $figures [format "memory_%s_read_setup_ns %.3f" $class [worst_slack -path_delay max -through $outputs]]
  puts $figures [format "memory_%s_read_hold_ns %.3f" $class [worst_slack -path_delay min -through $outputs]]
  puts $figures [format "memory_%s_write_setup_ns %.3f" $class [worst_slack -path_delay max -to $inputs]]
  puts $figures [format "memory_%s_write_hold_ns %.3f" $class [worst_slack -path_delay min -to $inputs]]
  puts $figures [format "memory_%s_clock_lead_min_ns %.3f" $class [tcl::mathfunc::min {*}$leads]]
  puts $figures [format "memory_%s_clock_lead_max_ns %.3f" $class [tcl::mathfunc::max {*}$leads]]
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
