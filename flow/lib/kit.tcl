# ASAP7 kit files

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# physical views
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Liberty by corner, LVT first because the first library read sets the units
set kit_corners {slow fast}
foreach {corner tag} {slow SS fast FF} {
  set kit_libs($corner) {}
  foreach vt {LVT SLVT} {
    lappend kit_libs($corner) \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

# Synthesis maps to LVT at the slow corner only; SLVT comes in later by swapping.
set kit_synth_libs [lrange $kit_libs(slow) 0 4]

# Sites and special cells
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_buffer {BUFx2_ASAP7_75t_L A Y}
set kit_lockup_latch DLLx1_ASAP7_75t_L
set kit_fill_masters {FILLER* DECAP* TAPCELL*}

# Keep DFFHQx4 out of mapping because it has no scan twin. Flops then map to
# DFFHQN, which become SDFH after synthesis.
set kit_synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
