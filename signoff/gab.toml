include = ["signoff/gab.limits.toml", "signoff/gab.sources.toml"]
design = "design.json"

# about 130,000 cells after the clock tree: every tool gets three times its time-out
patience = 3

[files]
synth = "build/gab/1_synth.v"
odb = "build/gab/6_final.odb"
gds = "build/gab/6_final.gds"

# macro views: the kit's, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# M8 and M9 carry only the supply grid
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.config_request", "u_core_ctrl.open", "u_transfer.acknowledge", "u_transfer.request"]
reason = "single-bit levels, each held until the other side has answered, into two-stage synchronisers (gab_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.sync_stage_0", "u_ring_reset.sync_stage_1"]
reason = "the ring reset asserts asynchronously and is released through its two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.sync_stage_0", "u_core_reset.sync_stage_1"]
reason = "the core reset asserts asynchronously and is released through its two-stage reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_transfer.dst_data"]
reason = "the ring's transfer word stands still in its source register from before the request until the acknowledge returns, and the core takes it only in the valid cycle that follows the synchronised request"

# outputs that the interface holds constant and inputs that it leaves unread
[[allow]]
what = "constant_output"
names = ["cpu_bresp[0]", "cpu_rresp[0]"]
reason = "the bridge answers OKAY or SLVERR only, so bit 0 of each response is 0"

[[allow]]
what = "constant_output"
names = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]", "mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]", "mem_arsize", "mem_awsize", "mem_arburst", "mem_awburst"]
reason = "every memory access is an aligned incrementing burst of full 32-byte beats"

[[allow]]
what = "constant_output"
names = ["mem_arlen[1]", "mem_arlen[2]", "mem_arlen[3]", "mem_arlen[4]", "mem_arlen[5]", "mem_arlen[6]", "mem_arlen[7]", "mem_awlen[1]", "mem_awlen[2]", "mem_awlen[3]", "mem_awlen[4]", "mem_awlen[5]", "mem_awlen[6]", "mem_awlen[7]"]
reason = "a memory burst has one or two beats"

[[allow]]
what = "constant_output"
names = ["mem_awid"]
reason = "every memory write uses one AWID, so that writes complete in issue order"

[[allow]]
what = "constant_output"
names = ["noc_rqo_head[12]", "noc_rqo_head[15]", "noc_rqo_head[16]", "noc_rso_head[16]"]
reason = "requests carry only opcodes 1 to 3 and tags below 128, and every response opcode lies between 8 and 13"

[[allow]]
what = "unread_input"
names = ["mem_bid"]
reason = "every memory write uses one AWID, so the B channel's ID carries nothing"

[[allow]]
what = "unread_input"
names = ["noc_rqi_head[29]", "noc_rqi_head[30]", "noc_rqi_head[31]", "noc_rqi_head[32]", "noc_rqi_head[33]", "noc_rqi_head[34]", "noc_rqi_head[35]", "noc_rqi_head[36]", "noc_rqi_head[37]", "noc_rqi_head[38]", "noc_rqi_head[39]", "noc_rqi_head[40]"]
reason = "the router delivers a request only to its destination, so the target does not read the destination field"

[[allow]]
what = "unread_input"
names = ["noc_rsi_head[17]", "noc_rsi_head[18]", "noc_rsi_head[19]", "noc_rsi_head[20]", "noc_rsi_head[21]", "noc_rsi_head[22]", "noc_rsi_head[23]", "noc_rsi_head[24]", "noc_rsi_head[25]", "noc_rsi_head[26]", "noc_rsi_head[27]", "noc_rsi_head[28]", "noc_rsi_head[29]", "noc_rsi_head[30]", "noc_rsi_head[31]", "noc_rsi_head[32]", "noc_rsi_head[33]", "noc_rsi_head[34]", "noc_rsi_head[35]", "noc_rsi_head[36]", "noc_rsi_head[37]", "noc_rsi_head[38]", "noc_rsi_head[39]", "noc_rsi_head[40]"]
reason = "a response is matched by its tag and epoch alone, so its source and destination fields are not read"
