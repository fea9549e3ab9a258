# Ring memories' clock trunk

# The ring memories' read data take 6.45 to 6.6 ns from their clock at the
# slow corner, so their clock must lead the registers that take the data by
# about 1.1 ns at 150 MHz. The tree builder hangs them on short branches deep
# in the tree, which gave 0.83 ns. Here their clock pins leave those branches
# for a trunk of their own from the root buffer's output: a chain of buffers
# whose last stands between the pins, the others beside the root. A chain
# that starts small loads the root's net less (it carried 47 fF), but each
# stage costs the lead about 0.1 ns.
proc memory_clock_trunk {masters buffer_masters} {
  set block [ord::get_db_block]

  # Root buffer: the tree's buffer on the clock port's net
  set port_net [$block findNet [lindex $::scan_clock_ports 0]]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::clock_root_buffer} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "memory clock: no root buffer on [$port_net getName]"
  }
  set root_net [[$root findITerm X] getNet]

  # Clock pins of the memories, and the branch buffers that only they load
  set pins {}
  set branches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    lappend pins $pin
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver ne "" && $loads == 1 && [[$driver getMaster] getName] in $::clock_buffers} {
      lappend branches [list $driver $net]
    }
  }
  if {[llength $pins] == 0} {
    error "memory clock: no clock pin of $masters"
  }

  # The chain's last buffer stands at the pins' centre, the others beside the root
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $pins]}]
    set pin_y [expr {$pin_y + $y / [llength $pins]}]
  }
  lassign [$root getLocation] root_x root_y
  set rule [$root_net getNonDefaultRule]
  set input_net $root_net
  set count [llength $buffer_masters]
  for {set index 0} {$index < $count} {incr index} {
    set master [[ord::get_db] findMaster [lindex $buffer_masters $index]]
    set buffer [odb::dbInst_create $block $master ring_clock_buffer_$index]
    if {$index == $count - 1} {
      $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
      set net [odb::dbNet_create $block ring_clock]
    } else {
      $buffer setLocation [expr {int($root_x)}] [expr {int($root_y)}]
      set net [odb::dbNet_create $block ring_clock_trunk_$index]
    }
    $buffer setPlacementStatus PLACED
    $net setSigType CLOCK
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    set input_net $net
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $input_net
  }

  # The old branch buffers drive nothing now, nor may a buffer above them
  # that fed only them
  set removed 0
  while {[llength $branches]} {
    set upstream {}
    foreach branch $branches {
      lassign $branch driver net
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input_net eq "NULL" || [llength [$input_net getITerms]] != 1} {
        continue
      }
      set parent [[lindex [$input_net getITerms] 0] getInst]
      if {[[$parent getMaster] getName] ni $::clock_buffers} {
        error "memory clock: [$input_net getName] is left without loads behind [$parent getName]"
      }
      lappend upstream [list $parent $input_net]
    }
    set branches $upstream
  }
  puts "memory clock: [llength $pins] clock pins on a trunk of $count buffers from [$root getName],\
    [ord::dbu_to_microns [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]] um, $removed branch buffers removed"
}
