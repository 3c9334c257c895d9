.. ============================================================================
.. partition_slew.rst : SRAM clock leaves given a larger driver
.. ============================================================================

=============================================
Run 7: partition clock leaves with SRAM loads
=============================================

1 Run
=====

The partition of run "part lanes" was taken again from its placed database
through the clock tree, global and detailed route and final stages
(``make -f flow/Makefile partition``, 5.4 minutes with 4 threads and 8 for
detailed routing), with the change of commit 71c4e17 in
``flow/scripts/clock_leaves.tcl``. Sign-off then ran on the final layout
with ``--only slack,clocks``. The RTL is that of commit a9e93ef.

2 Cause
=======

In run "part lanes" sign-off read 64.3 ps of clock slew at TT, against the
limit of 60 ps, on six register clock pins. Each leaf over the limit had
taken one or two SRAM clock pins of 25 fF. Those pins leave the clock before
the tree is built, so that the SRAMs are not put on a macro tree of their
own, and join the nearest register leaf afterwards, on a driver that the
tree builder sized for its registers alone. A leaf span of 35 um in the tree
builder had not changed that.

3 Fix
=====

Each leaf that takes an SRAM clock pin gets the next larger driver
(``BUFx16f`` in place of ``BUFx12f``) in the clock tree stage, before the
design, setup and hold repairs that follow the tree. Seven of the tree's
leaves took the eight SRAM clock pins.

4 Results
=========

===================================  ==================  ==================
Figure (sign-off, final layout)      Run "part lanes"    This run
===================================  ==================  ==================
Clock slew, worst register pin, TT   64.3 ps (6 pins)    55.7 ps
Setup WNS at SS                      -3.3 ps (2 ends)    -6.8 ps (6 ends)
Hold WNS at FF                       -3.6 ps (9 ends)    -4.5 ps (31 ends)
Setup WNS at TT / FF                 met / met           +45.0 / +71.0 ps
Hold WNS at SS / TT                  met / met           +9.0 / +1.9 ps
Clock skew / port skew               not read            41.4 / 25.4 ps
Clock latency at SS                  not read            217.8 ps
===================================  ==================  ==================

The final reports of the flow read -6.9 ps of setup at SS (total -59.3 ps)
and -5.3 ps of hold at FF. The design holds 50,499 cells (taps and fill
aside), 14,029 flip-flops, 14.4% SLVT, at 66.5% utilization of a core of
121.824 x 246.240 um. The router left no violation.

The remaining misses are the fill stage's lane register alone (review row
CR-6): its inputs leave about 10 ps between setup at SS and hold at FF on a
quarter of the period, and the clock change moved them by a few
picoseconds. They stand in ``signoff/pending``.

5 Whole sign-off
================

A whole ``signoff run signoff/l1d_partition.toml --record`` then ran on the
same layout and sources (commit effac39), in 27 minutes. It ended in
SIGNOFF OPEN: 26 checks passed and slack is open on the three rows that
``signoff/pending`` lists. The recorded figures are in ``runs/signoff.csv``.

.. code-block:: text

   OPEN  slack        33 of 36 items passed
     fail setup/func/SS: -0.006823 ns, ri_data[29] to u_fill_stage.lane_data[29]$_DFF_P_/D;
          6 of 29470 endpoints miss
     fail hold/func/FF: -0.004522 ns, ri_data[250] to u_fill_stage.lane_data[250]$_DFF_P_/D;
          31 of 29470 endpoints miss
     fail hold/shift/FF: -0.004522 ns, the same ends
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF OPEN l1d_partition (not signed off): 26 passed; open: slack

================================  ==========
Figure                            Value
================================  ==========
Static IR drop                    0.50% (3.5 mV)
Power                             102.5 mW (SRAMs 79.4 mW)
Clock latency / skew / port skew  217.8 / 41.4 / 25.4 ps
Clock slew, worst                 55.7 ps
Synthesized cells                 32,195
Die area                          29,998 um2
================================  ==========
