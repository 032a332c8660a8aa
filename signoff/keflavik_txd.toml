include = "signoff/keflavik_txd.limits.toml"
name = "keflavik_txd$revision"      # the narrow revision's figures are recorded apart
design = "design.json"
patience = 3                        # a dirty route makes the routing and deck checks slow

# The power window is the workload's steady hit stretch, the full load that the
# drop analysis needs; the idle window is chosen with -D for the idle target.
[vars]
power_from = "busy_start_ns"
power_to = "busy_end_ns"
synth_dir = "build/flow/synth"      # the narrow revision's run sets these four with -D
layout_dir = "build/flow/layout"
handoff_dir = "build/flow/handoff"
revision = ""

[files]
synth = "$synth_dir/keflavik_txd.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# ECO
# The ECO after routing may only resize cells and add or remove buffers; the
# fill that follows it adds no logic.
[frozen]
start = "$layout_dir/route.def"
keep = ["logic", "pins", "outline"]
reason = "the routed database before the ECO is the start of the last repair"

# COMMITTED VIEWS
# The abstract and the timing views at SS, TT and FF of each revision, as
# make handoff writes them from the final database.
[[rebuilt]]
committed = "views/keflavik_txd$revision/keflavik_txd.lef"
built = "$handoff_dir/keflavik_txd.lef"

[[rebuilt]]
committed = "views/keflavik_txd$revision/keflavik_txd_*.lib"
built = "$handoff_dir/keflavik_txd_*.lib"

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
from = ["u_apb.profile_value", "u_apb.bypass_value"]
to = ["u_counters.profile_value", "u_counters.bypass_value"]
reason = "PROFILE and BYPASS are held while the profile request is up, and taken once its synchronizer has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_apb.done_data"]
reason = "the counter snapshot is held while the snapshot acknowledge is up, and read once its synchronizer has seen it"

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]",
    "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
    "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
    "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
    "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
    "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "registers sit on word addresses, so the two low address bits are not decoded, and the only writable fields are bits 0 and 1 of CTRL and bit 0 of INVALIDATE"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER

[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"

# COVERAGE EXCLUSIONS

[[coverage.exclude]]
module = "txd_apb"
text = ["default: begin"]
reason = "state is only ever written with IDLE, INVALIDATE_WAIT or SNAPSHOT_WAIT, so code 3 never occurs"

[[coverage.exclude]]
module = "txd_output"
text = ["else if (needed[group * LANES + lane])"]
reason = "with LANES at 2 both groups carry two texels, so every slot is needed and the final else is never taken"

# FAULTS
# The hazards of design review DR-15 (in the testbench's L1) and DR-19 to
# DR-22, a request port left open in reset and a counter snapshot taken again
# after a core reset, each fail their bench run.

[[fault]]
patch = "tests/faults/l1_keeps_owed.patch"
fails = "bench:run/test=reset_profile"

[[fault]]
patch = "tests/faults/reset_state_not_held.patch"
fails = "bench:run/test=reset_profile"

[[fault]]
patch = "tests/faults/unorm8_endpoints_80h.patch"
fails = "bench:run/test=unusual"

[[fault]]
patch = "tests/faults/mark_without_value.patch"
fails = "bench:run/test=reset_profile"

[[fault]]
patch = "tests/faults/ready_before_profile.patch"
fails = "bench:run/test=reset_profile"

[[fault]]
patch = "tests/faults/request_port_open_in_reset.patch"
fails = "bench:run/test=reset_profile"

[[fault]]
patch = "tests/faults/snapshot_taken_again_after_reset.patch"
fails = "bench:run/test=apb"

# Seven faults in the cache bypass, each breaking one promise of the
# interface note's section Cache bypass.

[[fault]]
patch = "tests/faults/bypass_replay_forced.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/faults/bypass_taken_at_lookup.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/faults/bypass_cleared_by_invalidate.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/faults/bypass_cleared_by_core_reset.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/faults/bypass_kept_through_apb_reset.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/faults/bypass_mark_dropped.patch"
fails = "bench:run/test=bypass"

[[fault]]
patch = "tests/faults/bypass_misses_not_counted.patch"
fails = "bench:run/test=bypass"
