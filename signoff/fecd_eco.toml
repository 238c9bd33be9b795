include = ["signoff/fecd.limits.toml", "signoff/fecd_common.toml"]
name = "fecd-eco"
design = "design.json"

# the layout after leakage recovery, and the routed database that it started from
[vars]
layout = "build/flow/eco"
start = "build/flow/final"

[files]
synth = "build/flow/synth/fecd.v"
def = "$layout/fecd.def"
gds = "$layout/fecd.gds"

# a swap of flavour keeps every cell's function, place and pins, every wire and the clock network
[frozen]
start = "$start/fecd.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "leakage recovery swaps standard cells to slower flavours of the same footprint on the routed database"

[[mode]]
name = "func"
sdc = ["constraints/fecd.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/fecd.sdc"]
vars = { GRADE = "standard" }

# recovered leakage at TT must stay below release 1.4's first routed figure, 1,103.2 uW by make leakage (run
# r30); make leakage-recovery holds it below the routed layout that it was recovered from, by its own figures,
# and since sign-off gives no Vt mix figure, make vt-mix holds the shares
[[goal]]
figure = "leakage_power_mw"
max = 1.103

# a swap of flavour neither adds nor moves a cell, nor reroutes a net
[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 0.0
