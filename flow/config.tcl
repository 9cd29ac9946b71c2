# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ttdbf"}]
set design_top ttdbf
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# MACROS
set delay_line_master RM_IHPSG13_2P_512x32_c2_bm_bist
set steer_table_master RM_IHPSG13_1P_256x48_c2_bm_bist
set history_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_masters [list $delay_line_master $steer_table_master $history_master]

# VIEWS
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
}

# Corner names follow the kit's Liberty files, and the SRAMs only come at -55 C for the fast corner.
set corners {slow fast typ}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set cell_corner(typ) typ_1p20V_25C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C
foreach corner $corners {
  set liberty($corner) [list $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach master $macro_masters {
    lappend liberty($corner) $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
}

# FLOORPLAN
set edge_margin 40.0     ;# delay-line columns to the west and east edges
set pin_channel 70.0     ;# between macros whose pins face each other
set back_gap 40.0        ;# between delay-line pairs standing back to back
set macro_halo 10.0

# CELLS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set site CoreSite

# CONSTRAINTS
set sdc_func constraints/ttdbf_func.sdc
set sdc_shift constraints/ttdbf_shift.sdc
set clock_period_ps 8695
