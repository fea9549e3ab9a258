# Kit views as sign-off reads them

# Sign-off takes the technology and the cells from the flow platform's copy
# of the kit, whose via rules and TopMetal1 pitch differ from the kit's own
# LEF. The layout is built from the same views, so that sign-off can read its
# DEF. The memories' Liberty comes from the kit, because the platform's copy
# of the ring's gives its outputs a capacitance limit of 6.4e-14 pF.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

proc cell_liberty {corner} {
  return $::platform_dir/lib/sg13g2_stdcell_$corner.lib
}

proc macro_view {master kind {corner ""}} {
  if {$kind eq "lef"} {
    if {[file exists $::platform_dir/lef/$master.lef]} {
      return $::platform_dir/lef/$master.lef
    }
    return $::sram_dir/lef/$master.lef
  }
  return $::sram_dir/lib/${master}_$corner.lib
}

# Corner roles and the file names of their views
set cell_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

# Wire capacitance of each corner against the extraction rules' nominal, as
# sign-off reads it: the slow corner with 12% more, the fast one with 12% less
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}
