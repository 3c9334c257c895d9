# ============================================================================
# lorgues_l1d.toml : sign-off configuration of the cluster top
# ============================================================================
include = "signoff/lorgues_l1d.limits.toml"
design  = "signoff/designs/lorgues_l1d.json"

[files]
synth = "build/lorgues_l1d/synth.v"
def   = "build/lorgues_l1d/final.def"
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
