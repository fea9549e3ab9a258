# Partition settings, by stage of the flow

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set hard_blocks {}

# Outline
set die_width 1300.0
set die_height 1150.0
set core_margin_x 3.84
set core_margin_y 3.78
set row_height 3.78

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Macro column
set ring_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ring_size {784.48 191.34}
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_size {702.83 136.97}
# Pin channels from south to north: the rings' channel takes the column's
# spare height, since every ring pin but the ties crosses its mouth
set pin_channels {78.4 64.26 64.26}
set back_gap 2.0
set macro_halo 4.0
set row_min_width 20.0

# The macros' Metal2 pins lie on their south edge in R0, so the lower macro
# of each pair is MX and the upper one R0. Pairs run from south to north:
# the rings, then lane 1's banks, then lane 0's banks.
set column_order [list \
  [list $ring_master 1 MX] [list $ring_master 0 R0] \
  [list $bank_master 2 MX] [list $bank_master 3 R0] \
  [list $bank_master 0 MX] [list $bank_master 1 R0]]

# Each pin channel holds only the cells of its two memories' wrappers. Lane
# logic placed there wired the ring channel to the bank channels round the
# west end of the column, where no vertical layer crosses the memories, and
# over 400 nets then had to leave lane 1's bank channel through its mouth.
set channel_units {
  rings {g_ring[0].u_ring g_ring[1].u_ring}
  lane1_banks {g_bank[2].u_bank g_bank[3].u_bank}
  lane0_banks {g_bank[0].u_bank g_bank[1].u_bank}
}

set column_height [expr {2 * [lindex $ring_size 1] + 4 * [lindex $bank_size 1] \
  + [tcl::mathop::+ {*}$pin_channels] + 2 * $back_gap}]
# Wires that leave the rings' channel at its west end run down the core's
# west margin, the only place where a vertical layer passes the column, so
# the column stands 4.8 um further in.
set column_x [expr {$core_margin_x + 4.8}]
set core_height [expr {floor(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
set column_y [expr {$core_margin_y + ($core_height - $column_height) / 2.0}]

set macro_places {}
set y $column_y
set channel 0
foreach entry $column_order {
  lassign $entry master index orient
  set height [lindex [expr {$master eq $ring_master ? $ring_size : $bank_size}] 1]
  lappend macro_places [list $master $index $orient $column_x $y]
  if {$orient eq "MX"} {
    set y [expr {$y + $height + [lindex $pin_channels $channel]}]
    incr channel
  } else {
    set y [expr {$y + $height + $back_gap}]
  }
}
unset y channel

# Pins face the spine on the east edge, clk at its middle
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_edges {{right * *}}
set pin_free_edges {left:* top:* bottom:*}
set fixed_pins [list [list clk right [expr {$die_height / 2.0}]]]
set pin_spreads [list [list right "20-[expr {$die_height - 20}]" *]]

# Power grid: strap width, pitch of a VDD and VSS pair, offset
set rail_width 0.44
set metal5_strap {2.0 20.0 5.0}
set topmetal1_strap {5.0 50.0 10.0}
set grid_pin_layers {TopMetal1}

# Where the top's TopMetal2 straps land on the TopMetal1 pins, in this
# partition's own frame: strap width, pitch of a VDD and VSS pair, and the
# height of a VDD strap's centre, with VSS half a pitch off. The top lays its
# pairs mirror-symmetric about the die's middle row, so all four partitions
# see the same heights, and its grid stage checks that every crossing lands
# on one of these pin pieces. The straps are 13 um wide, so a VDD and a VSS
# strap stand 7 um apart, over the 5 um that the kit's rule TM2.bR asks
# beside a TopMetal2 line wider than 5 um, and TopMetal2 covers 13 um of
# every 20 um of the die's height, under the 70% that the kit's rule TM2.d
# allows.
set supply_landing {13.0 40.0 20.0}

# Scan
set scan_chain_count 8
set scan_chain_first 0
set scan_clock_ports {clk}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set tree_buffer sg13g2_buf_4
set synchronizer_first_stage {*synchronizer*stage1_q*}

# Spare cells: the likely-fix units by their registers' names, and the grid
# of logic islands, columns by rows, over the box of those registers
set spare_units {
  ring_writer {u_ring_writer.*}
  crossbar {u_crossbar.*}
  lane0_sequencer {{g_lane*\[0*\].u_sequencer.*}}
  lane1_sequencer {{g_lane*\[1*\].u_sequencer.*}}
  lane0_tracker {{g_lane*\[0*\].u_tracker.*}}
  lane1_tracker {{g_lane*\[1*\].u_tracker.*}}
  lane0_control {{g_lane*\[0*\].u_lane.*}}
  lane1_control {{g_lane*\[1*\].u_lane.*}}
}
# Six rows of islands: with five, the 150 MHz placement left lane 1's
# sequencer two logic islands within reach
set spare_grid {2 6}
# Logic islands that each unit must find within 150 um of its registers
set spare_reach_islands 4

# Spare flops join the nearest leaf with room once the tree is built. Given
# to the tree builder, the 90 spare sinks made the tree one level deeper and
# every sink about 150 ps later (1,851 against 1,705 ps at the latest).
set spare_clock_after_tree 1

# Placement
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set place_density 0.70
set utilization_target 63.0

# Clock tree. At 150 MHz the tree of release 2.0's settings was 12 levels
# deep, and a register's insertion reached 1.89 ns against the goal of
# 1.832. Without buf_4 and with 800 um between buffers its latest sink at
# the tree stage came 165 ps earlier (1,539 against 1,704 ps).
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 120
set clock_buffer_distance 800
set clock_tree_options {}
# The lane 0 banks' channel opens only to the east, and an unbounded tree
# reached its pin registers through eleven levels that wander in and out of
# it (1.656 ns at the tree stage, 1.89 ns flat against the goal of 1.832).
# A bound on the tree's skew takes its latest sink to 1.50 ns at the tree
# stage. A tighter bound (0.6 ns, 1.41 ns) also took the registers closer
# to the rings' clock and left their read path +0.19 ns at 150 MHz, where
# this one leaves +0.25.
set clock_tree_skew_limit 0.9
set hold_margin 0.1

# The rings' clock pins hang on a buffer of their own from the root
# buffer's net, which sets their lead on the registers for the read path at
# 150 MHz: 1.15 ns, where the tree's own branches gave 0.83
set memory_trunk_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set memory_trunk_buffers {sg13g2_buf_16}

# Routing
set routed_slew_margin 0

# Repair aims at zero slack and cuts no wire for its length alone, and the
# port buffers are the repair's own choice
set setup_margin 0.0
set max_wire_length 0
set port_buffer ""

# Hold on extracted wires in the post-route stage. The ring memories' write
# data lost up to 70 ps of hold between global and detailed routing (sign-off
# read +0.015 ns), so the stage pads what falls under the margin.
set routed_hold_margin 0.1

# Setup on extracted wires in the post-route stage aims at 0.45 ns, three
# times the 150 MHz goal, since flat timing reads a lane's paths about 0.1 ns
# below the partition's own. Aiming at release 2.0's 1.15 ns there added
# 1,025 cells and routed 3,777 nets again for no better worst path. The
# partition's port paths, which gain only half of the 1.222 ns at 126.75 MHz,
# keep over 0.9 ns. Registers keep their cells there, since a resized
# register's clock net is routed again and that had raised the insertion.
set routed_setup_margin 0.45
set routed_hold_skip_ports 0
set routed_hold_ports {}

# No keep-out beside the clock wires while the post-route stage routes: the
# tree's many segments would block the pin channels, where 22 new wires
# were left shorted against it
set clock_keepout 0
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
