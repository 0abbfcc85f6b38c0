include = "signoff/conwy_bpu_dense.limits.toml"
design = "designs/conwy_bpu_dense.json"

[files]
synth = "build/conwy_bpu/synth/conwy_bpu.v"
def = "build/conwy_bpu_dense/final/conwy_bpu.def"
gds = "build/conwy_bpu_dense/final/conwy_bpu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/conwy_bpu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conwy_bpu.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 17 chains after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in shift, scan_mode holds both synchronizer outputs inactive, so the reset pins reach only the synchronizers' own clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req"]
to = ["u_cfg_regs.u_req_sync.stage1"]
reason = "four-phase request, a level held until the acknowledge, into a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.ack"]
to = ["u_cfg_port.u_ack_sync.stage1"]
reason = "four-phase acknowledge, a level held until the request falls, into a two-flop synchronizer on clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.write", "u_cfg_port.addr", "u_cfg_port.wdata"]
gated_by = ["u_cfg_regs.u_req_sync.q"]
reason = "write flag, address and data are frozen on clk_cfg from the request's rise until it falls, and clk_core reads them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.rdata"]
gated_by = ["u_cfg_port.u_ack_sync.q"]
reason = "read data is held on clk_core while the acknowledge is high, and clk_cfg captures it in the cycle after the synchronized acknowledge rises"

# POWER
[power]
workload = "test=sustained"
