# the RTL check reads and proves 80,000 cells flat, which takes longer than the default time-outs
patience = 3

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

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
reason = "read data are loaded only when the core side makes an access, never in its reset, and the register side samples them once, on the synchronized acknowledge of that access, and drops its request before the core side can make another"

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
