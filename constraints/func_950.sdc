# Functional mode of the 950 MHz grade

# The constraints of the functional mode with clk_core at 950 MHz and clk_cfg
# at 475 MHz; every other figure is the 900 MHz design's, and the port
# budgets, derates and drivers are shared in common.tcl. Scan shift mode
# reads shift.sdc as the 900 MHz design does.

# Core and register clocks, phase-aligned and timed together
create_clock -name clk_core -period 1052.6 -waveform {0 526.3} [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_cfg -period 2105.2 -waveform {0 1052.6} [get_ports clk_cfg]
set_clock_uncertainty -setup 70 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Channel clock, asynchronous to both
create_clock -name clk_media -period 1000 -waveform {0 500} [get_ports clk_media]
set_clock_uncertainty -setup 35 [get_clocks clk_media]
set_clock_uncertainty -hold 8 [get_clocks clk_media]

# Hold the scan enable low, which also holds the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# Give the scan ports a short budget, since they idle in this mode
set scan_budget 200

source [file join [file dirname [info script]] common.tcl]

# Crossings to and from the channel clock
# Every path between clk_media and the other two clocks ends in the first flop
# of a two-flop synchronizer (Gray FIFO pointers, the fence, resynchronization
# and restart handshakes, the credit overflow level) or in the media side's
# block registers, which read the header array while the Gray write pointer
# holds it still. Bound each such path by one clk_media period without clock
# latency, so that a header settles before its pointer can be seen, and drop
# the hold check, which means nothing between unrelated clocks. The bound
# stays below both core-side periods of the grade.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_media]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_media] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_media]
set_false_path -hold -from [get_clocks clk_media] -to [get_clocks {clk_core clk_cfg}]
