# Routed level with its hard blocks by their Liberty views, at the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(VIEWS_DESIGN)
set views_source $::env(VIEWS_SOURCE)
source $flow_dir/views.tcl
source $flow_dir/$design.settings.tcl
set_thread_count 2

# Files of a level, from its final stage or from its hand-off folder.
# VIEWS_BUILD holds the final stage of the level itself when it is not built
# in build/DESIGN, and FLOW_BLOCK_VIEWS a hard block's views
# when not its own final stage, named from the block's build folder as the
# layout stages name them.
proc view_file {level name} {
  if {$::views_source eq "final"} {
    if {$level eq $::design && [info exists ::env(VIEWS_BUILD)]} {
      return $::env(VIEWS_BUILD)/final/$name
    }
    if {$level ne $::design && [info exists ::env(FLOW_BLOCK_VIEWS)]} {
      return build/$level/$::env(FLOW_BLOCK_VIEWS)/$name
    }
    return build/$level/final/$name
  }
  return $::env(VIEWS_ROOT)/$level/$name
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [macro_view $master lef]
}
foreach block $hard_blocks {
  read_lef [view_file $block $block.lef]
}

set corners [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [cell_liberty [dict get $cell_corners $corner]]
  foreach master $sram_masters {
    read_liberty -corner $corner [macro_view $master lib [dict get $sram_corners $corner]]
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner [view_file $block ${block}_$corner.lib]
  }
}

read_verilog [view_file $design $design.v]
link_design $design
foreach corner $corners {
  read_spef -corner $corner [view_file $design ${design}_$corner.spef]
}
