include = ["signoff/fecd.limits.toml", "signoff/fecd_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/fecd.v"
def = "build/flow/final/fecd.def"
gds = "build/flow/final/fecd.gds"

[[mode]]
name = "func"
sdc = ["constraints/fecd.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/fecd.sdc"]
vars = { GRADE = "standard" }
