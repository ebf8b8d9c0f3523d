# Layout settings by stage

# Tool hooks
# A step that only the layout tool offers is kept in a hook file of its own
# under HOOK_DIR, which the make include sets. A stage that needs a hook
# stops without one.
proc run_hook {name} {
  if {![info exists ::env(HOOK_DIR)]} {
    utl::error FLW 81 "HOOK_DIR is not set, so the hook $name can't run"
  }
  set file [file join $::env(HOOK_DIR) $name.tcl]
  if {![file exists $file]} {
    utl::error FLW 80 "no hook $name in $::env(HOOK_DIR)"
  }
  uplevel #0 [list source $file]
}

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

# Keep the two macros of a column apart
# Abutted, the lowest pin of the upper macro (0.048 um above its edge) had
# no room for its via beside the lower macro's obstruction, and the router
# left eight M4 spacing faults. The gap is 18 M4 pitches.
set bank_stack_gap 0.864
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
set mesh_pitch 10.8

# Feed the macros closer
# With M6 at 16.2 um over the banks and M7 and the M8 and M9 mesh at 32.4 um,
# the static drop at the macros' supply pins read 6.2% (so-1). M6 over the
# banks at 5.4 um, M7 at 10.8 um, M5 at 0.81 um over the register files and
# the mesh at 16.2 um left 2.12% at the tag macros (so-2), whose column the
# core's M7 straps miss. The register files now get M6 and M7 straps of their
# own joined to M8, and the mesh stands 10.8 um apart: 0.76% (pnr-9).
set strap_pitch_bank_m6 5.4
set strap_pitch_m7 10.8
set strap_pitch_register_file 0.81
set strap_pitch_register_file_m6 1.35
set strap_pitch_register_file_m7 1.35
set top_pin_layer M9

# Placement
set place_density 0.62

# Fast corner, where hold is also met
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach memory $memory_masters {
  lappend fast_libs $platform_dir/lib/NLDM/$memory.lib
}

# Scan stitching
set scan_column_width 20.0
set scan_head_reach 100.0

# Clock trunk
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_root_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx2_ASAP7_75t_L
set gate_cell ICGx4_ASAP7_75t_L
set trunk_layers M6-M7
set trunk_width 0.16
set trunk_spacing 0.072
set clock_tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_pad_step 20
set channel_side 2.5
set gate_offset 4.0
set clock_cluster_size 30
set clock_cluster_diameter 60

# Timing repair
set hold_margin 10
set slew_margin 15
set cap_margin 10

# Keep shift-mode hold buffers off functional paths with less setup slack
# than this at SS. The shift clocks run at 10 ns, so the shift-mode repair
# sees no setup limit of its own.
set setup_guard 150

# Routing
set route_layer_adjustment 0.3
set route_time_limit 3000
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Final views
set gds_allow_empty {fakeram7_.*|fakeregfile_.*}

# Settings of a grade
# A grade of the design, closed at other clock periods, may give layout
# settings of its own in a file named by FLOW_GRADE_SETTINGS, read last.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
