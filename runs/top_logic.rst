.. ============================================================================
.. top_logic.rst : the top's RTL comparison and crossings, placed
.. ============================================================================

============================================
Run 9: top logic checks on the placed layout
============================================

1 Run
=====

The partition was built with ``make -f flow/Makefile partition`` and came
out equal to run "part slew" (50,499 cells, setup -6.9 ps at SS). The top
was built with ``make -f flow/Makefile top`` to placement and the trial
global route, since its global route behind the clock tree still overflows
at the present partition outline (run "ci routed"). The sign-off command's
``rtl`` and ``crossings`` checks read the placed top through the
configuration's layout variable::

    signoff run signoff/lorgues_l1d.toml --only rtl,crossings -D layout=placed

The flow's own equivalence target (``make -f flow/Makefile
lorgues_l1d-equiv``) compared the placed netlist with the RTL.

The whole sign-off of run "top routed A" had left both checks open. The
RTL comparison could not read the RTL, and the crossing check found 2,644
crossings with no entry.

2 RTL comparison
================

The check stopped while reading the RTL::

   error run: read_slang: these cells are in no Liberty file and no
   [[macro]]: $mem_v2

Each store data FIFO entry was written from its own generate block on its
own gated clock into one array, which reads as a memory with eight write
clocks. Each entry now holds its data and strobes in registers of its own
generate block, clocked by the same gate (``g_entry[N].u_gate``). With the
partition's views, synthesis gives the same netlist as before cell for
cell, apart from the registers' names.

3 Crossings
===========

The 2,644 unlisted crossings of run "top routed A" fell into four groups,
given in the following table.

====================================  =======  ============================================
Crossing                              Count    Cause and fix
====================================  =======  ============================================
``rst_n`` beyond its synchronizers    2,610    The test-mode bypass ``test_mode ? rst_in_n
                                               : stage2`` was built as an OA222 with the
                                               consensus term ``rst_in_n | stage2``, which
                                               case analysis does not cut. The bypass is
                                               now ``stage2 | (test_mode & rst_in_n)``.
State bits at the synchronizers       4        ``send_state[1:0]`` reached the request
                                               synchronizer and ``take_state[1:0]`` the
                                               acknowledge synchronizer through decodes.
                                               ``request`` and ``acknowledge`` are now
                                               flip-flops.
``way_disable`` and ``sharing``       17       Listed as qualified by the request.
Reset synchronizers and ``need``      13       Listed.
====================================  =======  ============================================

Synthesis shares the new bypass term (one AND2 of ``test_mode`` and
``rst_n``) between the four core ready gates. Left to the placer, it stood
in the south of the spine and the trial global route ran its wires over
the south partitions, with 428 overflowed edges, all on that net. It now
stands with the spine's synchronizer at the centre of the spine, at the
channels' height, and the trial route has no overflow.

4 Results
=========

The figures before and after are listed in the following table. The
checks before are those of run "top routed A", and the cells are counted
at synthesis with the partition's views.

==================================  ========================  ========================
Figure                              Before (cd3312e)          This run
==================================  ========================  ========================
Synthesized cells                   83,166                    84,084
Synthesized area                    103,032 um2               103,084 um2
Registers                           20,464                    20,466
Placed setup WNS / TNS at SS        not rebuilt               +4.6 ps / 0
Placed hold WNS at SS               not rebuilt               +16.0 ps
Trial global route overflow         not rebuilt               0
Placed cells (taps aside)           not rebuilt               123,619
SLVT share, placed                  not rebuilt               13.3%
Crossings                           2,644 unlisted            32, all listed
RTL comparison                      cannot read the RTL       all proved, 478 s
Equivalence of the placed netlist   not run                   equivalent (26 s)
==================================  ========================  ========================

The RTL comparison proved all 4,518 outputs, the next states, clocks and
resets of all 20,466 registers and all 7,940 macro inputs equal to the RTL,
with ``scan_en`` at 0. The crossing check (153 s) passed every item: reset
``rst_n`` (10 crossings), reset ``hresetn`` (2), the request (1), the
acknowledge and the fetch (2), and the way disable and sharing words (17).
The shift mode entry matched nothing, because the check searches only the
functional mode. The scan shift simulation passes on all 20 chains (chain
19 is now 64 flops long) and the reset simulation on the RTL and netlists
of both levels.

The entries were also run against a bad input, the floorplan netlist of
this RTL with the old bypass (``-D
layout=../bad_bypass/lorgues_l1d/floorplan``, built in a folder of its
own). The reset entry of ``rst_n`` failed there, as it should::

   fail reset/rst_n: rst_n reaches u_part0.rst_n, which is no flip-flop,
   rst_n reaches u_part1.rst_n, which is no flip-flop, rst_n reaches
   u_part2.rst_n, which is no flip-flop and 2599 more

The mutants run of the sign-off (``make mutants``, ``--only
mutants,coverage``) on this RTL caught 30 of 30 mutants of the whole
design and 18 of 20 of the control logic, with the same two survivors as
before (94 and 97, listed in the README). Coverage is 99.58% of lines and
99.32% of branches. The uncovered branches are the handshake's voided
request (two) and the drain of a configuration change in ``fill_ctrl``.

The testbench (``make bench``) passes all its runs at both levels, and the
structure check (``--only structure -D layout=placed``) passes on the
placed top.

5 Not checked
=============

Neither check has run on a routed top of this RTL. The gate-level
simulation and the timing checks of the top were not run on this RTL.
