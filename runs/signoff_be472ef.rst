.. ============================================================================
.. signoff_be472ef.rst : make signoff of both steppings at the release commit
.. ============================================================================

=====================================================================
Run 18: ``make signoff`` of both steppings, and the release runs
=====================================================================

1 What was run
==============

The run is called "release 1.0" in the documents. ``make signoff`` was
started in a fresh clone of commit be472ef at 07:50 UTC on 2026-12-23,
with its ``build/`` empty. The commit changes no source, constraint or
script from commit 934ba2e of run "signoff both"; it adds only that run's
records. The target rebuilt both A0 levels to GDS, then ran side by side
the whole sign-off of the A0 partition and the B0 chain (ECO on the routed
A0 partition, its proof against the patched RTL, the whole sign-off of the
B0 partition), then the tops' whole sign-off one at a time, each with
``--record``, the partitions at ``-j 4`` and the tops at ``-j 11``, then
every own script of both steppings and the hand-off views of both.
``tools/logs/make_signoff_be472ef.txt`` holds its summary file unchanged.

Beside it, in the same clone and each with a folder of its own
(``--out``), ``signoff run --release`` ran on both partitions while the A0
top's sign-off ran, and on the A0 top after the B0 top's, beside the own scripts. These runs were
started with the kernel's out-of-memory score at its highest, so that a
shortage would stop them and not the target.

2 Steps
=======

Summary lines as the target wrote them, shortened:

=============================  =======  ===========================================
Step                           Result   Last line
=============================  =======  ===========================================
flow                           PASS     both A0 levels to GDS
b0-flow                        PASS     B0 ECO on the routed A0 partition
b0-equiv                       PASS     equivalence checker: equivalent
signoff l1d_partition          PASS     SIGNOFF PASS, 28 passed
signoff l1d_partition_b0       PASS     SIGNOFF PASS, 29 passed
signoff lorgues_l1d            PASS     SIGNOFF PASS, 29 passed, levels included
signoff lorgues_l1d_b0         PASS     SIGNOFF PASS, 30 passed, levels and
                                        frozen included
scan-sim, both A0 levels       PASS     4 chains, 3,764 shifts; 20 chains,
                                        7,053 shifts
reset-sim, both A0 levels      PASS     200 cycles checked, RTL and netlist
flat-routed                    PASS     GATE MISS, listed in ``signoff/pending``:
                                        setup -0.9 ps at SS, func
ir-sum                         PASS     2.027% (at most 3.0%)
floorplan, both levels         PASS     24 passed, 0 failed (top)
slvt, both levels              PASS     15.5% (partition)
eco-cells                      PASS     257 cells added or moved (at most 400)
scan-sim, both B0 levels       PASS     4 chains, 3,775 shifts; 20 chains,
                                        7,053 shifts
reset-sim, both B0 levels      PASS     200 cycles checked, netlist
flat-routed-b0                 PASS     GATE MISS, listed in ``signoff/pending``:
                                        setup -0.1 ps at SS, func
ir-sum-b0                      PASS     2.027% (at most 3.0%)
slvt-l1d_partition_b0          PASS     B0 partition
views, views-b0                PASS     every hand-off view of both levels
=============================  =======  ===========================================

All 27 steps passed, and the target ended at 12:35 UTC with no failed
step, 4 hours 45 minutes after its start. The two flat steps pass as
listed misses: the gate script passes a failing own check only where
``signoff/pending`` lists it, with its figure and cause.

The flow took 26 minutes (07:50 to 08:16), the partitions' whole
sign-offs 36 and 38 minutes side by side with the B0 ECO (to 08:52 and
08:54), the A0 top's 80 minutes (08:54 to 10:14) and the B0 top's 84
(10:14 to 11:38); the own scripts and views took the last 57 minutes. In
each top's run the routing check was the longest (4,780 s in A0, 5,001 s
in B0), then sdc (3,726 s and 3,875 s) and drc (2,388 s and 2,298 s). The
largest process on the machine held 31.8 GB at its peak, in samples taken
every 30 s from 09:28 on, while the tops' runs went on.

The final DEF of each level, the B0 partition's included, equals byte for
byte that of the project's own build folder, which runs "signoff both",
"signoff a0" and "b0 eco" read: the layouts are unchanged. The routed
pictures of this run are ``runs/images/signoff_release_l1d_partition_routed.png``
and ``runs/images/signoff_release_lorgues_l1d_routed.png``.

3 Figures
=========

Figures of the whole sign-offs of this run (``runs/signoff.csv`` holds
those that were recorded; the run added the B0 top's rows and left the
others unchanged):

=============================  ==============  ================  ==============  ==============
Figure                         l1d_partition   l1d_partition_b0  lorgues_l1d     lorgues_l1d_b0
=============================  ==============  ================  ==============  ==============
Verdict                        SIGNOFF PASS    SIGNOFF PASS      SIGNOFF PASS    SIGNOFF PASS
Checks passed                  28              29                29              30
Setup at SS, func              +0.14 ps        +1.03 ps          +1.36 ps        +1.46 ps
Hold at FF, func               +4.46 ps        +4.47 ps          +8.12 ps        +8.12 ps
Hold at SS, func               +17.6 ps        +14.5 ps          +28.9 ps        +28.9 ps
Setup at TT, func              +51.4 ps        +53.7 ps          +77.9 ps        +77.9 ps
Synthesized cells              32,094          32,149            84,204          84,204
Placed cells                   52,360          52,571            134,578         134,578
Cell area                      8,634 um2       8,655 um2         19,056 um2      19,056 um2
Die area                       29,998 um2      29,998 um2        214,759 um2     214,759 um2
Clock slew at TT               31.6 ps         31.6 ps           34.8 ps         34.8 ps
Power (estimate)               102.0 mW        102.0 mW          512.6 mW        512.8 mW
Static IR drop (estimate)      0.79%           0.79%             1.23%           1.23%
Router violations              0               0                 0               0
DRC markers judged             0               0                 0               0
Mutants caught, all / control  93% / 85%       93% / 85%         100% / 90%      97% / 90%
ECO cells added / moved        n/a             257 / 0           n/a             0 / 0
=============================  ==============  ================  ==============  ==============

The B0 top's rows are the first of ``runs/signoff.csv``; the other three
configurations' recorded figures did not move. The top's logic and layout
are A0's, so its setup figure differs from A0's through the B0
partition's timing views. The flat timing
across both levels gave the figures of run "flat reference" on the same
layouts: A0 setup -0.9 ps at SS (functional mode) at
``u_part1/u_store_buffer.g_entry[2].entry[19]``, +98.0 ps at FF and
+72.5 ps at TT, hold +5.1 ps at FF; B0 setup -0.1 ps at SS at
``u_part1/u_store_buffer.g_entry[1].entry[95]``; port register clocks
19.6 ps at SS and 22.2 ps at FF of 37.0 ps.

The B0 top's mutant run left three survivors: 94 and 97, which the A0
top leaves as well (README, mutants table), and 15, which is new. Mutant
15 inverts bit 51 of the entries of ``u_part1.g_remote[2]``'s remote FIFO
at its register's output, the destination's upper bit in the FIFO's last
place. No test had filled that place, and since the fault makes a held
entry flip in each cycle, it shows only after an odd number of cycles.
After this run the B0 bench gained remote bursts at the end of
``+test=remote`` (``eco/b0_plan.rst``, section 6.3). With the files of this
run's mutant run, under the project's simulator, they pass with no mutant
chosen and fail with mutant 15. A first version ran them as a thirteenth
bench run (commit e365bd6): the sign-off's mutant run of the B0 top then
caught mutant 15 (100% of all mutants, 90% of the control ones), but the
whole sign-off of the B0 partition at that commit failed its design check
on 13 bench runs, the most being 12 (29 checks passed, design failed).
The whole sign-offs of this record ran before either change. The sign-off's
mutant run of the B0 top with the bursts in ``+test=remote`` (``signoff run
signoff/lorgues_l1d_b0.toml --only mutants``, same draw) caught mutant 15
with ``+test=remote``, 100% of all mutants and 90% of the control ones,
survivors 94 and 97 as in A0.

The slack, power and IR figures rest on the SRAMs' typical-only views and
are estimates, as the README says.

4 Release runs
==============

=====================  ===============  ======  ============  ======================================
Configuration          Started (UTC)    Took    Peak memory   Verdict
=====================  ===============  ======  ============  ======================================
``l1d_partition``      08:56            37 min  7.0 GB        SIGNOFF PASS, 29 passed
``l1d_partition_b0``   09:33            31 min  7.0 GB        SIGNOFF PASS, 30 passed
``lorgues_l1d``        11:39            83 min  30.0 GB       SIGNOFF PASS, 30 passed
``lorgues_l1d_b0``     not run
=====================  ===============  ======  ============  ======================================

Each was ``signoff run signoff/NAME.toml --release`` with ``--out
build/signoff/release/NAME``, the partitions at ``-j 4`` and the top at
``-j 11``. Beyond the checks of the whole runs above, each passed its
``record`` check, which compares the run's figures with the recorded ones
of ``runs/signoff.csv`` (22, 22 and 23 items). The A0 top's routing check
took 4,931 s. The B0 top's release run was not started: a top's run
takes 80 to 85 minutes and up to 32 GB, two tops side by side do not fit
the machine's 47 GB, and it would have ended after the time left for this
record.

5 What is open
==============

- ``signoff run --release`` on ``lorgues_l1d_b0``.
- The flat setup miss across both levels (A0 -0.9 ps, B0 -0.1 ps at SS),
  which stands in ``signoff/pending`` with three attempts
  (``runs/flat_attempts.rst``).
- The B0 bench gained the remote bursts after this run; no whole sign-off
  of a B0 configuration has passed with them: the B0 partition's at commit
  e365bd6 failed its design check on 13 bench runs, which the bursts'
  move into ``+test=remote`` answers (design and bench checks pass with
  it), with no whole run since.
