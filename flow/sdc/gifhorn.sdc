# gifhorn constraints; SDC_MODE picks func, scan_shift, scan_capture, mbist or layout,
# and SDC_GRADE the speed grade in MHz: 150 or 126.75

set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func scan_shift scan_capture mbist layout}} {
  error "SDC_MODE $mode is not a mode of gifhorn"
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
  error "SDC_GRADE $grade is not a speed grade of gifhorn"
}
set func_period [dict get $grade_periods $grade]

# Core clock
set period $func_period
if {$mode eq "scan_shift"} {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.23 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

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
set quarter [expr {0.25 * $period}]

# Samples from the channelizer, west edge
set sample_delay [expr {max(3.1, $quarter)}]
set sample_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tid* s_axis_tuser s_axis_tlast}]
set_input_delay {*}$outside -max $sample_delay $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max $sample_delay [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Reports to the allocator, east edge
set report_delay [expr {max(3.85, $quarter)}]
set report_outputs [get_ports {m_axis_tvalid m_axis_tdata*}]
set_input_delay {*}$outside -max $report_delay [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max $report_delay $report_outputs
set_output_delay {*}$outside -min 0.0 $report_outputs

# Test pins
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $quarter $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# Test access port, against tck; tdo leaves a falling-edge register and is taken on the next rising edge
set jtag_outside [at_mean_arrival tck]
set_input_delay {*}$jtag_outside -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$jtag_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$jtag_outside -max 10.0 [get_ports tdo]
set_output_delay {*}$jtag_outside -min 0.0 [get_ports tdo]

# Crossings
# TAP commands cross from tck to clk as a request and acknowledge handshake whose data is
# held until the acknowledge, and BIST status returns through two-flop synchronizers with
# its pass bits held. Only the delay of one clk period is needed on these wires, and hold
# does not apply between the two clocks. The +test=mbist run issues commands and reads
# status across the crossing, and +test=resets resets each side during a command.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Resets
# rst_n and trst_n are asserted asynchronously, so they take no input delay. rst_n is
# released through the reset synchronizers at the top and in each partition. trst_n clears
# the TAP directly, as IEEE 1149.1 allows with TMS high at release, and reaches clk through
# the crossing's own synchronizer. The bound keeps their wires, and under test_mode the
# bypassed reset trees, within one functional period. Removal is not timed because release
# is synchronous or held by TMS in functional modes and the tester holds the pins still
# around capture (the +test=resets run covers release of each reset alone and together).
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# Under test_mode a partition's own reset tree takes up to 2.5 ns from its rst_n
# pin to its registers at the slow corner (flat timing), so the top keeps its
# share of that period to 3 ns. The wire ends at a block's pin, where the top's
# repair would otherwise see no check, and it had left 4.4 ns of weak repeaters.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_partition*/rst_n]
