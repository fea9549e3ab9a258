# Global placement, timing-driven on ideal clocks

source [file join [file dirname [info script]] setup.tcl]
load_stage power
set_dont_use $dont_use_cells

# The placer's own buffering strung long inverter chains on the memories'
# select nets, so it places only, and repair follows after stitching.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# Spare-cell islands beside the likely-fix units of the first placement,
# and the placement again round them
if {[info exists spare_units]} {
  source $flow_dir/spare_cells.tcl
  global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0
}

# Read registers to their pins. A read register's other nets (enable, output,
# clock) pull it towards the lanes, up to 260 um from its pin along the
# channel, which the read path's half nanosecond cannot pay for. Each register
# and the cells between it and its pin move just outside the memory's edge at
# the pin, and detailed placement settles them.
set block [ord::get_db_block]
set row_dbu [ord::microns_to_dbu $row_height]
set halo_dbu [ord::microns_to_dbu $macro_halo]
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $sram_masters} {
    continue
  }
  set box [$macro getBBox]
  foreach output [$macro getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found pin_x pin_y
    set edge [lindex [lsort -integer -stride 2 -index 1 [list \
      bottom [expr {$pin_y - [$box yMin]}] top [expr {[$box yMax] - $pin_y}] \
      left [expr {$pin_x - [$box xMin]}] right [expr {[$box xMax] - $pin_x}]]] 0]
    set frontier [list $output]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach driver $frontier {
        foreach load [[$driver getNet] getITerms] {
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[$load isOutputSignal] || [$master isBlock] || [$inst isFixed]} {
            continue
          }
          set width [$master getWidth]
          switch $edge {
            top    { $inst setLocation [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $halo_dbu}] }
            bottom { $inst setLocation [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $halo_dbu - $row_dbu}] }
            left   { $inst setLocation [expr {[$box xMin] - $halo_dbu - $width}] $pin_y }
            right  { $inst setLocation [expr {[$box xMax] + $halo_dbu}] $pin_y }
          }
          incr moved
          if {![$master isSequential]} {
            foreach iterm [$inst getITerms] {
              if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next $iterm
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
}
puts "read registers: $moved cells moved to their memory pins"

# The channel fences have placed the wrappers. The ties, the clock tree and
# repair add cells where their nets need them, which a fence would push out
# of the channel, so the fences go once the cells are placed.
if {[info exists channel_units]} {
  foreach region [$block getRegions] {
    if {[dict exists $channel_units [$region getName]]} {
      foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
          $group removeInst $inst
        }
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global
