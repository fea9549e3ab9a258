# Flat netlist of a level from the DEF of its last layout stage

set flow_dir [file normalize flow]
source $flow_dir/views.tcl
source $flow_dir/$::env(EQUIV_DESIGN).settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [macro_view $master lef]
}
foreach block $hard_blocks {
  read_lef build/$block/abstract/$block.lef
}

read_def $::env(EQUIV_DEF)
write_verilog $::env(EQUIV_NETLIST)
