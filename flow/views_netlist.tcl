# Netlist of a final layout with its supply connections

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/final/$design.odb
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_OUT)
