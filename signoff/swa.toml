include = "signoff/swa.common.toml"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/swa/synth/swa.v"
def = "build/swa/$stage/swa.def"
gds = "build/swa/$stage/swa.gds"
