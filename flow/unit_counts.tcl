# Cells of each unit of a level in its synthesized netlist

source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design $design

# Registers keep their unit's instance name, and every other cell joins the
# unit that reaches it first through the netlist
set block [ord::get_db_block]
set members [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock] || [string first . $name] < 0} {
    continue
  }
  dict set members $inst [lindex [split $name .] 0]
  lappend frontier $inst
}
set members [spread_through_netlist $members $frontier]

# Counts by unit: all cells, buffers and ties, flops, and cell area
set counts [dict create]
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [expr {[dict exists $members $inst] ? [dict get $members $inst] : "other"}]
  set name [$master getName]
  dict incr counts "$unit cells"
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_tie* $name]} {
    dict incr counts "$unit buffers"
  }
  if {[$master isSequential]} {
    dict incr counts "$unit flops"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  dict set counts "$unit area" [expr {([dict exists $counts "$unit area"] ? [dict get $counts "$unit area"] : 0.0) + $area}]
}

set out [open $::env(UNIT_COUNTS) w]
puts $out [format "%-28s %7s %7s %7s %10s" unit cells buffers flops area_um2]
foreach unit [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]] {
  set values {}
  foreach field {cells buffers flops} {
    lappend values [expr {[dict exists $counts "$unit $field"] ? [dict get $counts "$unit $field"] : 0}]
  }
  puts $out [format "%-28s %7d %7d %7d %10.0f" $unit {*}$values [dict get $counts "$unit area"]]
}
close $out
puts [exec cat $::env(UNIT_COUNTS)]
