.. ============================================================================
.. signoff_934ba2e.rst : make signoff of both steppings from a clean clone
.. ============================================================================

=====================================================================
Run 17: ``make signoff`` of both steppings from a clean clone
=====================================================================

1 What was run
==============

The run is called "signoff both" in the documents. ``make signoff``,
which now covers A0 and B0, was started in a fresh clone of commit
934ba2e at 02:40 UTC on 2026-12-23, with its ``build/`` empty. The target
rebuilt both A0 levels to GDS, then ran side by side the whole sign-off of
the A0 partition and the B0 chain (ECO on the routed A0 partition, its
proof against the patched RTL, the whole sign-off of the B0 partition),
then the tops' whole sign-off one at a time, each with ``--record``, the
partitions at ``-j 4`` and the tops at ``-j 11``. Its own scripts and the
views of both steppings come after the tops.

The run had not ended when this record was written, at 06:43 UTC: the B0
top's whole sign-off had started at 05:10, and 27 of its checks had ended,
all passing (gatesim 24 of 24 among them, with the arbiter copy check that
now starts after reset, and frozen); routing, levels, goals and record had
not. The own scripts and views behind it had not started. The steps that had ended are given
below; the rest is open. ``signoff run --release`` was run on no
configuration, since no release run has ended with every level passing.

An earlier start, at commit a46e6df, ran both tops' sign-off side by side.
One top's sign-off process grew to 33 GB, the kernel stopped it for want
of memory (``Out of memory: Killed process ... anon-rss:33303800kB``), and
both tops' steps ended ``Killed``. That start was stopped, and commit
934ba2e runs the tops one after the other. Its steps that had ended gave
the same verdicts as this run's (both partitions SIGNOFF PASS, 28 and 29
checks), and its own scripts after the tops passed: scan shift (4 chains,
3,764 shifts; 20 chains, 7,053 shifts) and four-state reset (200 cycles)
on both A0 levels.

2 Steps that ended
==================

Summary lines as the target wrote them (``tools/logs/make_signoff_934ba2e.txt``
holds the whole summary file as it stood):

=============================  =======  ===========================================
Step                           Result   Last line
=============================  =======  ===========================================
flow                           PASS     both A0 levels to GDS (25 minutes)
b0-flow                        PASS     B0 ECO, proved in its second patch round
b0-equiv                       PASS     equivalence checker: equivalent
signoff l1d_partition          PASS     SIGNOFF PASS, 28 passed
signoff l1d_partition_b0       PASS     SIGNOFF PASS, 29 passed
signoff lorgues_l1d            PASS     SIGNOFF PASS, 29 passed, levels included
signoff lorgues_l1d_b0         open     27 checks passed, 4 not ended
own scripts and views          open     not started when recorded
=============================  =======  ===========================================

The A0 top's sign-off took 84 minutes at ``-j 11`` (03:46 to 05:10 UTC);
its routing check alone ran 84 minutes (5,034 s) and its drc 43 (2,554 s),
beside the other checks. The A0 partition's took 31 minutes and the B0
partition's 34, side by side with each other and with the B0 ECO.

The layouts are those of runs "signoff a0" and "b0 eco": the final DEF of
each level equals, byte for byte, that of the flow in the project's own
build folder at commit a46e6df.

3 Figures
=========

Figures of the whole sign-offs of this run (``runs/signoff.csv`` holds
those that were recorded; none moved from the committed figures):

=============================  ==============  ================  ==============
Figure                         l1d_partition   l1d_partition_b0  lorgues_l1d
=============================  ==============  ================  ==============
Verdict                        SIGNOFF PASS    SIGNOFF PASS      SIGNOFF PASS
Checks passed                  28              29                29
Setup at SS, func              +0.14 ps        +1.03 ps          +1.36 ps
Hold at FF, func               +4.46 ps        +4.47 ps          +8.12 ps
Hold at SS, func               +17.6 ps        +14.5 ps          +28.9 ps
Setup at TT, func              +51.4 ps        +53.7 ps          +77.9 ps
Synthesized cells              32,094          32,149            84,204
Placed cells                   52,360          52,571            134,578
Cell area                      8,634 um2       8,655 um2         19,056 um2
Die area                       29,998 um2      29,998 um2        214,759 um2
Clock slew at TT               31.6 ps         31.6 ps           34.8 ps
Power (estimate)               102.0 mW        102.0 mW          512.6 mW
Static IR drop (estimate)      0.79%           0.79%             1.23%
Router violations              0               0                 0
Mutants caught, all / control  93% / 85%       93% / 85%         100% / 90%
ECO cells added / moved        n/a             257 / 0           n/a
=============================  ==============  ================  ==============

The slack figures rest on the SRAMs' typical-only timing views and are
estimates, as the README says. Flat timing across both levels was not run
by this run; run "flat reference" gives it on the same layouts (A0 -0.9 ps
and B0 -0.1 ps at SS, the pending rows).

4 What is open
==============

- The B0 top's whole sign-off, the own scripts and the views of both
  steppings in one ``make signoff`` that runs to its end. With the tops
  one at a time the target takes about five hours on this machine.
- ``signoff run --release`` on each configuration, after such a run.
- The flat setup miss (pending rows, run "flat reference").
