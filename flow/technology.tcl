# ============================================================================
# technology.tcl  ASAP7 views, corners and cell choices
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)

# Steps for which the router has its own commands. Pictures are drawn
# without them.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Cell flavours and corners
# ----------------------------------------------------------------------------
# LVT is named first, so flops and clock buffers come from it. SLVT is capped
# at 35% of all instances by the specification.
set vt_flavours {LVT SLVT}
set lef_tags    {L SL}

# SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C
set corners     {SS FF TT}

proc cell_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The memory views are typical only and serve every corner; the constraints
# derate them by 10%.
set macro_cells {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
set macro_libs  [lmap cell $macro_cells { string cat $lib_dir/$cell.lib }]
set macro_lefs  [lmap cell $macro_cells { string cat $platform_dir/lef/$cell.lef }]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $lef_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set site      asap7sc7p5t
set rc_file   $platform_dir/setRC.tcl
set tracks    $platform_dir/openRoad/make_tracks.tcl

set tap_cell     TAPCELL_ASAP7_75t_L
# Decap cells fill the wide stretches with one instance where a filler
# would take eleven.
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Cells kept out of synthesis and repair
# ----------------------------------------------------------------------------
# Scan flops and clock gates only enter by instance or by the scan swap.
# DFFHQx4 and DFFLQx4 have no scan twin, the fractional sizes crowd the pins.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The fractional pattern above also bars the library's hold buffers. Hold
# repair stages free them again, since each gives the delay of several
# BUFx2 in one instance.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold slack kept past the uncertainty at every repair, from the gaps
# measured on release 1.0 (specification, section 10.6)
set hold_margin 3
