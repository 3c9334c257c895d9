.. ============================================================================
.. top_placement.rst : second top layout, store data queue and pin access
.. ============================================================================

=====================================
Run 3: top placement after the rework
=====================================

1 What was run
==============

The top was synthesized from the RTL of commit cc41c9b (store data kept once
per core) and taken through floorplan, scan, power grid, placement with
repair and a trial global route with the floorplan and placement scripts of
commit 6907c52, against the partition views of commit 55ab224. Timing is at
SS with 5% OCV, 22 ps of setup uncertainty and ideal clocks.

2 Causes and fixes
==================

In the first trial the global route overflowed at 1,644 edges, nearly all on
horizontal layers just inside the inner edge of the two mirrored east
partitions. The global router counts tracks in cells of 0.57 um from the die
origin. A cell that lies wholly over a partition has no horizontal track
left, so a pin inside such a cell can only be reached from M7 through the
partition's obstruction. Each partition column now stands, within one cell
of its least place, where the cells that hold its pins on both edges reach
furthest outside the partition. Core ports follow the partition pin of the
same name, also where logic lies between them. The spine's units are guided
by placement regions after the plan: each core's dispatch, compares and miss
queue beside its replica, ``l2_link`` at the south end, ``ahb_cfg`` at the
north end and the crossbar in the middle third.

3 Results
=========

The figures before and after are listed in the following table.

==========================  ======================  ======================
Figure                      First trial             This run
==========================  ======================  ======================
Synthesized cells           121,683                 100,987
Flip-flops                  29,133                  20,032
Placed cells (with taps)    167,098                 141,526
Standard-cell area          24,497 um²              19,422 um²
Utilization                 73.1%                   70.7%
Placed WNS / TNS            -107.9 ps / -167.0 ns   -108.7 ps / -61.9 ns
Worst hold (ideal)          +30.8 ps                +16.1 ps
SLVT share                  15.4%                   26.1%
Global route overflow       1,644 edges             0
==========================  ======================  ======================

The worst paths of this run are these.

========================================================  ==========
Path                                                      Slack (ps)
========================================================  ==========
``u_clk_reset_sync.stage2`` to ``c2_req_ready``           -108.7
``u_clk_reset_sync.stage2`` to ``c3_req_ready``           -105.4
``u_part0`` to ``u_part1``, a lane through the crossbar   -57.1
``u_part1`` to ``u_part3``, a lane through the crossbar   -55.8
``u_clk_reset_sync.stage2`` to ``c1_req_ready``           -54.8
``g_core[2].u_dispatch.c_set`` to the replica compares    -47.7
========================================================  ==========

4 Diagnosis and next step
=========================

The worst paths come from the gate that holds each core's ready low while
the cluster is in reset (commit 525f882). It takes the synchronized reset,
which also drives the whole spine, so the path to the port carries the
reset's buffer tree. A second reset synchronizer of its own beside the core
ports, used by those gates alone, removes it. The release timing does not
matter there, since the partition's ready register stays low until the
partition leaves reset.

The lane paths from one partition's ``remote_out`` through the crossbar to
another partition's fill stage miss by up to 57 ps in the spine's half of the
period. The plan's fallback, a lane register in the spine, brings the remote
hit to 12 cycles, which is still within the specification's limit, and moves
the reserved return slot one cycle later. That change goes through the
design review first.

The SLVT share of 26.1% is above the specification's 25% and follows from
the repair of the missed paths above. That figure was not counted by the
project's SLVT check (``scripts/check_vt_share.tcl``), which came later and
leaves taps, fillers and decaps out: on the placed DEF of the same flow,
rebuilt from commit 814d044 in a clean checkout, it counts 35,116 SLVT cells
of 140,729, 24.95%, just within the limit.

5 Not run
=========

Clock tree, detailed routing, extraction and sign-off timing were not run.
Flat timing across both levels was written (``scripts/flat_timing.tcl``) but
its figures are not in this record.
