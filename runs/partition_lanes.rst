.. ============================================================================
.. partition_lanes.rst : lane register and routed partition, second round
.. ============================================================================

===================================
Run 5: partition lanes, routed
===================================

1 Run
=====

The partition was rebuilt from RTL to its final database, GDS and views
with ``make -f flow/Makefile partition`` after the lane register of
*Lorgues-L1D specification*, section 10, and then signed off. It continues
from the run "part routed", whose sign-off was open on the fill stage's
gate enables (-137.7 ps at SS), the lane outputs (-16.8 ps) and the clock
slew of one leaf (62.1 ps against 60). The run is called "part lanes" in
the documents. The routed picture ``doc/images/l1d_partition_routed.png``
is from this run. Each full run of the flow took 10 to 11 minutes with 4
threads (8 for detailed routing), beside other work on the machine.

2 Causes and fixes
==================

The fill stage decoded ``ri_valid`` and ``ri_slot`` into the enables of
its 16 sector clock gates. Each gate is clocked ahead of its 256 registers
by its own subtree and asks about 54 ps of setup at SS, so the decode had
about 60 ps where the lanes leave 185 ps. A load enable on each sector
register would put a fan-out of 256 on each decode in the same time, and
the ``present`` flags, plain flops on the same decode, already missed by
20 to 70 ps. The lanes are now registered at the pins without an enable,
and the slots are written from that register one edge later, through the
same gates with enables from flip-flops. The data stage counts a sector in
the register as present and returns it from there, so the remote hit keeps
its 12 cycles (review row CR-6). The testbench passes all 12 runs, and five
of them fail with that return path cut.

The lane outputs lost their margin in the clock-to-output of the RVT scan
flop (about 105 ps on the routed head registers, behind an ICG copy), which
repair never resizes. The remote-out heads now take the SLVT twin in the
partition's placement script. The lane register takes it as well, for its
setup of about 20 ps at SS against 35 ps.

The slow clock leaf carried two SRAM clock pins, which join the nearest
leaf after the tree is built, at 25 fF each, on a span of 54 um. The tree
builder now holds its leaves to 35 um, but that did not hold the slew. In
the kept layout 6 register clock pins reach 64.3 ps at TT, and each leaf
over the limit carries one or two SRAM clock pins. The cause lies in the
shared clock script, which hangs the SRAMs on the leaves after the tree has
sized them, and was not changed in this run.

3 Trials
========

Each trial below is a full run of the flow from the lane register on. The
figures are from the final reports, which read the SPEF.

==========================================  ==========  ==========  ======  =============
Trial                                       Setup SS    Hold FF     Util.   Latency (CTS)
==========================================  ==========  ==========  ======  =============
lane register, placed freely                -3.0 ps     -8.2 ps     67.4%   214-236 ps
lane register in a region at its pins       -22.1 ps    -11.7 ps    65.7%   241-257 ps
wider outline, hold margin 5 ps             +0.1 ps     -6.1 ps     67.1%   223-245 ps
tree skew limit 20 ps                       -7.0 ps     -1.1 ps     64.9%   236-254 ps
the same, hold margin 10 ps                 -14.2 ps    +1.4 ps     65.2%   236-254 ps
SLVT lane register, skew limit 20 ps        -10.8 ps    -4.7 ps     65.2%   261-278 ps
SLVT lane register, skew limit 30 ps        +1.4 ps     -3.8 ps     66.6%   216-239 ps
the same, hold margin 7 ps                  -9.3 ps     -4.6 ps     66.5%   216-239 ps
the same, margin 5 ps, inclusive region     -25.7 ps    +1.2 ps     66.1%   229-253 ps
==========================================  ==========  ==========  ======  =============

The run kept is the one with the SLVT lane register and the skew limit of
30 ps, with a hold margin of 5 ps. In the region at the pins the port strip of
3 um had no room for the hold buffers of 1,030 inputs, and repair left
them further off. An inclusive region of a quarter density at the same pins
left room for them, but missed setup at SS by 26 ps, on paths that were not
studied.
The tighter skew limit lengthened the tree by 15 to 40 ps, which the
derates on both clock paths of a port register turn into lost slack.

The lane register's inputs are held between two checks. Their hold at FF
counts from the mean clock arrival with an input delay of 0, so each input
needs about 45 ps of buffers at FF, which take about 80 ps at SS, where the
quarter period leaves about 90 ps. Registers on leaves 15 to 20 ps from the
mean lose that to one check or the other. The routed repair then leaves a
few ends either side, and its rounds are undone for too little gain.

4 Results
=========

The figures of the kept layout are listed in the following table, with
those of the run "part routed".

=======================================  ======================  ======================
Figure                                   Part routed             This run
=======================================  ======================  ======================
Setup WNS / TNS, SS, functional          -137.2 ps / -63.5 ns    +1.4 ps / 0
Setup WNS, FF, functional                -20.7 ps                +72.6 ps
Hold WNS, SS / FF, functional            +5.5 ps / +0.2 ps       +6.5 ps / -3.8 ps
Hold WNS, SS / FF, shift                 +5.5 ps / +0.2 ps       +6.5 ps / -3.8 ps
Router violations                        0                       0
Synthesized cells                        29,862                  32,203
Cells (taps and fill aside)              48,414                  50,849
Cell area                                7,986 um2               8,548 um2
Core                                     119.2 x 246.2 um        121.8 x 246.2 um
Utilization                              66.1%                   66.6%
SLVT share                               10.0%                   14.9%
=======================================  ======================  ======================

The 13 ends that miss hold at FF are all lane register bits.

5 Checks
========

The equivalence checker proved the placed netlist equal to the RTL (exit
0). ``signoff run signoff/lorgues_l1d.toml --only lock,design,bench``
passed, with ``remote_hit_cycles`` 12. The floorplan and scan target check
passed (20 of 20), the scan shift simulation passed on all four chains
(3,508, 3,508, 3,508 and 3,505 flops), and the reset simulation passed on
the RTL and the placed netlist.

A sign-off run of the timing checks alone (``--only
slack,clocks,electrical``) on this layout gave the following lines.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        33 of 38 items passed
     fail setup/func/SS: -0.003288 ns, ri_data[29] to u_fill_stage.lane_data[29]$_DFF_P_/D;
          2 of 29470 endpoints miss, by 0.005469 ns in all
     fail hold/func/FF: -0.003621 ns, ri_data[235] to u_fill_stage.lane_data[235]$_DFF_P_/D;
          9 of 29470 endpoints miss, by 0.01419 ns in all
     fail hold/shift/FF: the same ends
   OPEN  clocks       8 of 10 items passed
     fail slew/func/TT: 64.262 ps (at most 60), u_fill_stage.lane_data[146]$_DFF_P_/CLK;
          6 of 14029 pins over
     fail slew/shift/TT: the same pins

The lane outputs, setup at TT and FF, and hold at TT pass, so their rows
left ``signoff/pending``. The lane register's setup and hold took their
place, and the clock slew rows took the new figure and cause.

6 Open and not run
==================

The lane register's setup (-3.3 ps at SS, 2 ends) and hold (-3.6 ps at FF,
9 ends) and the clock slew (64.3 ps at 6 pins) stay open. The whole
sign-off run with ``--record`` waited for the machine's sign-off lock
behind a run of the top and had not started when this record was written,
so ``runs/signoff.csv`` still holds the run "part routed". Drc, lvs,
power, IR drop, coverage and mutants were therefore not run on this
layout. The README's figures are older than this run.
