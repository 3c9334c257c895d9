# ============================================================================
# l1d_partition.toml : sign-off configuration of the hardened partition
# ============================================================================
include = "signoff/l1d_partition.limits.toml"
design  = "signoff/designs/l1d_partition.json"

[files]
synth = "build/l1d_partition/synth.v"
def   = "build/l1d_partition/final.def"
gds   = "build/l1d_partition/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/l1d_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l1d_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Outer edge: the top's core budgets and the top's share of the path to the
# partition's pins (65 ps on requests, 40 ps on ready, 50 ps on responses),
# and 25 ps of hold on the requests for the top. Inner edge: 40% of the
# period inside each level and 20% for the channel and spine (444.7 ps
# outside), lanes and the store request's valid and write 25% in the
# partition (555 ps outside), with at least 20 ps in the crossbar ahead of
# the lanes in. Scan passes straight through to the top's scan ports.
[[timing.port]]
name      = "c_req_ready"
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = "c_req_*"
input_ns = [-0.025, 0.395]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "c_rsp_*"
output_ns = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "sp_req_valid"
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "sp_req_write"
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = "ro_taken"
input_ns = [0.0, 0.4447]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "ro_*"
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = "ri_*"
input_ns = [0.020, 0.555]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4447]
output_ns = [0.0, 0.4447]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The flow swaps every flop for its scan twin after the floorplan and
# stitches the chains by place after global placement. The RTL ties the
# scan outputs low and leaves the scan inputs unread.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their chains are added by the layout flow"
