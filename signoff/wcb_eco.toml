include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml"]

# Named after the frozen design, because the lock holds a configuration to
# the locked limits of its own name
name = "wcb"
design = "$build/eco/src/design.json"

[vars]
build = "build"

# Outputs of the ECO stage
# synth is the frozen netlist while the patch is empty, and the netlist of
# the patched RTL once it holds a change.
[files]
synth = "$build/eco/syn/wcb.synth.v"
def = "$build/eco/eco.def"
gds = "$build/eco/eco.gds"

# Everything as it was in the frozen layout
# Narrow keep, or list the edited cells under except, when a change arrives.
[frozen]
start = "$build/pnr/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the patch and the edits are empty, so the ECO must give back the frozen layout unchanged"
