# Channel enable ECO on the routed top of release 1.0

source [file join [file dirname [info script]] setup.tcl]
load_stage start
source [file join [file dirname [info script]] eco_supply_straps.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set delta_netlist $::env(ECO_DELTA)
set start_chains $::env(ECO_START_CHAINS)

# Released cells and nets, to tell what the ECO adds and touches
set released_cells [dict create]
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set released_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set released_nets [$net getName] [net_pins $net]
  }
}

# Latest clock arrival at each released register, memory and block, from the
# start's extracted wires, so that the new clock branch keeps off the subtree
# of the latest sinks, which set the block's largest insertion
read_corner_spef $build_dir/start/$design.spef
set clock_arrivals [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set latest ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  if {$latest ne ""} {
    dict set clock_arrivals [file dirname [get_full_name $pin]] $latest
  }
}
set latest_arrival [tcl::mathfunc::max {*}[dict values $clock_arrivals]]
puts [format "eco: %d clock sinks timed, the latest at %.3f ns" [dict size $clock_arrivals] $latest_arrival]

# Registers by their RTL name, without the escapes and the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name "" name
  dict set registers $name $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start database"
  }
  set inst [dict get $::registers $name]
  # A register that resets to 1 holds its complement, and its Q is not the RTL value
  if {[regexp {_[PN][PN]1[PN]?_$} [$inst getName]]} {
    error "eco: register $name is stored inverted"
  }
  return $inst
}
proc register_output {name} {
  return [[[register $name] findITerm Q] getNet]
}
proc register_input {name} {
  return [[[register $name] findITerm D] getNet]
}

# An input port as the logic sees it. The samples cross the die from the
# west edge through a chain of buffers, and the logic reads the net after the
# last of them, beside steering. Antenna diodes on the way are not loads.
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm X] getNet]
  }
}

# Released nets for the ports of the correction logic
set port_nets [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set port_nets "incoming\[$bit\]" [port_signal "s_axis_tdata\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_nets "incoming\[[expr {16 + $bit}]\]" [port_signal "s_axis_tid\[$bit\]"]
}
dict set port_nets "incoming\[20\]" [port_signal s_axis_tlast]
dict set port_nets "incoming\[21\]" [port_signal s_axis_tuser]
for {set bit 0} {$bit < 22} {incr bit} {
  dict set port_nets "head_q\[$bit\]" [register_output "u_steering.head_q\[$bit\]"]
  dict set port_nets "second_q\[$bit\]" [register_output "u_steering.second_q\[$bit\]"]
  dict set port_nets "head_released\[$bit\]" [register_input "u_steering.head_q\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set port_nets "count_q\[$bit\]" [register_output "u_steering.count_q\[$bit\]"]
  dict set port_nets "count_released\[$bit\]" [register_input "u_steering.count_q\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set port_nets "bist_state_q\[$bit\]" [register_output "u_mbist_controller.state_q\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_nets "sample_valid_released\[$bit\]" [register_input "u_steering.sample_valid_q\[$bit\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set port_nets "push_data_released\[$bit\]" [register_input "u_report_merger.push_data_q\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_nets "ready_q\[$bit\]" [register_output "u_steering.ready_q\[$bit\]"]
}
dict set port_nets tready_released [register_input u_steering.tready_q]
dict set port_nets started_q [register_output u_steering.started_q]
dict set port_nets expect_data_q [register_output u_config_decoder.expect_data_q]
dict set port_nets discard_q [register_output u_config_decoder.discard_q]
dict set port_nets unknown_q [register_output u_config_decoder.unknown_q]
dict set port_nets unknown_released [register_input u_config_decoder.unknown_q]
dict set port_nets cfg_valid_released [register_input u_config_decoder.cfg_valid_q]
dict set port_nets status_waiting_q [register_output u_report_merger.status_waiting_q]
dict set port_nets push_valid_q [register_output u_report_merger.push_valid_q]
dict set port_nets queue_full_q [register_output u_report_queue.full_q]
dict set port_nets queue_almost_full_q [register_output u_report_queue.almost_full_q]
dict set port_nets clear_q [register_output u_mbist_controller.clear_q]

# Released registers whose D pin moves to the correction logic, by output port
set moved_inputs [dict create]
for {set bit 0} {$bit < 22} {incr bit} {
  dict set moved_inputs "head_next\[$bit\]" "u_steering.head_q\[$bit\]"
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set moved_inputs "count_next\[$bit\]" "u_steering.count_q\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set moved_inputs "sample_valid_next\[$bit\]" "u_steering.sample_valid_q\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set moved_inputs "push_data_next\[$bit\]" "u_report_merger.push_data_q\[$bit\]"
}
dict set moved_inputs tready_next u_steering.tready_q
dict set moved_inputs unknown_next u_config_decoder.unknown_q
dict set moved_inputs cfg_valid_next u_config_decoder.cfg_valid_q

# New registers take the unit of their RTL
set register_units {channel_select_q u_config_decoder channel_disable_q u_config_decoder disabled_q u_steering}

# Cells of the synthesized correction logic
set text [read [open $delta_netlist]]
set cells {}
foreach {match master name connections} [regexp -all -inline {(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)} $connections] {
    lappend pins $pin [string trim [string map {\\ ""} $net]]
  }
  lappend cells [list $master [string trim [string map {\\ ""} $name]] $pins]
}
puts "eco: [llength $cells] cells in the correction logic"
if {[llength $cells] == 0} {
  error "eco: no cells read from $delta_netlist"
}

remove_fillers
set_routing_adjustments
global_route -start_incremental

# Names in the top: registers and their outputs join their unit, with the
# escaped brackets of the released names, and other cells and nets get a
# prefix each, since a Verilog netlist keeps cells and nets in one name space
proc top_name {name kind} {
  set base [lindex [split $name {[$}] 0]
  if {[dict exists $::register_units $base]} {
    return "[dict get $::register_units $base].[string map {\[ \\\[ \] \\\]} $name]"
  }
  return "eco_channel_enable_${kind}_[string map {\[ _ \] ""} [string trim $name _]]"
}

# Nets of the correction logic: ports map to released nets, the new next
# states and internal nets are made
set twins [scan_twins]
set new_nets [dict create]
proc delta_net {name} {
  if {[dict exists $::port_nets $name]} {
    return [dict get $::port_nets $name]
  }
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block [top_name $name net]]
    if {$net eq "NULL"} {
      error "eco: net [top_name $name net] exists already"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

set new_cells {}
set new_flops {}
foreach cell $cells {
  lassign $cell master name pins
  if {[dict exists $twins $master]} {
    set master [dict get $twins $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [top_name $name cell]]
  if {$inst eq "NULL"} {
    error "eco: cell [top_name $name cell] of $master cannot be made"
  }
  foreach {pin net_name} $pins {
    if {$pin in {CLK RESET_B}} {
      continue
    }
    [$inst findITerm $pin] connect [delta_net $net_name]
  }
  lappend new_cells $inst
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend new_flops $inst
  }
}
puts "eco: [llength $new_cells] cells made, [llength $new_flops] of them scan flops"

# The moved D pins
dict for {port register_name} $moved_inputs {
  set d_pin [[register $register_name] findITerm D]
  $d_pin disconnect
  $d_pin connect [delta_net $port]
}

# A released register output that the new logic reads at three pins or more
# feeds them through one buffer of its own, placed at the register, so that
# the released net takes one pin and keeps its drive
set isolated 0
dict for {port net} $port_nets {
  if {[regexp {_released|^incoming} $port]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $new_cells} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 3} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] "eco_channel_enable_input_$isolated"]
  set branch [odb::dbNet_create $block "eco_channel_enable_input_${isolated}_out"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  incr isolated
}
puts "eco: $isolated released register outputs read through a buffer"

# First places. A cell that drives a moved D pin goes on its register, since
# the released next state arrives late. Each other new cell goes to the
# centre of the placed cells that share its nets, repeated so that cells
# between new cells follow their neighbours.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
foreach inst $new_cells {
  if {[string match eco_channel_enable_input_* [$inst getName]]} {
    dict set placed $inst 1
  }
}
dict for {port register_name} $moved_inputs {
  set register_inst [register $register_name]
  foreach iterm [[delta_net $port] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $register_inst} {
      set inst [$iterm getInst]
      $inst setLocation {*}[$register_inst getLocation]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}

set pin_cells [dict keys $placed]

# A cell that reads a released next state goes on that net's driver, so that
# the released path, among the top's tightest, takes no more wire than one
# pin. One that reads a sample bit goes among the released cells that read
# it, since the samples reach steering from the far west edge through a chain
# of buffers.
dict for {port net} $port_nets {
  if {![regexp {_released|^incoming} $port]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $released_cells [$inst getName]]} {
      continue
    }
    if {[string match *_released* $port] ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco: the released net of $port has no released cell to place by"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst in $new_cells && ![dict exists $placed $inst]} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
set fixed_places [dict keys $placed]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    if {$inst in $fixed_places} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
          continue
        }
        # Cells placed at a register's D pin do not pull, so that a new
        # register stays with its own logic
        if {$neighbour in $pin_cells} {
          continue
        }
        if {[dict exists $released_cells [$neighbour getName]] || [dict exists $placed $neighbour]} {
          lassign [centre $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Scan enables and resets from the released trees of the top's reset domain:
# each new flop takes the nearest scan enable net that has room under the
# fanout limit, and the resets come further down through buffers. The TAP,
# its crossing and the reset synchronizer have other resets.
set fanout_limit 8
proc nearest_net {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach {net nx ny} $candidates {
    if {[llength [$net getITerms]] - 1 >= $::fanout_limit} {
      continue
    }
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no net with room for [$inst getName]"
  }
  return $best
}
# Buffers between a reset net and the root of its tree
proc tree_depth {net} {
  set depth 0
  while {$depth < 100} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return $depth
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
  return $depth
}

# The reset net with room that the fewest buffers separate from the root,
# and of those the nearest
proc shallowest_net {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  foreach {net nx ny} $candidates {
    if {[llength [$net getITerms]] - 1 >= $::fanout_limit} {
      continue
    }
    set key [list [tree_depth $net] [expr {abs($nx - $x) + abs($ny - $y)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "eco: no reset net with room for [$inst getName]"
  }
  return $best
}

set reset_nets {}
set enable_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_} $name] || [regexp {^u_(tap|reset_synchronizer|partition)} $name] || ![regexp {_[PN][PN]0[PN]?_$} $name]} {
    continue
  }
  set reset_pin [$inst findITerm RESET_B]
  set enable_pin [$inst findITerm SCE]
  if {$reset_pin eq "NULL" || $enable_pin eq "NULL" || [$reset_pin getNet] eq "NULL" || [$enable_pin getNet] eq "NULL"} {
    continue
  }
  lassign [centre $inst] x y
  lappend reset_nets [$reset_pin getNet] $x $y
  lappend enable_nets [$enable_pin getNet] $x $y
}
puts "eco: [expr {[llength $reset_nets] / 3}] reset-domain flops to take resets and scan enables from"
foreach inst $new_flops {
  [$inst findITerm SCE] connect [nearest_net $inst $enable_nets]
}

# Clock. The nearby leaves already drive eight flops, the Liberty fanout
# limit, so the new flops get leaf buffers of their own, of the nearest
# leaf's cell, in clusters of at most eight by place.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      lassign [centre $buffer] x y
      lappend leaves [list $buffer $x $y]
    }
  }
}
proc serpentine_flops {flops} {
  set items [lmap inst $flops {concat [list $inst] [centre $inst]}]
  set items [lsort -integer -index 2 $items]
  set order {}
  set row 0
  for {set start 0} {$start < [llength $items]} {incr start 8} {
    set band [lsort -integer -index 1 [lrange $items $start [expr {$start + 7}]]]
    if {$row % 2} {
      set band [lreverse $band]
    }
    foreach item $band {
      lappend order [lindex $item 0]
    }
    incr row
  }
  return $order
}
# Registers at the block's ports. Their timing runs against budgets from the
# mean clock arrival, and their paths are the top's tightest, so the new
# branch goes on no net whose leaves clock one of them or a memory, whose
# inputs have the least hold margin.
set port_registers [dict create]
set visited [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$bterm getName] ni {clk tck}} {
    lappend frontier [list $net [$bterm getIoType]]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net direction
    if {[dict exists $visited "$net $direction"]} {
      continue
    }
    dict set visited "$net $direction" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
      if {$direction eq "INPUT" && ![$iterm isOutputSignal]} {
        if {$sequential} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set port_registers $inst 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [list [$other getNet] INPUT]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {$sequential} {
          dict set port_registers $inst 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
            lappend next [list [$other getNet] OUTPUT]
          }
        }
      }
    }
  }
  set frontier $next
}
proc clocks_port_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::port_registers $inst] || [[$inst getMaster] isBlock]} {
      return 1
    }
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [clocks_port_register [$output getNet]]} {
      return 1
    }
  }
  return 0
}
puts "eco: [dict size $port_registers] port registers"
set clock_order [serpentine_flops $new_flops]

# One new branch buffer hangs on the nearest leaf's parent's own input net,
# beside that parent, which the net's wire already reaches, so that the
# released tree takes one pin and a short stub and the branch stands near the
# new leaves. The new leaves hang on the branch, which keeps them at the
# depth of every other leaf. The branch and the leaves are of the tree's
# stronger buffer, since the new flops stand farther apart than a released
# leaf's. The parent's input net is passed over where its subtree holds a
# sink within 50 ps of the tree's latest, since the branch's pin and stub
# delay every sink below it: on the trunk that release 1.1 first took, they
# raised the block's largest insertion by 19 ps.
set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set flops_x [expr {$sum_x / [llength $new_flops]}]
set flops_y [expr {$sum_y / [llength $new_flops]}]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# Latest arrival among the registers that a clock net reaches through the
# tree's buffers, or "block" if it reaches a hardened block or a memory,
# whose insertion inside is not seen here
proc subtree_latest {net} {
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return block
    }
    set output [$inst findITerm X]
    if {[$inst findITerm CLK] eq "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [subtree_latest [$output getNet]]
      if {$below eq "block"} {
        return block
      }
      set latest [expr {max($latest, $below)}]
    } elseif {[dict exists $::clock_arrivals [$inst getName]]} {
      set latest [expr {max($latest, [dict get $::clock_arrivals [$inst getName]])}]
    }
  }
  return $latest
}
set branch_arrival_margin 0.05
set new_clock_cell sg13g2_buf_8
set nearest ""
foreach leaf $leaves {
  lassign $leaf buffer leaf_x leaf_y
  set parent [net_driver [[$buffer findITerm A] getNet]]
  if {$parent eq "" || ![string match clkbuf* [$parent getName]]} {
    continue
  }
  set trunk [[$parent findITerm A] getNet]
  if {[llength [$trunk getITerms]] - 1 >= $fanout_limit || [clocks_port_register [[$parent findITerm X] getNet]]} {
    continue
  }
  set trunk_latest [subtree_latest $trunk]
  if {$trunk_latest eq "block" || $trunk_latest > $latest_arrival - $branch_arrival_margin} {
    continue
  }
  set distance [expr {abs($leaf_x - $flops_x) + abs($leaf_y - $flops_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $buffer
    set nearest_parent $parent
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "eco: no clock leaf whose parent's input net has room"
}
set trunk [[$nearest_parent findITerm A] getNet]
set branch_buffer [odb::dbInst_create $block [$db findMaster $new_clock_cell] clkbuf_eco_channel_enable_branch]
set branch_net [odb::dbNet_create $block clknet_eco_channel_enable_branch_clk]
$branch_net setSigType CLOCK
[$branch_buffer findITerm A] connect $trunk
[$branch_buffer findITerm X] connect $branch_net
$branch_buffer setLocation {*}[$nearest_parent getLocation]
$branch_buffer setPlacementStatus PLACED
lappend new_cells $branch_buffer
puts [format "eco: clkbuf_eco_channel_enable_branch on %s, beside %s, whose sinks arrive by %.3f ns" \
  [$trunk getName] [$nearest_parent getName] [subtree_latest $trunk]]

set leaf_index 0
for {set start 0} {$start < [llength $clock_order]} {incr start 8} {
  set cluster [lrange $clock_order $start [expr {$start + 7}]]
  set sum_x 0
  set sum_y 0
  foreach inst $cluster {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $cluster]}]
  set y [expr {$sum_y / [llength $cluster]}]
  set name "clkbuf_eco_channel_enable_$leaf_index"
  set buffer [odb::dbInst_create $block [$db findMaster $new_clock_cell] $name]
  set leaf_net [odb::dbNet_create $block "clknet_eco_channel_enable_${leaf_index}_clk"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm X] connect $leaf_net
  foreach inst $cluster {
    [$inst findITerm CLK] connect $leaf_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer

  # The reset reaches the cluster through one buffer of its own, so that the
  # released reset tree, whose recovery paths from test_mode are among the
  # top's tightest, takes one load for eight flops
  set reset_buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] "eco_channel_enable_reset_$leaf_index"]
  set reset_net [odb::dbNet_create $block "eco_channel_enable_reset_${leaf_index}_out"]
  set reset_source [shallowest_net $buffer $reset_nets]
  [$reset_buffer findITerm A] connect $reset_source
  [$reset_buffer findITerm X] connect $reset_net
  foreach inst $cluster {
    [$inst findITerm RESET_B] connect $reset_net
  }
  $reset_buffer setLocation {*}[[net_driver $reset_source] getLocation]
  $reset_buffer setPlacementStatus PLACED
  lappend new_cells $reset_buffer
  puts "eco: $name drives [llength $cluster] flops"
  incr leaf_index
}

# Scan. The new flops go into the top chain that passes nearest to them,
# after its flop nearest to their centre, in serpentine order.
set chains [dict create]
set chain_file [open $start_chains]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position name scan_in scan_out
  dict lappend chains $chain [list $name $scan_in $scan_out]
}
close $chain_file
set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set flops_x [expr {$sum_x / [llength $new_flops]}]
set flops_y [expr {$sum_y / [llength $new_flops]}]
set best_chain ""
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    set inst [$block findInst [lindex $member 0]]
    if {$inst eq "NULL"} {
      error "eco: chain $chain names [lindex $member 0], which is not in the start database"
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
    if {$best_chain eq "" || $distance < $best_distance} {
      set best_chain $chain
      set best_position $position
      set best_distance $distance
    }
    incr position
  }
}
set members [dict get $chains $best_chain]
lassign [lindex $members $best_position] before_name scan_in_name scan_out_name
set before [$block findInst $before_name]
set scan_net [[$before findITerm Q] getNet]
if {$best_position + 1 < [llength $members]} {
  set after_pin [[$block findInst [lindex $members $best_position+1 0]] findITerm SCD]
} else {
  set after_pin [$block findBTerm $scan_out_name]
}
if {[$after_pin getNet] ne $scan_net} {
  error "eco: the chain file does not match the scan path after $before_name"
}
set segment [serpentine_flops $new_flops]
foreach inst $segment {
  [$inst findITerm SCD] connect $scan_net
  set scan_net [[$inst findITerm Q] getNet]
}
$after_pin disconnect
$after_pin connect $scan_net
set chain_members [concat [lrange $members 0 $best_position] \
  [lmap inst $segment {list [$inst getName] $scan_in_name $scan_out_name}] \
  [lrange $members $best_position+1 end]]
dict set chains $best_chain $chain_members
file mkdir $build_dir/place
set chain_file [open $build_dir/place/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tscan_in\tscan_out"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $chain_file [join [list $chain $position {*}$member] \t]
    incr position
  }
}
close $chain_file
puts "eco: [llength $segment] flops join chain $best_chain ($scan_in_name) after $before_name, [llength $chain_members] flops long"

# Supplies of the new cells
global_connect

# Rows stand only in the logic areas and the repeater lanes, and the logic
# areas are fenced. Each new cell joins the nearest logic area that stays
# under 80% of its rows with it, and moves inside it, because a cell left
# outside them all would be legalized into a repeater lane far from its logic.
# The input area is 63% full, and the report area beside it takes the rest.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}
set logic_area_use [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set used 0.0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    if {![string match FILLER* [$inst getName]]} {
      set used [expr {$used + [cell_area $inst]}]
    }
  }
  dict set logic_area_use $region [list $used [expr {double([$box dx]) * [$box dy]}]]
}
set logic_area_limit 0.8
proc join_nearest_logic_area {insts} {
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    dict for {region use} $::logic_area_use {
      lassign $use used area
      if {($used + [cell_area $inst]) / $area > $::logic_area_limit} {
        continue
      }
      set box [lindex [$region getBoundaries] 0]
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $region $inside_x $inside_y]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no logic area has room for [$inst getName]"
    }
    lassign $best region inside_x inside_y
    $inst setLocation $inside_x $inside_y
    [lindex [$region getGroups] 0] addInst $inst
    lassign [dict get $::logic_area_use $region] used area
    dict set ::logic_area_use $region [list [expr {$used + [cell_area $inst]}] $area]
  }
  dict for {region use} $::logic_area_use {
    lassign $use used area
    puts [format "eco: logic area %s %.1f%% full" [$region getName] [expr {100.0 * $used / $area}]]
  }
}

# Hold on the new register inputs, with margin, and slew and fanout on the
# new nets. Released cells and nets are left alone, so the repair can only
# buffer new nets and size new cells.
set released_insts {}
set new_cells_all {}
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]]} {
    lappend released_insts $inst
  } else {
    lappend new_cells_all $inst
  }
}
foreach inst $released_insts {
  $inst setPlacementStatus LOCKED
}
join_nearest_logic_area $new_cells_all
global_placement -incremental -density 0.9 -skip_io
detailed_placement

# Legalization moves some new flops from where the clusters were drawn, so
# the clusters are drawn again from the flops' legal places: each leaf
# buffer and its reset buffer take the next eight flops in serpentine order,
# and the leaf buffer goes to their centre and is legalized there.
proc recluster_new_flops {} {
  set order [serpentine_flops $::new_flops]
  set index 0
  for {set start 0} {$start < [llength $order]} {incr start 8} {
    set cluster [lrange $order $start [expr {$start + 7}]]
    set buffer [$::block findInst "clkbuf_eco_channel_enable_$index"]
    set leaf_net [$::block findNet "clknet_eco_channel_enable_${index}_clk"]
    set reset_net [$::block findNet "eco_channel_enable_reset_${index}_out"]
    if {$buffer eq "NULL" || $leaf_net eq "NULL" || $reset_net eq "NULL"} {
      error "eco: no clock leaf or reset net $index to draw the clusters again"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $cluster {
      [$inst findITerm CLK] connect $leaf_net
      [$inst findITerm RESET_B] connect $reset_net
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    incr index
  }
  if {$index != $::leaf_index} {
    error "eco: $index clusters drawn again, $::leaf_index leaves made"
  }
}
recluster_new_flops
detailed_placement
foreach inst $released_insts {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
set released_signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $released_nets [$net getName]]} {
    lappend released_signal_nets $net
  }
}
# The repairs legalize what they insert, so the released cells stay locked
# as well as untouchable through them
foreach inst $released_insts {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
foreach net $released_signal_nets {
  $net setDoNotTouch 1
}
repair_design
source $::env(ECO_REPAIR)
repair_new_logic_setup 1.4
set hold_margin 0.12
repair_timing -hold -hold_margin $hold_margin
foreach inst $released_insts {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $released_signal_nets {
  $net setDoNotTouch 0
}
set new_cells_all {}
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]]} {
    lappend new_cells_all $inst
  }
}
join_nearest_logic_area $new_cells_all
foreach inst $released_insts {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $released_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The sample nets that the correction logic reads cross the west channel
# for about 1 mm and are routed again, and a new wire on the next track but
# one adds some 40 fF of coupling to such a run. Where the released driver of
# one is a delay cell, which the release's hold repair left there, it becomes
# a buffer of drive 2 in the same place, inside the delay cell's footprint,
# so that the net's delay does not hang on its new neighbours; its input net
# is routed again with it. A buffer of drive 4 took so much from the input
# paths' hold that the post-route stage added hold buffers at the west edge
# and moved a released input buffer; with drive 2 that stage finds no hold
# miss.
set resized_drivers [dict create]
set driver_buffer [$db findMaster sg13g2_buf_2]
for {set bit 0} {$bit < 22} {incr bit} {
  set net [dict get $port_nets "incoming\[$bit\]"]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
    continue
  }
  if {[[$driver getMaster] getWidth] < [$driver_buffer getWidth]} {
    error "eco: [$driver getName] is narrower than [$driver_buffer getName]"
  }
  set input_net [[$driver findITerm A] getNet]
  set was [[$driver getMaster] getName]
  set location [$driver getLocation]
  if {![$driver swapMaster $driver_buffer]} {
    error "eco: [$driver getName] could not become [$driver_buffer getName]"
  }
  $driver setLocation {*}$location
  dict set resized_drivers [$driver getName] $input_net
  puts "eco: [$driver getName] on [$net getName], $was, becomes [$driver_buffer getName]"
}

# No released cell may have moved or gone, and only those drivers change cell
set moved 0
dict for {name record} $released_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER* $name]} {
      error "eco: released cell $name is gone"
    }
    continue
  }
  if {[$inst getLocation] ne [lindex $record 1] ||
      ([[$inst getMaster] getName] ne [lindex $record 0] && ![dict exists $resized_drivers $name])} {
    puts "eco: released cell $name moved or resized: [[$inst getMaster] getName] at [$inst getLocation], released as $record"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved released cells moved or resized"
}

# Touched nets lose their wires and are routed again
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $released_nets $name] || [dict get $released_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name input_net} $resized_drivers {
  dict set touched [$input_net getName] $input_net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, [dict size $touched] nets to route"
source [file join [file dirname [info script]] eco_clock_keepout.tcl]
file mkdir $build_dir/route
clock_keepout_create $build_dir/route/clock_keepout.tsv
global_route -end_incremental
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter 64 -verbose 1

set figures [open $build_dir/route/figures.txt w]
puts $figures "cells_added $added"
puts $figures "nets_routed [dict size $touched]"
puts $figures "scan_chain $best_chain"
puts $figures "scan_chain_length [llength $chain_members]"
puts $figures "clock_leaves_added $leaf_index"
close $figures
save_stage route
