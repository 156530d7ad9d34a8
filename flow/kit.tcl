# Kit and levels

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
array set corner_suffix {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set sram_corner_suffix {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
foreach corner {slow typ fast} {
  set stdcell_lib($corner) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib
}
set sram_macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach macro $sram_macros {
  set sram_lef($macro) $kit/sg13g2_sram/lef/$macro.lef
  foreach corner {slow typ fast} {
    set sram_lib($macro,$corner) $kit/sg13g2_sram/lib/${macro}_$sram_corner_suffix($corner).lib
  }
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# levels
set partition mlsd_partition
set partition_instances {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
array set level_macros {
  mlsd_partition {RM_IHPSG13_2P_256x32_c2_bm_bist}
  mlsd {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist mlsd_partition}
}

# Read a macro's size from its LEF.
proc lef_size {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $lef"
  }
  return [list $width $height]
}

array set cell_limit {
  mlsd_partition 54000
  mlsd 39000
}
