# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

# Every grid and strap request is kept, so that the straps can be counted
# after pdngen, which skips a strap that it cannot draw without a word
set pdn_requests {}
foreach command {define_pdn_grid add_pdn_stripe} {
  trace add execution $command enter {apply {{call operation} {lappend ::pdn_requests $call}}}
}

# Supply nets, the memories' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Metal5 runs along the rails, so over the cells it would join
# nothing, and it stays off them to leave its tracks to the signals.
define_pdn_grid -name core -voltage_domains CORE {*}[expr {[llength $grid_pin_layers] ? [list -pins $grid_pin_layers] : {}}]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
lassign $topmetal1_strap width pitch offset
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2.0 - $width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {[info exists topmetal2_strap]} {
  lassign $topmetal2_strap width pitch offset
  add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}] -extend_to_boundary
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# Memories: Metal5 straps cross their Metal4 supply bars. A turned memory's
# bars run along Metal5, so TopMetal1 lands on them directly.
define_pdn_grid -name memories -macro -cells [join $sram_masters |] -grid_over_boundary -halo 0 \
  -orient {R0 R180 MX MY}
lassign $metal5_strap width pitch offset
add_pdn_stripe -grid memories -layer Metal5 -width $width -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2.0 - $width}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
define_pdn_grid -name turned_memories -macro -cells [join $sram_masters |] -grid_over_boundary \
  -halo 0 -orient {R90 R270 MXR90 MYR90}
add_pdn_connect -grid turned_memories -layers {Metal4 TopMetal1}

# Hardened blocks: the TopMetal2 straps land on their TopMetal1 supply pins
foreach hard_block $hard_blocks {
  define_pdn_grid -name $hard_block -macro -cells $hard_block -grid_over_boundary -halo 0
  add_pdn_connect -grid $hard_block -layers {TopMetal1 TopMetal2}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Straps of each request: one at the grid's corner plus the offset and then
# every width and spacing along its area, for each place where the strap fits
# in whole. A place counts as drawn where a strap of a requested net, of the
# requested width, is centred on it.
set block [ord::get_db_block]
set drawn {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend drawn [list $net_name [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set grids [dict create]
set strap_faults 0
foreach request $pdn_requests {
  set options [dict create]
  set words [lrange $request 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-macro -grid_over_boundary -extend_to_boundary -followpins -snap_to_grid}} {
      dict set options $word 1
    } elseif {[string match -* $word] && $index + 1 < [llength $words]} {
      dict set options $word [lindex $words [incr index]]
    } else {
      error "supply straps: cannot read [lindex $request 0] option $word in: $request"
    }
  }
  if {[lindex $request 0] eq "define_pdn_grid"} {
    dict set grids [dict get $options -name] $options
    continue
  }
  if {[dict exists $options -followpins]} {
    continue
  }
  foreach option {-grid -layer -width -pitch -spacing} {
    if {![dict exists $options $option]} {
      error "supply straps: no $option in: $request"
    }
  }
  foreach option [dict keys $options] {
    if {$option ni {-grid -layer -width -pitch -spacing -offset -nets -number_of_straps -starts_with -extend_to_boundary}} {
      error "supply straps: cannot check option $option of: $request"
    }
  }
  set grid [dict get $grids [dict get $options -grid]]
  set layer [[ord::get_db_tech] findLayer [dict get $options -layer]]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set nets [expr {[dict exists $options -nets] ? [dict get $options -nets] : {VDD VSS}}]
  set width [ord::microns_to_dbu [dict get $options -width]]
  set pitch [ord::microns_to_dbu [dict get $options -pitch]]
  set step [expr {$width + [ord::microns_to_dbu [dict get $options -spacing]]}]
  set offset [ord::microns_to_dbu [expr {[dict exists $options -offset] ? [dict get $options -offset] : 0}]]
  set limit [expr {[dict exists $options -number_of_straps] ? [dict get $options -number_of_straps] : -1}]

  # Areas: the core, or each instance of the grid's cells
  set areas {}
  if {[dict exists $grid -macro]} {
    foreach inst [$block getInsts] {
      if {[regexp "^([dict get $grid -cells])\$" [[$inst getMaster] getName]] &&
          (![dict exists $grid -orient] || [$inst getOrient] in [dict get $grid -orient])} {
        set box [$inst getBBox]
        lappend areas [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    set box [$block getCoreArea]
    lappend areas [list core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set wanted 0
  set missing {}
  foreach area $areas {
    lassign $area name x0 y0 x1 y1
    set low [expr {$vertical ? $x0 : $y0}]
    set high [expr {$vertical ? $x1 : $y1}]
    set count 0
    for {set repeat 0} {$limit < 0 || $repeat < $limit} {incr repeat} {
      set first [expr {$low + $offset + $repeat * $pitch}]
      if {$first - $width / 2 > $high} {
        break
      }
      for {set slot 0} {$slot < [llength $nets]} {incr slot} {
        set centre [expr {$first + $slot * $step}]
        if {$centre - $width / 2 < $low || $centre + $width / 2 > $high} {
          continue
        }
        incr wanted
        set found 0
        foreach shape $drawn {
          lassign $shape net_name layer_name sx0 sy0 sx1 sy1
          if {$net_name ni $nets || $layer_name ne [$layer getName]} {
            continue
          }
          set shape_width [expr {$vertical ? $sx1 - $sx0 : $sy1 - $sy0}]
          set shape_centre [expr {$vertical ? ($sx0 + $sx1) / 2 : ($sy0 + $sy1) / 2}]
          set along [expr {$vertical ? [list $sy0 $sy1 $y0 $y1] : [list $sx0 $sx1 $x0 $x1]}]
          if {$shape_width == $width && abs($shape_centre - $centre) <= 1 &&
              [lindex $along 0] < [lindex $along 3] && [lindex $along 1] > [lindex $along 2]} {
            set found 1
            break
          }
        }
        if {!$found} {
          lappend missing "$name at [ord::dbu_to_microns $centre]"
        }
      }
    }
  }
  # A macro grid without instances asks for nothing here (pdngen warns of it)
  if {[llength $areas] == 0} {
    puts "supply straps: [dict get $options -grid] [$layer getName] [dict get $options -width] um, no instances"
    continue
  }
  puts "supply straps: [dict get $options -grid] [$layer getName] [dict get $options -width] um, [expr {$wanted - [llength $missing]}] of $wanted straps drawn"
  if {$wanted == 0 || [llength $missing]} {
    puts "supply straps: not drawn for: [lrange $request 1 end]: [lrange $missing 0 9]"
    incr strap_faults
  }
}
if {$strap_faults} {
  error "supply straps: $strap_faults strap requests are not drawn in full"
}

# TopMetal2 pairs mirror-symmetric about the die's middle row, with a VDD
# strap on it, and every supply pin piece of a hardened block under a strap
# of its own net, which is where its abstract says that the top lands
if {[info exists topmetal2_strap]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strap_boxes [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach strap [$swire getWires] {
        if {![$strap isVia] && [[$strap getTechLayer] getName] eq "TopMetal2"} {
          dict lappend strap_boxes $net_name [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
        }
      }
    }
  }
  set middle_twice [expr {[$die yMin] + [$die yMax]}]
  set middle_found 0
  dict for {net_name boxes} $strap_boxes {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[list $x0 [expr {$middle_twice - $y1}] $x1 [expr {$middle_twice - $y0}]] ni $boxes} {
        error "supply straps: $net_name TopMetal2 strap at $box has no mirror image about the middle row"
      }
      if {$net_name eq "VDD" && $y0 + $y1 == $middle_twice} {
        set middle_found 1
      }
    }
  }
  if {!$middle_found} {
    error "supply straps: no VDD strap on the die's middle row"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        continue
      }
      set pieces 0
      set columns [dict create]
      set landed [dict create]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "TopMetal1"} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          set covered 0
          foreach box [dict get $strap_boxes [$net getName]] {
            lassign $box x0 y0 x1 y1
            if {[$rect xMin] >= $x0 && [$rect xMax] <= $x1 && [$rect yMin] >= $y0 && [$rect yMax] <= $y1} {
              set covered 1
              dict incr landed $box
            }
          }
          dict set columns [$rect xMin] 1
          if {!$covered} {
            error "supply straps: [$inst getName] [$net getName] pin piece at [$rect xMin] [$rect yMin] lies under no strap of its net"
          }
          incr pieces
        }
      }
      # Every strap of the net that crosses the block lands on each of its pins
      set inst_box [$inst getBBox]
      foreach box [dict get $strap_boxes [$net getName]] {
        lassign $box x0 y0 x1 y1
        if {$y1 <= [$inst_box yMin] || $y0 >= [$inst_box yMax] || $x1 <= [$inst_box xMin] || $x0 >= [$inst_box xMax]} {
          continue
        }
        set count [expr {[dict exists $landed $box] ? [dict get $landed $box] : 0}]
        if {$count != [dict size $columns]} {
          error "supply straps: [$net getName] strap at $box lands on $count of [$inst getName]'s [dict size $columns] pins"
        }
      }
      puts "supply straps: [$inst getName] [$net getName], $pieces pin pieces on [dict size $columns] pins, each under a strap of its net"
    }
  }
}

# Supply taps: the TopMetal2 strap points under each landing, for sign-off's sources
if {[info exists tap_centres]} {
  set block [ord::get_db_block]
  set half [ord::microns_to_dbu [expr {$tap_size / 2.0}]]
  set points [dict create VDD {} VSS {}]
  foreach tap $tap_centres {
    lassign $tap net_name x y
    set x0 [expr {[ord::microns_to_dbu $x] - $half}]
    set x1 [expr {[ord::microns_to_dbu $x] + $half}]
    set y0 [expr {[ord::microns_to_dbu $y] - $half}]
    set y1 [expr {[ord::microns_to_dbu $y] + $half}]
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach strap [$swire getWires] {
        if {[$strap isVia] || [[$strap getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        set strap_y [expr {([$strap yMin] + [$strap yMax]) / 2}]
        set left [expr {max($x0, [$strap xMin])}]
        set right [expr {min($x1, [$strap xMax])}]
        if {$strap_y < $y0 || $strap_y > $y1 || $left >= $right} {
          continue
        }
        foreach point_x [list $left [expr {($left + $right) / 2}] $right] {
          dict lappend points $net_name [format {["TopMetal2", %.2f, %.2f]} \
            [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $strap_y]]
          incr found
        }
      }
    }
    if {$found == 0} {
      error "no $net_name strap under the tap at $x $y"
    }
  }
  set handle [open $build_dir/power/supply_taps.toml w]
  puts $handle "# Supply taps of the top: TopMetal2 strap points under each landing, written by flow/power_grid.tcl"
  puts $handle "\[power\]"
  dict for {net_name net_points} $points {
    puts $handle "sources.$net_name = \[\n  [join $net_points ",\n  "],\n\]"
  }
  close $handle
}

save_stage power
