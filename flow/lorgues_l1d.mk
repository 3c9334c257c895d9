# ============================================================================
# lorgues_l1d.mk : settings of the cluster top
# ============================================================================

# The partition is a black box: its views once written, its RTL ports before.
# Its RTL is read in both cases, so that the list of sources stays the same;
# once the views are written the library cell takes the place of that text.
PART_LIB                 := $(wildcard build/l1d_partition/views/l1d_partition_ss.lib)
PART_LEF                 := $(wildcard build/l1d_partition/views/l1d_partition.lef)
PART_LIB_FF              := $(wildcard build/l1d_partition/views/l1d_partition_ff.lib)
PART_LIB_TT              := $(wildcard build/l1d_partition/views/l1d_partition_tt.lib)
PART_LATENCY             := $(wildcard build/l1d_partition/views/l1d_partition_ss.latency)

lorgues_l1d_RTL          := rtl/common/l1d_pkg.sv \
                            rtl/common/clock_gate.sv \
                            rtl/common/sync_2ff.sv \
                            rtl/common/reset_sync.sv \
                            rtl/common/sram_64x256.sv \
                            rtl/partition/l1d_partition.sv \
                            $(sort $(wildcard rtl/top/*.sv))
lorgues_l1d_BLACKBOXES   := l1d_partition
lorgues_l1d_RESETS       := rst_n hresetn
lorgues_l1d_BLOCK_LIBS   := $(PART_LIB)
lorgues_l1d_BLOCK_LIBS_FF := $(PART_LIB_FF)
lorgues_l1d_BLOCK_LIBS_TT := $(PART_LIB_TT)

# B0 changes the partition alone and keeps the top's layout, so the stages
# from the tree on also time the slow corner with the B0 partition's view.
# Timed against the A0 view alone, the top's path from a dispatcher's
# lc_valid into u_part3 took more than the partition's budget of 60%, and
# the B0 partition, whose ECO gates lengthen that input's path within its
# budget, then missed setup by 14.2 ps timed flat (run "register delay").
lorgues_l1d_BLOCK_LIBS_B0 := build/b0/l1d_partition/views/l1d_partition_ss.lib
lorgues_l1d_BLOCK_LEFS   := $(PART_LEF)
lorgues_l1d_BLOCK_GDS    := $(if $(PART_LEF),build/l1d_partition/final.gds)
lorgues_l1d_BLOCK_LATENCY := $(if $(PART_LATENCY),l1d_partition $(PART_LATENCY))
lorgues_l1d_MACROS       := $(TAG_SRAM)
lorgues_l1d_FLOORPLAN    := flow/lorgues_l1d/floorplan.tcl
lorgues_l1d_GRID         := flow/lorgues_l1d/grid.tcl
lorgues_l1d_PLACE        := flow/lorgues_l1d/place.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die follows from the partitions, the spine and the port buffer strips
lorgues_l1d_SPINE        := 160.0
lorgues_l1d_CHANNEL      := 8.64
lorgues_l1d_EDGE_STRIP   := 12.0
lorgues_l1d_UTIL         := 0.66
lorgues_l1d_GROWTH       := 1.20
lorgues_l1d_LAYERS       := M2-M7

# The crossbar's lanes meet at the spine's centre, where the cells packed to
# the target density asked for twice the tracks that exist after the tree
# (run "ci routed"). A lower target and cells swollen where routes crowd
# spread them over the spine, which is three quarters empty.
lorgues_l1d_DENSITY      := 0.50
lorgues_l1d_ROUTABILITY  := 1

# Port buffers that repair places further than this from their ports, in
# um, go back to them (flow/scripts/port_buffers.tcl); the edge strips are
# 12 um deep, and buffer and port stood at most 27 um apart but for ten
# ports that repair had taken over
lorgues_l1d_PORT_BUFFER_REACH := 40

# Setup target in ps of the threshold swaps on the routed top
# (flow/scripts/vt_swap.tcl). Run "two pass" ended 2.0 ps short at SS in
# the final report after the router's own repair, which had read +0.1 ps
# on its own extraction. Swaps up to 0 ps (run "two pass swap") left 3
# crossbar lane ends 2.0 ps short at sign-off, and swaps up to 6 ps (run
# "swap six") one lane end 0.09 ps short, from u_part1/ro_data[404] into
# u_part0, which the flow read at +7.0 ps: sign-off's extraction put 8 ps
# more on that lane's long last wires.
lorgues_l1d_VT_SWAP_TARGET := 12

# Scan chains the top stitches itself, as index and clock port; the others
# pass through the partitions
lorgues_l1d_SCAN_CHAINS  := 16 clk 17 clk 18 clk 19 hclk

# Each tag SRAM's clock pin gets a buffer of its own beside it, fed from the
# level above the nearest register leaf (flow/scripts/clock_leaves.tcl)
lorgues_l1d_SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L

# The buffer is fed above whichever of the eight leaves nearest the SRAM
# has its driver's arrival nearest the mean of all leaf drivers
lorgues_l1d_SRAM_CLOCK_CHOICES := 8

# The line valid look rows are clocked about 37 ps before the top's mean,
# and the dispatchers' issue pointers, 31 ps after it, reach them through
# 19 cells: 2 of 48,840 ends missed setup at SS by 5.4 ps at sign-off (run
# "top margin"). Their own paths out have over 160 ps in hand.
lorgues_l1d_DELAYED_CLOCKS := u_spine.u_line_valid.look_row*
