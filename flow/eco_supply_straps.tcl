# TopMetal2 supply straps of the top, laid again mirror-symmetric

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findLayer TopVia2]
set supply_nets {VDD VSS}

proc shape_via {shape} {
  if {[$shape getBlockVia] ne "NULL"} {
    return [$shape getBlockVia]
  }
  return [$shape getTechVia]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc boxes_overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_inside {inner outer} {
  lassign $inner ax0 ay0 ax1 ay1
  lassign $outer bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# Supply shapes of the top
set straps [dict create]
set stacks [dict create]
set lower_vias [dict create]
set metal1 [dict create]
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] != 1} {
    error "supply straps: $net_name has no single special wire"
  }
  dict set straps $net_name {}
  dict set stacks $net_name {}
  dict set lower_vias $net_name {}
  dict set metal1 $net_name {}
  foreach shape [[lindex [$net getSWires] 0] getWires] {
    if {[$shape isVia]} {
      set top_layer [[shape_via $shape] getTopLayer]
      if {$top_layer eq $top_metal2} {
        dict lappend stacks $net_name $shape
      } elseif {$top_layer eq $top_metal1} {
        dict lappend lower_vias $net_name [box_of $shape]
      }
    } elseif {[$shape getTechLayer] eq $top_metal2} {
      dict lappend straps $net_name $shape
    } elseif {[$shape getTechLayer] eq $top_metal1} {
      dict lappend metal1 $net_name $shape
    }
  }
  puts "supply straps: $net_name before, [llength [dict get $straps $net_name]] TopMetal2 straps,\
    [llength [dict get $stacks $net_name]] TopVia2 stacks, [llength [dict get $metal1 $net_name]] TopMetal1 shapes"
}

# Step that puts a strap centre on the die's middle row. The grid stage
# counts the pairs from the south edge, so the mirrored south partitions meet
# their corner landing's VSS strap 31 um in from their edge, and sign-off
# reads twice the north's VSS drop at them.
lassign $topmetal2_strap strap_width strap_pitch
set half_pitch [ord::microns_to_dbu [expr {$strap_pitch / 2.0}]]
set width [ord::microns_to_dbu $strap_width]
set die [$block getDieArea]
set middle [ord::microns_to_dbu [expr {$die_height / 2.0}]]
if {[$die yMin] + [$die yMax] != 2 * $middle} {
  error "supply straps: the die's middle row is not at [expr {$die_height / 2.0}] um"
}
set centres {}
set centre_nets [dict create]
dict for {net_name shapes} $straps {
  foreach strap $shapes {
    if {[$strap yMax] - [$strap yMin] != $width} {
      error "supply straps: $net_name strap at [box_of $strap] is not $strap_width um wide"
    }
    set centre [expr {([$strap yMin] + [$strap yMax]) / 2}]
    lappend centres $centre
    dict set centre_nets $centre $net_name
  }
}
set first [tcl::mathfunc::min {*}$centres]
foreach centre $centres {
  if {($centre - $first) % $half_pitch} {
    error "supply straps: the strap at [ord::dbu_to_microns $centre] um is off the $strap_pitch um pattern"
  }
}

# Two steps, half a pair apart, lay the pattern mirror-symmetric, one with a
# VSS strap on the middle row and one with a VDD strap there. Sign-off ties a
# partition's load to the centre of each shape of its supply pins, the 1.64 um
# end pieces too, and reads the rail whose strap is on the middle row even
# across the halves and the other rail higher at the south partitions. With
# VSS there (release 1.1) VSS read 2.0 to 2.3 mV at the partitions, but VDD
# rose from release 1.0's 5.50 to 5.75 mV. With VDD there both rails stay
# below release 1.0's, VDD at 3.48 and VSS at 6.08 mV, and with the end pieces
# taken off the partition's abstract both rails fall too (record "The top's
# uneven VSS drop").
set middle_row_net VDD
set shift [expr {($middle - $first) % $half_pitch}]
if {[dict get $centre_nets [expr {$middle - $shift}]] ne $middle_row_net} {
  set shift [expr {$shift - $half_pitch}]
}
if {[dict get $centre_nets [expr {$middle - $shift}]] ne $middle_row_net} {
  error "supply straps: no $middle_row_net strap comes onto the middle row"
}
puts "supply straps: pattern moves [ord::dbu_to_microns $shift] um north, a $middle_row_net strap on the middle row"

# New straps. One that would stick out of the die is left out, as the grid
# stage leaves it out.
set new_straps [dict create]
set moved [dict create]
dict for {net_name shapes} $straps {
  dict set new_straps $net_name {}
  foreach strap $shapes {
    lassign [box_of $strap] x0 y0 x1 y1
    set box [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
    if {[lindex $box 1] < [$die yMin] || [lindex $box 3] > [$die yMax]} {
      continue
    }
    dict lappend new_straps $net_name $box
    dict set moved "$net_name $y0 $y1" $box
  }
}

# Mirror symmetry
dict for {net_name boxes} $new_straps {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[list $x0 [expr {2 * $middle - $y1}] $x1 [expr {2 * $middle - $y0}]] ni $boxes} {
      error "supply straps: $net_name strap at $box has no mirror image"
    }
  }
}

# TopMetal2 pin shapes go with their straps
set pins [dict create]
foreach net_name $supply_nets {
  dict set pins $net_name {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lassign [box_of $box] x0 y0 x1 y1
        if {$layer eq $top_metal2} {
          set strap_key "$net_name $y0 $y1"
          if {![dict exists $moved $strap_key]} {
            set on_strap 0
            foreach strap [dict get $straps $net_name] {
              set on_strap [expr {$on_strap || [box_inside [list $x0 $y0 $x1 $y1] [box_of $strap]]}]
            }
            if {!$on_strap} {
              error "supply straps: $net_name pin shape at $x0 $y0 $x1 $y1 lies on no strap"
            }
            continue
          }
          set y0 [lindex [dict get $moved $strap_key] 1]
          set y1 [lindex [dict get $moved $strap_key] 3]
        }
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
      }
      dict lappend pins $net_name [list $bterm [$bpin getPlacementStatus] $boxes]
      odb::dbBPin_destroy $bpin
    }
  }
}

# Old straps and stacks out, new straps in
dict for {net_name shapes} $straps {
  foreach shape [concat $shapes [dict get $stacks $net_name]] {
    odb::dbSBox_destroy $shape
  }
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach box [dict get $new_straps $net_name] {
    odb::dbSBox_create $swire $top_metal2 {*}$box STRIPE
  }
}

# TopVia2 rule of the kit: cut, spacing, and 0.5 um enclosure by both metals
set cut_size [$top_via2 getWidth]
set cut_spacing [$top_via2 getSpacing]
set enclosure [ord::microns_to_dbu 0.5]
set cut_pitch [expr {$cut_size + $cut_spacing}]
set least_crossing [expr {$cut_size + 2 * $enclosure}]

# The grid stage ends a TopMetal1 piece of the top on the last strap that it
# crosses. Where a moved strap now only grazes such an end, too little for a
# cut, the piece is cut back to the strap's edge, so that no crossing goes
# without a via. Metal only goes, so no signal wire can come too close.
foreach net_name $supply_nets {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set shapes {}
  foreach shape [dict get $metal1 $net_name] {
    lassign [box_of $shape] x0 y0 x1 y1
    set new_y0 $y0
    set new_y1 $y1
    foreach strap [dict get $new_straps $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      set overlap_height [expr {min($y1, $sy1) - max($y0, $sy0)}]
      if {![boxes_overlap [box_of $shape] $strap] || $overlap_height >= $least_crossing} {
        continue
      }
      if {$y1 > $sy0 && $y1 <= $sy1 && $y0 < $sy0} {
        set new_y1 $sy0
      } elseif {$y0 >= $sy0 && $y0 < $sy1 && $y1 > $sy1} {
        set new_y0 $sy1
      } else {
        error "supply straps: $net_name TopMetal1 shape at [box_of $shape] crosses the strap at $strap too narrowly"
      }
    }
    if {$new_y0 == $y0 && $new_y1 == $y1} {
      lappend shapes $shape
      continue
    }
    set cut_back [list $x0 $y0 $x1 $y1]
    set kept [list $x0 $new_y0 $x1 $new_y1]
    foreach via [dict get $lower_vias $net_name] {
      if {[boxes_overlap $via $cut_back] && ![box_inside $via $kept]} {
        error "supply straps: cutting back $net_name TopMetal1 at $cut_back would cut its via at $via"
      }
    }
    set shape_type [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
    lappend shapes [odb::dbSBox_create $swire $top_metal1 {*}$kept $shape_type]
    puts "supply straps: $net_name TopMetal1 at $cut_back cut back to $kept"
  }
  dict set metal1 $net_name $shapes
}

# TopMetal1 supply metal under the straps: the top's own shapes and the
# partitions' pins. A pin's end stubs lie inside its full shape, so only
# shapes that no other shape of the pin holds are kept.
set targets [dict create]
foreach net_name $supply_nets {
  dict set targets $net_name [lmap shape [dict get $metal1 $net_name] {box_of $shape}]
}
set partition_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supply_nets} {
      continue
    }
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $top_metal1} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach shape $shapes {
      set held 0
      foreach other $shapes {
        if {$other ne $shape && [box_inside $shape $other]} {
          set held 1
        }
      }
      if {!$held} {
        dict lappend targets [$net getName] $shape
        dict lappend partition_pins "[$inst getName] [$net getName]" $shape
      }
    }
  }
}

# TopVia2 stacks sized to each crossing, named as the grid stage names them.
# Cuts fill the crossing at the kit's pitch, with the least enclosure on the
# sides that the metal runs on.
proc stack_via {width height} {
  global block cut_size cut_spacing cut_pitch enclosure top_metal1 top_metal2 top_via2
  set columns [expr {($width - 2 * $enclosure + $cut_spacing) / $cut_pitch}]
  set rows [expr {($height - 2 * $enclosure + $cut_spacing) / $cut_pitch}]
  if {$columns < 1 || $rows < 1} {
    return "NULL"
  }
  set name via6_7_${width}_${height}_${rows}_${columns}_${cut_pitch}_${cut_pitch}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  $params setBottomLayer $top_metal1
  $params setCutLayer $top_via2
  $params setTopLayer $top_metal2
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $cut_spacing
  $params setYCutSpacing $cut_spacing
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set cuts_width [expr {$columns * $cut_pitch - $cut_spacing}]
  set cuts_height [expr {$rows * $cut_pitch - $cut_spacing}]
  $params setXBottomEnclosure [expr {($width - $cuts_width) / 2}]
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure [expr {($height - $cuts_height) / 2}]
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

set new_stacks [dict create]
foreach net_name $supply_nets {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  dict set new_stacks $net_name {}
  foreach strap [dict get $new_straps $net_name] {
    lassign $strap sx0 sy0 sx1 sy1
    set made {}
    foreach target [dict get $targets $net_name] {
      lassign $target tx0 ty0 tx1 ty1
      set crossing [list [expr {max($sx0, $tx0)}] [expr {max($sy0, $ty0)}] \
        [expr {min($sx1, $tx1)}] [expr {min($sy1, $ty1)}]]
      lassign $crossing x0 y0 x1 y1
      if {$x0 >= $x1 || $y0 >= $y1 || $crossing in $made} {
        continue
      }
      set via [stack_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      if {$via eq "NULL"} {
        error "supply straps: $net_name crossing at $crossing is too small for a TopVia2 stack"
      }
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      lappend made $crossing
      dict lappend new_stacks $net_name $crossing
    }
    if {[llength $made] == 0} {
      error "supply straps: $net_name strap at $strap crosses no TopMetal1 supply metal"
    }
  }
}

# Every crossing with a partition pin has its stack
dict for {key shapes} $partition_pins {
  lassign $key inst_name net_name
  set crossings 0
  foreach shape $shapes {
    foreach strap [dict get $new_straps $net_name] {
      if {![boxes_overlap $shape $strap]} {
        continue
      }
      incr crossings
      set found 0
      foreach stack [dict get $new_stacks $net_name] {
        set found [expr {$found || ([boxes_overlap $stack $shape] && [boxes_overlap $stack $strap])}]
      }
      if {!$found} {
        error "supply straps: $inst_name $net_name pin at $shape crosses the strap at $strap without a via"
      }
    }
  }
  puts "supply straps: $inst_name $net_name, [llength $shapes] pins, $crossings crossings, all with stacks"
}

# TopMetal1 pieces that only the old straps held, at the south die edge, lose
# their last connection. They go, with their pin shapes, as the grid stage
# would leave them out.
set removed_boxes [dict create]
foreach net_name $supply_nets {
  set kept {}
  set dropped {}
  foreach shape [dict get $metal1 $net_name] {
    set box [box_of $shape]
    set joined 0
    foreach via [concat [dict get $lower_vias $net_name] [dict get $new_stacks $net_name]] {
      set joined [expr {$joined || [boxes_overlap $via $box]}]
    }
    if {$joined} {
      lappend kept $box
    } else {
      lappend dropped [list $shape $box]
    }
  }
  dict set removed_boxes $net_name {}
  foreach item $dropped {
    lassign $item shape box
    set touching 0
    foreach other $kept {
      set touching [expr {$touching || [boxes_overlap $other $box]}]
    }
    if {$touching} {
      continue
    }
    dict lappend removed_boxes $net_name $box
    odb::dbSBox_destroy $shape
  }
  puts "supply straps: $net_name, [llength [dict get $removed_boxes $net_name]] TopMetal1 pieces left without a connection removed"
}

# Supply pins again, with the moved TopMetal2 shapes
foreach net_name $supply_nets {
  foreach pin [dict get $pins $net_name] {
    lassign $pin bterm status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set gone 0
      if {$layer eq $top_metal1} {
        foreach removed [dict get $removed_boxes $net_name] {
          set gone [expr {$gone || [box_inside [list $x0 $y0 $x1 $y1] $removed]}]
        }
      }
      if {!$gone} {
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      }
    }
    $bpin setPlacementStatus $status
  }
}

foreach net_name $supply_nets {
  set strap_count [llength [dict get $new_straps $net_name]]
  set stack_count [llength [dict get $new_stacks $net_name]]
  puts "supply straps: $net_name after, $strap_count TopMetal2 straps, $stack_count TopVia2 stacks"
}

# Supply taps: the TopMetal2 strap points under each landing, for sign-off's sources
set half [ord::microns_to_dbu [expr {$tap_size / 2.0}]]
set points [dict create VDD {} VSS {}]
foreach tap $tap_centres {
  lassign $tap net_name x y
  set x0 [expr {[ord::microns_to_dbu $x] - $half}]
  set x1 [expr {[ord::microns_to_dbu $x] + $half}]
  set y0 [expr {[ord::microns_to_dbu $y] - $half}]
  set y1 [expr {[ord::microns_to_dbu $y] + $half}]
  set found 0
  foreach strap [dict get $new_straps $net_name] {
    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
    set strap_y [expr {($strap_y0 + $strap_y1) / 2}]
    set left [expr {max($x0, $strap_x0)}]
    set right [expr {min($x1, $strap_x1)}]
    if {$strap_y < $y0 || $strap_y > $y1 || $left >= $right} {
      continue
    }
    foreach point_x [list $left [expr {($left + $right) / 2}] $right] {
      dict lappend points $net_name [format {["TopMetal2", %.2f, %.2f]} \
        [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $strap_y]]
      incr found
    }
  }
  if {$found == 0} {
    error "supply straps: no $net_name strap under the tap at $x $y"
  }
}
file mkdir $build_dir/power
set handle [open $build_dir/power/supply_taps.toml w]
puts $handle "# Supply taps of the top: TopMetal2 strap points under each landing, written by flow/eco_supply_straps.tcl"
puts $handle "\[power\]"
dict for {net_name net_points} $points {
  puts $handle "sources.$net_name = \[\n  [join $net_points ",\n  "],\n\]"
}
close $handle
