# Kit views and stage helpers for every physical stage

set design $::env(FLOW_DESIGN)
set build_dir $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$design.settings.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Technology, cells and memories, at the slow corner unless a stage asks for another
source $flow_dir/views.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
read_lef $tech_lef
read_lef $cell_lef
read_liberty [cell_liberty [dict get $cell_corners $corner]]
foreach master $sram_masters {
  read_lef [macro_view $master lef]
  read_liberty [macro_view $master lib [dict get $sram_corners $corner]]
}

# Hardened blocks, from their own placed build
foreach block $hard_blocks {
  read_lef build/$block/abstract/$block.lef
  read_liberty build/$block/abstract/${block}_$corner.lib
}

# Stages from the stitched chains on also constrain the scan ports
proc load_stage {stage} {
  read_db $::build_dir/$stage/$::design.odb
  read_sdc $::env(FLOW_SDC)
  if {$stage ni {floorplan scan power global}} {
    read_sdc $::env(FLOW_SCAN_SDC)
  }
  set_parasitics_model
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  write_def $::build_dir/$stage/$::design.def
}

# Wire parasitics before extraction. The layer values are those of the
# kit's own place-and-route set-up; Metal1 capacitance is fitted there as zero.
proc set_parasitics_model {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -layer TopMetal1 -resistance 1.280488E-05 -capacitance 1.108496E-04
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}
