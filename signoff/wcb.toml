include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml"]

# Release 1.0, the frozen 96-entry design, rebuilt from release 1.1's commit
# in the repository's history by make r1-layout. Its design description,
# RTL, model and bench are those of the release tree, not the main sources,
# which hold release 2.0.
design = "$build/r1/design.json"

[vars]
build = "build"

# Outputs of the release tree's layout flow
[files]
synth = "$build/r1/out/syn/wcb.synth.v"
def = "$build/r1/out/pnr/final.def"
gds = "$build/r1/out/pnr/final.gds"
