# Scan shift mode

# One 100 MHz shift clock drives all three clock pins, so the three clocks
# share their edges and are timed together.
foreach clock {clk_core clk_cfg clk_media} {
  create_clock -name $clock -period 10000 -waveform {0 5000} [get_ports $clock]
  set_clock_uncertainty -setup 70 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Hold the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Give the scan ports a fifth of the shift period
set scan_budget 2000

source [file join [file dirname [info script]] common.tcl]
