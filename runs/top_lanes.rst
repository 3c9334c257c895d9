.. ============================================================================
.. top_lanes.rst : top timing closure at placement
.. ============================================================================

================================
Run 4: top closure at placement
================================

1 What was run
==============

Both levels were rebuilt at commit f0d5343 with ``make -f flow/Makefile
partition``, ``make -f flow/Makefile top`` and ``make -f flow/Makefile
lorgues_l1d-flat``: synthesis,
floorplan, scan, power grid, placement with repair and a trial global route,
then flat timing of both placed netlists. Timing is at SS with 5% OCV, 22 ps
of setup uncertainty and ideal clocks. The run is called "top lanes" in the
documents.

The starting point is commit c5ad699, built again in the same way. It did
not give the figures of the run "top rework" (WNS -108.7 ps, no overflow)
but WNS -24.0 ps, TNS -1.98 ns and 10,202 overflowed global-route edges,
from the same sources. The "before" column below is that rebuild.

2 Paths and causes
==================

The worst paths of the rebuild are listed in the following table.

==============================================================  ==========
Path                                                            Slack (ps)
==============================================================  ==========
``c3_req_valid`` to ``u_part3``                                 -24.0
``u_part0/ro_dest[1]`` through the crossbar to ``u_part1``      -22.7
``u_clk_reset_sync.stage2`` to ``c3_req_ready``                 -18.0
``g_core[0].u_dispatch.c_set`` to ``hit_core_full``             -8.8
``u_clk_reset_sync.stage2`` to ``c3_req_ready``, timed flat     -35.8
==============================================================  ==========

- The core ready gates took the spine's reset, whose buffer tree runs from
  the synchronizer at the spine's centre to both die edges.
- The partition's setup arc on ``c_req_valid`` was 368 ps of the 389 ps
  left inside, since the valid selected the data of the store buffer's
  head register, 288 flip-flops. The top's port buffer did not fit.
- The crossbar granted a line and passed it in the same cycle. Its grant
  logic for the west requesters stood in the east half of the spine, and
  the spine's part of the lane path took 512 ps against its 370 ps.
- The line valid read was a 64-way multiplexer behind the set register, in
  series with the compares.

Each cause was fixed at its source: a reset synchronizer for each ready
gate, the store buffer's head select without the core's valid, and the line
valid row read at issue. For the lanes, three placements and two RTL forms
were tried before the one kept, as listed in the following table.

=====================================  =========  ==========  ==========================
Trial                                  WNS (ps)   Overflow    Outcome
=====================================  =========  ==========  ==========================
each requester's lane logic in a       -13.9      198,966     dropped, the bands block
40 um band beside its partition                               the pins of the lanes
lane logic left to the placer          -43.5      836         lanes miss by placement
lane register after the multiplexers   -49.3      not kept    107,305 to 109,998 cells,
                                                              above the 108,000 allowed
registered grant                       -26.0      836         kept
=====================================  =========  ==========  ==========================

With the registered grant the lanes met with margin, and two groups were
left. The store arrival fanned out to the load multiplexers of 2,304
flip-flops per core (-26.0 ps). The L2 response register had followed the
response buffer to the middle of the spine, away from its pins, and the
crossbar's grant, which pops the buffer, reached the buffer's entries at the
south end (-22.7 ps). Each store data FIFO entry now has a clock gate, the
response register stands in a band above the L2 response pins, and the
response buffer just south of the spine's centre, beside the crossbar.

The 836 overflowed edges came from ``rst_n`` and ``test_mode`` crossing the
south partitions on their way to the new synchronizers, which stood beside
the ready ports. Over a partition only M7 is free, and it runs vertically.
The synchronizers now stand at the mouths of the channels between the
partitions of each column, and only their output runs along the edge
strip.

3 Results
=========

The figures before and after are listed in the following table.

==========================  ======================  ======================
Figure                      Before (c5ad699)        This run
==========================  ======================  ======================
Synthesized cells           100,987                 83,541
Flip-flops                  20,032                  20,464
Placed cells (no taps)      140,729                 123,474
Standard-cell area          19,509 um²              17,617 um²
Utilization                 70.7%                   69.8%
Placed WNS / TNS            -24.0 ps / -1.98 ns     +14.2 ps / 0
Worst hold (ideal)          +15.9 ps                +15.6 ps
SLVT share                  25.0%                   13.5%
Global route overflow       10,202 edges            0
Flat WNS / TNS              -35.8 ps / -5.06 ns     +14.1 ps / 0
Flat lanes                  -18.8 ps                +37.0 ps
Remote hit latency          11 cycles               12 cycles
==========================  ======================  ======================

The worst endpoints now are a hit vector register of core 3 (+14.2 ps) and
the four partitions' ``c_req_valid`` (+15.8 to +19.4 ps). The partition,
built again with the store buffer change, placed at +16.2 ps with +9.3 ps
of hold, an SLVT share of 13.8% and 30,151 synthesized cells.

4 Checks
========

The floorplan and scan target check passed (24 of 24). The equivalence
checker proved both placed netlists equal to the RTL (exit 0). The twelve
testbench runs and ``signoff run --only lock,design,bench`` passed at both
levels. The pipeline model passed with the lane's fourth cycle and the
longer RSLOT delay (3,471,999 states in 167 s). ``signoff run --only
mutants,coverage`` passed, with 29 of 30 mutants caught and 16 of 20 of the
control logic's. The survivors are a key bit of the remote queue's hold
compare, a remote command credit of core 1 held at one, two of a
partition's registered reset copies held high and the reset value of a
crossbar round-robin pointer.

5 Not run
=========

Clock tree, detailed routing, extraction and sign-off timing were not run,
nor hold at FF. The global router still reports 9.8% of the die above what
detailed routing can fill, tightest at the east partitions' inner edge by
the centre line. The message model was not run again, since nothing that
it models changed. Why the rebuild of c5ad699 differs from the record of
the run "top rework" was not found. After the run, a comment in
``lorgues_l1d.sv`` and the documents were reworded, which changes no
netlist.
