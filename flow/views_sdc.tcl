# Standalone constraints of one mode at one corner and speed grade for a routed level's hand-off views

# The committed constraints are read on the routed level as sign-off reads
# them, one corner a session, and every constraint command they run is
# written out with its numbers and objects resolved, under the comments that
# stand above it in the source. A branch that the mode does not take, such as
# the layout mode's, leaves nothing behind.
set mode $::env(SDC_MODE)
if {$mode ni {func scan_shift scan_capture mbist}} {
  error "SDC_MODE $mode is not a hand-off mode"
}
set output $::env(VIEWS_SDC_OUT)
if {![info exists ::env(SDC_GRADE)]} {
  error "SDC_GRADE must name the speed grade that the constraints are written for"
}
set grade $::env(SDC_GRADE)
set ::env(VIEWS_SOURCE) final

# The port budgets' reference register is the one nearest the mean clock
# arrival at the corners loaded. Sign-off loads one corner a session, so a
# file written with two would name a register that sign-off does not take.
if {![info exists ::env(VIEWS_CORNERS)] || [llength $::env(VIEWS_CORNERS)] != 1} {
  error "VIEWS_CORNERS must name the one corner that the constraints are written for"
}

source [file join [file dirname [file normalize [info script]]] views_read.tcl]
set sdc_files [list [file normalize flow/sdc/$design.sdc] [file normalize flow/sdc/${design}_scan.sdc]]

namespace eval record {
  variable queries {}
  variable commands {}
  variable unmatched {}
}

# Object queries: each result remembers the query that gave it
set query_commands {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks
  all_registers current_design}
foreach command $query_commands {
  rename ::$command ::record::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [linsert $args 0 ::record::real_COMMAND]]
    if {[llength $result] == 0 && "COMMAND" ni {current_design all_registers}} {
      lappend ::record::unmatched "COMMAND $args"
    }
    if {$result ne ""} {
      dict set ::record::queries $result [string trim "COMMAND [::record::words $args]"]
    }
    return $result
  }]
}

# Constraint commands: each call is kept with the line that made it
set constraint_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_case_analysis set_driving_cell
  set_input_transition set_load set_max_fanout set_max_transition set_max_capacitance
  set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_clock_gating_check set_sense set_logic_zero set_logic_one}
foreach command $constraint_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::record::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set result [uplevel 1 [linsert $args 0 ::record::real_COMMAND]]
    set file [expr {[dict exists $frame file] ? [file normalize [dict get $frame file]] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::record::commands [list $file $line "COMMAND [::record::words $args]"]
    return $result
  }]
}

# Objects by name, numbers as Tcl prints them unless they run long
proc record::words {arguments} {
  variable queries
  set words {}
  foreach word $arguments {
    if {$word ne "" && [dict exists $queries $word]} {
      lappend words "\[[dict get $queries $word]\]"
    } elseif {[llength $word] > 0 && [lsearch -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0} {
      lappend words [objects $word]
    } elseif {[string is double -strict $word] && ![string is integer -strict $word]
              && [string length [lindex [split $word .] 1]] > 6} {
      lappend words [string trimright [format %.6f $word] 0]
    } else {
      lappend words [list $word]
    }
  }
  return [join $words]
}

proc record::objects {handles} {
  set kind [lindex [split [lindex $handles 0] _] end]
  set query [dict get {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets} $kind]
  set names [lmap handle $handles {
    expr {$kind in {Port Clock} ? [get_name $handle] : [get_full_name $handle]}
  }]
  # The name must find exactly these objects again
  set found [lsort [lmap handle [::record::real_$query $names] { get_full_name $handle }]]
  if {$found ne [lsort [lmap handle $handles { get_full_name $handle }]]} {
    error "$query [list $names] does not find the objects that the constraints named"
  }
  if {[llength $names] == 1} {
    set names [lindex $names 0]
  }
  return "\[$query [list $names]\]"
}

# Tcl's own source, not read_sdc, since only it gives each command its file and line
set ::clock_tree_built 1
foreach file $sdc_files {
  uplevel #0 [list source $file]
}
if {[llength $record::unmatched] > 0} {
  error "queries that match nothing: [join $record::unmatched {; }]"
}

# Comment blocks of each source, and the lines that each one heads: up to the
# next block at the same or a lesser indent
proc comment_blocks {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set blocks {}
  set number 0
  set start 0
  foreach text $lines {
    incr number
    if {[regexp {^(\s*)#} $text -> indent]} {
      if {$start == 0} {
        set start $number
        set block_indent [string length $indent]
        set block_text {}
      }
      lappend block_text [string trimleft $text]
    } elseif {$start != 0} {
      lappend blocks [list $start $block_indent $block_text]
      set start 0
    }
  }
  set headed {}
  foreach block $blocks {
    lassign $block start indent text
    set end [expr {[llength $lines] + 1}]
    foreach later $blocks {
      if {[lindex $later 0] > $start && [lindex $later 1] <= $indent} {
        set end [lindex $later 0]
        break
      }
    }
    lappend headed [list $start $end $indent $text]
  }
  return $headed
}

set blocks {}
foreach file $sdc_files {
  dict set blocks $file [comment_blocks $file]
}

set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}
set text {}
lappend text "# $design constraints at the $grade MHz speed grade in the $mode mode at the $corners corner,"
lappend text "# for the routed level's hand-off views."
lappend text "# Read from [join [lmap file $sdc_files { file tail $file }] { and }] on the final layout."
lappend text "# Port budgets count from the clock's arrival at the -reference_pin register, the one"
lappend text "# nearest the mean arrival of the level's own registers at the $corners corner."
set printed {}
set clocks_propagated 0
foreach entry $record::commands {
  lassign $entry file line command
  if {$file ni $sdc_files} {
    error "$command was not run from the constraints ($file:$line)"
  }
  if {!$clocks_propagated && [lindex $command 0] ni $clock_commands} {
    lappend text "" "# The routed level's clocks are propagated" "set_propagated_clock \[all_clocks\]"
    set clocks_propagated 1
  }
  foreach block [dict get $blocks $file] {
    lassign $block start end indent comment
    if {$line > $start && $line < $end && "$file:$start" ni $printed} {
      if {$indent == 0} {
        lappend text ""
      }
      lappend text {*}$comment
      lappend printed $file:$start
    }
  }
  lappend text $command
}
set written [join $text \n]
if {[string match {*/opt/signoff*} $written] || [regexp -line {^\s*source\M} $written]} {
  error "the written constraints still source another file"
}
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream $written
close $stream
puts "wrote $output: [llength $record::commands] commands"
