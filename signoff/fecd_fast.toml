include = ["signoff/fecd_fast.limits.toml", "signoff/fecd_common.toml"]
name = "fecd_fast"
design = "design_fast.json"

# the layout after leakage recovery, which serves both grades
[vars]
layout = "build/flow/eco"

[files]
synth = "build/flow/synth/fecd.v"
def = "$layout/fecd.def"
gds = "$layout/fecd.gds"

[[mode]]
name = "func"
sdc = ["constraints/fecd.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/fecd.sdc"]
vars = { GRADE = "fast" }
