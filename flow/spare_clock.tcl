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

# Each island's released flops get leaf buffers of their own, a cluster at
# most to a buffer, placed among the flops and fed from the nearest net that
# feeds leaves and has room. The spares are then clocked as a leaf's sinks
# are. The tree's leaves are nearly all full, so joining the nearest leaf
# with room had left spares up to 1,250 um from their leaf buffer, and the
# latest of them set the partition's insertion.
proc spare_clock_attach {released} {
  set block [ord::get_db_block]
  set islands [dict create]
  foreach item $released {
    lassign $item inst port_net
    if {![regexp "^${::spare_prefix}(.+?)_" [$inst getName] -> island]} {
      error "spare clock: no island in the name [$inst getName]"
    }
    dict lappend islands [list [$port_net getName] $island] $inst
  }
  set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set buffers 0
  set longest 0
  dict for {key flops} $islands {
    lassign $key port_name island
    set port_net [$block findNet $port_name]
    set parents {}
    foreach leaf [spare_clock_leaves $port_net] {
      set parent [[[lindex $leaf 1] findITerm A] getNet]
      if {$parent ni $parents} {
        lappend parents $parent
      }
    }
    set flops [lsort -command spare_clock_by_x $flops]
    for {set first 0} {$first < [llength $flops]} {incr first $::clock_cluster_size} {
      set group [lrange $flops $first [expr {$first + $::clock_cluster_size - 1}]]
      set x 0
      set y 0
      foreach flop $group {
        lassign [spare_centre $flop] flop_x flop_y
        set x [expr {$x + $flop_x / [llength $group]}]
        set y [expr {$y + $flop_y / [llength $group]}]
      }
      # Nearest pin of a feeding net that drives fewer loads than a cluster
      set best ""
      set best_distance 0
      foreach parent $parents {
        set loads 0
        set distance -1
        foreach iterm [$parent getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
          lassign [spare_centre [$iterm getInst]] pin_x pin_y
          set pin_distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
          if {$distance < 0 || $pin_distance < $distance} {
            set distance $pin_distance
          }
        }
        if {$loads < $::clock_cluster_size && ($best eq "" || $distance < $best_distance)} {
          set best $parent
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "spare clock: no net feeding leaves of $port_name has room for island $island"
      }
      set name clkbuf_spare_${island}_[expr {$first / $::clock_cluster_size}]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
      $net setSigType CLOCK
      set rule [$best getNonDefaultRule]
      if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
      }
      [$buffer findITerm A] connect $best
      [$buffer findITerm X] connect $net
      foreach flop $group {
        [$flop findITerm CLK] connect $net
      }
      incr buffers
      set longest [expr {max($longest, $best_distance)}]
    }
  }
  puts "spare clock: [llength $released] spare flops on $buffers leaf buffers of their own, the farthest\
    [ord::dbu_to_microns $longest] um from the net that feeds it"
}

proc spare_clock_by_x {a b} {
  return [expr {[lindex [spare_centre $a] 0] - [lindex [spare_centre $b] 0]}]
}
