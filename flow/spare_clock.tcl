# Spare flops on the leaves of a built clock tree

# Spare flops leave the clock net before the tree builder runs, and their
# nets are returned for the reconnection
proc spare_clock_release {} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set clock_pin [$inst findITerm CLK]
      lappend released [list $inst [$clock_pin getNet]]
      $clock_pin disconnect
    }
  }
  puts "spare clock: [llength $released] spare flops off the clock net while the tree is built"
  return $released
}

# A leaf of the tree: a clock buffer whose loads are all register clock pins,
# reached from the clock port through buffers alone, so no clock gate
proc spare_clock_leaves {port_net} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        incr loads
      } else {
        set leaf 0
      }
    }
    if {!$leaf || $loads == 0 || $driver eq "" || [[$driver getMaster] getName] ni $::clock_buffers} {
      continue
    }
    set upstream $driver
    for {set depth 0} {$depth < 32} {incr depth} {
      set input [$upstream findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set input_net [$input getNet]
      if {$input_net eq $port_net} {
        lappend leaves [list $net $driver $loads]
        break
      }
      set upstream ""
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set upstream [$iterm getInst]
        }
      }
      if {$upstream eq "" || [[$upstream getMaster] getName] ni $::clock_buffers} {
        break
      }
    }
  }
  return $leaves
}

# Each released flop joins the nearest leaf of its own clock that drives
# fewer loads than the fanout limit
proc spare_clock_attach {released} {
  set block [ord::get_db_block]
  set leaves_by_port [dict create]
  set joined 0
  set longest 0
  foreach item $released {
    lassign $item inst port_net
    set port_name [$port_net getName]
    if {![dict exists $leaves_by_port $port_name]} {
      dict set leaves_by_port $port_name [spare_clock_leaves $port_net]
    }
    set leaves [dict get $leaves_by_port $port_name]
    lassign [spare_centre $inst] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] net driver loads
      if {$loads >= $::clock_cluster_size} {
        continue
      }
      lassign [spare_centre $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "spare clock: no leaf of $port_name with room for [$inst getName]"
    }
    lassign [lindex $leaves $best] net driver loads
    [$inst findITerm CLK] connect $net
    lset leaves $best 2 [expr {$loads + 1}]
    dict set leaves_by_port $port_name $leaves
    set longest [expr {max($longest, $best_distance)}]
    incr joined
  }
  puts "spare clock: $joined spare flops on leaves of the tree, the farthest [ord::dbu_to_microns $longest] um from its leaf buffer"
}
