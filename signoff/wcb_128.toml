include = ["signoff/wcb_128.limits.toml", "signoff/wcb.common.toml"]
name = "wcb_128"
design = "design.json"

# Outputs of the layout flow
[files]
synth = "build/syn/wcb.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
