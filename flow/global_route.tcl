# Edge antenna diodes, global route, repair on routed estimates, antennas

source [file join [file dirname [info script]] setup.tcl]
load_stage cts
set_dont_use $dont_use_cells

file mkdir $build_dir/groute
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]

# A hardened block's abstract carries no antenna values, so a net that crosses
# its edge can break the rule where neither level sees it. Each input of the
# block gets a diode beside its pin, and at a level that holds blocks, each
# gate that a block drives gets one beside it.
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set inst [odb::dbInst_create $block $diode "edge_diode_[incr diodes]"]
  set core [$block getCoreArea]
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], $x))}] \
    [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], $y))}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set gate [$load getInst]
      if {[$load isOutputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      set diode_inst [odb::dbInst_create $block $diode "edge_diode_[incr diodes]"]
      $diode_inst setLocation {*}[$gate getLocation]
      $diode_inst setPlacementStatus PLACED
      [$diode_inst findITerm A] connect [$output getNet]
    }
  }
}
puts "antenna diodes: $diodes at the block's edge"
global_connect
join_logic_areas
detailed_placement

set_routing_adjustments
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -guide_file $build_dir/groute/$design.guide \
  -congestion_report_file $build_dir/groute/congestion.rpt -verbose

# Repair on routed estimates
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_logic_areas
detailed_placement
global_route -guide_file $build_dir/groute/$design.guide -verbose

# Antennas
repair_antennas $antenna_cell -ratio_margin 30
check_antennas -report_file $build_dir/groute/antennas.rpt

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage groute
