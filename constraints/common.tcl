# Derates, port drivers and port budgets shared by both modes

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have typical views only, so their arcs carry 10% in place of 5%.
foreach memory {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# Drive and load the ports
# The hand-off timing views are written without the drivers, which the
# model's input tables already cover at the top level.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Host ports, north edge
set core_edge [at_mean_arrival clk_core]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_edge -max 500 $host_inputs
set_input_delay {*}$core_edge -min 0 $host_inputs
set_output_delay {*}$core_edge -max 450 $host_outputs
set_output_delay {*}$core_edge -min 0 $host_outputs

# Media egress and credit return, south edge
set media_edge [at_mean_arrival clk_media]
set media_inputs [get_ports -filter "direction == input" media_*]
set media_outputs [get_ports -filter "direction == output" media_*]
set_input_delay {*}$media_edge -max 550 $media_inputs
set_input_delay {*}$media_edge -min 0 $media_inputs
set_output_delay {*}$media_edge -max 550 $media_outputs
set_output_delay {*}$media_edge -min 0 $media_outputs

# Register port, west edge
set cfg_edge [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_edge -max 1000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 1000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# Scan ports, west edge
# Chains 0 to 13 run on clk_core, chain 14 on clk_cfg and chain 15 on clk_media.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_edge -max $scan_budget $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_input_delay {*}$cfg_edge -max $scan_budget [get_ports {scan_in[14]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$cfg_edge -max $scan_budget [get_ports {scan_out[14]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$media_edge -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$media_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$media_edge -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$media_edge -min 0 [get_ports {scan_out[15]}]

# Resets, southwest corner
# The reset pins are asynchronous and each feeds only the two-flop reset
# synchronizer of its clock. Bound them by one media period without clock
# latency in place of a clocked budget, and drop their hold check.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_edge 0 [get_ports rst_cfg_n]
set_input_delay {*}$media_edge 0 [get_ports rst_media_n]
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_media_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
