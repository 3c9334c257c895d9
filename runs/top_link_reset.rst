.. ============================================================================
.. top_link_reset.rst : the top laid out again with the link reset repair
.. ============================================================================

=====================================================================
Run 19: the top laid out again with the link reset repair
=====================================================================

1 What was run
==============

The top's RTL changed at commit e010039: the L2 link gates its reset, its
request valid and its response credit with a reset synchronizer of its own
(*Lorgues-L1D specification*, section 2.2), and the spine's RSLOT delay
line follows the top's ``BANKS`` (section 5.3). The partition's RTL did not
change, and its flow rebuilt its final DEF byte for byte (sha256
cc2054790bbaecf5...). The top was laid out anew by the flow, not by an ECO
on the routed A0 top. All runs below are the top's flow at full size on this
project's 15-core machine, the stages at 4 threads and detailed routing at
8; the figures are the flow's own reports unless a row says otherwise.

==============  ==========================================================
Run             Change against the run before
==============  ==========================================================
link reset      the repaired RTL with the flow of commit 3245546
block target    blocks with no delay buffer that come late set the target
                of the others, at the tree and once routed (trial folder)
port buffers    port buffers that repair had placed by their loads moved
                back to their ports, at placement, the tree and global
                route
register delay  one buffer in front of the register subtrees that share a
                net with a partition's own clock buffer (commit 8ffabbf)
b0 view         the stages from the tree on also time SS with the B0
                partition's view, as a third corner
two pass        a second balancing pass brings the blocks to the latest
                one where a delay buffer leaves a block late
two pass swap   threshold swaps of the routed top's last setup misses
                (commit ae5d84e)
==============  ==========================================================

A trial between runs "link reset" and "block target" fed each partition's
own clock buffer from the net above its parent. At the tree's estimates it
left u_part0 and u_part2 7.1 and 5.9 ps late, against 16.3 and 10.9 ps, but
the shared buffer then drove six loads over long wires, with 277 ps of
slew at the inputs it fed and 87 ps of wire delay, at global route. It was
stopped there and is not in the flow.

2 Figures
=========

Setup at SS in functional mode, hold at FF; "late" is how far after the
top registers' mean arrival the routing stage had to bring the partitions'
registers, since one of them came that late without a delay buffer.

==============  =========  ===========  =========  ==========  =========  ==========================
Run             Tree (ps)  Global       Final      Final TNS   Hold (ps)  Partitions, routed
                           route (ps)   (ps)       (ps)
==============  =========  ===========  =========  ==========  =========  ==========================
link reset      -20.4      -3.4         -43.8      -7,200      n/a        -18.3, +9.8, -18.0, +21.2
                                                                          ps before balancing
block target    -28.5      -13.2        -1.9       -3.2        -2.7       21.1 ps late; scan_in[10]
                                                                          slew 618 ps, limit 320 ps
port buffers    +0.7       -20.5        -6.8       -12.1       -4.7       26.8 ps late
register delay  -5.3       -70.4        +0.1       0           +3.0       5.7 ps late
b0 view         n/a        n/a          -2.2       -14.7       +10.2      u_part3 9.6 ps late,
                                                                          u_part2 7.9 ps early
two pass        +0.9       -5.5         -2.0       -26.4       +10.1      within 2.8 ps of the
                                                                          mean
two pass swap   +0.9       -5.5         -0.3       -0.4        +10.1      as run "two pass"
==============  =========  ===========  =========  ==========  =========  ==========================

The final figures of run "link reset" come from the flow of commit 3245546
with the repaired RTL, run before this record's other runs; its tree and
global-route figures come from the same flow run again for this record.
Those of run "block target" are the route stage's last repair round over
both corners, since it ran in a trial folder without final reports. Run
"b0 view" gives the final report with the A0 view.

3 Causes and what was changed
=============================

The tree builder feeds each partition's clock pin from a buffer of its
own, which hangs beside the register subtrees on the nets of the tree's
third level, and balances the pin against the latency that the partition's
view gives (206.5 ps at SS). It left the two north partitions late: at
the tree's estimates u_part0 and u_part2 came 16.3 and 10.9 ps after the
registers' mean, and once routed 18.3 and 18.0 ps after it. The routing
stage's delay buffers can only delay an early partition, so the lanes from
the north partitions through the crossbar into the south ones missed setup
by about 35 ps, 880 ends in all (run "link reset").

Bringing the other partitions to the latest one (run "block target")
removed that skew between partitions, but left all four 21.1 ps late
against the top's registers. A second cause then showed: setup repair at
placement had put new buffers in the place of thirteen port buffers, 42 to
333 um from their ports, and the kept net of ``scan_in[10]`` ran 334 um on
the port's driving cell, 618 ps of slew against a limit of 320 ps. Moving
those buffers back to their ports (run "port buffers") cleared the slew,
but the partitions came 26.8 ps late. One buffer in front of the register
subtrees on the two third-level nets (run "register delay") delays the
top's registers and SRAMs by a buffer, so that the partitions come about
15 to 25 ps early at the tree, and their delay buffers bring them back:
once routed they stood within 5.7 ps of the mean, and the final report met
setup by 0.1 ps.

Timed flat, run "register delay" met setup by 0.3 ps and hold by 3.8 ps
(FF), with the port register clocks at most 32.7 ps from the top's mean
(FF; limit 37.0 ps). With the B0 partition inside it, setup missed by
14.2 ps at SS, from ``u_spine.g_core[3].u_dispatch.lc_valid`` into
``u_part3/u_command_queue.u_fifo.valid[0]``: the top's part of the path
took more than the partition's budget of 60% for ``lc_*``, which the A0
view allowed, and the B0 ECO's four gates lengthen the partition's part
within its budget. B0 changes the partition alone, so the top's repair now
also times SS with the B0 partition's view (run "b0 view"). That left
u_part3 9.6 ps late beside u_part2 7.9 ps early, since a delay buffer comes
in steps of about 15 ps and the first balancing pass left u_part3's buffer
in place; a second pass now brings the others to such a block (run "two
pass").

Swaps only below 0 ps (run "two pass swap", 105 cells) gave +0.04 ps on the
flow's extraction. The A0 top's whole sign-off of that layout (commit
ae5d84e) failed setup at SS by 1.95 ps on 3 crossbar lane ends into
u_part0 (``u_xbar.grant_q[0][3]`` to ``u_part0/ri_data[610]``) and was
stopped after its slack check; a first start of it read a stream copied
before the flow had finished writing it, and was stopped as well. Swaps up
to 6 ps (run "swap six", 886 cells, commit 38cc1ab) left one lane end
0.09 ps short at sign-off, ``u_part1/ro_data[404]`` into u_part0, which
the flow had read at +7.0 ps: sign-off's extraction put about 8 ps more on
that lane's long last wires, 36.3 ps against 23.7 ps on the wire into the
partition's pin. That run was stopped after its slack check too, with 21
checks passed. The bound of the paths to swap had also been given in the
timer's internal units, so only paths below 0 ps were taken until commit
38cc1ab. Swaps up to 12 ps (run "swap twelve", 1,814 cells, commit
0e94464) are the layout signed off below.

4 Sign-off
==========

Each configuration's whole ``signoff run`` with ``--record``, in one
checkout with its own build folder, the partitions at ``-j 4`` side by
side, the top at ``-j 11`` alone:

==========================  ==========  ===============  ==========================
Configuration               Commit      Time (UTC)       Verdict
==========================  ==========  ===============  ==========================
``l1d_partition``           03372fe     02:33 to 03:11   SIGNOFF PASS, 28 checks
``l1d_partition_b0``        03372fe     02:33 to 03:14   SIGNOFF PASS, 29 checks
``lorgues_l1d``             0e94464     04:30 to 06:05   SIGNOFF PASS, 29 checks
``lorgues_l1d_b0``          none        none             not run
==========================  ==========  ===============  ==========================

The A0 top's run passed 29 checks, with frozen, antenna, rebuilt, faults
and record not applicable; its routing check re-checked two tiles in
smaller windows several times, which took it to 95 minutes. Its slack check passed on all 42 items: setup +2.1 ps at SS
and +106.1 ps at FF, hold +30.5 ps at SS and +9.3 ps at FF in functional
mode. Its mutants check caught 30 of 30 and 18 of 20 control mutants, the
survivors 94 and 97 of the README's table. Static IR drop read 0.89% on
VDD and 1.23% on VSS, and drc and lvs passed. The B0 top's slack check alone
(``--only slack``, beside the A0 top's run) passed: setup +2.1 ps at SS, hold
+9.3 ps. Its whole run did not fit in the time left: a top's run takes 60
to 85 minutes and up to 33 GB, so the two tops run one at a time.

Timed flat on the layouts of run "swap twelve" (``make flat-routed``,
``make flat-routed-b0``), both steppings pass setup, hold and the port
register clocks in all six sessions:

=========  ============  ============  =======================
Session    Setup (ps)    Hold (ps)     Port registers (ps from
                                       the top's mean)
=========  ============  ============  =======================
SS func    +1.3          +20.4         15.9 (limit 37.0)
TT func    +75.8         +11.0         18.6 (limit 37.0)
FF func    +96.7         +5.1          21.0 (limit 37.0)
=========  ============  ============  =======================

Those are the A0 figures; with the B0 partition, setup reads +1.3 ps at SS,
+62.1 ps at TT and +88.9 ps at FF, and hold and the port registers are the
same. The worst setup at SS runs into ``u_spine.u_tag_update.write_word[111]``,
inside the top. The shift sessions meet setup by more than 8 ns and hold as
the functional ones.

The routed top is pictured in ``runs/images/top_link_reset_routed.png``.

``runs/signoff.csv`` holds the A0 top's figures of this run (83,505
synthesized cells, 512.6 mW); the partitions' runs recorded figures equal to
those already there.

5 Clean sign-off
================

Run "clean signoff" made the B0 top's whole run, and signed off both
steppings in one ``make signoff``. CI of commit 3a21164 had failed after
832 s: since commit ae5d84e the final stage reads the name of its source
database from the flow, and the B0 partition's ECO stages did not give it,
so a build from an empty folder stopped at the B0 partition's final
database. The checkout of sections 3 and 4 had not shown it, since its B0
partition's final database was written before that change and was not
written again. Commit db75c76 names the routed database there.

A clean clone of commit db75c76, its build folder empty, then ran
``.ci/run`` with an empty home folder: it passed in 59 minutes (3,546 s,
06:23 to 07:22 UTC on 2026-12-24), with at most 28 GB in use on the
machine. Its build gave the final DEFs of runs "part keep", "b0 eco" and
"swap twelve" byte for byte (sha256 beginning cc2054790bba, 883914c7d6d5
and d9655dbfacb6). In that clone, ``make signoff`` then ran from 07:33 to
11:26 UTC (3 hours 52 minutes); the layouts were built, so its flow steps
built nothing. Its B0 flat timing (``make flat-routed-b0``) was made in the
same clone while the partitions' runs went on, so the target's step found
it made and gated its results again. All 27 steps passed
(``runs/make_signoff_db75c76.txt``; excerpts of the four reports in
``runs/signoff_db75c76_excerpts.txt``):

==========================  ===============  ==================================
Configuration               Time (UTC)       Verdict
==========================  ===============  ==================================
``l1d_partition``           07:35 to 08:09   SIGNOFF PASS, 28 checks
``l1d_partition_b0``        07:35 to 08:10   SIGNOFF PASS, 29 checks
``lorgues_l1d``             08:10 to 09:37   SIGNOFF PASS, 29 checks
``lorgues_l1d_b0``          09:37 to 11:24   SIGNOFF PASS, 30 checks
==========================  ===============  ==================================

The partitions' figures equal those of run "reset signoff": setup +0.14
and +1.03 ps at SS, hold +4.5 ps at FF, IR drop 0.79%, mutants 93% and 85%
of control mutants, and for B0 257 cells added, 46 removed, 40 resized and
none moved. So do the A0 top's: setup +2.1 ps at SS, hold +9.3 ps at FF,
IR drop 1.23%, 512.6 mW, 83,505 synthesized cells, mutants 30 of 30 and 18
of 20 (survivors 94 and 97). The B0 top's run passed its frozen check (no
top cell added or moved), setup +2.1 ps at SS and hold +9.3 ps at FF, IR
drop 1.23%, 512.8 mW, mutants 30 of 30 and 18 of 20 with the same two
survivors, and drc, lvs and routing; its routing check, which re-checked
tiles in smaller windows as the A0 top's did, ended last, 103 minutes into
the run. The
own scripts of the target passed on both steppings: scan shift (4 and 20
chains) and reset simulations of the routed netlists, flat timing with the
figures of section 4, the IR sum, the floorplan checks, the SLVT shares,
the ECO cell count (257 of 400), and the hand-off views of both steppings.
``runs/signoff.csv`` holds the figures that the four runs recorded; only
the B0 top's changed, from those of release 1.0. The layouts are those
pictured in ``runs/images/top_link_reset_routed.png``.
