.. ============================================================================
.. partition_routed.rst : first routed partition and its sign-off run
.. ============================================================================

=========================================
Run 4: partition routed, GDS and sign-off
=========================================

1 Run
=====

The partition was taken from placement through the clock tree, global
route, detailed route and fill to its final database, GDS and views with
``make -f flow/Makefile partition``, then signed off with ``signoff run
signoff/l1d_partition.toml --record``. The layout and its figures come from
the flow at commit 316a57c. The routed picture, drawn 300 pixels wide by
the next commit's ``routed_image.tcl``, is
``doc/images/l1d_partition_routed.png``.

The stage times below were measured on this machine with 4 threads (8 for
detailed routing) and no other run of the flow beside it.

========================================  ===========
Stage                                     Wall time
========================================  ===========
Synthesis to placement with repair        45 s
Clock tree, repair at SS and FF           4 min
Global route and repair                   1.7 min
Detailed route, routed repair and fill    2 min
Final database, SPEF, 4 reports, GDS      30 s
Views at SS, FF and TT, pictures          30 s
Whole partition                           9 min
========================================  ===========

2 Results
=========

The figures of the final database are listed in the following table, from
the final reports (one corner and one mode a session, on the extracted
SPEF). Sign-off read the same worst setup slack at SS (-137.7 ps).

=======================================  ======================  ======================
Figure                                   Placed (run 2 layout)   Final
=======================================  ======================  ======================
Setup WNS / TNS, SS, functional          +1.0 ps / 0 (ideal)     -137.2 ps / -63.5 ns
Setup WNS / TNS, FF, functional          not run                 -20.7 ps / -0.12 ns
Hold WNS, SS / FF, functional            +15.8 ps (ideal) / --   +5.5 ps / +0.2 ps
Hold WNS, SS / FF, shift                 not run                 +5.5 ps / +0.2 ps
Global route overflow                    0                       0
Router violations                        n/a                     0
Cells (taps and fill aside)              38,988                  48,414
Cell area                                7,077 um2               7,986 um2
Utilization                              63.0%                   66.1%
SLVT share                               13.5%                   10.0%
=======================================  ======================  ======================

The placed row is the layout after the pin changes of section 3, which took
the placed slack from +10.1 ps to +1.0 ps. The cell count grew by about
9,400, mostly hold buffers on the port inputs, whose minimum delay of 0
counts from the mean clock arrival with 5% derates on both clock paths.

3 Router violations
===================

The first detailed route ended with 312 violations, 300 of them at the
east edge between signal pins and supply straps. The outermost M5 strap
pair stood 0.1 um from the east edge, under every pin's via, and the M6
pins shared the edge with the horizontal M6 straps. The M5 pairs are now
centred across the width, which keeps them at least 2.5 um from both edges,
and the pin slots on M6 keep 0.1 um clear of each M6 pair. The last two
violations were the vias of the two lowest lane pins past the south edge;
the outgoing lanes now start 1 um up. The route then ended with none, and
fill added none.

4 Timing
========

The setup misses at SS are on port paths with a quarter of the period.
The worst are the fill stage's clock gate enables, decoded from
``ri_valid`` and ``ri_slot``:

.. code-block:: text

   clock network delay (propagated)                   253.1  253.1
   input external delay                               555.0  808.1
   ri_slot[0] (in)                                      5.2  813.3
   input7458/Y (BUFx12f_ASAP7_75t_SL)                  20.7  834.0
   remap11238/Y (AND3x4_ASAP7_75t_SL)                  34.9  868.9
   ...
   u_fill_stage.g_slot[3].g_sector[0].u_gate.u_icg/ENA        931.5
   clock network delay (propagated)                   129.8  870.5
   clock uncertainty                                  -22.0  848.5
   library setup time                                 -54.2  794.3
   slack (VIOLATED)                                          -137.2

The budget counts from the reference register at 253 ps, while the gate
is clocked at 130 ps, high in its branch, and asks 54 ps of setup. The
tree builder copies each gate down to register clusters, but the original
gates stay at the branch point. Before the copies the gates were clocked
about 150 ps ahead of their registers and missed by 230 ps. The DC clock
gates, which ask about 85 ps of setup at SS, were taken out of repair's
choice (``DONT_USE``). The other misses are the lane outputs ``ro_data``
(-16.8 ps, 432 ends at sign-off), the ``present`` flags of the fill stage
and the remote queues' hold match, all between 20 and 60 ps.

The routed repair of the router could not close them: its rounds were
undone for too little gain at -134 ps.

Two further attempts were run and taken back. The figures are from the
final reports at SS and FF.

==========================================  ==================  ==================  ==============
Attempt                                     Setup SS (WNS/TNS)  FF setup / hold     Cells
==========================================  ==================  ==================  ==============
Kept: tree with gate copies                 -137.2 ps / -63 ns  -20.7 / +0.2 ps     48,414
Gates split by hand into clusters of 32     -129.9 ps / -78 ns  -17.8 / +0.9 ps     44,173
Routed ECO: six clock leaves upsized        -136.1 ps / -67 ns  -19.4 / -2.2 ps     48,414
==========================================  ==================  ==================  ==============

Splitting every clock gate into copies of at most 32 registers before the
tree brought the earliest fill-stage gate from 115 ps to 58 ps ahead of
the mean arrival, but the enables then had twice the fan-out, and repair
built inverter chains of about 90 ps on them. The worst slack gained 7 ps
and the total lost 15 ns. The ECO on the routed database gave the drivers
of the slow leaves over the slew limit the next size up and routed 14 nets again,
with no router violation. It cleared the clock slew but the fill stage's
sector registers then missed hold by 2.2 ps at FF, and a hold repair in the
same round, at the flow's margin and at twice it, left -5.5 ps and -2.2 ps
with 1,500 and 4,000 more buffers. A second ECO, which judged the leaves
in a session at TT alone, sized up seven and left hold at -2.0 ps at FF.
Its own reading put some registers at 73 ps where sign-off read at most
62 ps, so it took up leaves that sign-off passes. Neither change converged,
so both were dropped.

A first reading of the routed database gave -55 ps. That session timed
after extraction without reading the SPEF back, which in this tool leaves
the wires out. The reports now read the SPEF, and agree with sign-off.

5 Sign-off
==========

The whole run took 25 minutes and ended in SIGNOFF OPEN: 25 checks passed
and two, slack and clocks, failed on items that ``signoff/pending`` lists.
The run was recorded (``--record``) into ``runs/signoff.csv``.

.. code-block:: text

   OPEN  slack        32 of 36 items passed
     fail setup/func/SS: -0.13774 ns, ri_slot[0] to u_fill_stage.g_slot[3].g_sector[0].u_gate.u_icg/ENA;
          2426 of 27182 endpoints miss
     fail output_setup/func/SS: -0.016825 ns, u_remote_out.ro_data[200]$_DFF_P_/QN to ro_data[200];
          432 of 2422 endpoints miss
     fail setup/func/TT: -0.0613 ns, 26 endpoints miss
     fail setup/func/FF: -0.020147 ns, 15 endpoints miss
   OPEN  clocks       8 of 10 items passed
     fail slew/func/TT: 62.058 ps (at most 60), u_req_stage.sp_req_addr[17]$_SDFFE_PP0P_/CLK; 4 of 12999 pins over
     fail slew/shift/TT: the same pins
   SIGNOFF OPEN l1d_partition (not signed off): 25 passed; open: slack, clocks

The following table gives the main figures of the run.

==============================  ================================
Figure                          Sign-off
==============================  ================================
Setup slack SS / TT / FF        -137.7 / -61.3 / -20.1 ps
Hold slack SS / TT / FF         +5.8 / +4.3 / +1.4 ps
Clock latency at SS             234 ps
Clock skew / port skew          61 ps / 36 ps
Clock pin slew at TT            62.1 ps
Router violations, DRC          0, 0 (43,322 stock markers)
LVS, routing, grid, placement   pass
Static IR drop                  1.19% (8.3 mV)
Power                           98.8 mW (79.5 mW in the SRAMs)
Placed cells, utilization       48,414, 66.1%
==============================  ================================

Equivalence, the RTL comparison, gate simulation, crossings, coverage and
mutants all pass with the scan flops listed under ``[[inserted]]``. The
four clock pins over the slew limit are on one leaf, ``clknet_leaf_26_clk``,
whose wire runs far to 16 registers of the request stage; the ECO of
section 4 fixed them but cost hold. The SRAM has a typical view only, so
its paths are estimates. It has no layout either, so the GDS holds an
empty cell for it, which sign-off takes as a black box with its LEF pins. IR drop was read with the M6 supply pins as
ideal sources. Shift mode was not searched for crossings.

6 Next steps
============

- The fill stage's gate enables cannot meet a quarter of the period from
  the lane inputs: with the gates at the leaves (section 4) the fan-out of
  each enable costs what the later clock wins. The enable has to leave the
  lane path, by a change to the RTL (a registered write enable, or load
  enables on the sector registers in place of the gates), or the lane
  budget has to move from the spine to the partitions. Both change the plan
  and need its review.
- The lane outputs miss by 17 ps. The port skew is already 36 ps against
  the 37 ps that sign-off allows, so an earlier clock on their head
  registers has no room. Their paths need to be shorter or their budget
  wider.
- The slow leaf ``clknet_leaf_26_clk`` should be split in the tree, before
  routing, rather than sized up after it, so that hold is repaired with
  the tree that is routed.
- The partition views and GDS now come from this failing database, so the
  top should not be balanced to them until the partition meets timing.
