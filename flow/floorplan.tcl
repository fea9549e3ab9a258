# Floorplan: outline, tracks, macros with their halos, and pins

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

# Outline and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks on the cells' grid, which the kit's layer pitches miss
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Macros, the n-th instance of each master in name order
proc instances_of {master} {
  set names {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place master index orient x y
  set name [lindex [instances_of $master] $index]
  if {$name eq ""} {
    error "no instance $index of $master in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro %-50s %-4s %8.2f %8.2f" $name $orient $x $y]
}

# Halos: no rows within them, so no cell is placed there
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pin channels that hold only their memories' wrappers, where the level has them
if {[info exists channel_units]} {
  source $flow_dir/channel_fences.tcl
}

# Logic areas, where the level has them
if {[info exists logic_units]} {
  source $flow_dir/logic_areas.tcl
}

# Pins
foreach pin $fixed_pins {
  lassign $pin name edge position
  switch $edge {
    left   { set location [list 0 $position] }
    right  { set location [list $die_width $position] }
    bottom { set location [list $position 0] }
    top    { set location [list $position $die_height] }
  }
  set layer [lindex [expr {$edge in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}] 0]
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

set fixed_names [lmap pin $fixed_pins {lindex $pin 0}]
foreach edge_ports $pin_edges {
  lassign $edge_ports edge range patterns
  set names {}
  foreach port [get_ports $patterns] {
    set port_name [get_full_name $port]
    if {$port_name ni $fixed_names} {
      lappend names $port_name
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:$range
}
set excludes {}
foreach edge $pin_free_edges {
  lappend excludes -exclude $edge
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks {*}$excludes

# Spread pins evenly over their stretch of edge, in the order that pin
# placement chose, so that they do not bunch near their logic
foreach spread $pin_spreads {
  lassign $spread edge range patterns
  lassign [split $range -] begin end
  set pins {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name in $fixed_names} {
      continue
    }
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set along [expr {$edge in {left right} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
    lappend pins [list $name $along [[$box getTechLayer] getName]]
  }
  set pins [lsort -integer -index 1 $pins]
  set step [expr {($end - $begin) / double([llength $pins])}]
  set index 0
  foreach pin $pins {
    lassign $pin name along layer
    set position [expr {$begin + ($index + 0.5) * $step}]
    switch $edge {
      left   { set location [list 0 $position] }
      right  { set location [list $die_width $position] }
      bottom { set location [list $position 0] }
      top    { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $pins] spread [format %.2f $step] um apart on the $edge edge"
}

save_stage floorplan
