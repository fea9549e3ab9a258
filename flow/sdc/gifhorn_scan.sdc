# gifhorn scan ports, read after the main constraints once the top's chains are stitched

source /opt/signoff/sdc.tcl

set scan_quarter [expr {0.25 * [get_property [get_clocks clk] period]}]
set scan_outside [at_mean_arrival clk]

set_input_delay {*}$scan_outside -max $scan_quarter [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max $scan_quarter [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# The layout stages time the clk inputs' hold 0.3 ns beyond the budget. The
# top's own timing counts the budget from the mean arrival at its own
# registers, which sit on the branch balanced to the partitions' insertion;
# flat timing counts it from the mean over the partitions' registers as well,
# which lies earlier. Without this margin scan_in[33] met hold in the top's
# own timing and missed it flat by 0.053 ns at the fast corner.
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) eq "layout"} {
  set_input_delay {*}$scan_outside -min -0.3 \
    [get_ports {scan_in* s_axis_tvalid s_axis_tdata* s_axis_tid* s_axis_tuser s_axis_tlast m_axis_tready test_mode scan_en}]
}
