include = "signoff/fecd.limits.toml"
name = "fecd-eco"
design = "design.json"
# the RTL check reads and proves 80,000 cells flat, which takes longer than the default time-outs
patience = 3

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

# crossings between reg_clk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "the core reset is asserted at any time and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1"]
reason = "the register reset is asserted at any time and released through a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq", "u_regs.xack"]
reason = "four-phase request and acknowledge of the register crossing, each taken through two flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "address, data and direction are held from before the request rises until the acknowledge falls, and the core side samples them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "read data are held from before the acknowledge rises until the request falls, and the register side samples them only on the synchronized acknowledge"

# ports that the function leaves unused or constant
[[allow]]
what = "unread_input"
names = ["in_data[30]", "in_data[31]", "in_data[62]", "in_data[63]", "in_data[94]", "in_data[95]", "in_data[126]", "in_data[127]"]
reason = "the top two bits of each 32-bit syndrome lane are zero by the syndrome format and are not stored"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than 16 bits"

[[coverage.exclude]]
module = "scheduler"
text = ["if (low[4] && count[15:4] == 12'hfff) begin"]
reason = "a window makes at most 14 phases (PASSES has three bits) of at most 3,060 flips each, so its correction count stays below 42,841 and never nears the saturation at 65,535"

# recovered leakage at TT must stay below that of the routed layout it starts from, which sign-off read
# as 1.0707 mW on the layout of commit c5f89f4; sign-off gives no Vt mix figure, so make vt-mix holds the
# shares, and make leakage-recovery compares the two layouts by its own figures
[[goal]]
figure = "leakage_power_mw"
max = 1.070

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
