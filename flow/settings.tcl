# Layout settings by stage

# Platform and libraries
set platform_dir $::env(PLATFORM_DIR)
set design_name wcb
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memory_masters {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64}
set memory_lefs {}
foreach memory $memory_masters {
  lappend memory_lefs $platform_dir/lef/$memory.lef
}

# Slow corner, where placement is timed
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory $memory_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$memory.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.54
set core_aspect 1.5
set core_margin 2.16
set outline_step 2.16
set macro_halo 2.0
set bank_channel 25.0
set strip_channel 20.0
set array_gap_min 8.64
set pin_edge_keepout 5.0
set pin_edge_density 40
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set corner_pins_length 14.0
set scan_pins_length 40.0

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set supply_layers {M8 M9}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_pitch_strip 5.4
set strap_pitch_array 16.2
set mesh_pitch 32.4
set top_pin_layer M9

# Placement
set place_density 0.62
