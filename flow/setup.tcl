# Kit views and stage helpers for every physical stage

set design $::env(FLOW_DESIGN)
set build_dir $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$design.settings.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Technology, cells and memories, at the slow corner unless a stage asks for
# another. Stages from the clock tree on time the slow and fast corners together.
source $flow_dir/views.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc read_corner_liberty {corner file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [macro_view $master lef]
}
set block_views [expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : "abstract"}]
foreach block $hard_blocks {
  read_lef build/$block/$block_views/$block.lef
}
foreach timing_corner $corners {
  read_corner_liberty $timing_corner [cell_liberty [dict get $cell_corners $timing_corner]]
  foreach master $sram_masters {
    read_corner_liberty $timing_corner [macro_view $master lib [dict get $sram_corners $timing_corner]]
  }

  # Hardened blocks, placed or final, from their own build
  foreach block $hard_blocks {
    read_corner_liberty $timing_corner build/$block/$block_views/${block}_$timing_corner.lib
  }
}

# Stages from the stitched chains on also constrain the scan ports. Once the
# tree is built the port budgets count from its mean arrival, so the flag is
# set before the constraints are read.
proc load_stage {stage} {
  read_db $::build_dir/$stage/$::design.odb
  set ::clock_tree_built [expr {$stage ni {floorplan scan power global place}}]
  read_sdc $::env(FLOW_SDC)
  if {$stage ni {floorplan scan power global}} {
    read_sdc $::env(FLOW_SCAN_SDC)
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_parasitics_model
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  write_def $::build_dir/$stage/$::design.def
}

# Wire parasitics before extraction, for each corner. The layer values are
# those of the kit's own place-and-route set-up; Metal1 capacitance is fitted
# there as zero.
proc set_parasitics_model {} {
  set layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
    TopMetal1 1.280488E-05 1.108496E-04
  }
  foreach timing_corner $::corners {
    set scale [dict get $::capacitance_scale $timing_corner]
    set which [expr {[llength $::corners] > 1 ? [list -corner $timing_corner] : {}}]
    foreach {layer resistance capacitance} $layers {
      set_layer_rc {*}$which -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc {*}$which -via $via -resistance 2.0E-3
    }
    set_layer_rc {*}$which -via TopVia1 -resistance 0.4E-3
    set_wire_rc {*}$which -signal -layers {Metal2 Metal3}
    set_wire_rc {*}$which -clock -layers {Metal4 Metal5}
  }
}

# Extracted parasitics of a stage, read for each corner with its own
# capacitance scale
proc read_corner_spef {spef} {
  foreach timing_corner $::corners {
    set scale [dict get $::capacitance_scale $timing_corner]
    set scaled [file rootname $spef]_$timing_corner.spef
    set source [open $spef]
    set target [open $scaled w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        set line "*C_UNIT [expr {$value * $scale}] $unit"
      }
      puts $target $line
    }
    close $source
    close $target
    if {[llength $::corners] > 1} {
      read_spef -corner $timing_corner $scaled
    } else {
      read_spef $scaled
    }
  }
}

# Cells added by repair and the tree join the logic area that they stand in,
# so that legalization keeps them there. Without logic areas this does nothing.
proc join_logic_areas {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  if {[llength $regions] == 0} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region $regions {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "logic areas: $joined new cells joined"
}

# Cells without a name of their own join the group that reaches them first
# through the netlist, by most votes among the cells of that step. Wide nets
# (clock, resets, selects) and the blocks' pins are not followed. members
# maps each named cell to its group, frontier lists them.
proc spread_through_netlist {members frontier} {
  set widest_net 16
  while {[llength $frontier]} {
    set votes [dict create]
    foreach inst $frontier {
      set group [dict get $members $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $widest_net} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $members $neighbour] || [[$neighbour getMaster] isBlock]} {
            continue
          }
          dict incr votes "$neighbour $group"
        }
      }
    }
    set best [dict create]
    dict for {key count} $votes {
      lassign $key neighbour group
      if {![dict exists $best $neighbour] || $count > [lindex [dict get $best $neighbour] 1]} {
        dict set best $neighbour [list $group $count]
      }
    }
    set frontier {}
    dict for {neighbour choice} $best {
      dict set members $neighbour [lindex $choice 0]
      lappend frontier $neighbour
    }
  }
  return $members
}

# Pin channels of the macro column, one {name x0 y0 x1 y1} in database
# units for each pair of memories that face each other, inside their halos and
# from the core's west edge to the end of the shorter memory
proc channel_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::macro_halo]
  set boxes {}
  set index 0
  foreach channel [dict keys $::channel_units] {
    set pair {}
    foreach place [lrange $::macro_places [expr {2 * $index}] [expr {2 * $index + 1}]] {
      lassign $place master number
      set names {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
          lappend names [$inst getName]
        }
      }
      lappend pair [[$block findInst [lindex [lsort -dictionary $names] $number]] getBBox]
    }
    lassign $pair lower upper
    lappend boxes [list $channel [$core xMin] [expr {[$lower yMax] + $halo}] \
      [expr {min([$lower xMax], [$upper xMax]) + $halo}] [expr {[$upper yMin] - $halo}]]
    incr index
  }
  return $boxes
}

# Capacity held back on the crowded lower layers, so that detailed routing
# converges in far less time
proc set_routing_adjustments {} {
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Scan twins from the cell library: a flop with SCD and SCE whose name less
# the leading s names a plain flop with the same other pins
proc scan_twins {} {
  set db [ord::get_db]
  set twins [dict create]
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
      }
      if {![regexp {^(sg13g2_)s(d\w+)$} $name -> prefix base]} {
        continue
      }
      set plain [$db findMaster $prefix$base]
      if {$plain eq "NULL"} {
        continue
      }
      set pins_match 1
      foreach mterm [$plain getMTerms] {
        if {[$master findMTerm [$mterm getName]] eq "NULL"} {
          set pins_match 0
        }
      }
      if {$pins_match} {
        dict set twins $prefix$base $name
      }
    }
  }
  if {[dict size $twins] == 0} {
    error "no scan twins found in the cell library"
  }
  return $twins
}

# Port that clocks a pin, through buffers, inverters and clock gates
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
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
