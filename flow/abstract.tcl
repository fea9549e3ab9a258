# Abstract and timing view of the partition, placed or final, one corner a session

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "place"}]
set view_dir $build_dir/[expr {$stage eq "place" ? "abstract" : $stage}]
read_db $build_dir/$stage/$design.odb

# Supply pins as the pieces of TopMetal1 where the top's straps land, since
# the top's IR analysis ties the partition's load to the centres of the pin
# shapes. The full straps would put it at their middles, and the short end
# pieces that the grid leaves at the edges would take a share where no
# current enters. The rest of the metal stays behind the obstruction.
proc write_supply_landings {lef_file} {
  global supply_landing
  lassign $supply_landing landing_width landing_pitch vdd_centre
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set half_width [ord::microns_to_dbu [expr {$landing_width / 2.0}]]
  set pitch [ord::microns_to_dbu $landing_pitch]
  set phases [dict create VDD [ord::microns_to_dbu $vdd_centre] \
    VSS [ord::microns_to_dbu [expr {$vdd_centre + $landing_pitch / 2.0}]]]
  set pieces [dict create]
  set sources [dict create]
  dict for {net_name phase} $phases {
    set straps {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set rects {}
    set points {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set held 0
      foreach other $straps {
        lassign $other ox0 oy0 ox1 oy1
        if {$other ne $strap && $x0 >= $ox0 && $x1 <= $ox1 && $y0 >= $oy0 && $y1 <= $oy1} {
          set held 1
        }
      }
      if {$held} {
        continue
      }
      set first [expr {$phase - $pitch * (($phase - [$die yMin]) / $pitch + 1)}]
      for {set centre $first} {$centre - $half_width < [$die yMax]} {incr centre $pitch} {
        set low [expr {max($y0, $centre - $half_width)}]
        set high [expr {min($y1, $centre + $half_width)}]
        if {$low < $high} {
          lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $x0] \
            [ord::dbu_to_microns $low] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $high]]
          lappend points [format {["TopMetal1", %.3f, %.3f]} [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
            [ord::dbu_to_microns [expr {($low + $high) / 2}]]]
        }
      }
    }
    if {[llength $rects] == 0} {
      error "supply landings: no TopMetal1 piece of $net_name under the top's straps"
    }
    dict set pieces $net_name $rects
    dict set sources $net_name $points
    puts "supply landings: $net_name, [llength $straps] pin shapes, [llength $rects] landing pieces"
  }

  # The partition's own IR analysis is fed at the same points
  set handle [open [file dirname $lef_file]/supply_landings.toml w]
  puts $handle "# Supply landings of the partition: centres of the TopMetal1 pieces under the top's straps, written by flow/abstract.tcl"
  puts $handle "\[power\]"
  dict for {net_name net_points} $sources {
    puts $handle "sources.$net_name = \[\n  [join $net_points ",\n  "],\n\]"
  }
  close $handle

  # The TopMetal1 rectangles of each supply pin's port give way to its pieces
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set output {}
  set pin ""
  set layer ""
  foreach line $lines {
    set words [string trim $line]
    if {[regexp {^PIN (\S+)$} $words -> name]} {
      set layer ""
      set pin [expr {[dict exists $pieces $name] ? $name : ""}]
    } elseif {$pin ne "" && $words eq "END $pin"} {
      set pin ""
    }
    if {$pin ne "" && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
      lappend output $line
      if {$layer eq "TopMetal1"} {
        lappend output {*}[dict get $pieces $pin]
        dict set pieces $pin {}
      }
      continue
    }
    if {$pin ne "" && $layer eq "TopMetal1" && [string match "RECT *" $words]} {
      continue
    }
    lappend output $line
  }
  dict for {net_name rects} $pieces {
    if {[llength $rects]} {
      error "supply landings: no TopMetal1 port for $net_name in $lef_file"
    }
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
}

# The final views time the built tree, so the port budgets count from its mean arrival
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $view_dir/${design}_view.sdc
read_sdc $::env(FLOW_SCAN_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_parasitics_model
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  read_corner_spef $view_dir/$design.spef
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  if {[info exists supply_landing]} {
    write_supply_landings $view_dir/$design.lef
  }
}
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
