include = ["signoff/wcb_spare.limits.toml", "signoff/wcb_950.common.toml"]
name = "wcb_spare"
design = "designs/wcb_950.json"

# Release 2.2: the 950 MHz grade of release 2.0 with islands of spare cells
# in its base layers. It reads the grade's design description, constraints
# and shared settings as they are, and builds into build/spare (make
# spare-TARGET, make signoff).

# Outputs of the layout flow
[files]
synth = "build/spare/syn/wcb.synth.v"
def = "build/spare/pnr/final.def"
gds = "build/spare/pnr/final.gds"

# Modes
# The grade's functional mode and the scan shift mode of the 128-entry
# design, with the three clocks at 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func_950.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Age bound and fence delay at 32 sets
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
[[extra_bench]]
top = "wcb_restart_tb"
files = ["tests/restart_tb.sv"]
plusargs = ["+test=restart_sweep", "+test=reset_in_readout"]
