# Scan chains stitched by location, then repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage global
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Serpentine order over horizontal bands about one item pitch high, so that
# neighbours in the order are neighbours on the die. Items are {object x y}.
proc serpentine {items} {
  set core [$::block getCoreArea]
  set core_y0 [$core yMin]
  set core_height [$core dy]
  set pitch [expr {sqrt(double([$core dx]) * $core_height / max(1, [llength $items]))}]
  set band_count [expr {max(1, int(round($core_height / $pitch)))}]
  set bands [lrepeat $band_count {}]
  foreach item $items {
    set band [expr {max(0, min($band_count - 1, ([lindex $item 2] - $core_y0) * $band_count / $core_height))}]
    lset bands $band [concat [lindex $bands $band] [list $item]]
  }
  set order {}
  for {set band 0} {$band < $band_count} {incr band} {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer -index 1 $direction [lindex $bands $band]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Swapped flops, not yet on a chain. Spare flops join no chain.
set flops {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[$scan_data getNet] ne "NULL"} {
    error "[$inst getName] is already on a chain"
  }
  lappend flops [concat [list $inst] [centre $inst]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}
set order [serpentine $flops]

# Balanced cut into chains
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# A chain must not end on a synchronizer's first stage, which would then
# drive a port. Move the nearest other flop of the chain to its end.
proc is_first_stage {inst} {
  foreach pattern $::synchronizer_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0 && [is_first_stage [lindex $members $index]]} {incr index -1} {}
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $moved]
    lset chains $chain $members
    puts "scan chain $chain: [$moved getName] moved to the end"
  }
}

# Output pin of a flop and its net, made if the pin drives nothing yet
proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_Q"]
    $output connect $net
  }
  return $net
}

proc scan_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# Stitch. The scan outputs are tied low in the netlist: each port leaves
# its tie net for the last flop's output, and ties left driving nothing go.
file mkdir $build_dir/place
set order_file [open $build_dir/place/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance\tscan_in\tscan_out"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port_index [expr {$scan_chain_first + $chain}]
  set scan_in_name "$scan_in_port\[$port_index\]"
  set scan_out_name "$scan_out_port\[$port_index\]"
  set net [[scan_port $scan_in_name] getNet]
  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    puts $order_file "$chain\t$position\t[$inst getName]\t$scan_in_name\t$scan_out_name"
    incr position
  }
  set out_bterm [scan_port $scan_out_name]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $tie_net
      foreach tie $drivers {
        odb::dbInst_destroy $tie
      }
    }
  }
  puts "scan chain $chain: $scan_in_name -> $position flops -> $scan_out_name"
}
close $order_file

# Buffer trees for the scan enable and the widest reset net. Repair alone
# strings their thousands of loads into chains of up to 40 buffers along one
# long route, so each gets a tree of clusters of at most eight, by location.
proc fanout_tree {net buffer_master fanout} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set level 0
  set added 0
  while {[llength $loads] > $fanout} {
    set items [lmap iterm $loads {concat [list $iterm] [centre [$iterm getInst]]}]
    set order [serpentine $items]
    set next {}
    for {set start 0} {$start < [llength $order]} {incr start $fanout} {
      set group [lrange $order $start [expr {$start + $fanout - 1}]]
      set name "[$net getName]_tree_${level}_[expr {$start / $fanout}]"
      # The net must not share the buffer's name, since a Verilog netlist
      # keeps cells and nets in one name space.
      set buffer [odb::dbInst_create $::block $master $name]
      set branch [odb::dbNet_create $::block ${name}_out]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend next [$buffer findITerm A]
      incr added
    }
    set loads $next
    incr level
  }
  puts "fanout tree: [$net getName] gets $added buffers in $level levels"
}

fanout_tree [[$block findBTerm $scan_enable_port] getNet] $tree_buffer 8
set reset_net ""
set reset_loads 0
foreach net [$block getNets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr loads
    }
  }
  if {$loads > $reset_loads} {
    set reset_net $net
    set reset_loads $loads
  }
}
if {$reset_net ne ""} {
  fanout_tree $reset_net $tree_buffer 8
}

# A buffer at every port that switches, so that the port's load and drive are
# the buffer's own. Then repair and legalize.
read_sdc $::env(FLOW_SCAN_SDC)
buffer_ports -inputs -outputs {*}[expr {$port_buffer ne "" ? [list -buffer_cell $port_buffer] : {}}]
if {$port_buffer ne ""} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
join_logic_areas
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_logic_areas
detailed_placement
optimize_mirroring
check_placement -verbose


estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
