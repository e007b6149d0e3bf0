# LIBRARIES
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sram_lefs [lmap master $sram_masters {string cat $kit_root/sg13g2_sram/lef/$master.lef}]

# The SRAMs have no -40C view, so their fast corner is the -55C one.
set corner_cells {
  slow slow_1p08V_125C
  fast fast_1p32V_m40C
  typ  typ_1p20V_25C
}
set corner_srams {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ  typ_1p20V_25C
}

proc corner_libs {corner} {
  global kit_root sram_masters corner_cells corner_srams
  set libs [list $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib]
  foreach master $sram_masters {
    lappend libs $kit_root/sg13g2_sram/lib/${master}_[dict get $corner_srams $corner].lib
  }
  return $libs
}

# CELL CHOICES
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set site CoreSite
set row_height 3.78
set site_width 0.48
set wire_capacitance_scale 1.12     ;# sign-off's maximum over the nominal extraction rules
