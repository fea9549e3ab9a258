# Global placement, timing-driven on ideal clocks

source [file join [file dirname [info script]] setup.tcl]
load_stage power
set_dont_use $dont_use_cells

# The placer's own buffering strung long inverter chains on the memories'
# select nets, so it places only, and repair follows after stitching.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# Read registers to their pins. A read register's other nets (enable, output,
# clock) pull it towards the lanes, up to 260 um from its pin along the
# channel, which the read path's half nanosecond cannot pay for. Each register
# and the cells between it and its pin move to the pin, a row into the
# channel, and detailed placement settles them.
set block [ord::get_db_block]
set row_dbu [ord::microns_to_dbu $row_height]
set halo_dbu [ord::microns_to_dbu $macro_halo]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach output [$macro getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found pin_x pin_y
    if {$pin_y > $centre_y} {
      set target_y [expr {[$box yMax] + $halo_dbu}]
    } else {
      set target_y [expr {[$box yMin] - $halo_dbu - $row_dbu}]
    }
    set frontier [list $output]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach driver $frontier {
        foreach load [[$driver getNet] getITerms] {
          set inst [$load getInst]
          if {[$load isOutputSignal] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
          }
          set width [[$inst getMaster] getWidth]
          $inst setLocation [expr {$pin_x - $width / 2}] $target_y
          incr moved
          if {![[$inst getMaster] isSequential]} {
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

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global
