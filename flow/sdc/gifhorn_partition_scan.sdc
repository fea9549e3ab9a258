# gifhorn_partition scan ports, read after the main constraints once the chains are stitched

source /opt/signoff/sdc.tcl

set scan_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set scan_outside [at_mean_arrival clk]

set_input_delay {*}$scan_outside -max $scan_half [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max $scan_half [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]
