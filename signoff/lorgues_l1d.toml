# ============================================================================
# lorgues_l1d.toml : sign-off configuration of the cluster top
# ============================================================================
include = "signoff/lorgues_l1d.limits.toml"
design  = "signoff/designs/lorgues_l1d.json"

# The flat top, about 140,000 cells with the partitions by their views,
# takes longer than the default time-outs allow
patience = 2

# The logic checks can judge the placed layout with -D layout=placed while
# the top's detailed route does not end clean
[vars]
layout = "final"

[files]
synth = "build/lorgues_l1d/synth.v"
def   = "build/lorgues_l1d/$layout.def"
gds   = "build/lorgues_l1d/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lorgues_l1d.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lorgues_l1d.shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "l1d_partition"
lef  = "build/l1d_partition/views/l1d_partition.lef"
gds  = "build/l1d_partition/final.gds"
lib  = { slow = "build/l1d_partition/views/l1d_partition_ss.lib", fast = "build/l1d_partition/views/l1d_partition_ff.lib", typical = "build/l1d_partition/views/l1d_partition_tt.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# Shift mode keeps the functional budgets of the data ports. Scan data moves
# only in shift mode; in functional mode its ports keep a tenth of the
# period. Resets are asynchronous and test_mode and scan_en are held by case
# analysis, so they take only a driver.
[[timing.port]]
name     = "c*_req_*"
modes    = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "c*_rsp_*"
modes     = ["shift"]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "l2_*"
modes     = ["shift"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.074]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.074]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The flow swaps the top's flops for their scan twins after the floorplan
# and stitches chains 16 to 19 by place. Chains 0 to 15 pass through the
# partitions. The RTL ties the top's own scan outputs low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their chains are added by the layout flow"

# ----------------------------------------------------------------------------
# Ports that the logic leaves unused
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "the configuration port takes every transfer as single and unprotected, and SEQ and NONSEQ alike"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the configuration registers hold 16 bits, so the upper half of the write data is not stored"

[[allow]]
what   = "unread_input"
names  = ["l2_rsp_tag[2]"]
reason = "L2 answers reads alone, whose tags have bit 2 clear (a store's has it set), so a response's tag is read for its core and fill slot only"

[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "every configuration access completes with an OKAY response"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted at once and released through two-stage synchronizers on clk, the spine's, one beside each core ready gate and one beside the L2 link's ports"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
modes  = ["func"]
reason = "asserted at once and released through a two-stage synchronizer on hclk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that scan test drives each reset straight from its pin"

# ----------------------------------------------------------------------------
# Configuration handshake between hclk and clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_cfg.request"]
reason = "request of the four-phase change handshake, a level held until the acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_cfg.acknowledge", "u_ahb_cfg.need"]
reason = "acknowledge, held until the request falls, and the fetch after a clk reset, held until a change is acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_cfg.way_disable", "u_ahb_cfg.sharing"]
to     = ["u_ahb_cfg.cfg_way_disable", "u_ahb_cfg.cfg_sharing"]
reason = "AHB writes wait while a change is on its way, so the words stay still from the request until its acknowledge, and clk captures them only once the synchronized request has risen"
