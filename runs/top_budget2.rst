.. ============================================================================
.. top_budget2.rst : second budget round and the tag SRAMs' clocks
.. ============================================================================

===================================================
Run 11: second budget round, tag SRAM clock buffers
===================================================

1 Run
=====

The top of run "top split" missed setup at SS by 34.9 ps in the flow and by
42.3 ps at sign-off, on five groups of ends. This round read the worst path
of each group on the final database (one corner a session, from the
extracted parasitics) and tried the following layouts. Each was built with
``make -f flow/Makefile`` from the first stage that its change touched, at
4 threads (8 for detailed routing). The partition's flow took about
5 minutes, and the top's about 25 minutes from synthesis.

==============  ===============  ==============================================
Run             Level            Change over run "top split"
==============  ===============  ==============================================
top gates       lorgues_l1d      store data FIFO clock gates split into gates
                                 of at most 36 registers each, placed among
                                 them, and the tag SRAM clock buffers below
top sram        lorgues_l1d      tag SRAM clock buffers alone
part budget2 A  l1d_partition    second budget round (section 3), with a
                                 minimum delay of -10 ps on the requests in
top budget2 A   lorgues_l1d      that partition and the tag SRAM clock
                                 buffers
top move        lorgues_l1d      as A, and a late partition's own clock buffer
                                 moved to its pin
part budget2    l1d_partition    as A, with -25 ps on the requests in
top budget2     lorgues_l1d      that partition and the tag SRAM clock
                                 buffers
part margin     l1d_partition    as "part budget2", with setup repair aiming
                                 at 4 ps in hand
top margin      lorgues_l1d      that partition and the tag SRAM clock
                                 buffers: the kept layout
top reach       lorgues_l1d      as "top margin", with the route stage's
                                 repair taking on every miss (not kept)
==============  ===============  ==============================================

2 What bound the top
====================

The worst path of each group in the final report of run "top split" showed
the following causes.

- **Tag update's write word** (-34.9 ps). The path starts at a tag SRAM's
  clock, which came at 544.4 ps against 452.5 ps at the capturing register
  (both derated). The SRAMs' clock pins join the register leaf whose driver
  is nearest, and with no registers near an SRAM that driver stood up to
  91.7 um away. The SRAMs were clocked between 532 and 577 ps, against a
  median of 525 ps at the registers.
- **Store data FIFO clock gate enables** (-30.7 ps). ``sp_req_write`` left
  the partition 430.7 ps after its clock pin, and the top's enable logic
  and wire took 294 ps more. The gate's clock came at 296.9 ps, 200 ps
  ahead of its registers, since each gate drives one entry's 288 registers
  through a subtree of its own.
- **Core request inputs** (-13.6 ps) and **core responses** (-7.7 ps). Each
  port path counts from the arrival at the top's mean register and ends at
  the partition's pin. The derates of 5% apply to both clock paths, and
  no common path offsets them: 25 ps on the mean register's late arrival
  and 14 ps on the pin's early one, at SS. The first budget split left
  them out.
- **L2 response buffer entries** (-16.6 ps). A remote-out lane path ends in
  an AO22x1 that drives 12.6 fF, which the repair left.

3 Second budget round
=====================

The partition now keeps the following external delays (*Lorgues-L1D
specification*, section 10).

====================================  ================  ================
Partition pins                        Run "part split"  This round
====================================  ================  ================
``c_req_*`` inputs, setup             370 ps            395 ps
``c_req_*`` inputs, hold              0 ps              -25 ps
``c_rsp_*`` outputs                   330 ps            350 ps
``sp_req_valid``, ``sp_req_write``    444.7 ps          555 ps
====================================  ================  ================

The flow's final reports of the partition read as follows, for the first
split and the three layouts of this round. The sign-off figures of the kept
one are in section 6.

=================================  ===========  ============  ===========  ===========
Figure                             part split   budget2 A     budget2      margin
=================================  ===========  ============  ===========  ===========
Setup at SS                        +0.2 ps      +3.7 ps       +1.3 ps      +3.6 ps
Hold at FF                         +3.4 ps      +5.7 ps       +5.2 ps      +5.8 ps
Requests in, setup at SS           +8.5 ps      +5.9 ps       +1.3 ps      n/a
Responses, setup at SS             +6.4 ps      +24.9 ps      +40.1 ps     n/a
``sp_req_write`` clock to pin      229 ps       137 ps        137 ps       n/a
Cells                              48,849       49,536        50,792       49,377
SLVT share                         9.7%         12.8%         16.2%        17.6%
Utilization                        65.6%        66.1%         66.5%        66.1%
Mean clock latency at SS           202.4 ps     210.9 ps      202.8 ps     201.9 ps
Core                               122.256 x    121.824 x     121.824 x    121.824 x
                                   246.240 um   246.240 um    246.240 um   246.240 um
=================================  ===========  ============  ===========  ===========

In run "part budget2 A" ``sp_req_write`` left its register through an
L-flavour SDFHx1, a BUFx6f, an INVx8 and a BUFx12f output cell. Slack-only
sign-offs (``--only routing,slack``) passed on that partition, with setup
+5.1 ps and hold +5.7 ps, and on run "part margin", with +6.0 ps and
+5.1 ps. On run "part budget2" the whole sign-off failed setup at SS by
0.7 ps, on the request input ``c_req_wdata[247]`` into
``u_req_stage.sp_req_wdata[247]``, where the flow had read +1.3 ps.
Sign-off had taken ``u_req_stage.g_entry[0].entry_data[259]`` as the
register nearest the mean, from which the port budgets count, on its own
parasitics; the path's input buffer, a BUFx2, drove 15 fF in 69 ps. The
partition's setup repair therefore aims at 4 ps in hand since run "part
margin".

4 Experiments at the top
========================

**Split clock gates (run "top gates").** The 33 clock gates were split into
231 more copies of at most 36 loads each, ahead of the tree. The clock of a
store data gate then came at 398 ps after the tree (297 ps in the final
report of run "top split"), and the SRAMs' between 468.0 and 516.0 ps
against a median of 494.2 ps at the registers, but
each enable now reached eight gates spread over up to 300 um of the spine,
and took five buffers of 55 to 80 ps each. The tree stage missed by
97.8 ps, and global route by 78.4 ps with -16.63 ns in all, against
-36.1 ps and -3.28 ns in run "top split". The split was dropped.

**Tag SRAM clock buffers alone (run "top sram").** Each SRAM's clock pin
gets a BUFx12f beside it, fed from the net above the nearest register leaf.
The final report missed by 52.1 ps, again on the write word, but for
another cause: one SRAM output, of core 1's replica, drove 74.8 fF of wire
with no buffer, for 415.4 ps. On that path the SRAM's clock led the
capturing register's by 78.2 ps (derated), against 91.9 ps on the worst
write word path of run "top split", so the buffers were kept.

**Budget round, first layout (run "top budget2 A").** With the partition of
run "part budget2 A", -10 ps on the requests, the final report at SS read
-4.2 ps and -0.15 ns, on core requests and L2 response buffer entries. Hold at FF missed by
10.1 ps on eight request inputs of ``u_part2``, whose registers the tree
delivered 14.4 ps after the top's mean: the tree builder had put the
partition's own clock buffer 55 um from its pin, and the route stage only
delays a pin. The requests' window was then too narrow to meet setup at SS
and hold at FF on every bit: the route stage's hold repair stopped at
-13.0 ps, as each hold buffer broke setup.

**Clock buffer moved to a late pin (run "top move").** The route stage
moved such a buffer beside its pin and gave it the root buffer's cell.
Legalization left it 13.4 um away, the second round moved another
partition's delay buffer as well, and the final report read -9.0 ps and
-0.81 ns at SS, hold -7.3 ps at FF. The change was dropped.

**Budget round (run "top budget2").** With -25 ps of hold on the requests
at the partition (run "part budget2"), the final report read -5.4 ps and
-0.03 ns at SS, on 6 core request inputs of ``u_part0`` and 7 L2 response
buffer entries, and hold at FF met by 10.8 ps. The partition of that run
failed sign-off, as section 3 says.

**The kept layout (run "top margin").** The top on the partition of run
"part margin" gave the following flow figures.

==========================================  ================  ================
Figure                                      Run "top split"   This run
==========================================  ================  ================
Placed setup at SS, ideal clocks            +20.4 ps          +10.1 ps
Setup at SS after the tree                  -29.4 ps          -16.8 ps
Setup at SS, global route                   -35.2 ps          -28.6 ps
Global route, final overflow                0                 0
Detailed route                              0 violations      0 violations
Setup at SS, final                          -34.9 ps          -11.5 ps
Total negative slack at SS, final           -0.79 ns          -0.02 ns
Hold at FF, final                           +1.4 ps           +10.3 ps
Cells, final (taps aside)                   135,857           136,083
SLVT share, final                           13.3%             11.0%
Cell area, final                            19,802 um2        19,740 um2
Core                                        429.138 x 501.39  428.328 x 501.39
==========================================  ================  ================

The route stage measured the top's mean arrival at SS at 441.8 ps, against
489.4 ps in run "top split", and put delay buffers in front of every
partition's clock pin. The partitions' registers then lay between 12.5 ps
late and 0.6 ps early against the mean. Two ends miss at SS, both line
valid rows (``u_line_valid.look_row``), by 11.5 ps at worst: a path of 19
cells from a dispatch issue pointer, launched 68 ps after its capture
clock. The write word, the store data FIFO's clock gates, the core requests
and the core responses no longer miss in the flow.

**Repair of every miss (run "top reach", not kept).** The route stage's
repair of the top was run again from the same global route, with the worst
ends no longer left as out of reach and rounds taken for any gain. It
rerouted two late nets and ended at -4.1 ps and -6.1 ps in all, on one line
valid row and one core response output, with hold unchanged. The gain did
not warrant another whole sign-off of the top in this round.

5 Flat timing
=============

``make flat-routed`` timed both levels' final netlists and extracted
parasitics flat, one corner and mode a session, on the kept layout.

=============  ============  ===========  =================================
Session        Setup (ps)    Hold (ps)    Port registers, worst from mean
=============  ============  ===========  =================================
func, SS       -10.7         +19.3        41.8 ps of 37.0, fail
func, FF       +84.9         +6.0         27.0 ps of 37.0, pass
shift, SS      +8,119.8      +19.3        pass
shift, FF      +8,522.0      +6.0         pass
=============  ============  ===========  =================================

The port clocks fail at SS in functional mode on 46 of 43,930 port
registers, all in ``u_part0`` and ``u_part2``. Their registers lie 14.1
and 14.5 ps after the top's mean on average, and the partition's own port
registers spread over 27.0 ps about its mean (its sign-off). The route
stage's delay buffers in front of the partitions' clock pins come in steps
of about 23 ps, and it adds one only where the registers lie over 12 ps
early, so a partition may end up to about 12 ps late; run "top split" had
them within 7 ps. A finer step, from a smaller delay cell or a choice of
two, would bring them back within the limit.

6 Sign-off
==========

Both levels of the kept layout were signed off whole, side by side
(``signoff run signoff/l1d_partition.toml --record -j 4`` and
``signoff run signoff/lorgues_l1d.toml --record -j 11``).

The partition of run "part margin" passed 25 checks and failed two, in
31 minutes:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 792 s
           fail port_buffers: 1 ports meet logic with no buffer or pad
           between: c_req_wdata[172]
   PASS  slack        36 of 36 items passed, 793 s
   PASS  ir           2 of 2 items passed, 1123 s
   FAIL  clocks       8 of 10 items passed, 1688 s
           fail slew/func/TT: 63.236 ps (at most 60),
           u_req_stage.sp_req_addr[19]$_SDFFE_PP0P_/CLK; 4 of 14029 pins over
           fail slew/shift/TT: 63.236 ps (at most 60), ...
   PASS  drc          3 of 3 items passed, 1829 s
   SIGNOFF FAIL l1d_partition (not signed off): 25 passed; failed: clocks,
   electrical

Setup passed by 6.0 ps and hold by 5.1 ps, the IR drop was 0.63%
(4.40 mV) and the power 101.8 mW. Both failures are new with this round's
layout of the partition:

- ``c_req_wdata[172]`` drives an AO21x1 directly, beside a buffer: the
  placement stage's repair had left the gate on the port's net, and its
  hold repair later put a buffer on the other branch. The next step is to
  put a buffer back between each input port and any other cell after each
  repair, as the flow's port buffers stood before.
- Four clock pins of one leaf in ``u_req_stage`` reach 63.2 ps of slew at
  TT, against 60 ps. The flow's reports time SS and FF only, so no stage
  saw the typical corner's clock slew. The next step is a tighter clock
  slew aim at the tree, or a smaller leaf cluster there.

Both stand in ``signoff/pending``. The partition of run "part split" had
passed all 27 checks on the first budget split.

The top of run "top margin" passed 27 checks in 81 minutes with 11 cores,
drc included (439 of the die's 2,193 windows, as the command draws them),
failed slack and left levels open:

.. code-block:: text

   FAIL  slack        41 of 44 items passed, 1272 s
           fail pending/hold/func/FF: nothing fails under the pending row
           lorgues_l1d:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: (the same, in shift mode)
           fail setup/func/SS: -0.005392 ns (at least 0),
           u_spine.g_core[1].u_dispatch.issue_ptr[2]$_SDFF_PP0_/QN to
           u_spine.u_line_valid.look_row[1][11]$_SDFF_PP0_/D; 2 of 48840
           endpoints miss, by 0.006891 ns in all
   PASS  ir           2 of 2 items passed, 1949 s
   PASS  drc          3 of 3 items passed, 2398 s
   PASS  clocks       16 of 16 items passed, 4062 s
   PASS  routing      6 of 6 items passed, 4856 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail l1d_partition: no run of its own has judged this GDS
   SIGNOFF FAIL lorgues_l1d (not signed off): 27 passed; failed: slack;
   open: levels

Hold passed at every corner and mode (+9.2 ps at worst), so the two hold
rows left ``signoff/pending``, and the setup row now gives the new figure.
The IR drop was 0.78% (5.43 mV) and the power 105.5 mW. ``make ir-sum``
added the two levels' drops to 1.40% of the 3% limit, so its row left
``signoff/pending`` too. Levels stays open while the partition's own run
fails. Both runs wrote their figures to ``runs/signoff.csv``.

7 Next steps
============

Each row of ``signoff/pending`` has its next step:

- ``l1d_partition:electrical:port_buffers``: a buffer between each input
  port and any other cell on its net, put back after each repair.
- ``l1d_partition:clocks:slew/func/TT`` and ``slew/shift/TT``: a tighter
  clock slew aim at the partition's tree, or smaller leaf clusters, and a
  check of the typical corner's clock slew in the flow's reports.
- ``lorgues_l1d:slack:setup/func/SS``: the route stage's repair of every
  miss, which reached -4.1 ps in run "top reach", and sizing of the 19-cell
  line valid path, or a clock on its capture register nearer its launch.
- ``lorgues_l1d-flat-routed``: delay buffers of a finer step in front of
  the partitions' clock pins, so that no partition lies more than about
  6 ps from the top's mean.
- ``lorgues_l1d:levels``: follows the partition's own whole run once it
  passes.

.. image:: ../doc/images/lorgues_l1d_routed.png
   :width: 320
