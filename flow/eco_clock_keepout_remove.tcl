# The ECO's clock keep-out out of the post-route ECO stage's database, before the final stage

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_clock_keepout.tcl]
read_db $build_dir/eco/$design.odb
clock_keepout_remove $build_dir/route/clock_keepout.tsv
save_stage eco
