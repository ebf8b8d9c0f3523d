include = ["signoff/wcb_950.limits.toml", "signoff/wcb_950.common.toml"]
name = "wcb_950"
design = "designs/wcb_950.json"

# The 950 MHz grade of release 2.0 (release 2.1): the 128-entry design's RTL,
# ports, macros, outline and pins, closed with clk_core at 950 MHz and
# clk_cfg at 475 MHz. Its build folder is build/g950, which make fills with
# the grade's settings (make signoff, make grade-route).

# Outputs of the layout flow
[files]
synth = "build/g950/syn/wcb.synth.v"
def = "build/g950/pnr/final.def"
gds = "build/g950/pnr/final.gds"

# Modes
# The functional mode at the grade's periods; scan shift mode is the 128-entry
# design's, with the three clocks at 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func_950.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Age bound and fence delay at 32 sets
# The locked bench holds the size-independent age test, so the exact bound
# of the last set and a fence during an age pass have a bench of their own.
[[extra_bench]]
top = "wcb_age_tb"
files = ["tests/age_bound_tb.sv"]
plusargs = ["+test=age_last_set", "+test=fence_in_age_pass"]

# Every entry released and taken again
# The state order run reads the directory by name, which the sign-off's
# flattened build does not keep, so only the refill run is listed here and
# make bench-refill runs both.
[[extra_bench]]
top = "wcb_refill_tb"
files = ["tests/refill_tb.sv"]
plusargs = ["+test=refill"]

# Core resets released at every phase of the restart handshake, and
# core resets at every cycle of a block's read-out
# The sweep ends resets as the media side's acknowledge falls, which the
# locked bench meets at 1.111 ns but not at the grade's 1.0526 ns. The
# read-out run catches a block commit kept through a core reset, which every
# run of the locked bench lets pass.
[[extra_bench]]
top = "wcb_restart_tb"
files = ["tests/restart_tb.sv"]
plusargs = ["+test=restart_sweep", "+test=reset_in_readout"]
