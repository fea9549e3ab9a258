# Keep-out beside the long clock wires while the post-route stage routes
#
# At the top the clock's root wire runs about 1.3 mm on Metal5 through the
# channel between the west partitions, beside the sample inputs. A net that
# the post-route stage routes again may take a track next to it and add
# coupling that delays every sink below it. Each free stretch of the tracks
# within a few pitches of a long clock segment therefore gets a routing
# obstruction on that layer while the stage routes, and the obstructions are
# taken out again before the database is saved.

# Segments of at least this length count as long, and the tracks within this
# many pitches of one on either side are kept free
set clock_keepout_length_um 20.0
set clock_keepout_tracks 8

# Boxes {layer x0 y0 x1 y1} of a net's wire: wire segments on their layer,
# and vias on both their metals
proc clock_keepout_wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
        lappend boxes [list [$layer getName] {*}$box]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] {*}$box]
    }
  }
  return $boxes
}

# Every box on a layer but those of SKIP_NET: wires and vias, supply wires,
# and the obstructions and pins of placed macros and blocks. The keep-out
# passes no net, so that a clock net's own jogs and vias keep their spacing.
proc clock_keepout_layer_boxes {layer_name skip_net} {
  set block [ord::get_db_block]
  set boxes {}
  foreach net [$block getNets] {
    if {$net eq $skip_net} {
      continue
    }
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
            if {$layer_name ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
              continue
            }
          } elseif {[[$shape getTechLayer] getName] ne $layer_name} {
            continue
          }
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach box [clock_keepout_wire_boxes $net] {
      if {[lindex $box 0] eq $layer_name} {
        lappend boxes [lrange $box 1 end]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Boxes of a layer near a segment, from buckets of the layer's boxes made
# once, so that a block with many clock segments is not scanned for each
set clock_keepout_bucket [ord::microns_to_dbu 50.0]
proc clock_keepout_near {layer_name horizontal centre start end reach} {
  global clock_keepout_buckets clock_keepout_bucket
  if {![info exists clock_keepout_buckets] || ![dict exists $clock_keepout_buckets $layer_name]} {
    set buckets [dict create]
    foreach box [clock_keepout_layer_boxes $layer_name ""] {
      lassign $box x0 y0 x1 y1
      for {set column [expr {$x0 / $clock_keepout_bucket}]} {$column <= $x1 / $clock_keepout_bucket} {incr column} {
        for {set row [expr {$y0 / $clock_keepout_bucket}]} {$row <= $y1 / $clock_keepout_bucket} {incr row} {
          dict lappend buckets "$column $row" $box
        }
      }
    }
    dict set clock_keepout_buckets $layer_name $buckets
  }
  set buckets [dict get $clock_keepout_buckets $layer_name]
  if {$horizontal} {
    lassign [list $start [expr {$centre - $reach}] $end [expr {$centre + $reach}]] x0 y0 x1 y1
  } else {
    lassign [list [expr {$centre - $reach}] $start [expr {$centre + $reach}] $end] x0 y0 x1 y1
  }
  set near [dict create]
  for {set column [expr {$x0 / $clock_keepout_bucket}]} {$column <= $x1 / $clock_keepout_bucket} {incr column} {
    for {set row [expr {$y0 / $clock_keepout_bucket}]} {$row <= $y1 / $clock_keepout_bucket} {incr row} {
      if {[dict exists $buckets "$column $row"]} {
        foreach box [dict get $buckets "$column $row"] {
          dict set near $box 1
        }
      }
    }
  }
  return [dict keys $near]
}

# Free stretches of [low, high] once the given intervals are taken out
proc clock_keepout_free {low high taken} {
  set free {}
  set position $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval start end
    if {$start > $position} {
      lappend free [list $position [expr {min($start, $high)}]]
    }
    set position [expr {max($position, $end)}]
    if {$position >= $high} {
      break
    }
  }
  if {$position < $high} {
    lappend free [list $position $high]
  }
  set stretches {}
  foreach interval $free {
    if {[lindex $interval 1] > [lindex $interval 0]} {
      lappend stretches $interval
    }
  }
  return $stretches
}

# Obstructions beside each long segment of the clock nets, on its layer,
# written to FILE. Returns their number.
proc clock_keepout_create {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set long [expr {round($::clock_keepout_length_um * $dbu)}]
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set segments {}
    foreach box [clock_keepout_wire_boxes $net] {
      lassign $box layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL" && $x1 - $x0 >= $long} {
        lappend segments [list $layer $x0 $y0 $x1 $y1]
      } elseif {[$layer getDirection] eq "VERTICAL" && $y1 - $y0 >= $long} {
        lappend segments [list $layer $x0 $y0 $x1 $y1]
      }
    }
    if {[llength $segments] == 0} {
      continue
    }
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      set layer_name [$layer getName]
      set width [$layer getWidth]
      set spacing [$layer getSpacing]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
      set centre [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      set start [expr {$horizontal ? $x0 : $y0}]
      set end [expr {$horizontal ? $x1 : $y1}]
      # The tree's wires keep a non-default spacing, so the first kept track
      # is the first that stands that far from the wire, and the other
      # wires are given that spacing too
      set rule_spacing $spacing
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set rule_spacing [expr {max($spacing, [$layer_rule getSpacing])}]
        }
      }
      set spacing $rule_spacing
      set first_track [expr {int(ceil(double($rule_spacing + $width) / $pitch))}]
      set others [clock_keepout_near $layer_name $horizontal $centre $start $end \
        [expr {($::clock_keepout_tracks + 1) * $pitch + $spacing}]]
      for {set track $first_track} {$track <= $::clock_keepout_tracks} {incr track} {
        foreach side {-1 1} {
          set line [expr {$centre + $side * $track * $pitch}]
          set low_edge [expr {$line - $width / 2}]
          set high_edge [expr {$low_edge + $width}]
          # Intervals along the track that other metal holds, with the
          # layer's spacing and a track pitch at the ends
          set taken {}
          foreach box $others {
            lassign $box bx0 by0 bx1 by1
            set across_low [expr {$horizontal ? $by0 : $bx0}]
            set across_high [expr {$horizontal ? $by1 : $bx1}]
            if {$across_high + $spacing <= $low_edge || $across_low - $spacing >= $high_edge} {
              continue
            }
            set along_low [expr {$horizontal ? $bx0 : $by0}]
            set along_high [expr {$horizontal ? $bx1 : $by1}]
            lappend taken [list [expr {$along_low - $spacing - $pitch}] [expr {$along_high + $spacing + $pitch}]]
          }
          foreach free [clock_keepout_free $start $end $taken] {
            lassign $free free_low free_high
            if {$free_high - $free_low < 2 * $pitch} {
              continue
            }
            if {$horizontal} {
              set box [list $free_low $low_edge $free_high $high_edge]
            } else {
              set box [list $low_edge $free_low $high_edge $free_high]
            }
            odb::dbObstruction_create $block $layer {*}$box
            lappend rows [list [$net getName] $layer_name {*}$box]
          }
        }
      }
    }
  }
  set handle [open $file w]
  puts $handle "net\tlayer\tx0\ty0\tx1\ty1"
  foreach row $rows {
    puts $handle [join $row "\t"]
  }
  close $handle
  puts "clock keep-out: [llength $rows] obstructions beside the long clock segments, in $file"
  return [llength $rows]
}

# Takes out the obstructions that FILE lists; each must be found once
proc clock_keepout_remove {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set listed [lrange [split [string trimright [read $handle] "\n"] "\n"] 1 end]
  close $handle
  set wanted [dict create]
  foreach line $listed {
    lassign [split $line "\t"] net layer x0 y0 x1 y1
    dict set wanted "$layer $x0 $y0 $x1 $y1" 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[dict exists $wanted $key]} {
      dict unset wanted $key
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {[dict size $wanted] > 0} {
    error "clock keep-out: [dict size $wanted] listed obstructions not found"
  }
  puts "clock keep-out: $removed obstructions taken out"
}
