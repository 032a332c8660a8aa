include = "signoff/keflavik_txd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/keflavik_txd.v"
def = "build/flow/layout/final.def"
gds = "build/flow/layout/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/keflavik_txd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keflavik_txd_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters its own domain's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.profile_request", "u_apb.invalidate_request", "u_apb.snapshot_request"]
reason = "four-phase handshake requests from the APB side, each into a synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.profile_seen", "u_counters.invalidate_seen", "u_counters.snapshot_done"]
reason = "four-phase handshake acknowledges from the core, each into a synchronizer on pclk"

[[crossing]]
scheme = "reset"
from = ["u_counters.reset_state"]
reason = "the core's reset state, synchronized on pclk, where it completes accesses at once"

[[crossing]]
scheme = "qualified"
from = ["u_apb.profile_value"]
to = ["u_counters.profile_value"]
reason = "held while the profile request is up, and taken once its synchronizer has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_apb.read_data"]
reason = "the counter snapshot is held while the snapshot acknowledge is up, and read once its synchronizer has seen it"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER

[power]
workload = "test=workload"
