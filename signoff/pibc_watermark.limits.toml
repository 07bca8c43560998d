# pibc_watermark limits

kind = "block"
kit = "asap7"

# planned size, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

# seven-metal stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power as drawn; power and static drop read at the slow corner, 0.63 V
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 7.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# descriptors and indices from the entropy decoder
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# residuals in
[[timing.port]]
name = "resid_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# samples out
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# AXI4 master
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# throughput: one 64x64 4:2:0 superblock every 768 cycles at eight lanes, in proportion at fewer
[[goal]]
figure = "superblock_cycles_at_8_lanes"
value = "bench_sb_cycles * bench_lanes / 8"
max = 768

# outline fixed at RTL freeze: die 317.952 x 198.720 um, 1.6:1 at 47% starting utilization
[[goal]]
figure = "die_area_um2"
max = 63184
