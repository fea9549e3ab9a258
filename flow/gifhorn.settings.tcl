# Top settings, by stage of the flow

set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set hard_blocks {gifhorn_partition}

# The partition's own settings, read apart so that its names stay its own
set partition [interp create]
$partition eval [list source [file join [file dirname [info script]] gifhorn_partition.settings.tcl]]

# Outline: four partitions either side of the spine, 10 um in from the die
# edge, with a channel between the two partitions of a column
set partition_edge_gap 10.0
set partition_channel 40.0
set spine_width 330.0
set partition_width [$partition eval {set die_width}]
set partition_landing [$partition eval {set supply_landing}]
set partition_height [$partition eval {set die_height}]
set die_width [expr {2 * ($partition_edge_gap + $partition_width) + $spine_width}]
set die_height [expr {2 * ($partition_edge_gap + $partition_height) + $partition_channel}]
set core_margin_x 3.84
set core_margin_y 3.78
set row_height 3.78

set spine_x0 [expr {$partition_edge_gap + $partition_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set channel_y0 [expr {$partition_edge_gap + $partition_height}]
set channel_y1 [expr {$channel_y0 + $partition_channel}]

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Partitions in the corners, each with its bank side in a die corner
set west_x $partition_edge_gap
set east_x $spine_x1
set south_y $partition_edge_gap
set north_y $channel_y1
set macro_places [list \
  [list gifhorn_partition 0 R0 $west_x $north_y] \
  [list gifhorn_partition 1 MX $west_x $south_y] \
  [list gifhorn_partition 2 MY $east_x $north_y] \
  [list gifhorn_partition 3 R180 $east_x $south_y]]

# Report queue memories on the spine's east side at mid-height, turned so
# that their pins face the spine's logic (R270 puts them on the west side)
set queue_master RM_IHPSG13_1P_256x32_c2_bm_bist
set queue_size {416.64 118.78}
set macro_halo 4.0
set row_min_width 20.0
set queue_gap 10.0
set queue_x [expr {$spine_x1 - $queue_gap - [lindex $queue_size 1]}]
set middle_y [expr {($channel_y0 + $channel_y1) / 2.0}]
lappend macro_places \
  [list $queue_master 0 R270 $queue_x [expr {$middle_y - $queue_gap / 2 - [lindex $queue_size 0]}]] \
  [list $queue_master 1 R270 $queue_x [expr {$middle_y + $queue_gap / 2}]]

# Logic areas. Only these and the repeater lanes get rows, so the top's few
# thousand cells stay by their data instead of spreading over the spine. The
# report area stands beside the queue memories, the input area west of it at
# the height of the west channel, and the test area at the south end by the
# test pins. Each unit's registers hold their instance names, and the
# floorplan gives the other cells to the unit that they connect to.
set logic_units {
  report {u_report_merger u_report_queue}
  input {u_steering u_config_decoder u_reset_synchronizer}
  test {u_mbist_controller u_tap u_tap_crossing}
}

# Repair and the buffer trees grow the logic after the scan swap by this
# factor. One placement measured 1.126 (71,510 um2 swapped, 80,518 placed
# without the spare islands), and the next read 60.6% at 1.13, so the
# factor keeps about a point of room.
set logic_growth 1.16

# Boxes {x0 y0 x1 y1} for the row area that each logic area needs, in um
proc logic_area_boxes {row_areas} {
  global queue_x queue_size queue_gap middle_y macro_halo spine_x0 spine_x1 core_margin_y
  set queue_y0 [expr {$middle_y - $queue_gap / 2 - [lindex $queue_size 0] - $macro_halo}]
  set queue_y1 [expr {$middle_y + $queue_gap / 2 + [lindex $queue_size 0] + $macro_halo}]
  set report_x1 [expr {$queue_x - $macro_halo}]
  set report_x0 [expr {$report_x1 - [dict get $row_areas report] / ($queue_y1 - $queue_y0)}]
  set input_x0 [expr {$spine_x0 + $macro_halo}]
  set input_height [expr {[dict get $row_areas input] / ($report_x0 - $input_x0)}]
  set test_x0 [expr {$spine_x0 + $macro_halo}]
  set test_x1 [expr {$spine_x1 - $macro_halo}]
  set test_height [expr {[dict get $row_areas test] / ($test_x1 - $test_x0)}]
  return [dict create \
    report [list $report_x0 $queue_y0 $report_x1 $queue_y1] \
    input [list $input_x0 [expr {$middle_y - $input_height / 2}] $report_x0 [expr {$middle_y + $input_height / 2}]] \
    test [list $test_x0 $core_margin_y $test_x1 [expr {$core_margin_y + $test_height}]]]
}

# Repeater lanes: rows for the buffers of long wires, along both channels and
# along both edges of the spine, where the partitions' pins are
set lane_width 30.0
set repeater_lanes [list \
  [list 0 $channel_y0 $spine_x0 $channel_y1] \
  [list $spine_x1 $channel_y0 $die_width $channel_y1] \
  [list $spine_x0 0 [expr {$spine_x0 + $macro_halo + $lane_width}] $die_height] \
  [list [expr {$spine_x1 - $macro_halo - $lane_width}] 0 $spine_x1 $die_height]]

# Pins: samples and clock on the west edge at the channel, reports on the
# east edge at the channel, test pins on the south edge under the spine
set pin_layer_horizontal {Metal3 Metal5}
set pin_layer_vertical Metal2
set pin_edges [list \
  [list left "$channel_y0-$channel_y1" {clk rst_n s_axis_*}] \
  [list right "$channel_y0-$channel_y1" {m_axis_*}] \
  [list bottom "$spine_x0-$spine_x1" {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}]]
set pin_free_edges {top:*}
set fixed_pins [list [list clk left $middle_y]]
set pin_spreads [list [list bottom "[expr {$spine_x0 + 5}]-[expr {$spine_x1 - 5}]" \
  {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}]]

# Power grid: strap width, pitch of a VDD and VSS pair, offset
set rail_width 0.44
set metal5_strap {2.0 20.0 5.0}
set topmetal1_strap {5.0 50.0 10.0}
# TopMetal2 straps of the width and pair pitch where the partitions' pins
# take them. The offset puts a VDD strap's centre on the die's middle row, so
# that the pairs are mirror-symmetric about it like the partitions and taps.
set topmetal2_strap [concat [lrange $partition_landing 0 1] -3.78]
set grid_pin_layers {TopMetal2}

# Supply taps: a 50 um landing for each rail near every die corner and at
# the centre, the VSS landing 60 um towards the die's middle from the VDD one
set tap_size 50.0
set tap_inset 40.0
set tap_centres {}
foreach {x y dx} [list \
  $tap_inset $tap_inset 60 \
  [expr {$die_width - $tap_inset}] $tap_inset -60 \
  $tap_inset [expr {$die_height - $tap_inset}] 60 \
  [expr {$die_width - $tap_inset}] [expr {$die_height - $tap_inset}] -60 \
  [expr {$die_width / 2.0 - 30}] [expr {$die_height / 2.0}] 60] {
  lappend tap_centres [list VDD $x $y] [list VSS [expr {$x + $dx}] $y]
}

# Scan
set scan_chain_count 4
set scan_chain_first 32
set scan_clock_ports {clk}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set tree_buffer sg13g2_buf_4
set synchronizer_first_stage {*synchronizer*stage1_q*}

# Spare cells: the likely-fix units by their registers' names, and their
# islands of each kind. The merger, the largest unit, has two.
set spare_units {
  config_decoder {u_config_decoder.* 1}
  steering {u_steering.* 1}
  report_merger {u_report_merger.* 2}
  bist_controller {u_mbist_controller.* 1}
  tap {{u_tap.* u_tap_crossing.*} 1}
}
# Logic islands that each unit must find within 150 um of its registers
set spare_reach_islands 1

# Placement
set dont_use_cells [$partition eval {set dont_use_cells}]
set place_density 0.60
set utilization_target 60.0

# Clock tree: the same cells and clusters as in the partition
foreach name {clock_root_buffer clock_buffers clock_cluster_size clock_cluster_diameter
    clock_buffer_distance clock_tree_options hold_margin} {
  set $name [$partition eval [list set $name]]
}

# Routing, up to TopMetal1. Repair at global route keeps 10% of slew and
# capacitance in hand, because the routed wire to a report queue memory's
# address pin came out 0.011 ns over the Liberty limit without it.
set routed_slew_margin 10

# The top's ports sit at the die edge and their registers in the spine, up
# to 1.5 mm away, and their paths carry the ports' budgets. Repair left them
# with drive-1 buffers and delay cells on those wires, so the port buffers
# are strong and kept, long wires get repeaters, and setup repair aims at
# three times the 150 MHz goal, as in the partition.
set setup_margin 0.45
set max_wire_length 500
set port_buffer sg13g2_buf_8

# Hold on extracted wires in the post-route stage, where the queue memories'
# write data read +0.099 ns in sign-off. The stage's session, with both
# corners loaded, reads the input ports' hold over 0.1 ns below sign-off
# (s_axis at 0.00 ns where sign-off finds more than 0.13), and padding them
# cost m_axis_tready 0.4 ns of setup, so the margin applies to paths that
# start at registers, and at the TAP's tdi and tms. Those two are timed
# against tck alone, and the earlier repair left tdi at its margin of 0.1 ns
# exactly, as sign-off reads it, under the 0.102 ns goal.
set routed_hold_margin 0.13
set routed_setup_margin $setup_margin
set routed_hold_skip_ports 1
set routed_hold_ports {tdi tms}

# Keep-out beside the long clock wires while the post-route stage routes, so
# that no new wire adds coupling to the root wire across the west channel
set clock_keepout 1
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell [$partition eval {set antenna_cell}]
set fill_cells [$partition eval {set fill_cells}]
interp delete $partition
