# Fences over the macro column's pin channels, sourced by the floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Named cells of each channel's wrappers, and every other named cell as free
set channel_of_unit [dict create]
dict for {channel units} $channel_units {
  foreach unit $units {
    dict set channel_of_unit $unit $channel
  }
}
set members [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock] || [string first . $name] < 0} {
    continue
  }
  set unit [join [lrange [split $name .] 0 1] .]
  dict set members $inst [expr {[dict exists $channel_of_unit $unit] ? [dict get $channel_of_unit $unit] : "free"}]
  lappend frontier $inst
}
set members [spread_through_netlist $members $frontier]

# A cell without a name stays in a channel only while all its neighbours are
# there too, so that a mux between a wrapper and the lanes waits outside and
# only its output crosses the mouth.
set named [dict create]
foreach inst $frontier {
  dict set named $inst 1
}
set changed 1
while {$changed} {
  set changed 0
  dict for {inst member} $members {
    if {$member eq "free" || [dict exists $named $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[[$neighbour getMaster] isBlock] || ([dict exists $members $neighbour] && [dict get $members $neighbour] eq $member)} {
          continue
        }
        dict set members $inst free
        set changed 1
        break
      }
      if {[dict get $members $inst] eq "free"} {
        break
      }
    }
  }
}

# Fences over the channels
foreach channel_box [channel_boxes] {
  set box [lassign $channel_box channel]
  set region [odb::dbRegion_create $block $channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $channel]
  set count 0
  set cell_area 0.0
  dict for {inst member} $members {
    if {$member eq $channel} {
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "channel %-12s %5d cells, %8.0f um2 of cells, box %s" $channel $count $cell_area \
    [lmap value $box {expr {double($value) / $dbu}}]]
}
