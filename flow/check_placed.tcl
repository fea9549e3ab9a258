# Placed-design check: the placed DEF and the flow's settings against the floorplan and scan targets

set design $::env(FLOW_DESIGN)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$design.settings.tcl

# Targets of the specification, by level
set targets {
  gifhorn_partition {
    utilization 63.0
    chains 8
    first_chain 0
    max_layer Metal5
    clock_edge right
    edges {
      right {*}
    }
  }
  gifhorn {
    utilization 60.0
    chains 4
    first_chain 32
    max_layer TopMetal1
    clock_edge left
    edges {
      left {clk rst_n s_axis_*}
      right {m_axis_*}
      bottom {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
    }
  }
}
set target [dict get $targets $design]
# Utilization may stand below its target by this much, never above it
set utilization_tolerance 3.0

# Layout
source $flow_dir/views.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [macro_view $master lef]
}
foreach lef $::env(CHECK_BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Results; a miss listed in the pending list under placed_DESIGN_ITEM stays open
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  # The key is the first word of a row; the reason is free text
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\S+} $line key]} {
      lappend pending $key
    }
  }
  close $handle
}
set passed 0
set failed 0
set open 0
proc result {item ok detail} {
  global passed failed open pending design
  if {$ok} {
    puts "PASS $item: $detail"
    incr passed
  } elseif {"placed_${design}_$item" in $pending} {
    puts "OPEN $item: $detail (pending)"
    incr open
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Utilization: cells over the rows, which leave out the macros and their
# halos. A level with logic areas counts only their rows and the cells in
# them, and leaves the repeater lanes out. Fill cells of a final layout do
# not count, as in the flow's own utilization.
set areas [dict create]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend areas [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set width [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set height [expr {min($by1, $y1) - max($by0, $y0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
set counted_boxes [expr {[info exists logic_units] ? [concat {*}[dict values $areas]] : {}}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![info exists logic_units]} {
    set row_area [expr {$row_area + [overlap $corners {*}$corners]}]
  }
  foreach area $counted_boxes {
    set row_area [expr {$row_area + [overlap $corners {*}$area]}]
  }
}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  set inside [expr {![info exists logic_units]}]
  foreach area $counted_boxes {
    if {[overlap $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
      set inside 1
    }
  }
  if {$inside} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
result placement [expr {$unplaced == 0}] "$unplaced cells unplaced"
if {$row_area > 0} {
  set utilization [expr {100.0 * $cell_area / $row_area}]
} else {
  set utilization 0.0
}
set goal [dict get $target utilization]
set utilization_shown [format %.1f $utilization]
result utilization [expr {$utilization_shown <= $goal && $utilization_shown >= $goal - $utilization_tolerance}] \
  [format "%.1f%% of the %s, target %.1f%% (at most, and within %.1f points below)" $utilization \
    [expr {[info exists logic_units] ? "logic areas' rows" : "rows"}] $goal $utilization_tolerance]
if {[info exists logic_units]} {
  # Every register of a unit, which keeps its instance name, lies in its own area
  set strays {}
  dict for {area units} $logic_units {
    if {![dict exists $areas $area]} {
      lappend strays "no area $area in the layout"
      continue
    }
    foreach inst [$block getInsts] {
      if {[lindex [split [$inst getName] .] 0] ni $units || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      set inside 0
      foreach area_box [dict get $areas $area] {
        lassign $area_box x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend strays "[$inst getName] outside $area"
      }
    }
  }
  result logic_areas [expr {[llength $strays] == 0}] \
    "[dict size $areas] areas, [llength $strays] strays [lrange $strays 0 4]"
}
result utilization_setting [expr {$utilization_target == $goal}] \
  "settings aim at $utilization_target%, target $goal%"

# Keep-outs: no cell within a macro's or block's halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in halos [lrange $intruders 0 4]"

# Pin sides
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} {
    return left
  } elseif {[$box xMax] >= [$::die xMax]} {
    return right
  } elseif {[$box yMin] <= [$::die yMin]} {
    return bottom
  } elseif {[$box yMax] >= [$::die yMax]} {
    return top
  }
  return inside
}
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {edge patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
  } elseif {[llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $expected} {
    lappend misplaced "$name on [expr {[llength [$bterm getBPins]] ? [pin_edge $bterm] : {no pin}}], not $expected"
  }
}
result pin_sides [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4], [llength $unmatched] ports of no edge [lrange $unmatched 0 4]"

# The partition's clock enters at the middle of its spine-facing edge
if {$design eq "gifhorn_partition"} {
  set clock_box [[$block findBTerm clk] getBBox]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set offset [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2 - $middle)}]
  result clock_pin [expr {$offset <= 5 * $dbu}] "clk is [microns $offset] um from the middle of the east edge"
}

# Macro orientation: the edge that holds a macro's signal pins
proc signal_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set distances [dict create \
    bottom [expr {$sum_y / $count - [$box yMin]}] top [expr {[$box yMax] - $sum_y / $count}] \
    left [expr {$sum_x / $count - [$box xMin]}] right [expr {[$box xMax] - $sum_x / $count}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

if {$design eq "gifhorn_partition"} {
  # Facing pairs in one column at the west edge, within a routing margin of
  # the core's edge, backs of neighbouring pairs close
  set column [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  set faults {}
  set core [$block getCoreArea]
  set column_x [[[lindex $column 0] getBBox] xMin]
  foreach macro $column {
    set x [[$macro getBBox] xMin]
    if {$x != $column_x || $x < [$core xMin] || $x - [$core xMin] > round(10 * $dbu)} {
      lappend faults "[$macro getName] is off the west edge"
    }
  }
  if {[llength $column] % 2} {
    lappend faults "odd number of macros"
  }
  for {set index 0} {$index + 1 < [llength $column]} {incr index 2} {
    set lower [lindex $column $index]
    set upper [lindex $column [expr {$index + 1}]]
    if {[signal_edge $lower] ne "top" || [signal_edge $upper] ne "bottom"} {
      lappend faults "[$lower getName] pins [signal_edge $lower], [$upper getName] pins [signal_edge $upper]"
    }
    set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {$channel < 55 || $channel > 80} {
      lappend faults "pin channel of [$lower getName] is $channel um"
    }
    set next [lindex $column [expr {$index + 2}]]
    if {$next ne ""} {
      set back [microns [expr {[[$next getBBox] yMin] - [[$upper getBBox] yMax]}]]
      if {$back > 10} {
        lappend faults "[$upper getName] and [$next getName] stand $back um apart"
      }
    }
  }
  result macro_orientation [expr {[llength $faults] == 0}] \
    "[llength $column] macros in [expr {[llength $column] / 2}] facing pairs; [join $faults {; }]"
} else {
  # Each partition in its own corner and orientation; queue memories face the spine
  set corners {u_partition0 {R0 left top} u_partition1 {MX left bottom}
    u_partition2 {MY right top} u_partition3 {R180 right bottom}}
  set faults {}
  set edge_gap [expr {round($partition_edge_gap * $dbu)}]
  dict for {name place} $corners {
    lassign $place orient side end
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "no $name"
      continue
    }
    set box [$inst getBBox]
    set x_ok [expr {$side eq "left" ? [$box xMin] == [$die xMin] + $edge_gap : [$box xMax] == [$die xMax] - $edge_gap}]
    set y_ok [expr {$end eq "bottom" ? [$box yMin] == [$die yMin] + $edge_gap : [$box yMax] == [$die yMax] - $edge_gap}]
    if {[$inst getOrient] ne $orient || !$x_ok || !$y_ok} {
      lappend faults "$name [$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]]"
    }
  }
  set spine_middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach macro $macros {
    if {[[$macro getMaster] getName] ni $sram_masters} {
      continue
    }
    set box [$macro getBBox]
    set inward [expr {([$box xMin] + [$box xMax]) / 2 > $spine_middle ? "left" : "right"}]
    if {[signal_edge $macro] ne $inward} {
      lappend faults "[$macro getName] pins face [signal_edge $macro]"
    }
  }
  result macro_orientation [expr {[llength $faults] == 0}] "[join $faults {; }]"
}

# Scan chains, traced in the netlist from each scan input
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} {
      set next [[$driver getInst] findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Scan pins and ports reached from a net through buffers, inverters and
# the hold repair's delay cells
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $iterm
        } elseif {![$master isSequential] && ![$master isBlock] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set chain_count [dict get $target chains]
set first_chain [dict get $target first_chain]
set lengths {}
set faults {}
set on_chain [dict create]
set traced [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "no scan_in\[$port\]"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended && $length <= 100000} {
    set loads [scan_loads $net]
    set flops {}
    set ports {}
    foreach load $loads {
      if {[string match "*dbBTerm*" $load]} {
        lappend ports [$load getName]
      } else {
        lappend flops [$load getInst]
      }
    }
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend faults "[$flop getName] twice on the chains"
        break
      }
      dict set on_chain [$flop getName] $chain
      dict lappend traced $chain [$flop getName]
      set clock [clock_port [$flop findITerm CLK]]
      if {$clock ni $scan_clock_ports} {
        lappend faults "[$flop getName] on chain $chain is clocked by '$clock'"
      }
      set last $flop
      incr length
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $chain stops at [$flop getName]"
        break
      }
    } elseif {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$port\]"} {
      set ended 1
    } else {
      lappend faults "chain $chain forks or stops after $length flops ([llength $flops] scan inputs, ports {$ports})"
      break
    }
  }
  lappend lengths $length
  if {$last ne ""} {
    foreach pattern $synchronizer_first_stage {
      if {[string match $pattern [$last getName]]} {
        lappend faults "chain $chain ends on synchronizer stage [$last getName]"
      }
    }
  }
}
# Spare flops (specification, "Spare cells") join no chain, and a spare
# on a chain is a fault too
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
      if {[dict exists $on_chain [$inst getName]]} {
        lappend faults "spare flop [$inst getName] is on a chain"
      }
    } else {
      incr scan_flops
    }
  }
}

# CHECK_CHAINS names the stitch's order file, whose chains the traced ones
# must follow flop by flop. An ECO that lengthens one chain is held to its
# own file this way, and not to the stitch's balance within one flop.
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
  set listed [dict create]
  set handle [open $::env(CHECK_CHAINS)]
  foreach line [lrange [split [string trimright [read $handle] "\n"] "\n"] 1 end] {
    lassign [split $line "\t"] chain position instance
    dict lappend listed $chain $instance
  }
  close $handle
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
    set found [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : {}}]
    if {$found ne $expected} {
      set position 0
      while {$position < [llength $expected] && [lindex $found $position] eq [lindex $expected $position]} {
        incr position
      }
      lappend faults "chain $chain has [llength $found] flops, the order file [llength $expected],\
        first difference at position $position"
    }
  }
} else {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    lappend faults "chain lengths differ by $spread"
  }
}
if {[dict size $on_chain] != $scan_flops} {
  lappend faults "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops on no chain"
}
result scan_chains [expr {[llength $faults] == 0}] \
  "$chain_count chains of [join $lengths { }] flops, $spare_flops spare flops off the chains; [join [lrange $faults 0 5] {; }]"
result scan_setting [expr {$scan_chain_count == $chain_count && $scan_chain_first == $first_chain}] \
  "settings stitch $scan_chain_count chains from $scan_chain_first"

# Routing layers: the settings, and signal pins no higher than the level's top layer
set max_layer [dict get $target max_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result routing_layers [expr {[llength $high] == 0 && $max_routing_layer eq $max_layer}] \
  "settings route up to $max_routing_layer, target $max_layer; [llength $high] pins above it [lrange $high 0 4]"

puts "$passed passed, $failed failed"
if {$open} {
  puts "$open open on the pending list"
}
if {$failed} {
  exit 1
}
