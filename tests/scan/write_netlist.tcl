# Verilog netlist of a placed design, from its DEF

set flow_dir [file join [file dirname [file normalize [info script]]] .. .. flow]
source $flow_dir/views.tcl

read_lef $tech_lef
read_lef $cell_lef
read_liberty [cell_liberty [dict get $cell_corners typical]]
foreach master $::env(SCAN_MACROS) {
  read_lef [macro_view $master lef]
  read_liberty [macro_view $master lib [dict get $sram_corners typical]]
}

# Hardened blocks need their Liberty too, so that their buses keep one port name
foreach {lef lib} $::env(SCAN_BLOCK_VIEWS) {
  read_lef $lef
  read_liberty $lib
}

read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
