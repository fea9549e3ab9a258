# gifhorn_partition constraints; SDC_MODE picks func, scan_shift, scan_capture, mbist or layout,
# and SDC_GRADE the speed grade in MHz: 150 or 126.75

set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func scan_shift scan_capture mbist layout}} {
  error "SDC_MODE $mode is not a mode of gifhorn_partition"
}

# Speed grade: the core clock's period in func, scan_capture and mbist. The
# layout is closed at 150 MHz, and the same layout is signed off at 126.75 MHz
# (specification, "Speed grades"). Every caller names the grade.
if {![info exists ::env(SDC_GRADE)]} {
  error "SDC_GRADE is not set: 150 or 126.75"
}
set grade $::env(SDC_GRADE)
set grade_periods {150 6.667 126.75 7.889}
if {![dict exists $grade_periods $grade]} {
  error "SDC_GRADE $grade is not a speed grade of gifhorn_partition"
}
set func_period [dict get $grade_periods $grade]

# Clock
set period $func_period
if {$mode eq "scan_shift"} {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test pins by mode
switch $mode {
  func - mbist {
    # Functional operation and memory BIST run with both test pins low.
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable is low outside scan, so the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
  }
  scan_shift {
    # The tester holds test_mode high through the whole scan test.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
  }
  scan_capture {
    # Capture at speed with the reset synchronizers bypassed by test_mode.
    set_case_analysis 1 [get_ports test_mode]
    # Capture mode: scan flops take functional data.
    set_case_analysis 0 [get_ports scan_en]
  }
  layout {
    # The layout stages leave both test pins free, so that repair sees the shift paths as well.
  }
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every partition port but the reset and the test pins is registered inside, so the
# top's wiring and the partition's own share the period half and half. The minimum
# is 0, so the partition pads its own inputs for hold.
set half [expr {0.5 * $period}]

# Sample interface
set sample_inputs [get_ports {sample_valid sample_channel* sample_data*}]
set_input_delay {*}$outside -max $half $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max $half [get_ports sample_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sample_ready]

# Configuration writes
set config_inputs [get_ports {cfg_valid cfg_address* cfg_data*}]
set_input_delay {*}$outside -max $half $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# Report stream
set report_outputs [get_ports {report_valid report_data*}]
set_input_delay {*}$outside -max $half [get_ports report_ready]
set_input_delay {*}$outside -min 0.0 [get_ports report_ready]
set_output_delay {*}$outside -max $half $report_outputs
set_output_delay {*}$outside -min 0.0 $report_outputs

# Memory BIST
set bist_inputs [get_ports {bist_enable bist_read bist_write bist_address* bist_invert}]
set bist_outputs [get_ports {bist_ready bist_pass}]
set_input_delay {*}$outside -max $half $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max $half $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs

# Test pins
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $half $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# Reset
# rst_n is asserted asynchronously and released through the partition's own reset
# synchronizer, so it has no input delay. The bound keeps its wire to the synchronizer,
# and under test_mode to every register, within one functional period. Removal is
# not timed because release is synchronous in functional modes and the tester holds
# the pin still around capture in test modes (the +test=resets run covers release).
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
