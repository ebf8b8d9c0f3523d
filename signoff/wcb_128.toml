include = ["signoff/wcb_128.limits.toml", "signoff/wcb.common.toml"]
name = "wcb_128"
design = "design.json"

# Outputs of the layout flow
[files]
synth = "build/syn/wcb.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Frozen outline of release 2.0: 308.88 x 207.36 um, 54% starting
# utilization in a 3:2 core
[[goal]]
figure = "die_area_um2"
min = 64049
max = 64050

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

# Core resets at every cycle of a block's read-out
[[extra_bench]]
top = "wcb_restart_tb"
files = ["tests/restart_tb.sv"]
plusargs = ["+test=reset_in_readout"]
