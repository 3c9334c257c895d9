.. ============================================================================
.. top_spread.rst : top spread over the spine, routed without violations
.. ============================================================================

=====================================
Run 9: top spread and routed cleanly
=====================================

1 Run
=====

The partition of run "part slew" was rebuilt unchanged (50,499 cells, final
setup at SS -6.9 ps in the flow's report), and the top was taken through
all stages with ``make -f flow/Makefile lorgues_l1d-report lorgues_l1d-groute``
and ``lorgues_l1d-final lorgues_l1d-images`` at commits da58ae6 and d9605e1.
The partition's budgets were still those of run "part slew", equal to the
top's. Then ``signoff run signoff/lorgues_l1d.toml --only routing,slack``
ran on the final layout.

2 Congestion
============

In run "ci routed" the global route behind the tree overflowed 27,181
edges, up to 216% of what detailed routing can fill at the spine's centre,
where the crossbar's lanes from the four partitions meet. The placed
picture showed the spine's logic packed into blobs at the target density of
0.62, with the north and south ends of the spine nearly empty. The
placement's own estimate already put the top 1% of the spine at 2.8 times
the target.

The top is now placed routability-driven, which swells cells where routes
crowd, and at a target density of 0.50. The first M5 strap of the top's grid
moved from 0.3 um to 3 um inside the die, which run "top routed B" had shown
to be the cause of its 28 router violations at the west edge.

===============================================  ================  ==============
Figure                                           Run "ci routed"   This run
===============================================  ================  ==============
Placement estimate, top 1% of the die            2.82 x target     1.29 x target
Placement estimate, top 5% horizontal            1.86 x target     1.03 x target
First global routes, overflowed tracks           521,558           123,616
Global route, final overflow                     27,181 edges      0
Tightest area after global route                 216%              130%
Detailed route                                   not reached       0 violations
===============================================  ================  ==============

Detailed routing took 8.2 minutes at 8 threads, and the whole route stage
with its repairs about 12 minutes.

3 Clock pins of the partitions
==============================

The tree builder balances each partition's clock pin against the insertion
delay in the partition's views, on estimated wires. On extracted wires the
top's tree, 12 levels deep, grows more than the pin's shorter path, so the
partitions' registers came early against the top's mean, by about 50 ps in
run "top routed B". The route stage now measures, on extracted wires, each
partition's pin arrival plus its own mean latency (written by the
partition's views stage, 203.3 ps at SS with a 25 ps clock slew) against
the top's mean arrival, inserts buffers in front of the pin and routes them
incrementally, in two rounds at most.

In this run the mean arrival was 477.0 ps. The first round put a buffer in
front of every pin, also where the registers were only a few picoseconds
early, and two partitions ended 18 to 23 ps late. The script now inserts the
first buffer only when the registers lie more than 12 ps early.

4 Timing
========

The flow's final reports and the sign-off run gave the following figures.

==========================================  =================  =================
Figure                                      Flow's report      Sign-off
==========================================  =================  =================
Setup at SS, functional                     -74.0 ps           -75.3 ps
Total negative slack at SS                  -43.84 ns          -19.6 ns
Hold, worst of SS, TT and FF                +7.0 ps            +4.2 ps
Setup at TT and FF                          met                met
Shift mode, setup and hold                  met                met
Router rules and routing (sign-off)         n/a                pass
Cells, SLVT share                           133,135, 10.6%     n/a
==========================================  =================  =================

The minimum period at the partitions' clock pins, open since run "top
routed A", now passes. The ends that miss at SS are listed in the following
table, from the flow's final report of the same layout.

=============================================  ===========  ===================================
Ends                                           Worst (ps)   Cause
=============================================  ===========  ===================================
partition core request inputs                  -74.0        budget shared with the partition
store data FIFO clock gate enables             -69.3        partition's request valid and write
remote lanes, owner to requester               -44.5        lane budget of the top
core response outputs                          -36.7        budget shared with the partition
core ready outputs                             -7.5         budget shared with the partition
remote command inputs of the partitions        -2.5         budget of the top
=============================================  ===========  ===================================

The clock gate of each store data FIFO entry takes its enable from the
partition's ``sp_req_valid`` and ``sp_req_write`` across the spine, while
its own clock arrives about 170 ps before the registers that it gates. The
paths from the partition pins to the top's port registers, and the lanes,
lose about 45 ps to the 5% derates on the top's clock, whose latency at SS
is 477 ps at the mean and 511 ps late, with no common path credited on the
port paths.

5 Trial of clock trunks on M5 to M7
===================================

The tree's trunk nets were restricted to M5, M6 and M7 in a copy of this
layout. At global route the latest register came 17 ps earlier (482.1
against 499.2 ps) and the worst setup slack rose from -75 to -60 ps, but
detailed routing left 38 violations after 22 rounds, on M6 where the
trunks' double-spaced rule meets the lanes. The trial was dropped.

6 Not run
=========

The whole sign-off of this layout, its IR drop and the flat timing were not
run, since the partition's budgets change next (core requests and responses,
the store data FIFO's enables and the lanes).
