# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set corners $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$results/views"}]
file mkdir $views

# Read the final layout at the corners of this session
# A timing model is written in a session with its corner alone, because with
# both corners loaded the fast view takes the slow corner's delays and hides
# hold misses at the top. The abstract, netlist and constraints are written
# with both corners loaded, so that the constraints count the port budgets
# from a register near the mean clock arrival at either corner.
define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib [expr {$corner eq "ss" ? $slow_libs : $fast_libs}] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/final.odb

# Take the parasitics that sign-off timed, where a sign-off run is given
# The router's extraction of the same layout reads about 10% more
# capacitance than sign-off's, and its setup figures stray from sign-off's by
# up to 16 ps.
set spef_dir [expr {[info exists ::env(VIEW_SPEF_DIR)] ? $::env(VIEW_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {

  # Check that sign-off read this very layout
  # Its report holds the checksum of the DEF that it read.
  set report_file [file join [file dirname $spef_dir] report.json]
  if {![file exists $report_file]} {
    utl::error FLW 100 "no sign-off report $report_file beside the parasitics"
  }
  set report [open $report_file]
  set report_text [read $report]
  close $report
  set layout_sum [lindex [exec sha256sum $results/final.def] 0]
  if {[string first "\"$layout_sum\"" $report_text] < 0} {
    utl::error FLW 101 "the sign-off run of $report_file did not read $results/final.def"
  }

  # Read each corner's file into its own corner
  # A session of one corner hands its file on as that corner's SPEF.
  foreach corner $corners {
    set spef $spef_dir/[string toupper $corner].spef
    if {![file exists $spef]} {
      utl::error FLW 102 "no parasitics $spef"
    }
    if {[llength $corners] == 1} {
      file copy -force $spef $views/${design_name}_$corner.spef
      set spef $views/${design_name}_$corner.spef
    }
    read_spef -corner $corner $spef
    puts "views: parasitics at $corner from $spef_dir"
  }
} else {

  # Extract the parasitics otherwise
  # The timer does not see an extraction until its SPEF is read back, and a
  # model written before that has no wire delay in it. ASAP7 has one set of
  # extraction rules, so one extraction serves every corner.
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $views/${design_name}_[join $corners _].spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  if {[llength $corners] > 1} {
    file delete $spef
  }
  puts "views: parasitics at $corners from the router's extraction"
}

# Read the constraints once the wires are in
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take as they are read. Read before the wires, the written
# constraints counted from a register 12 ps early at SS and 7 ps at FF.
# A timing model is written without the port drivers, which its input
# tables cover at the top level. The hand-off constraints keep them, so that
# an integrator's flat timing of the netlist drives the inputs as sign-off
# does; without them hold at the inputs read up to 2.7 ps below sign-off's.
set ::clock_tree_built 1
set ::timing_view [expr {[llength $corners] == 1}]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {[llength $corners] == 1} {

  # Write the timing model of this corner
  write_timing_model $views/${design_name}_$corners.lib
  puts "views: wrote ${design_name}_$corners.spef and ${design_name}_$corners.lib"
} else {

  # Name the driving cell without its library
  # The constraints are written with the slow corner's library on each
  # driver, which a session at the fast corner doesn't load.
  proc portable_drivers {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set count [regsub -all -line {^(set_driving_cell .*)-library \S+ ?} $text {\1} text]
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    set drivers [regexp -all -line {^set_driving_cell } $text]
    if {$drivers == 0} {
      utl::error FLW 103 "$file has no port drivers"
    }
    puts "views: [file tail $file] drives its inputs by $drivers set_driving_cell lines, $count of them named a library"
  }

  # Write the abstract, netlist and functional constraints
  # Fillers and taps have no Liberty view and no function, so the netlist
  # leaves them to the DEF and GDS.
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  write_verilog -remove_cells [concat $filler_cells $tap_cell] $views/$design_name.v
  write_sdc $views/${design_name}_func.sdc
  portable_drivers $views/${design_name}_func.sdc
  puts "views: wrote $design_name.lef, $design_name.v and ${design_name}_func.sdc"

  # Write the shift-mode constraints
  # The first mode named takes the place of the functional one and drops its
  # constraints, so the shift file holds none of them.
  set_mode shift
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $views/${design_name}_shift.sdc
  portable_drivers $views/${design_name}_shift.sdc
  puts "views: wrote ${design_name}_shift.sdc"
}
