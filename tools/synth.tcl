# Synthesis of one level at the slow corner, for gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count 4

# Slow corner libraries, the cells first since they set the units, then the memories
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::env(SYNTH_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Wires from the technology LEF, in place of the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $::env(SYNTH_MACROS) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Cells left to later steps: clock gates are only instantiated, scan flops and hold
# delays come with the layout, and the design has no latch or three-state driver.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}

# Registers as written: same names and polarity, none joined or dropped as constant,
# so that sign-off's register-by-register check against the RTL holds
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set rtl_options [list -top $top -define GIFHORN_LANES=$::env(SYNTH_LANES)]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

# The wrapped clock gates stay, also where an enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Functional constraints; they source the port budget helper
set ::env(SDC_MODE) func
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# The inner stages only guide the equivalence check; the netlist is the same without them
synthesize -effort medium -stages $out/stages

# Netlist and reports
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 30 > $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.rpt

# Memory read paths, the tightest of the design
set memories [get_cells -filter "is_memory == 1" *]
if {[llength $memories]} {
  report_checks -from $memories -path_count 12 > $out/memory_paths.rpt
}

# Figures for the run records: logic cells leave out buffers, ties and macros, and the
# hardened partition at the top
set cells 0
set buffers 0
set ties 0
set macros 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set blocks 0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {$area eq ""} {
    incr blocks
    continue
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
    incr ties
  } elseif {[string match sg13g2_*df* $master]} {
    incr flops
  }
}
set logic [expr {$cells - $buffers - $ties}]
set summary [open $out/figures.txt w]
puts $summary "top $top"
puts $summary "lanes $::env(SYNTH_LANES)"
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "logic_cells $logic"
puts $summary "flops $flops"
puts $summary [format "flop_share_pct %.1f" [expr {100.0 * $flops / max($logic, 1)}]]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary "macros $macros"
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary "hardened_blocks $blocks"
puts $summary [format "worst_setup_slack_ns %.3f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ns %.3f" [total_negative_slack -max]]
close $summary
