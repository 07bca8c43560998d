include = ["signoff/pibc.limits.toml", "signoff/pibc.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pibc/results/asap7/pibc/base/1_2_yosys.v"
odb = "build/pibc/results/asap7/pibc/base/6_final.odb"
gds = "build/pibc/results/asap7/pibc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The top-level bench with the macro clock rule of the pibc plan (section
# Clock gating, Macro clock rule) checked at the 25 macro clock pins. The
# sign-off bench may not reach inside the design, so a bench of its own binds
# the checkers and runs every run of pibc_tb.
[[extra_bench]]
top = "pibc_clock_rule_tb"
files = ["tb/pibc_axi_slave.sv", "tb/pibc_clock_rule.sv", "tb/pibc_tb.sv", "tb/pibc_clock_rule_tb.sv"]
plusargs = [
  "+test=palette",
  "+test=copy",
  "+test=pass",
  "+test=axi_error",
  "+test=reset_core",
  "+test=reset_apb",
  "+test=workload",
  "+test=small",
  "+test=staging",
  "+test=stress",
  "+test=overhang",
  "+test=reset_traffic"
]

# resets enter through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released by a two-flop reset_sync in its own domain. In scan shift the shift constraints time both pins against the shift clock, and no reset_sync flop is in a chain"

# the same synchronizers in shift mode, which leaves scan_en free
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the shift mode times scan_en, so it holds no scan multiplexer, and the crossing search takes scan_en as 0 and finds the functional reset paths. The resets reach the same two-flop reset_sync in each domain, which no scan chain holds and no test mode bypasses"

# four-phase handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_*_send.req", "u_apb.u_*_receive.ack"]
reason = "request and acknowledge levels of the configuration and status handshakes"

# configuration and status words held stable while a request is high
[[crossing]]
scheme = "qualified"
from = ["u_apb.u_*_send.data"]
reason = "held data of the four-phase handshakes, captured behind the synchronized request"

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches eight chains after global placement. In the RTL scan_in is unread and scan_out is tied low, and in the layout the chains read and drive them"

# scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "chain 0 passes from the pclk flops to the clk flops through a DLLx1 lockup latch, transparent while pclk is low, because the two trees have different insertion delays"

# AXI fields that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_awid", "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst"]
reason = "the pibc interface, section AXI4 master, fixes arid at 0, awid at 1, both sizes at 5 (256 bits) and both bursts at INCR"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_wlast"]
reason = "every write is a single-beat burst (awlen 0), as the pibc interface states in section AXI4 master, so every W beat is the last"

# fixed bits that axi_port restores at the port
[[allow]]
what = "constant_output"
names = [
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"
]
reason = "reads and writes are 32-byte aligned (pibc interface, section AXI4 master), so the inner AR and AW channels carry address bits 39:5 and axi_port drives bits 4:0 as 0"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a read burst carries at most one reference row of eight beats, so ref_fetch gives a 3-bit length and axi_port drives the upper bits as 0; the interface allows up to 16 beats"

[[allow]]
what = "constant_output"
names = [
  "m_axi_wdata[10]", "m_axi_wdata[11]", "m_axi_wdata[12]", "m_axi_wdata[13]", "m_axi_wdata[14]", "m_axi_wdata[15]",
  "m_axi_wdata[26]", "m_axi_wdata[27]", "m_axi_wdata[28]", "m_axi_wdata[29]", "m_axi_wdata[30]", "m_axi_wdata[31]",
  "m_axi_wdata[42]", "m_axi_wdata[43]", "m_axi_wdata[44]", "m_axi_wdata[45]", "m_axi_wdata[46]", "m_axi_wdata[47]",
  "m_axi_wdata[58]", "m_axi_wdata[59]", "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]",
  "m_axi_wdata[74]", "m_axi_wdata[75]", "m_axi_wdata[76]", "m_axi_wdata[77]", "m_axi_wdata[78]", "m_axi_wdata[79]",
  "m_axi_wdata[90]", "m_axi_wdata[91]", "m_axi_wdata[92]", "m_axi_wdata[93]", "m_axi_wdata[94]", "m_axi_wdata[95]",
  "m_axi_wdata[106]", "m_axi_wdata[107]", "m_axi_wdata[108]", "m_axi_wdata[109]", "m_axi_wdata[110]", "m_axi_wdata[111]",
  "m_axi_wdata[122]", "m_axi_wdata[123]", "m_axi_wdata[124]", "m_axi_wdata[125]", "m_axi_wdata[126]", "m_axi_wdata[127]",
  "m_axi_wdata[138]", "m_axi_wdata[139]", "m_axi_wdata[140]", "m_axi_wdata[141]", "m_axi_wdata[142]", "m_axi_wdata[143]",
  "m_axi_wdata[154]", "m_axi_wdata[155]", "m_axi_wdata[156]", "m_axi_wdata[157]", "m_axi_wdata[158]", "m_axi_wdata[159]",
  "m_axi_wdata[170]", "m_axi_wdata[171]", "m_axi_wdata[172]", "m_axi_wdata[173]", "m_axi_wdata[174]", "m_axi_wdata[175]",
  "m_axi_wdata[186]", "m_axi_wdata[187]", "m_axi_wdata[188]", "m_axi_wdata[189]", "m_axi_wdata[190]", "m_axi_wdata[191]",
  "m_axi_wdata[202]", "m_axi_wdata[203]", "m_axi_wdata[204]", "m_axi_wdata[205]", "m_axi_wdata[206]", "m_axi_wdata[207]",
  "m_axi_wdata[218]", "m_axi_wdata[219]", "m_axi_wdata[220]", "m_axi_wdata[221]", "m_axi_wdata[222]", "m_axi_wdata[223]",
  "m_axi_wdata[234]", "m_axi_wdata[235]", "m_axi_wdata[236]", "m_axi_wdata[237]", "m_axi_wdata[238]", "m_axi_wdata[239]",
  "m_axi_wdata[250]", "m_axi_wdata[251]", "m_axi_wdata[252]", "m_axi_wdata[253]", "m_axi_wdata[254]", "m_axi_wdata[255]"
]
reason = "samples are stored in 16-bit containers whose bits 15:10 the unit writes as 0 (pibc interface, section Frame memory), so axi_port drives them as 0"

[[allow]]
what = "constant_output"
names = [
  "m_axi_wstrb[0]", "m_axi_wstrb[1]", "m_axi_wstrb[2]", "m_axi_wstrb[3]", "m_axi_wstrb[4]", "m_axi_wstrb[5]",
  "m_axi_wstrb[6]", "m_axi_wstrb[7]", "m_axi_wstrb[8]", "m_axi_wstrb[9]", "m_axi_wstrb[10]", "m_axi_wstrb[11]",
  "m_axi_wstrb[12]", "m_axi_wstrb[13]", "m_axi_wstrb[14]", "m_axi_wstrb[15]"
]
reason = "a write-back beat is written whole or, where the right edge of the coded plane cuts it, with the strobes of its first half (pibc interface, section AXI4 master), so the first 16 strobes are always 1"

# response IDs
[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid"]
reason = "reads use ID 0 and writes ID 1, and responses of one ID return in order (pibc interface, section AXI4 master), so the response IDs carry nothing"

# unused descriptor bits
[[allow]]
what = "unread_input"
names = ["desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "no beat kind defines a field above bit 120, and bits not listed are 0 and are ignored (pibc interface, section Descriptor stream)"

# upper bits of the sample containers
[[allow]]
what = "unread_input"
names = [
  "m_axi_rdata[10]", "m_axi_rdata[11]", "m_axi_rdata[12]", "m_axi_rdata[13]", "m_axi_rdata[14]", "m_axi_rdata[15]",
  "m_axi_rdata[26]", "m_axi_rdata[27]", "m_axi_rdata[28]", "m_axi_rdata[29]", "m_axi_rdata[30]", "m_axi_rdata[31]",
  "m_axi_rdata[42]", "m_axi_rdata[43]", "m_axi_rdata[44]", "m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]",
  "m_axi_rdata[58]", "m_axi_rdata[59]", "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]",
  "m_axi_rdata[74]", "m_axi_rdata[75]", "m_axi_rdata[76]", "m_axi_rdata[77]", "m_axi_rdata[78]", "m_axi_rdata[79]",
  "m_axi_rdata[90]", "m_axi_rdata[91]", "m_axi_rdata[92]", "m_axi_rdata[93]", "m_axi_rdata[94]", "m_axi_rdata[95]",
  "m_axi_rdata[106]", "m_axi_rdata[107]", "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]",
  "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]",
  "m_axi_rdata[138]", "m_axi_rdata[139]", "m_axi_rdata[140]", "m_axi_rdata[141]", "m_axi_rdata[142]", "m_axi_rdata[143]",
  "m_axi_rdata[154]", "m_axi_rdata[155]", "m_axi_rdata[156]", "m_axi_rdata[157]", "m_axi_rdata[158]", "m_axi_rdata[159]",
  "m_axi_rdata[170]", "m_axi_rdata[171]", "m_axi_rdata[172]", "m_axi_rdata[173]", "m_axi_rdata[174]", "m_axi_rdata[175]",
  "m_axi_rdata[186]", "m_axi_rdata[187]", "m_axi_rdata[188]", "m_axi_rdata[189]", "m_axi_rdata[190]", "m_axi_rdata[191]",
  "m_axi_rdata[202]", "m_axi_rdata[203]", "m_axi_rdata[204]", "m_axi_rdata[205]", "m_axi_rdata[206]", "m_axi_rdata[207]",
  "m_axi_rdata[218]", "m_axi_rdata[219]", "m_axi_rdata[220]", "m_axi_rdata[221]", "m_axi_rdata[222]", "m_axi_rdata[223]",
  "m_axi_rdata[234]", "m_axi_rdata[235]", "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]",
  "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]",
]
reason = "samples are 16-bit containers with the value in bits 9:0, and the unit ignores bits 15:10 on reads (pibc interface, section Frame memory)"

# seven-metal platform
# Only the technology LEF differs from the kit, so the cell layouts and
# netlists are left to the kit's lists.
[platform]
lef = [
  "build/platform/asap7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

