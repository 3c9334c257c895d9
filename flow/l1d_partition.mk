# ============================================================================
# l1d_partition.mk : settings of the hardened partition
# ============================================================================

l1d_partition_RTL        := rtl/common/l1d_pkg.sv \
                            rtl/common/clock_gate.sv \
                            rtl/common/sram_256x128.sv \
                            $(sort $(wildcard rtl/partition/*.sv))
l1d_partition_BLACKBOXES :=
l1d_partition_RESETS     := rst_n
l1d_partition_MACROS     := $(DATA_SRAM)
l1d_partition_FLOORPLAN  := flow/l1d_partition/floorplan.tcl
l1d_partition_GRID       := flow/l1d_partition/grid.tcl
l1d_partition_PLACE      := flow/l1d_partition/place.tcl
l1d_partition_ROOM       := flow/l1d_partition/room.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The height carries the inner edge's pins. The width followed from the area
# until the outline was frozen with the RTL at the specification's size, and
# the area at the utilization target is now only reported against it.
# Growth is final over synthesized cell area (scan, ports, repair, hold and
# the clock tree), 1.43 in the first routed run with the lane register.
l1d_partition_HEIGHT     := 246.24
l1d_partition_WIDTH      := 121.824
l1d_partition_UTIL       := 0.66
l1d_partition_GROWTH     := 1.46
l1d_partition_LAYERS     := M2-M6
l1d_partition_DENSITY    := 0.62

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold repair keeps 5 ps in hand, half the flow's margin. The lane register's
# inputs leave about 10 ps between hold at FF and setup at SS, and padding
# for 10 ps there cost them their setup.
l1d_partition_HOLD_MARGIN := 5

# Setup repair keeps 4 ps in hand. Sign-off finds the register nearest the
# mean arrival, from which the port budgets count, on its own parasitics;
# on the layout of run "part budget2" it took another register than the
# flow, and a request input that the flow read at +1.3 ps missed by 0.7 ps.
l1d_partition_SETUP_MARGIN := 4

# Scan chains as index and clock port
l1d_partition_SCAN_CHAINS := 0 clk 1 clk 2 clk 3 clk

# Each SRAM's clock pin gets a buffer of its own, as at the top. On the
# leaf nets, two SRAM pins of 25 fF each took a leaf of run "part margin"
# to 63.2 ps of clock slew at TT, over the limit of 60 ps.
l1d_partition_SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
