# IHP SG13G2 views, read in place from the flow platform and the PDK

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds

# corner role, standard-cell suffix, SRAM suffix
# The SRAM fast view is characterized at -55 C, the cells at -40 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc cell_liberty {corner} {
  global platform_dir corners
  return $platform_dir/lib/sg13g2_stdcell_[lindex [dict get $corners $corner] 0].lib
}

# SRAM views come from the PDK, and from the flow platform for any that the
# PDK lacks. The platform's Liberty for the 64x64 and 256x64 SRAMs gives
# A_DOUT a limit of 6.4e-14 pF, which stops repair_design (RSZ-0169), where
# the PDK's otherwise equal copy gives 0.064 pF.
proc macro_view {macro kind {corner slow}} {
  global platform_dir sram_dir corners
  if {$kind in {lef gds}} {
    set name $macro.$kind
  } else {
    set name ${macro}_[lindex [dict get $corners $corner] 1].lib
  }
  foreach dir [list $sram_dir/$kind $platform_dir/$kind] {
    if {[file exists $dir/$name]} { return $dir/$name }
  }
  error "no $kind view of $macro for corner $corner"
}

# Not for synthesis or repair: the clock gates are instantiated through
# tpr_clock_gate only, and the double-drive flop has no scan twin.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
