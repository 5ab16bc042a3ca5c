set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# physical views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
  lappend cell_lefs $sram_dir/lef/$macro.lef
}

# timing corners
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  lassign [dict get $corner_views $corner] cell_view sram_view
  read_liberty -corner $corner $platform_dir/lib/$cell_view.lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_view.lib
  }
}
