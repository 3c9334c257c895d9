.. ============================================================================
.. top_routed.rst : first routed top and its sign-off run
.. ============================================================================

================================
Run 5: top routed and signed off
================================

1 Run
=====

The partition was built with ``make -f flow/Makefile partition`` and the top
in a second call, now through the clock tree, global route, detailed route,
final database and GDS (``make -f flow/Makefile top``). The partition's
sign-off ran first, then the top's with ``-j 2 --record``. The top was routed
twice. The first layout, called "top routed A" below, is the one that the
sign-off run read. The second ("top routed B") changes the grid and one
placement region, as section 4 describes, and was routed while the sign-off
ran.

The stage times below were measured on this machine with 4 threads (8 for
detailed routing), beside other engineers' runs of the flow and sign-off.

=========================================  ==============  ==============
Stage                                      Top routed A    Top routed B
=========================================  ==============  ==============
Partition, synthesis to views and images   7 min           (reused)
Top synthesis, floorplan, scan, grid       25 s            5 s (grid)
Top placement with repair                  4.8 min         2.7 min
Clock tree and repair at SS and FF         23 min (high)   6.8 min
Global route and repair                    3.1 min         3.6 min
Detailed route alone                       not kept        25 min
Detailed route, routed repair and fill     16.6 min        over 27 min
Final database and netlist (no SPEF)       1 min           not run
GDS with the partitions' GDS               2.5 min         not run
Partition sign-off (whole)                 34 min          n/a
Top sign-off (whole, ``-j 2``)             over 42 min     n/a
=========================================  ==============  ==============

The clock tree stage of run A repaired at high effort, as placement does.
It spent 20 minutes on the core request inputs of the partitions for 1 ps
of worst slack, so the stages behind placement now repair at normal effort.

2 Clock tree
============

The tree builder reads the partition's insertion delay from its timing
views (``max_clock_tree_path`` of 274 ps and ``min_clock_tree_path`` of
94 ps at SS). It balanced the top's registers against the latest of them.
The SRAM clock pins were taken off the tree and hung on the nearest
register leaf afterwards. The clock wires were estimated on M5 and the skew
was bounded at 30 ps. The following table gives the arrivals at SS from
run A after the tree.

====================================  ============
Point                                 Arrival (ps)
====================================  ============
Partition clock pins (late)           about 240
Partition port registers inside       +265 beyond the pin
Mean of the top's registers           505
Top registers, latest                 548
====================================  ============

The partitions' port registers therefore stand within a few picoseconds of
the top's mean arrival, which the port budgets count from.

3 Timing
========

After the tree every miss lies on the partitions' core request inputs
(``u_partN/c_req_*``). The worst path at global route:

.. code-block:: text

   330.0  872.3 ^ input external delay
     9.0  881.3 ^ c0_req_addr[1] (in)
    37.7  919.0 ^ input39553/Y (BUFx2_ASAP7_75t_L)
     2.3  921.3 ^ u_part0/c_req_addr[1] (l1d_partition)
   ...
  -160.6  784.5   library setup time
          -136.9   slack (VIOLATED)

The partition's own budget for these inputs is the top's (330 ps outside),
and the partition misses it by 15 ps alone. The top adds its port buffer
and the wire across the edge strip, about 60 ps, which neither level's
budget leaves room for. No repair at the top can close it, so the budget
must be split between the levels (the partition's core request budget
330 ps plus the top's port path).

The figures at each stage are listed in the following table (SS, OCV, one
corner a report).

============================  ============  ============  ============  ============
Figure                        Placed        Tree (A)      Groute (A)    Groute (B)
============================  ============  ============  ============  ============
Cells (taps and fill aside)   125,792       124,684       128,599       not reported
SLVT share                    12.3%         24.8%         24.2%         not reported
Setup WNS                     +13.1 ps      -105.1 ps     -106.6 ps     -114.0 ps
Setup TNS                     0             -34.6 ns      -34.9 ns      -70.9 ns
Hold WNS                      +16.2 ps      +30.8 ps      +30.8 ps      +1.8 ps
Global route overflow         0             n/a           0             0
============================  ============  ============  ============  ============

Run B repaired the tree at normal effort, which left twice the total
negative slack of run A at global route (-70.9 ns against -34.9 ns) and the
same worst path. Its hold figure is the repair's own, at SS and FF
together, where the others are the SS report's.

A first global route of run A took the design to 150,385 cells and 33.7%
SLVT. Its repair buffered 35,761 nets into and over the partitions against
switching neighbours (43,714 buffers), which no limit asks for, and resized
cells to SLVT. The router's noise cures are now off behind placement and
each cell keeps its threshold voltage there. The tree stage had already
taken SLVT from 12.3% to 24.8% at high effort.

4 Routing
=========

Global routing ended with no overflow in both runs, but the router judged
10.5% of the die (10.1% in run B) above what detailed routing can fill.
Detailed routing of run A started from 139,520 violations and stopped at
2,135 after fill. The violations were in two places:

- 792 at the partitions' west and east edges, where the top's own M5 and
  M6 straps ended at the edge beside the partitions' M6 signal pins
  (shorts, spacing and end-of-line rules on M6 against VDD and VSS).
- 809 in 15 x 26 um at the west end of the L2 response buffer's region,
  a band 55 um wide and 28 um tall below the spine's centre. All of the
  entries' wires toward the west lanes left through its 28 um side.

The remaining 530 were spread over the spine. With 788 shorts, extraction
refused the layout (RCX-0577), so run A has no final SPEF and no final
timing reports. For run B, the partition grid's halo keeps the top's
straps 1 um off the partitions' west and east edges (pdngen cut them back
to the last strap crossing, 1 to 6 um), and the response buffer's region
is twice as tall as it is wide. Detailed routing of run B started from
84,172 violations and ended with 28 after 24 rounds, all of them at the
die's west edge:

.. code-block:: text

   Corner Spacing net:c1_req_addr[13] net:VSS 0.2400 80.4720 M4
   Lef58SpacingEndOfLine net:c1_req_addr[13] net:VSS 0.2400 80.4480 M4

The core grid's first M5 strap stands 0.24 um from the west edge, and its
via stack to the M2 rails puts M4 pads beside the core ports' M4 pins,
where a port's wire turns. On the east edge the straps fall 6 um inside.
The next run moves the first M5 strap off the die edge (a core grid offset
of 2.7 um, say), which changes the grid and so needs placement again.

The global router's congestion figures moved little between the runs
(tightest place 123% and then 130%, now at the response buffer's new west
edge), while the detailed router's violations fell from 2,135 to 28. The
figure of "above what detailed routing can fill" did not foretell the
violations, which came from pin access at fixed shapes.

5 Sign-off
==========

The partition's whole run, on the layout of this run, ended in SIGNOFF FAIL
after 34 minutes: slack (setup -119.3 ps at SS, hold -0.5 ps at FF on two
ends), clocks (port skew 46.9 ps against 37.0 at 443 registers),
electrical (two ``c_req_wdata`` inputs without a buffer) and record. Its
pending rows are kept by the partition's own work and were not changed here.
Its GDS was streamed again after that run, with the same content.

The top's whole run read the layout "top routed A". At the time of this
record it had run 42 minutes and these checks had ended, as follows.

.. code-block:: text

   PASS  lock, size, design, placement, grid, equiv
   FAIL  structure    4 of 6 items passed
   ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  crossings    1 of 2 items passed (2644 crossings with no [[crossing]] entry)
   FAIL  lvs          6 of 7 items passed (258 shorts)

Its timing on the layout of run A, with parasitics that it extracted
itself, is listed in the following table (worst slack in ps).

=============  ===============  ============  =============
Mode, corner   Setup            Hold          Output setup
=============  ===============  ============  =============
func, SS       -107.2           +28.6         +76.6
func, FF       +103.5           +9.3          +216.6
shift, SS      +8362.8          +28.6         +8192.1
=============  ===============  ============  =============

The setup misses are the core request inputs' (``u_part0/c_req_addr[1]``,
938 of 48,815 ends), and the minimum period of the partition's view at its
clock pins (-11.6 ps), which comes from the partition's own misses.

Structure failed on 25 unused inputs and the constant ``ahb_hresp``; these
are now listed with their reasons, and ``--only structure`` passes. The
``rtl`` check cannot read the store data FIFO, whose entries are written
on eight gated clocks (``entry_wdata``, ``entry_wstrb``), as a memory. The
top's other open items stand in ``signoff/pending``.

6 Flat timing
=============

Both levels were timed flat in sta, with run B's final netlist and SPEF
and the partition's, each of the four copies read with ``read_spef -path``,
the top's functional constraints and clocks propagated. The boundary
groups are listed in the following table (worst slack of the paths through
each group's partition pins, in ps).

===========  =====  =========  ========  =========  ========
Group        Pins   Setup SS   Hold SS   Setup FF   Hold FF
===========  =====  =========  ========  =========  ========
lanes_out    4136   -39.9      +71.3     +214.8     +13.4
lanes_in     4120   -67.2      +258.4    +214.8     +136.1
requests     1364   -9.3       +37.9     +261.3     +12.2
commands     100    -17.0      +90.4     +315.3     +17.4
remote       216    -28.2      +99.5     +296.7     +27.9
installs     16     +148.4     +88.0     +434.5     +17.2
core         5508   -98.2      +29.6     +108.2     +4.4
===========  =====  =========  ========  =========  ========

Over the whole design the worst setup slack is -101.0 ps at SS (TNS
-168.7 ns) and +50.6 ps at FF, and the worst hold slack +29.6 ps at SS and
-6.2 ps at FF. The worst incoming lane path ends at a fill-stage clock gate
enable inside the partition, which misses alone too. 43 drivers were not
annotated. The first run stopped in the port clock report on a list given
to ``get_full_name``, which is mended; its table of arrivals was not
produced in time for this record.

7 Not run
=========

Run B's routed stage ended with 133,783 cells (10.4% SLVT, cell
area 19,645 um2, utilization 70.8%) and, on extracted wires at SS, setup WNS
-133.6 ps, TNS -124.4 ns and hold +30.5 ps. Its final database and SPEF
were written by ``final.tcl`` outside the build folder, which the running
sign-off was reading. Its GDS, final reports and sign-off were not run
before this record, so the top's own timing at FF, IR drop and power on a
final layout are not known. The routed picture ``doc/images/lorgues_l1d_routed.png`` shows run
B, drawn by ``routed_image.tcl`` at 300 pixels wide.
