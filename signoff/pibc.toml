include = "signoff/pibc.limits.toml"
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

# resets enter through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each released by a two-flop reset_sync in its own domain"

# four-phase handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.*req*", "u_apb.*ack*"]
reason = "request and acknowledge levels of the configuration and status handshakes"

# configuration and status words held stable while a request is high
[[crossing]]
scheme = "qualified"
from = ["u_apb.*data*"]
reason = "held data of the four-phase handshakes, captured behind the synchronized request"
