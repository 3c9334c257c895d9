.. ============================================================================
.. top_split.rst : top on the partition of the budget split
.. ============================================================================

=========================================
Run 10: top on the split budgets, routed
=========================================

1 Run
=====

The partition of run "part split" (48,849 cells, 122.256 x 246.24 um,
signed off) was rebuilt, and the top was taken through every stage with
``make -f flow/Makefile top`` on the RTL frozen at commit b7542bb, which
writes each store data FIFO entry as a register of its own and sends the
configuration handshake from flip-flops of their own (run "top logic"). The
partition now leaves the top 40 ps of the core request and ready budgets and
30 ps of the response budget, and the route stage delays each partition's
clock pin to the top's mean arrival (run "top spread").

2 Router violations at the L2 response buffer
=============================================

The first layout, at commit aae4994, placed the L2 response buffer's
registers at a fill of 0.5 of their region, as before. The partitions had
grown from 121.824 to 122.256 um. The first detailed route call stopped at
109 violations, all within the buffer's region south of the spine's centre,
38 of them shorts on M6 where the crossbar's lanes cross it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 109.
   Short                9     11      0      2     38
   [WARNING DRT-9910] 109 violations are left after 23 rounds; this call
   does not close the route.
   detailed route call 2: 76 violations
   detailed route call 3: 76 violations
   [ERROR RCX-0577] 84 faults of the layout; no parasitics are kept.

Further calls went on from the wires but stopped at 76. The region was
then drawn for a fill of 0.35 (33.1 x 66.2 um against 27.7 x 55.4 um), and
the first call of the next layout ended with no violation.

3 Results
=========

The flow's reports gave the following figures for the second layout.

==========================================  ================  ================
Figure                                      Run "top spread"  This run
==========================================  ================  ================
Placed setup at SS, ideal clocks            +2.2 ps           +20.4 ps
Global route, first routes' overflow        123,616 tracks    125,766 tracks
Global route, final overflow                0                 0
Detailed route                              0 violations      0 violations
Setup at SS after the tree                  n/a               -29.4 ps
Setup at SS, global route                   -77.1 ps          -35.2 ps
Setup at SS, final                          -74.0 ps          -34.9 ps
Total negative slack at SS, final           -43.84 ns         -0.79 ns
Hold, worst of SS and FF, final             +7.0 ps           +1.4 ps
Cells, final (taps aside)                   133,135           135,857
SLVT share, final                           10.6%             13.3%
Core                                        428.328 x 501.39  429.138 x 501.39
==========================================  ================  ================

The route stage measured the top's mean arrival at SS at 489.4 ps on
extracted wires. One buffer went in front of three partitions' clock pins
and two in front of the fourth. After they were routed, the partitions'
registers lay between 3.6 ps late and 6.7 ps early against the mean.

The 120 ends that miss setup at SS in the flow's final report are listed in
the following table.

==============================================  ===========  =====
Ends                                            Worst (ps)   Count
==============================================  ===========  =====
tag update's write word (``u_tag_update``)      -34.9        43
store data FIFO entry clock gate enables        -30.7        10
L2 response buffer entries                      -16.6        9
partition core request inputs                   -13.6        49
line valid row reads and hit vector             -13.4        5
core response outputs                           -7.7         4
==============================================  ===========  =====

The core request inputs, which missed by 74 ps in run "top spread", now
miss by 13.6 ps at worst. The store data FIFO's clock gates still take their
enables from the partition's ``sp_req_valid`` and ``sp_req_write`` while
they are clocked well before their registers. The tag update's write word
is new among the misses.

4 Flat timing
=============

``make flat-routed`` timed both levels' final netlists and extracted
parasitics flat, one corner and mode a session, with the clock arrival at
the port registers of both levels against the top's mean. The port clocks,
which missed by up to 76.3 ps in run "flat routed", now pass in every
session, so their row leaves ``signoff/pending``.

=============  ============  ===========  ===============================
Session        Setup (ps)    Hold (ps)    Port registers, worst from mean
=============  ============  ===========  ===============================
func, SS       -34.7         +20.0        30.0 ps of 37.0, pass
func, FF       +98.6         +2.7         28.3 ps of 37.0, pass
shift, SS      +8,061.6      +20.0        30.0 ps of 500, pass
shift, FF      +8,500.7      +2.7         28.3 ps of 500, pass
=============  ============  ===========  ===============================

The worst flat setup paths at SS are the partitions' request valid and
write into the store data FIFO's clock gates (-29.2 ps), the remote-out
lanes into the L2 response buffer's entries (-13.7 ps) and the core request
inputs (-13.6 ps). The flat hold at FF, +2.7 ps, is a core request input.

5 Routed sign-off in CI
=======================

A clean-checkout CI run of commit 3a6f8ba rebuilt this layout exactly (the
same final DEF at both levels) and ran ``signoff run --only routing,slack``
on it. Routing passed (6 of 6 items, 30 minutes). Slack passed 39 of 42
items and failed the three below, of which only the setup row was listed
then.

.. code-block:: text

   fail hold/func/FF: -0.000827 ns (at least 0), c2_req_wdata[229] to
   u_part2/c_req_wdata[229]; 1 of 48829 endpoints miss
   fail hold/shift/FF: -0.000827 ns (at least 0), c2_req_wdata[229] to
   u_part2/c_req_wdata[229]; 1 of 48829 endpoints miss
   fail setup/func/SS: -0.042346 ns (at least 0), u_part0/sp_req_write to
   u_spine.g_core[0].u_store_data.g_entry[4].u_gate.u_icg/ENA; 73 of 48832
   endpoints miss, by 0.6219 ns in all

The hold miss is a core request input whose port buffer meets the
partition view's hold at FF 0.8 ps short. Both hold rows now stand in
``signoff/pending`` beside the setup row.

6 Whole sign-off, stopped
=========================

The whole sign-off of this layout (``signoff run signoff/lorgues_l1d.toml
--record -j 2``) ran twice beside a clean-checkout CI run on the same
machine. The first time the kernel stopped its process for want of memory
(22 GB resident) after about 8 minutes. The second time a watchdog stopped
it at 30 minutes, when less than 4 GB was left free, so that the CI run
could finish. Before it stopped, the second run gave the following lines.

.. code-block:: text

   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  placement    4 of 4 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  crossings    8 of 8 items passed, 511 s
   PASS  grid         7 of 7 items passed, 1185 s
   FAIL  lvs          7 of 8 items passed, 1286 s
           fail pending/shorts: nothing fails under the pending row
           lorgues_l1d:lvs:shorts: remove the row

The layout passes lvs, so its pending row was removed. The other checks
(rtl, bench, coverage, mutants, gatesim, drc, routing, parasitics, slack,
clocks, electrical, power, ir, levels and the rest) were not reached in this
run.

A third whole run (``-j 2``) had the machine to itself apart from layout
runs of four threads, and passed every check that it reached:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 899 s
   PASS  rtl          6 of 6 items passed, 1792 s
   PASS  crossings    8 of 8 items passed, 1798 s
   PASS  bench        16 of 16 items passed, 2354 s
   PASS  macros       11 of 11 items passed, 2355 s
   PASS  power        4 of 4 items passed, 2372 s
   PASS  electrical   13 of 13 items passed, 2808 s
   PASS  parasitics   3 of 3 items passed, 2812 s
   OPEN  slack        39 of 42 items passed, 2816 s
   PASS  corners      11 of 11 items passed, 2816 s
   PASS  coverage     3 of 3 items passed, 3204 s
   PASS  ir           2 of 2 items passed, 3411 s

Slack is open on the three listed rows, with the figures of section 5. The
IR analysis read a worst drop of 7.34 mV (1.05%) on VDD and 3.99 mV on VSS,
with the supplies ideal at the top's M7 pins. The run was stopped after 77
minutes, at drc, which had checked 28 of the 439 windows that it drew in
55 minutes, one or two at a time: at that pace the deck alone would have
taken about seven hours. Mutants, gatesim, routing, clocks, levels and the
record were not reported, and no report.json was written. A whole run of
the top needs more cores for its deck; with 11 it ran through on the
layout of run "top margin" (``runs/top_budget2.rst``).

.. image:: ../doc/images/lorgues_l1d_routed.png
   :width: 320
