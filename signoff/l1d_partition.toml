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
