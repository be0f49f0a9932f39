# ASAP7 kit files, corners, threshold flavours and barred cells for both levels.
# Plain variables only, so that synthesis and the router read the same lists.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Flavours
# RVT comes first: flops, clock buffers and tie cells are taken from it.
# SLVT is allowed but held to 28% of cells by the sign-off target.
set vt_list {R L SL}
set vt_primary R

# Corners
# Tags as the kit's Liberty files end; slow is the timing corner of the flow.
set corner_tags {slow SS typical TT fast FF}

# Standard-cell Liberty of one corner, every flavour, primary first
proc cell_libs {corner} {
  global lib_dir vt_list corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vt_list {
    set vtname ${vt}VT
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vtname}_${tag}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vtname}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vtname}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vtname}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vtname}_${tag}_nldm_211120.lib.gz
  }
  return $files
}

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cell layouts
set cell_gds [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]

# SRAM macros
# The kit gives one typical view of each, so every corner reads the same file
# and the constraints derate them by 10%.
set sram_macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
set sram_lefs [lmap name $sram_macros {string cat $platform_dir/lef/$name.lef}]
set sram_libs [lmap name $sram_macros {string cat $lib_dir/$name.lib}]

# Barred cells
# The kit's usual bars (weak drives, scan flops and clock gates outside the
# RTL's own instances), the flops that have no scan twin, and flops of the
# faster flavours. Every rising-edge flop must map to an RVT DFFHQN so that
# the scan swap can replace it by the SDFH of the same drive.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_*
  DFFLQx4_*
  DFFLQN*
  DFF*_ASAP7_75t_L
  DFF*_ASAP7_75t_SL
}

# Site, rows and power
set site asap7sc7p5t
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
# Fill of every flavour: a gap beside a cell takes the fill of that cell's
# implant
set fill_cells {}
foreach vt $vt_list {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
set rc_script $platform_dir/setRC.tcl

# Clock tree cells, RVT like the flops
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root BUFx16f_ASAP7_75t_R
set rcx_rules $platform_dir/rcx_patterns.rules

# Scan flops that layout may size between; synthesis uses none of them
set scan_masters {
  SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R
}

# Scan flop twins, plain master to scan master
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
