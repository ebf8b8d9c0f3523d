# Global and detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the clock tree at both corners
define_corners ss ff
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $results/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Keep signals on M2 to M7, under the supply mesh
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

# Route globally and stop on overflow
run_hook global_route
estimate_parasitics -global_routing
write_slacks "global route" $reports/7_global_slack.rpt

# Repair limits and timing on the global routes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_slacks "global route repaired" $reports/7_global_repaired_slack.rpt

# Route in detail, with antenna repair
# The router cures antenna violations as it ends. The kit's LEF gives no
# antenna rules, so check_antennas below is expected to find none.
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit

# Mend the markers that the router leaves
run_hook finish_route
puts "route: $violations violations after detailed routing"

# Fill every row
filler_placement $filler_cells
check_placement
global_connect

# Check the wiring, antennas and supplies
run_hook check_wiring
check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the routed design before extraction, which drops the router's patches
write_db $results/7_route.odb
write_def $results/7_route.def

# Time the extracted design at both corners
# The timer sees the extraction only once its SPEF is read back, and the
# constraints are read again so that the port budgets count from the mean
# clock arrival with the wires in.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results/7_route.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_slacks route $reports/7_route_slack.rpt

# List the nets and cells of functional paths short of the setup guard
set guard {}
set guard_paths 0
foreach path_end [find_timing_paths -path_delay max -scene ss -slack_max $setup_guard -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  incr guard_paths
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set guard "net [get_full_name $net]" 1
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_full_name $cell] ne ""} {
      dict set guard "cell [get_full_name $cell]" 1
    }
  }
}
set guard_file [open $results/7_route_setup_guard.txt w]
puts $guard_file [join [dict keys $guard] \n]
close $guard_file
puts "route: [dict size $guard] nets and cells on $guard_paths paths under $setup_guard ps of setup slack"
report_clock_skew -scene ss
report_clock_skew -scene ff
write_clock_arrivals $reports/7_route_arrivals.txt
report_checks -path_delay max -scene ss -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/7_route_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/7_route_paths.rpt
report_design_area
puts "route: $violations router violations, $wiring_faults wiring faults"
