include = "signoff/fecd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/fecd.v"
def = "build/flow/final/fecd.def"
gds = "build/flow/final/fecd.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/fecd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fecd.sdc"]

# scan is stitched after placement, so the RTL and the synthesized netlist have none
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
