# Miss flag ECO of release 2.1 on the routed release 2.0 partition, in metal alone
#
# Each tracker context gets its miss flag from one spare flop and about ten
# spare gates of a logic island (specification, section "Tracker rule"). With
# H the hold-off register, M the flag, CLR the context's clear (BIST hand-back
# or SF disable), U its update strobe, and q and a the tracker's qualify and
# agree of the window now ending:
#
#   P  = H & ~M & ~CLR             (the run holds off and has not bridged)
#   U2 = U & ~P                    (count and hold-off update only outside P)
#   U1 = U & (~P | a)              (the last bin loads only outside P or on agree)
#   M' = (P & U & ~(q & a)) | (M & ~U & ~CLR)
#
# U2 and U1 take the place of the strobe where it enters the logic of the
# run and last-bin registers, so that the late qualify path keeps its cells
# and wires. Where the strobe reaches the last-bin registers only through
# logic that the noise registers share, their load select S becomes
# S & (~P | a) instead. No cell is added, moved or resized: spares change
# their connections, and the nets that change are routed again on Metal1 to
# Metal5.

source [file join [file dirname [info script]] setup.tcl]
load_stage start
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source $flow_dir/spare_islands.tcl
source $::env(ECO_TAPS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Released cells and connections, to tell what the ECO touches
set released_cells [dict create]
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set released_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set released_nets [$net getName] [net_pins $net]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# The trackers' registers and the spare flops that share their clock
# arrival. An island's flops hang on several leaves of the ungated clock,
# and a flag on an early leaf would lose its setup margin.
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}
set tracker_arrival 1e9
foreach inst [$block getInsts] {
  if {[string match {g_lane*.u_tracker.holdoff_q*} [$inst getName]]} {
    set tracker_arrival [expr {min($tracker_arrival, [clock_arrival $inst])}]
  }
}
set early_flops {}

# Free spares by island: named spare_<island>_<cell>_<index>, no output connected
set spares [dict create]
set island_places [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_((?:logic|buffer)\d+)_(.+)_\d+$} [$inst getName] -> island cell]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in [list $spare_tie_low $spare_tie_high]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend island_places $island [centre $inst]
    if {$master eq "sg13g2_sdfrbpq_1" && [clock_arrival $inst] < $tracker_arrival - 0.15} {
      lappend early_flops [$inst getName]
    } else {
      dict lappend spares $island,$master $inst
    }
  }
}
dict for {island places} $island_places {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  dict set island_places $island [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Logic functions and the spare cells that can take each, with their pins;
# inputs that a function leaves free stay on the spare's tie-low, so a nor3
# serves as a nor2 and an a21oi as a nand2 or an inverter
set functions {
  INV   {{sg13g2_inv_1 Y A A} {sg13g2_a21oi_1 Y A B1} {sg13g2_nor2_1 Y A A} {sg13g2_inv_4 Y A A}}
  INV4  {{sg13g2_inv_4 Y A A}}
  NOR2  {{sg13g2_nor2_1 Y A A B B} {sg13g2_nor3_1 Y A A B B}}
  NAND2 {{sg13g2_nand2_1 Y A A B B} {sg13g2_o21ai_1 Y A A1 B B1} {sg13g2_a22oi_1 Y A A1 B A2}
         {sg13g2_a21oi_1 Y A A1 B A2}}
  NOR3  {{sg13g2_nor3_1 Y A A B B C C}}
  AND2  {{sg13g2_and2_1 X A A B B}}
  OR2   {{sg13g2_or2_1 X A A B B}}
  A21OI {{sg13g2_a21oi_1 Y A1 A1 A2 A2 B1 B1}}
  FLOP  {{sg13g2_sdfrbpq_1 Q D D}}
  BUF   {{sg13g2_buf_4 X A A} {sg13g2_buf_2 X A A} {sg13g2_buf_8 X A A}}
  BUF8  {{sg13g2_buf_8 X A A} {sg13g2_buf_4 X A A}}
}

# A spare for a function in an island, or "" when none is left
proc allocate {island function} {
  foreach choice [dict get $::functions $function] {
    set master [lindex $choice 0]
    if {[dict exists $::spares $island,$master] && [llength [dict get $::spares $island,$master]] > 0} {
      set cells [dict get $::spares $island,$master]
      dict set ::spares $island,$master [lrange $cells 1 end]
      return [list [lindex $cells 0] $choice]
    }
  }
  return ""
}

# Whether an island holds spares for every function of a list
proc island_fits {island needs} {
  set saved $::spares
  set fits 1
  foreach function $needs {
    if {[allocate $island $function] eq ""} {
      set fits 0
      break
    }
  }
  set ::spares $saved
  return $fits
}

# An input pin leaves its tie, or an output its open end, for a net
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# One spare for a function: its output net and its inputs A, B, C (or A1,
# A2, B1) in order. Spares are don't-touch until used, and again once connected.
proc gate {island function output args} {
  set taken [allocate $island $function]
  if {$taken eq ""} {
    error "eco: $island has no spare left for $function"
  }
  lassign $taken inst choice
  set pins [lassign $choice master out_pin]
  $inst setDoNotTouch 0
  lappend ::taken $inst
  lappend ::used $inst
  foreach {logical physical} $pins net $args {
    connect $inst $physical $net
  }
  connect $inst $out_pin $output
  return $inst
}

# Pins given as INSTANCE/PIN move from their net to another
proc move_pins {pins net} {
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $net
  }
}

# Islands by distance from a place
proc islands_near {place kind} {
  set order {}
  dict for {island centre} $::island_places {
    if {[string match $kind* $island]} {
      lappend order [list [expr {hypot([lindex $centre 0] - [lindex $place 0], [lindex $centre 1] - [lindex $place 1])}] $island]
    }
  }
  return [lsort -real -index 0 $order]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "eco: [$net getName] has no driver"
}

# A buffered copy of a net from the nearest buffer island, so that the
# source keeps its load and fanout
proc buffered {net name {place ""} {function BUF}} {
  set net_out [new_net $name]
  if {$place eq ""} {
    set place [driver_place $net]
  }
  foreach candidate [islands_near $place buffer] {
    if {[island_fits [lindex $candidate 1] $function]} {
      set ::used {}
      gate [lindex $candidate 1] $function $net_out $net
      lappend ::buffers [list $name [lindex $candidate 1] [[lindex $::used 0] getName]]
      return $net_out
    }
  }
  error "eco: no spare buffer left for [$net getName]"
}

# Context functions by the way the last-bin registers are reached, and the
# kinds of strobe entries (flags: complement, gated by the clear)
proc context_needs {mode run_flags last_flags} {
  set needs {INV NOR2 NOR2 NAND2 INV NOR2 NOR3 A21OI INV}
  if {$mode eq "entry" && $last_flags eq "00"} {
    lappend needs OR2 AND2
  } elseif {$mode eq "entry"} {
    lappend needs NOR2 NOR2
    set needs [concat $needs [strobe_needs $last_flags]]
  } else {
    set needs [concat INV4 $needs OR2 NAND2]
  }
  return [concat $needs [strobe_needs $run_flags]]
}

proc strobe_needs {flags} {
  set needs {}
  if {[lsearch -regexp $flags {^(10|01|11)$}] >= 0} {
    lappend needs OR2
  }
  if {"01" in $flags} {
    lappend needs NOR2
  }
  if {"11" in $flags} {
    lappend needs OR2
  }
  return $needs
}

# Loads by flag
proc group_loads {loads} {
  set groups [dict create]
  foreach {pin flag} $loads {
    dict lappend groups $flag $pin
  }
  return $groups
}

# The strobe's copies that its entries take: true, complement, and both
# gated by the clear
proc drive_entries {island prefix groups strobe strobe_n_inputs clear} {
  set flags [dict keys $groups]
  if {"00" in $flags} {
    move_pins [dict get $groups 00] $strobe
  }
  if {[lsearch -regexp $flags {^(10|01|11)$}] < 0} {
    return
  }
  set strobe_n [new_net ${prefix}_n]
  gate $island OR2 $strobe_n {*}$strobe_n_inputs
  if {"10" in $flags} {
    move_pins [dict get $groups 10] $strobe_n
  }
  if {"01" in $flags} {
    set gated [new_net ${prefix}_gated]
    gate $island NOR2 $gated $strobe_n $clear
    move_pins [dict get $groups 01] $gated
  }
  if {"11" in $flags} {
    set gated_n [new_net ${prefix}_gated_n]
    gate $island OR2 $gated_n $strobe_n $clear
    move_pins [dict get $groups 11] $gated_n
  }
}

# Spare flops as released: master, place, orientation and the nets of the
# pins that the ECO must not move, to compare each flag with its spare
set spare_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_logic*_sdfrbpq_1_* [$inst getName]]} {
    set nets {}
    foreach pin {CLK RESET_B SCE} {
      lappend nets [[[$inst findITerm $pin] getNet] getName]
    }
    dict set spare_flops [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
}
set renamed [dict create]
set stitches {}

set mapping {}
set taken {}
set buffers {}
set island_nets [dict create]
set clear_copies [dict create]
set agree_copies [dict create]
# Contexts whose last-bin return has the longest logic pick their islands
# first: a complemented strobe, then a select, then the rest
set context_order {}
foreach context [lsort -dictionary [dict keys $eco_taps]] {
  set taps [dict get $eco_taps $context]
  set rank 2
  if {[dict get $taps select] ne ""} {
    set rank 1
  }
  foreach {pin flag} [dict get $taps last_loads] {
    if {$flag ne "00"} {
      set rank 0
    }
  }
  lappend context_order [list $rank $context]
}
set context_order [lmap item [lsort -integer -index 0 $context_order] {lindex $item 1}]

foreach context $context_order {
  set taps [dict get $eco_taps $context]
  lassign [split $context ,] lane index
  set tracker_taps [dict get $eco_trackers $lane]
  if {[dict get $tracker_taps qualify_inverted] || [dict get $tracker_taps agree_inverted]} {
    error "eco: lane $lane: qualify and agree are taken in true polarity only"
  }
  set mode [expr {[dict get $taps select] eq "" ? "entry" : "select"}]
  set run_groups [group_loads [dict get $taps run_loads]]
  set last_groups [group_loads [dict get $taps last_loads]]
  set needs [context_needs $mode [dict keys $run_groups] [dict keys $last_groups]]

  # Nearest island that holds the context's cells, and the lane's fail gate
  # if it has none yet. The last-bin strobe or select is the late return,
  # so the distance counts from the cells that take it.
  set holdoff [find_inst [dict get $taps holdoff]]
  set island ""
  set returns {}
  foreach {pin flag} [dict get $taps last_loads] {
    lappend returns [centre [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
  }
  if {$mode eq "select"} {
    foreach iterm [[find_net [dict get $taps select]] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend returns [centre [$iterm getInst]]
      }
    }
  }
  if {[llength $returns] == 0} {
    lappend returns [centre $holdoff]
  }
  set x 0
  set y 0
  foreach place $returns {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set order [islands_near [list [expr {$x / [llength $returns]}] [expr {$y / [llength $returns]}]] logic]
  foreach candidate $order {
    set with $needs
    if {![dict exists $island_nets $lane,[lindex $candidate 1]]} {
      lappend with AND2
    }
    if {[island_fits [lindex $candidate 1] $with]} {
      lassign $candidate distance island
      break
    }
  }
  if {$island eq ""} {
    puts "eco: lane $lane context $index: no island holds the context's cells ($needs)"
    foreach candidate $order {
      set free {}
      foreach key [dict keys $spares [lindex $candidate 1],*] {
        lappend free "[lindex [split $key ,] 1] [llength [dict get $spares $key]]"
      }
      puts [format "eco:   %s at %.0f um: %s" [lindex $candidate 1] [expr {[lindex $candidate 0] / double($dbu)}] [join $free ", "]]
    }
    error "eco: the spares cannot carry the patch"
  }

  # Buffered copies of the lane's qualify and agree and of the context's
  # clear. Agree comes from a weak gate on the tracker's worst paths, so it
  # gets one strong buffer beside its driver, and each island's copy, from
  # the buffer island nearest it, hangs on that. A clear copy serves the
  # lane's two contexts of an SF.
  set sf [dict get $taps sf]
  if {![dict exists $clear_copies $lane,$sf]} {
    dict set clear_copies $lane,$sf [buffered [find_net [dict get $taps clear]] eco_miss_${lane}_sf${sf}_clear]
  }
  set clear [dict get $clear_copies $lane,$sf]
  if {![dict exists $island_nets $lane,$island]} {
    if {![dict exists $agree_copies $lane,qualify]} {
      dict set agree_copies $lane,qualify [buffered [find_net [dict get $tracker_taps qualify]] eco_miss_${lane}_qualify "" BUF8]
      dict set agree_copies $lane,root [buffered [find_net [dict get $tracker_taps agree]] eco_miss_${lane}_agree \
        "" BUF8]
    }
    set agree [buffered [dict get $agree_copies $lane,root] eco_miss_${lane}_${island}_agree \
      [dict get $island_places $island]]
    set pass [new_net eco_miss_${lane}_${island}_pass]
    set used {}
    gate $island AND2 $pass [dict get $agree_copies $lane,qualify] $agree
    dict set island_nets $lane,$island [list $agree $pass [lindex $used 0]]
  }
  lassign [dict get $island_nets $lane,$island] agree pass
  set used {}

  # Nets of the context
  # Names keep the escaped brackets that the database gives the netlist's names
  set tracker "g_lane\\\[$lane\\\].u_tracker"
  set prefix "eco_miss_${lane}_${index}"
  set h [[$holdoff findITerm Q] getNet]
  set update [find_net [dict get $taps update]]

  # The flag register takes the RTL register's name, so that the checks pair it
  set miss [new_net "$tracker.miss_q\\\[$index\\\]"]
  set miss_d [new_net ${prefix}_miss_d]
  set flop_island ""
  foreach candidate [islands_near [dict get $island_places $island] logic] {
    if {[island_fits [lindex $candidate 1] FLOP]} {
      set flop_island [lindex $candidate 1]
      break
    }
  }
  if {$flop_island eq ""} {
    error "eco: no island has a spare flop on a late leaf left for lane $lane context $index"
  }
  set flop [gate $flop_island FLOP $miss $miss_d]
  set spare_name [$flop getName]
  $flop rename "$tracker.miss_q\\\[$index\\\]\$_DFFE_PP0P_"
  dict set renamed [$flop getName] $spare_name

  # The select's loads hang on a strong inverter, taken first so that no
  # plain inverter of the context uses it
  if {$mode eq "select"} {
    set select_n [new_net ${prefix}_select_n]
    set select_new [new_net ${prefix}_select]
    gate $island INV4 $select_new $select_n
  }

  # P, the strobe's complement and the context's idle cycles
  foreach name {update_n idle quiet held_n held run_update bridge miss_d_n} {
    set $name [new_net ${prefix}_$name]
  }
  gate $island INV $update_n $update
  gate $island NOR2 $idle $update $clear
  gate $island NOR2 $quiet $miss $clear
  gate $island NAND2 $held_n $h $quiet
  gate $island INV $held $held_n

  # count and hold-off update only outside P
  gate $island NOR2 $run_update $update_n $held
  drive_entries $island ${prefix}_run_update $run_groups $run_update [list $update_n $held] $clear

  # last bin loads only outside P or on agree
  # The strobe returns to the tracker over a long wire, so where its entries
  # take it in true polarity it comes from an and2, whose output stage
  # drives that wire better than a nor2
  if {$mode eq "entry" && [dict keys $last_groups] eq "00"} {
    set allowed [new_net ${prefix}_last_allowed]
    set last_update [new_net ${prefix}_last_update]
    gate $island OR2 $allowed $held_n $agree
    gate $island AND2 $last_update $update $allowed
    move_pins [dict get $last_groups 00] $last_update
  } elseif {$mode eq "entry"} {
    set blocked [new_net ${prefix}_last_blocked]
    set last_update [new_net ${prefix}_last_update]
    gate $island NOR2 $blocked $held_n $agree
    gate $island NOR2 $last_update $update_n $blocked
    drive_entries $island ${prefix}_last_update $last_groups $last_update [list $update_n $blocked] $clear
  } else {
    set select [find_net [dict get $taps select]]
    set loads {}
    foreach iterm [$select getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    set allowed [new_net ${prefix}_last_allowed]
    gate $island OR2 $allowed $held_n $agree
    move_pins $loads $select_new
    gate $island NAND2 $select_n $select $allowed
  }

  # flag: set by a bridged window, kept until the context's next window or a clear
  gate $island NOR3 $bridge $held_n $update_n $pass
  gate $island A21OI $miss_d_n $miss $idle $bridge
  gate $island INV $miss_d $miss_d_n

  lappend mapping [list $lane $index $island [expr {$distance / double($dbu)}] $mode $spare_name \
    [$flop getName] [lmap inst $used {$inst getName}]]
}

file mkdir $build_dir/route

# Scan: each flag joins a chain between two registers near it with its
# clock arrival, on the chain that has grown least, so that scan sets and
# observes the flags and the chains stay balanced
set chain_file [open $::env(ECO_SCAN_CHAINS)]
gets $chain_file chain_header
set chain_rows {}
while {[gets $chain_file line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $chain_file
set chain_length [dict create]
foreach row $chain_rows {
  dict incr chain_length [lindex $row 0]
}

# Links where one register drives the next one's scan input directly
set links {}
for {set row 1} {$row < [llength $chain_rows]} {incr row} {
  lassign [lindex $chain_rows [expr {$row - 1}]] chain_a position_a name_a
  lassign [lindex $chain_rows $row] chain_b position_b name_b
  set a [find_inst $name_a]
  set b [find_inst $name_b]
  if {$chain_a ne $chain_b || [[$b findITerm SCD] getNet] ne [[$a findITerm Q] getNet]} {
    continue
  }
  set place_a [centre $a]
  set place_b [centre $b]
  lappend links [list $chain_a $name_a $name_b [clock_arrival $a] [clock_arrival $b] \
    [expr {([lindex $place_a 0] + [lindex $place_b 0]) / 2}] [expr {([lindex $place_a 1] + [lindex $place_b 1]) / 2}]]
}

set inserted [dict create]
set used_links [dict create]
foreach row $mapping {
  lassign $row lane index island distance mode spare_name register
  set flop [find_inst $register]
  lassign [centre $flop] x y
  set arrival [clock_arrival $flop]
  set candidates {}
  foreach link $links {
    lassign $link chain name_a name_b arrival_a arrival_b link_x link_y
    if {[dict exists $used_links $name_a] || abs($arrival_a - $arrival) > 0.15 || abs($arrival_b - $arrival) > 0.15} {
      continue
    }
    lappend candidates [list [expr {hypot($link_x - $x, $link_y - $y)}] $chain $name_a $name_b]
  }
  if {[llength $candidates] == 0} {
    error "eco: no chain link with the clock arrival of $register is left"
  }
  set candidates [lsort -real -index 0 $candidates]
  set reach [expr {[lindex $candidates 0 0] + 50 * $dbu}]
  set best ""
  foreach candidate $candidates {
    if {[lindex $candidate 0] > $reach} {
      break
    }
    set length [dict get $chain_length [lindex $candidate 1]]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length {*}$candidate]
    }
  }
  lassign $best length link_distance chain name_a name_b
  dict set used_links $name_a 1
  dict incr chain_length $chain
  set a [find_inst $name_a]
  set b [find_inst $name_b]
  connect $flop SCD [[$a findITerm Q] getNet]
  connect $b SCD [[$flop findITerm Q] getNet]
  dict set inserted $name_a $register
  lappend stitches [list $register $chain $name_a $name_b [expr {$link_distance / double($dbu)}]]
}

# The chain order with the flags, for the scan shift
set chain_file [open $build_dir/route/scan_chains.tsv w]
puts $chain_file $chain_header
set position 0
set previous ""
foreach row $chain_rows {
  lassign $row chain row_position name scan_in scan_out
  if {$chain ne $previous} {
    set position 0
    set previous $chain
  }
  puts $chain_file [join [list $chain $position $name $scan_in $scan_out] \t]
  incr position
  if {[dict exists $inserted $name]} {
    puts $chain_file [join [list $chain $position [dict get $inserted $name] $scan_in $scan_out] \t]
    incr position
  }
}
close $chain_file
set table [open $build_dir/route/scan_stitch.tsv w]
puts $table "register\tchain\tafter\tbefore\tdistance_um"
foreach stitch $stitches {
  puts $table [format "%s\t%s\t%s\t%s\t%.0f" {*}$stitch]
}
close $table

foreach inst $taken {
  $inst setDoNotTouch 1
}

# Use of the spares, for the record and the inventory
file mkdir $build_dir/route
set table [open $build_dir/route/mapping.tsv w]
puts $table "lane\tcontext\tisland\tdistance_um\tlast_bin\tspare_flop\tregister\tcells"
foreach row $mapping {
  lassign $row lane index island distance mode spare_name register cells
  puts $table [format "%s\t%s\t%s\t%.0f\t%s\t%s\t%s\t%s" $lane $index $island $distance $mode $spare_name $register [join $cells " "]]
}
close $table
set table [open $build_dir/route/shared.tsv w]
puts $table "net\tisland\tcell"
foreach row $buffers {
  puts $table [join $row \t]
}
dict for {key nets} $island_nets {
  lassign $nets agree pass inst
  puts $table "[$pass getName]\t[lindex [split $key ,] 1]\t[$inst getName]"
}
close $table

# Every cell as released: none added, moved, resized or removed, and each
# flag where its spare was, on the spare's clock leaf, reset and scan enable
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} {
    set spare [dict get $renamed $name]
    set nets [lmap pin {CLK RESET_B SCE} {[[$inst findITerm $pin] getNet] getName}]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    if {[dict get $spare_flops $spare] ne $now} {
      incr moved
      puts "eco: $name is not as its spare $spare was: $now against [dict get $spare_flops $spare]"
    }
    continue
  }
  if {![dict exists $released_cells $name] ||
      [dict get $released_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco: $name is not as released"
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $released_cells]} {
  error "eco: $moved cells differ from the release, or the count changed"
}

# Nets whose pins changed lose their wires and are routed again
global_route -start_incremental
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $released_nets $name] || [dict get $released_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [llength $mapping] contexts on spares, [dict size $touched] nets to route again"

# No changed net may drive more than the cells' fanout limit of 8
set overloaded 0
dict for {name net} $touched {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr loads
    }
  }
  if {$loads > 8} {
    puts "eco: $name drives $loads loads"
    incr overloaded
  }
}
if {$overloaded > 0} {
  error "eco: $overloaded changed nets drive more than 8 loads"
}

source [file join [file dirname [info script]] clock_keepout.tcl]
clock_keepout_create $build_dir/route/clock_keepout.tsv
global_route -end_incremental -congestion_report_file $build_dir/route/congestion.rpt
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter 64 -verbose 1
set antenna_violations [check_antennas -report_file $build_dir/route/antennas.rpt]
clock_keepout_remove $build_dir/route/clock_keepout.tsv

set figures [open $build_dir/route/figures.txt w]
puts $figures "contexts [llength $mapping]"
puts $figures "spare_flops_used [llength $mapping]"
puts $figures "spare_buffers_used [llength $buffers]"
puts $figures "spare_cells_used [llength $taken]"
puts $figures "nets_routed_again [dict size $touched]"
puts $figures "antenna_violations $antenna_violations"
close $figures
puts [exec cat $build_dir/route/figures.txt]
save_stage route
