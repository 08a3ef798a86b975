# ==============================================================================
# view_corners.tcl : libraries of one corner for views and their checks
# ==============================================================================

proc view_libraries {platform_dir tag} {
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group [list INVBUF_${vt}_${tag}_nldm_220122 AO_${vt}_${tag}_nldm_211120 \
                        OA_${vt}_${tag}_nldm_211120 SIMPLE_${vt}_${tag}_nldm_211120] {
      lappend files $lib_dir/asap7sc7p5t_$group.lib.gz
    }
  }
  # The SRAM views are typical only; the SDC derates them.
  lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib
  return $files
}
