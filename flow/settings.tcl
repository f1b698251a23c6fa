# ============================================================================
# settings.tcl : kit views, corners and tool settings
# ============================================================================

set design    $::env(DESIGN)
set build_dir build/$design
set threads   8

# ---------------------------------------------------------------- kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270

# LVT leads the list: flip-flops, ties, taps and clock buffers use it.
set vt_flavours {LVT RVT SLVT}
set vt_tags     {L R SL}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# ---------------------------------------------------------------- corners
# SS at 0.63 V and 100 C times setup, FF holds, TT feeds power
set corner_tags {slow SS fast FF typical TT}

foreach {corner tag} $corner_tags {
  set libs {}
  foreach vt $vt_flavours {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  set cell_libs($corner) $libs
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ---------------------------------------------------------------- macros
# The fakeram views are single-corner, so every corner reads the same file.
set sram_masters {fakeram7_64x256 fakeram7_128x64}

set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# ---------------------------------------------------------------- cells barred
# The weak xp cells crowd the pins, DFFHQx4 has no scan twin and the
# scan and clock-gate cells are placed by the flow or by the RTL alone.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFHQNx2*
  DFFHQNx3*
  DFFLQ*
}

set tie_hi_cell  TIEHIx1_ASAP7_75t_L
set tie_lo_cell  TIELOx1_ASAP7_75t_L
set tap_cell     TAPCELL_ASAP7_75t_L
# Fill and decap in every flavour, since the filler matches each row
# segment's implant to its neighbours'
set fill_cells {}
foreach tag $vt_tags {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$tag
  }
}

# ---------------------------------------------------------------- top row
# Both levels size their outlines from this row: the partitions side by
# side along the top's south edge, the top's own logic in a strip along
# its north edge, and an outline five times as wide as it is tall.
set row_links      8
set row_channel    4.320
set row_margin     2.160
set top_strip     24.300
set top_aspect     5.0
set partition_step 0.432

# ---------------------------------------------------------------- scan
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
}
set scan_chain_limit 2000
set scan_hop_limit   25.0
set scan_hop_buffer  BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------- level
source [file join [file dirname [info script]] $design.tcl]
