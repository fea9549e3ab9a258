# Repair of new logic only, for the layout tool; sourced by flow/eco_channel_enable.tcl

# Setup repair that may only size and buffer what is not marked do-not-touch.
# Rebuilding cones (remap) and moving cells would reach released cells, and
# close_reachable lets the repair go on past released ends it cannot mend.
proc repair_new_logic_setup {margin} {
  set_opt_config -close_reachable 1
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_remap -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning -skip_last_gasp
}
