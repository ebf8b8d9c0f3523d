# Power grid

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

# Read the scan netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/2_scan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, M5 and M6 straps over the west strip and the channels,
# M7 straps, and an M8 and M9 mesh whose M9 straps are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins $top_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_strip -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_strip -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch_m7 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6-M7 and M8-M9 cuts wider than the generator's default, which
# breaks the via spacing rules of these layers.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank macro grid
# The macros block M1 to M4 and have their supply pins on M4. Over the bank
# array the M5 and M6 straps are sparse, for buses that cross it on M5 to M7.
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_array -offset 2.0
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_bank_m6 -offset 2.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Register file macro grid
# Close M5 straps over the narrow M4 supply pins, and M6 and M7 straps of the
# macro's own up to the M8 mesh, since the core grid's M7 straps can miss a
# macro this narrow.
define_pdn_grid -name register_files -macro -cells {fakeregfile_32x46 fakeregfile_64x64} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_register_file -offset 0.5
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_register_file_m6 -offset 0.5
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch_register_file_m7 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

# Build the grid
pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the grid
write_db $results/3_pdn.odb
write_def $results/3_pdn.def
