# Correction logic of the channel enable ECO, synthesized alone

# The clock is well under the block's 7.889 ns, so that the new counter and
# selects keep the release's setup margin (+1.372 ns) with the wires of a
# crowded placement, which about double their delay
create_clock -name clk -period 3.0 [get_ports clk]

# Register outputs arrive early. The released next states arrive at about
# two thirds of the block's period after layout and go straight on to their
# registers, so they get two thirds of this period here, and synthesis gives
# that arc one fast gate.
set released_next [get_ports {count_released* tready_released head_released* sample_valid_released*
  unknown_released cfg_valid_released push_data_released*}]
set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [concat [get_ports {clk rst_n}] $released_next]]
set_input_delay 2.0 -clock clk $released_next
set_output_delay 0.6 -clock clk [all_outputs]
set_load 0.01 [all_outputs]
