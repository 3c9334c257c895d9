.. ============================================================================
.. eco_b0.rst : the B0 ECO on the routed A0 partition
.. ============================================================================

===============================================
Run 15: B0 ECO on the routed A0 partition
===============================================

1 What was run
==============

The run is called "b0 eco" in the documents. ``make -f flow/Makefile b0``
took the routed A0 partition of commit 587daa8 (the layout of run "flat
budget" with the frozen outline) and ran the ECO stages at 4 threads:
synthesis of the patched RTL with the A0 script and settings, the patch of
a copy of the A0 database with a proof of each round, placement of the new
cells with every A0 cell locked, detailed route, repair on the extracted
wires, fill and the final views. The top's B0 DEF and stream were then
written from the A0 top's. Both B0 configurations then had their whole
sign-off (``signoff run signoff/l1d_partition_b0.toml --record -j 4`` and
``signoff run signoff/lorgues_l1d_b0.toml --record -j 7``), and
``make b0-equiv``, ``make eco-cells`` and ``make sim-b0`` were run.
``make signoff`` was not run in this round, and no clean clone was used.

2 Patch
=======

The arbiter change gates each bank's local command with its own
``remote_first``, so the A0 net of the command FIFO's request, which fed
all four arbiter copies, stands for four different nets of the new
netlist. The first version of the patch gave that net arbiter 0's function
alone and left the other three arbiters wrong, which no later round could
mend. The patch now moves each load of such a net to the new net whose
changed sinks it reaches, takes a root that it has dealt with out of the
later rounds, and lets the proof's patterns steer every round. On the A0
layout the rounds ran as follows.

===========================================  ==========
Figure                                       Value
===========================================  ==========
new registers (``remote_age``, 3 a bank)     12
partner rounds                               4
load pins moved to partner nets              13
sinks left to the last round                 18
cells added by the patch                     157
cells removed by the patch                   46
proof rounds, patterns fed back              2, 17
===========================================  ==========

The first proof found differences that the random words had passed, on
SRAM enables, arbiter pointers and the age counts. Their patterns steered
the second round, whose netlist was proved equivalent to the synthesized
netlist of the patched RTL.

3 Placement, route and repair
=============================

The new cells were placed with every A0 cell locked, and the placement
stage repaired them on estimates, with 119 cells (setup -22.7 ps on
estimates at its end). The twelve new flip-flops hang on three existing
leaves of the tree (``clknet_leaf_61_clk``, ``_63_`` and ``_64_``), each
within 1.3 um of an A0 register of that leaf, and join the four scan
chains, which now hold 3,508, 3,508, 3,519 and 3,506 flip-flops. No clock buffer was added.

The new grant lengthens A0 paths from the remote queues' heads through
``remote_first`` to the SRAMs' addresses and enables. On the routed,
extracted wires the repair stage read -16.3 ps of setup at SS.
Gates on the paths that missed took the SLVT twin of their master, with
the same footprint and pins, and so did the register that launched each
such path, unless a path through the cell would then fall below the hold
margin. 42 cells were swapped, with no cell moved and no wire changed,
and setup at the repair read +4.1 ps. The constraints are read
after the extraction there, since the port delays count from the extracted
tree's mean arrival. Reading them before had hidden three A0 input paths,
which the first B0 sign-off found 1.6 ps short.

4 Results
=========

The limits of the *Lorgues-L1D specification*, section 6.2, are met as
given in the following table.

==========================================  ====================  ==================================
Item                                        Limit                 Measured (run "b0 eco")
==========================================  ====================  ==================================
cells added or moved in the partition       at most 400           257 added, 0 moved
macros, pins, clock tree, top logic         frozen                frozen check passes at both
                                                                  levels, 12 new tree sinks listed
new flip-flops                              on existing clock     12 on one existing leaf, in the
                                            leaves and chains     existing chains
grant                                       one cycle             no register on the grant path,
                                                                  ``make sim-b0`` passes
proof                                       equivalent to the     equivalence checker and the
                                            patched RTL           sign-off's equiv pass
==========================================  ====================  ==================================

The figures of the partition before and after the ECO are given in the
following table. Before is the A0 partition's whole sign-off, after is
the B0 partition's, both of this round.

==========================================  ==============  ==============
Figure                                      A0              B0
==========================================  ==============  ==============
Verdict of the whole sign-off               SIGNOFF PASS    SIGNOFF PASS
Checks passed                               28              29
Setup at SS, func                           +0.14 ps        +1.03 ps
Hold at FF, func                            +4.46 ps        +4.47 ps
Hold at SS, func                            +17.6 ps        +14.5 ps
Setup at TT, func                           +51.4 ps        +53.7 ps
Synthesized cells                           32,094          32,149
Placed cells                                52,360          52,571
Cell area                                   8,633.5 um2     8,654.9 um2
Wire length                                 791,179 um      792,947 um
Clock pin slew at TT                        31.6 ps         31.6 ps
Router and DRC violations                   0 and 0         0 and 0
Power (estimate)                            102.0 mW        102.0 mW
Static IR drop (estimate)                   0.79%           0.79%
Mutants caught, all and control             93% and 85%     93% and 85%
==========================================  ==============  ==============

The sign-off's frozen check counts 257 cells added, 46 removed,
40 resized (the threshold swaps among them) and 0 moved, and
679 nets rerouted. ``make eco-cells`` sums the added and moved cells
against the 400 of the specification and passes.

The B0 top is the A0 top's DEF and netlist with the B0 partition's views
and stream. Its whole sign-off had not ended when this record was
written. Of the 27 checks that had ended, all passed but one, gatesim,
among them slack (42 of 42 items), electrical, clocks, frozen, the
equivalence, the bench, mutants, LVS, DRC and IR drop; routing, levels,
goals and record had not been reported. In all 24 gate-level runs the
B0 RTL's check that the bank arbiter copies agree fired at time 0: the
top's gate-level runs take the partition as RTL and power every register
up at random, and the check compared the copies whenever both banks were
out of reset, which they were at random before any reset. The check now
starts once a reset has reached the banks, and ``signoff run
signoff/lorgues_l1d_b0.toml --only gatesim`` then passed 24 of 24 on the
same layout. The netlists do not change, since the check stays out of
synthesis, but both B0 levels are to have their whole sign-off again on
the new sources.

5 What failed or was not checked
================================

- The first sign-off bench of the B0 partition failed 7 of its 15 items,
  the runs of the tests remote, miss, config, reset and races and both
  random runs. The owner monitor of the B0 testbench read the
  partitions' pins inside the design, which the sign-off's design check
  refuses, and under the sign-off's simulator its queues kept one entry
  whatever was pushed, so every remote grant looked unmatched. The pin
  reads moved to ``tb/owner_pins.sv`` of the testbench patch, bound into
  the bench and listed only in the project's simulator sources. The monitor and the starvation test therefore run in the
  project's simulator alone.
- ``make sim-b0-two-banks`` and ``make sim-b0-bad`` were not rerun after
  that change until commit be472ef (2026-12-23), at which both pass: the
  two-bank starvation test ends in ``BENCH PASS`` with a wait of 4 cycles
  (``remote_wait_cycles_b0_two_banks`` 4,
  ``remote_wait_head_cycles_b0_two_banks`` 16), and the B0 bench on the A0
  RTL fails as expected on the wait bound (``remote_wait_cycles_a0``
  284).
- Flat timing with the B0 partition in the A0 top (``make
  flat-routed-b0``) misses setup at SS in functional mode by 3.3 ps, on a
  core request into ``u_part1``'s store buffer entry, as A0 does. It
  passes hold (+5.1 ps at FF) and the port register clocks (19.6 ps of
  37.0 ps at SS), and stands in ``signoff/pending``.
- The scan shift run first held the B0 partition's chains to the A0
  lengths and failed on chains 2 and 3. It now reads the ECO's placement
  log, and both levels pass on the B0 netlists (4 and 20 chains). The
  reset runs pass on both B0 netlists.
