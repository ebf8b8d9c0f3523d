include = ["signoff/wcb_metal.limits.toml", "signoff/wcb_950.common.toml"]
name = "wcb_metal"
design = "designs/wcb_950.json"

# Metal-only trial on release 2.2: an inverter pair of one spare island is
# spliced into one net with slack to spare, and only the touched nets are
# routed again (make metal-trial, build/metal). The trial is not released.

# Outputs of the trial, with release 2.2's synthesized netlist
[files]
synth = "build/spare/syn/wcb.synth.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

# Modes
# Those of release 2.2: the grade's functional mode and the scan shift mode
# of the 128-entry design, with the three clocks at 100 MHz.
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

# Release 2.2's routed layout as the start
# This table belongs to the trial, which keeps the function. A later
# metal-only fix that changes the function sets its own keep list under the
# same configuration name (base layers, pins and outline, with equivalence
# against its resynthesized RTL).
[frozen]
start = "build/spare/pnr/final.def"
keep = ["base_layers", "pins", "outline", "logic"]
