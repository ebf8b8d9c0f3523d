include = ["signoff/wcb_128.limits.toml", "signoff/wcb.common.toml"]
name = "wcb_128"
design = "design.json"

# Outputs of the layout flow
[files]
synth = "build/syn/wcb.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Age bound and fence delay at 32 sets
# The locked bench holds the size-independent age test, so the exact bound
# of the last set and a fence during an age pass have a bench of their own.
[[extra_bench]]
top = "wcb_age_tb"
files = ["tests/age_bound_tb.sv"]
plusargs = ["+test=age_last_set", "+test=fence_in_age_pass"]
