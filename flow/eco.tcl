# Post-route repair at both corners on extracted wires, and incremental routing of what changed

source [file join [file dirname [info script]] setup.tcl]
load_stage route
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $build_dir/eco
set block [ord::get_db_block]

# Timing and limits on the current wires, and the router's own count
proc eco_figures {} {
  set figures {}
  foreach timing_corner $::corners {
    dict set figures setup_wns_${timing_corner}_ns [format %.3f [sta::worst_slack -max -scene $timing_corner]]
    dict set figures hold_wns_${timing_corner}_ns [format %.3f [sta::worst_slack -min -scene $timing_corner]]
  }
  dict set figures max_slew_violations [sta::max_slew_violation_count]
  dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures max_fanout_violations [sta::max_fanout_violation_count]
  dict set figures cells [llength [$::block getInsts]]
  set markers [$::block findMarkerCategory DRC]
  dict set figures router_violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
  return $figures
}

# The final stage extracts again, so these copies go once they are read
proc extract_and_read {name} {
  set spef $::build_dir/eco/$name.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef
  file delete $spef {*}[glob -nocomplain [file rootname $spef]_*.spef]
}

# Figures before
extract_and_read routed
set before [eco_figures]
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5

# Cells and connections as routed, to find what the repair changes
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# Repair, with the same layer capacities as global routing. Each repair runs
# only where something falls under the level's margin, so that a clean
# database keeps its routing.
set_routing_adjustments
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design
}
# Registers keep their cells, so that no clock net is routed again
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend registers $inst
  }
}
if {[sta::worst_slack -max] < $routed_setup_margin} {
  repair_timing -setup -setup_margin $routed_setup_margin
}
if {[sta::worst_slack -min] < $routed_hold_margin} {
  set skipped {}
  if {$routed_hold_skip_ports} {
    foreach port [all_inputs] {
      if {[get_full_name $port] ni $routed_hold_ports} {
        lappend skipped $port
      }
    }
    set_false_path -hold -from $skipped
  }
  repair_timing -hold -hold_margin $routed_hold_margin
  if {[llength $skipped]} {
    unset_path_exceptions -hold -from $skipped
  }
}
foreach inst $registers {
  $inst setDoNotTouch 0
}

# Only new and resized cells are legalized. Repair may also have moved cells
# for shorter wires, and these go back to their routed places first, so that
# their wires stay as they are.
set returned 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} {
    continue
  }
  lassign [dict get $routed_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr returned
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] cells held in place, $returned of them returned to their routed places"
join_logic_areas
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets: new ones, those whose pins changed, and those of every new,
# resized or moved cell. Their old wires are destroyed, so that the router
# wires them again from the new guides.
set added 0
set resized 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name]} {
    lassign [dict get $routed_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } elseif {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $routed_cells] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized, $removed removed, [dict size $touched] nets to route again"

# Incremental routing, kept off the tracks beside the long clock wires. With
# nothing touched the routing stays as it was.
source [file join [file dirname [info script]] clock_keepout.tcl]
set keepout [expr {$clock_keepout && [dict size $touched] > 0}]
if {$keepout} {
  clock_keepout_create $build_dir/eco/clock_keepout.tsv
}
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter 64 -verbose 1
}

# Antennas, with one round of repair if the new wires broke the rule
set antenna_violations [check_antennas -report_file $build_dir/eco/antennas.rpt]
if {$antenna_violations > 0} {
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_violations [check_antennas -report_file $build_dir/eco/antennas.rpt]
}
if {$keepout} {
  clock_keepout_remove $build_dir/eco/clock_keepout.tsv
}

# Figures after, on the new extraction
extract_and_read eco
set after [eco_figures]
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
set figures [open $build_dir/eco/figures.txt w]
puts $figures "figure before after"
dict for {figure value} $before {
  puts $figures "$figure $value [dict get $after $figure]"
}
puts $figures "cells_added - $added"
puts $figures "cells_resized - $resized"
puts $figures "cells_removed - $removed"
puts $figures "nets_routed_again - [dict size $touched]"
puts $figures "antenna_violations - $antenna_violations"
close $figures
puts [exec cat $build_dir/eco/figures.txt]

save_stage eco
