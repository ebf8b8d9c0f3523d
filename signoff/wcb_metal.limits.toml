# Corncockle-WCB metal-only change of the 950 MHz grade with spare cells:
# sign-off limits, from the specification
# The bars of the 950 MHz grade with spare cells, for a change made in the
# metal and via layers alone on its routed database, in the same outline.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0526
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_media"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.1052
uncertainty_ns = [0.008, 0.070]

# Scan shift mode, one 100 MHz clock on all three pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

# Host ports, north edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Media egress and credit return, south edge
[[timing.port]]
name = "media_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite registers, west edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power.macro_mw]
fakeram7_64x256 = 1.5
fakeregfile_32x46 = 0.6
fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_core_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_media_cycles_per_block"
max = 8.0

# Outline of the 128-entry design, 308.88 x 207.36 um, kept so that the
# grade takes its place at integration
[[goal]]
figure = "die_area_um2"
min = 64049
max = 64050
