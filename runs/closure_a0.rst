.. ============================================================================
.. closure_a0.rst : A0 closure, port buffers, clock slew and SRAM clocks
.. ============================================================================

======================================================
Run 12: A0 closure of both levels and ``make signoff``
======================================================

1 Run
=====

Run "top margin" on run "part margin" left five rows in
``signoff/pending``. This round read the cause of each on the kept layout
and built the following layouts with ``make -f flow/Makefile`` at 4 threads
(8 for detailed routing). The partition's flow took 4 minutes from the
floorplan, and the top's 21 minutes from synthesis.

===========  ===============  ===================================================
Run          Level            Change over runs "part margin" and "top margin"
===========  ===============  ===================================================
part keep    l1d_partition    port nets kept once buffered, a clock buffer of
                              its own at each SRAM, a half-density screen over
                              the bank arbiters through a second global
                              placement, and the typical corner in the reports
top delay    lorgues_l1d      the line valid look rows clocked one buffer
                              later, every miss taken on by the route stage's
                              repair, and delay buffers of eleven masters in
                              front of the partitions' clock pins
top sram2    lorgues_l1d      as "top delay", with each tag SRAM's clock buffer
                              fed above the leaf nearest the mean arrival
                              among the eight nearest (stopped at the route
                              stage)
top keep     lorgues_l1d      as "top sram2", with the supply nets no longer
                              kept as port nets: the kept layout
===========  ===============  ===================================================

2 Partition
===========

**Port buffers.** In run "part margin" the placement stage's setup repair
rebuffered ``c_req_wdata[172]``: its port net reached a new buffer and,
beside it, the AO21 of the critical load, which had been moved off the
input buffer to save its delay. The placement script now keeps every port
net as it stands once ``buffer_ports`` has run, so that later repairs work
only behind the port buffer. The clock ports are left to the tree, and the
supply nets to the grid. Keeping the supplies too, in the first build of
this round, stopped the new cells from joining them, and sign-off could
not count the current of the SRAM clock buffers.

**Clock slew at TT.** The leaf that failed at sign-off drove 17 pins, two
of them SRAM clock pins of 25 fF each, so 50 of its 66 fF. Each SRAM clock
pin now has a BUFx12f of its own at the pin, fed from the net above its
nearest leaf, as the top has had since run "top margin". The flow now
reports the typical corner after the tree and at the end, with the worst
clock pin slew in each summary.

**Room for B0.** The four bank arbiters' registers and grant logic sit
together near the inner edge. After global placement, a blockage at 50%
density over a box 5 um around their registers is held through an
incremental global placement, and taken off again before detailed
placement, which would treat it as a hard one and empty the box. The
timing-driven placer then moved banks 1 to 3 west of the box. The final
report gives the free site area within 5 um of each arbiter's registers
(fill and decap count as free).

======  =====================  ==============  ============  ============
Bank    Box (um)               Area            Free, this    Free, run
                                               run           "part margin"
======  =====================  ==============  ============  ============
0       112.0 to 122.0,        98.4 um2        53.6 um2      20.2 um2
        146.1 to 156.1
1       98.3 to 108.3,         100.0 um2       29.4 um2      19.1 um2
        147.3 to 157.3
2       97.2 to 107.2,         100.0 um2       26.0 um2      13.2 um2
        149.4 to 159.4
3       100.8 to 110.8,        100.0 um2       24.4 um2      16.3 um2
        148.5 to 158.5
======  =====================  ==============  ============  ============

Synthesis of the patched RTL adds 55 cells and 12 flip-flops, 7.5 um2 in
all (run "b0 synth"), against 24 to 54 um2 free beside each arbiter.

The flow's final reports read as follows.

=================================  =============  =============
Figure                             part margin    part keep
=================================  =============  =============
Setup at SS                        +3.6 ps        -0.2 ps
Hold at FF                         +5.8 ps        +5.1 ps
Worst clock pin slew at TT         not reported   32.2 ps
Cells, final                       49,377         52,360
Cell area                          8,408 um2      8,634 um2
Utilization                        66.1%          66.8%
Router violations                  0              0
=================================  =============  =============

The worst setup end at SS is ``ri_data[171]`` into the fill stage's lane
register, through the input buffer and two hold buffers that its minimum
delay asks for. The lane register is clocked 33 ps before the partition's
mean, and the window between hold at FF and setup at SS is left to the
hold buffers.

3 Top
=====

**Line valid look rows.** The two ends that missed in run "top margin",
``u_line_valid.look_row[1][11]`` and ``[1][8]``, were captured at 405 ps
at SS, 37 ps before the top's mean, from ``issue_ptr`` registers of core
1's dispatcher clocked at 473 ps. Both lie 13 buffers down the tree, on
branches that part after its third buffer. The look rows' own paths out have
over 160 ps in hand. Each leaf net that reaches look row registers now
drives them through one BUFx4f of their own, placed by the tree step
(64 registers on 10 leaves).

**Tag SRAM clocks** (run "top delay"). With the look rows later, the flow
ended at -9.8 ps and -380 ps in all, on 90 tag update write words. They
were launched by ``g_core[3].u_sram_b``, clocked at 479.5 ps, 39 ps after
the mean, and captured at 403.7 ps. The SRAM's buffer was fed above the
nearest leaf, whose level lay late. Each tag SRAM's buffer is now fed
above whichever of the eight leaves nearest the SRAM has its driver's
arrival nearest the register-weighted mean of all leaf drivers, on the
tree step's estimates. The eight SRAMs then lay 0.1 to 5.5 ps from that
mean (runs "top sram2" and "top keep").

**Partition clock pins.** The route stage sizes each delay buffer in front
of a partition's clock pin from eleven buffer masters, BUFx2 to BUFx16f,
and takes a buffer out where that brings the registers nearer the top's
mean. In run "top keep" no buffer was needed. The partitions' registers
lay within 2.7 ps of the top's mean before any, against 14.5 ps after the
23 ps steps of run "top margin".

Run "top sram2" stopped at the route stage, where taking out a trial
delay buffer had to disconnect its supply pins from a net that the
placement stage had kept as a port net. Run "top keep" differs from it
only by the supply nets left free.

=================================  =============  =============  =============
Figure                             top margin     top delay      top keep
=================================  =============  =============  =============
Setup at SS, after the tree        -16.8 ps       -40.4 ps       -12.2 ps
Setup at SS, global route          -28.6 ps       -88.3 ps       -40.6 ps
Setup at SS, before route repair   -12.7 ps       -50.5 ps       -53.5 ps
Setup at SS, final                 -11.5 ps       -9.8 ps        -1.4 ps
Total negative slack, final        -0.02 ns       -0.38 ns       -0.002 ns
Hold at FF, final                  +10.3 ps       +10.4 ps       +10.1 ps
SLVT share                         11.0%          9.5%           9.8%
Router violations                  0              0              0
=================================  =============  =============  =============

The route stage's repair of run "top keep" took the worst setup from
-53.5 ps to -0.5 ps in two rounds, and the final extraction read -1.4 ps
on ``u_part1/c_req_wdata[19]``, a core request that passes through the top
to the partition's pin. The next ends are two more requests into
``u_part1`` (-0.6 and -0.1 ps).

4 Flat timing
=============

``make flat-routed`` timed both levels' final netlists and extracted
parasitics flat, one corner and mode a session, now at TT as well, and
now fails a session on negative setup or hold as well as on the port
register clocks. Its bad case cuts the clock period to 600 ps.

=============  ============  ===========  =================================
Session        Setup (ps)    Hold (ps)    Port registers, worst from mean
=============  ============  ===========  =================================
func, SS       -4.7          +20.4        19.6 ps of 37.0, pass
=============  ============  ===========  =================================

The setup miss is ``c1_req_wdata[19]`` through the top and ``u_part1`` to
``u_store_buffer.g_entry[2].entry[19]``, with 21.6 ps in all on core
requests into ``u_part1``. Each level meets its own budgets on these
paths at sign-off.

5 Sign-off
==========

The partition's whole sign-off of run "part keep" (``-j 4``, 28 minutes)
passed every check but three. Electrical and clocks failed only because
their pending rows no longer had anything to list, and record because the
cell area had moved by more than 2% from ``runs/signoff.csv``. The clock
pin slew at TT was 31.6 ps against 60 ps, setup +0.1 ps at SS, hold +4.5 ps
at FF, and the IR drop 0.79%. Those rows left ``signoff/pending``. The
top's slack check of run "top keep" (``--only slack,electrical``) gave
setup +1.4 ps and hold +8.1 ps, so its setup row left too, and levels
with it.

6 ``make signoff`` from a clean clone
=====================================

``make signoff`` ran once (run "signoff a0"), to the end, in a fresh clone of commit
``cf1e924`` with an empty home folder, from 10:19 to 11:55 UTC on
2026-12-22 (95 min 50 s of real time, 421 min of processor time). It
rebuilt both levels to GDS, ran the whole sign-off of each with
``--record`` (the partition at ``-j 4``, the top at ``-j 11``), then every
own script. Its summary, as the target wrote it, is in
``runs/make_signoff_a0.txt``, and ``runs/signoff.csv`` holds the figures
that it recorded. The clone had no locked limits beside it, so the lock
check read N/A there; the checkout's own runs compare them.

=============================  =======  =====================================
Step                           Result   Last line
=============================  =======  =====================================
flow                           PASS     both levels to GDS
signoff l1d_partition          PASS     SIGNOFF PASS, 27 passed
signoff lorgues_l1d            PASS     SIGNOFF PASS, 28 passed
scan-sim, partition            PASS     4 chains, 3,764 shifts
scan-sim, top                  PASS     20 chains, 7,053 shifts
reset-sim, partition and top   PASS     200 cycles checked, each
flat-routed                    PASS     GATE MISS, listed in signoff/pending
ir-sum                         PASS     2.027% of at most 3.0%
floorplan, both levels         PASS     floorplan and scan targets
slvt, both levels              PASS     15.5% and 9.8% SLVT
=============================  =======  =====================================

Figures of the whole sign-offs in that run:

=============================  ==============  ==============
Figure                         l1d_partition   lorgues_l1d
=============================  ==============  ==============
Setup at SS, func              +0.14 ps        +1.36 ps
Hold at FF, func               +4.5 ps         +8.1 ps
Hold at SS, func               +17.6 ps        +28.9 ps
Setup at TT, func              +51.4 ps        +77.9 ps
Synthesized cells              32,094          84,204
Placed cells                   52,360          134,578
Cell area                      8,634 um2       19,056 um2
Die area                       29,998 um2      214,760 um2
Power (estimate)               102.0 mW        512.6 mW
Static IR drop (estimate)      0.79%           1.23%
=============================  ==============  ==============

The flow's final DEF of the partition was byte for byte that of the
checkout's own build of the same commit. The flat timing row of
``signoff/pending`` is the one open item of A0: setup across the levels
misses by 4.7 ps at SS in functional mode, while each level meets its own
budgets. It is neither a fault of the sign-off command nor a target that
three attempts have missed, so it stays open; the look rows, tag SRAM
clocks and partition clock pins of this round were fixes at its cause
that took it from -10.7 ps to -4.7 ps. A clock trunk from the top's pin to
a root at the spine's centre, which would cut the top's 440 ps of insertion
delay and the derates on it, was not tried.

7 Flat timing across the levels
===============================

**Cause.** On the layouts of run "signoff a0", ``make flat-routed`` missed
setup at SS in functional mode by 4.7 ps, on ``c1_req_wdata[19]`` into
``u_part1/u_store_buffer.g_entry[2].entry[19]``. The top's flow had read
that path at -1.4 ps to the partition's pin, and the partition's own
report at -0.5 ps from its pin. The path was compared stage by stage in
the three analyses, each at SS with the same parasitics.

============================================  ===========  ===========  ===========
Stage                                         Top          Partition    Flat
============================================  ===========  ===========  ===========
Launch reference, late arrival                479.7 ps     242.8 ps     482.7 ps
Port drive and top's BUFx6f port cell         39.0 ps      n/a          39.0 ps
Partition's input buffer and 4 hold buffers   93.8 ps arc  250.0 ps     251.1 ps
Capture clock, early arrival                  223.4 ps     205.6 ps     414.5 ps
Slack                                         -1.4 ps      -0.5 ps      -4.7 ps
============================================  ===========  ===========  ===========

The partition's view gave the pin's setup arc within 0.5 ps of the flat
path, so the view was not at fault. Counted as the partition counts it,
from its own mean register's late arrival, the request reached the pin
69 ps after its 330 ps, where the split allowed 65 ps. The top's port
drive and port cell took 37 ps and the wire to the pin 1 ps, against 20 ps
in the split, and the two clock paths 31 ps, against 45 ps. Inside the
partition, 193 ps of the path were hold buffers put in behind the tree, on
an end with 56.6 ps of hold in hand at FF. Every request end within 25 ps
of setup at SS had at least 38 ps of hold in hand at FF, so the partition's
repair had room, but at 395 ps it had no reason to use it.

**Fix** (run "flat budget"). The partition's requests now come in at
410 ps, the top's port cells as measured and the whole 39 ps of derates
(*Lorgues-L1D specification*, section 10), and the sign-off configuration
holds the constraint to that. The partition was built from synthesis and
the top from synthesis on its new views. The top's route stage then
stopped in its second round of balancing the partitions' clock pins, on
a delay buffer that it had taken out and still held in its list of
instances. The blocks are now listed before any buffer is touched, and
the route stage was run again from its global route. The partition was
not built again for that change, since the procedure is not used at its
level (``make -o build/l1d_partition/routed.odb``).

.. code-block:: text

   Run "signoff a0", flat, SS
        1    4.0   25.2    9.5  822.1 ^ c1_req_wdata[19] (in)
        1    3.2   14.5   29.5  851.6 ^ input37766/Y (BUFx6f_ASAP7_75t_R)
        8   19.4   74.2   42.7  894.3 ^ u_part1/input8739/Y (BUFx3_ASAP7_75t_SL)
        4   13.5   61.7   89.9  984.2 ^ u_part1/hold35381/Y (BUFx4_ASAP7_75t_R)
        1    0.9   15.8   58.5 1042.7 ^ u_part1/hold27892/Y (BUFx4_ASAP7_75t_R)
                                 -4.7   slack (VIOLATED)

   Run "flat budget", flat, SS
   FAIL flat_timing setup -3.6 ps at u_l2_link.response_entry[47]$_DFFE_PP_/D
   u_part0/u_req_stage.sp_req_wdata[121]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1149.1 1149.7   -0.6 (VIOLATED)

The flow's and sign-off's figures of both levels are given in the
following table.

=================================  =============  =============  =============  =============
Figure                             part keep      flat budget    top keep       flat budget
                                                  (partition)                   (top)
=================================  =============  =============  =============  =============
Setup at SS, flow, final           -0.2 ps        +4.9 ps        -1.4 ps        +1.1 ps
Setup at SS, sign-off              +0.14 ps       +1.2 ps        +1.36 ps       +4.1 ps
Hold at FF, flow, final            +5.1 ps        +3.7 ps        +10.1 ps       +9.3 ps
Hold at FF, sign-off               +4.5 ps        +4.3 ps        +8.1 ps        +9.1 ps
Setup arc of ``c_req_wdata[19]``   98 ps          51 ps          n/a            n/a
Cells, final                       52,360         50,170         134,578        134,709
Cell area                          8,634 um2      8,509 um2      19,056 um2     19,036 um2
SLVT share                         15.5%          16.4%          9.8%           11.7%
Router violations                  0              0              0              0
=================================  =============  =============  =============  =============

The sign-off figures of run "flat budget" come from ``signoff run --only
slack,electrical,clocks`` of the partition, which passed all three checks
(setup +1.2 ps on ``c_req_wdata[130]``), and ``--only slack,electrical``
of the top, which passed both (setup +4.1 ps on ``l2_rsp_data[47]``). The
other checks of either level were not run on these layouts, nor was the
B0 ECO, whose database is the A0 partition.

**Flat timing.** The six sessions of ``make flat-routed`` gave the
following figures, before on the layouts of runs "part keep" and "top
keep", after on those of run "flat budget".

=============  ===============  ===============  ==========  ==========  =================
Session        Setup before     Setup after      Hold        Hold        Port registers,
                                                 before      after       after, of 37.0 ps
=============  ===============  ===============  ==========  ==========  =================
func, SS       -4.7 ps          -3.6 ps          +20.4 ps    +19.3 ps    28.3 ps, pass
func, FF       +98.0 ps         +81.8 ps         +5.1 ps     +5.4 ps     32.6 ps, pass
func, TT       +72.5 ps         +55.5 ps         +11.0 ps    +10.0 ps    29.8 ps, pass
shift, SS      +8,069.1 ps      +8,076.7 ps      +20.4 ps    +19.3 ps    pass
shift, FF      +8,492.3 ps      +8,502.7 ps      +5.1 ps     +5.4 ps     pass
shift, TT      +8,351.6 ps      +8,360.0 ps      +11.0 ps    +10.0 ps    pass
=============  ===============  ===============  ==========  ==========  =================

The total negative slack at SS went from -21.6 ps to -9.1 ps. The core
requests now miss by 0.6 ps at worst, on two ends of ``u_part0``, which
the top's flow met by 4.3 ps and 4.7 ps at the pin. The worst end is no
longer a request but the top's own L2 response input ``l2_rsp_data[47]``
into ``u_l2_link.response_entry[47]``, which the top's flow met by 1.4 ps
and its sign-off by 4.1 ps.

**What is left.** Both remaining misses come from the clock reference.
Flat timing counts each port's delay from the mean arrival at all
registers of both levels, while the top's own constraints count from its
own registers' mean. The flat report puts the partitions' registers
10.1 ps (``u_part0``), 4.7 ps, 4.3 ps and -1.2 ps after the top's mean of
474.6 ps, so the common mean lies 3.3 ps later and the chosen reference
register's late arrival 4.9 ps later than the top's (513.3 ps against
508.4 ps). The route stage had measured ``u_part0`` 4.8 ps late, on the
partition's mean latency of 206.0 ps at SS, where flat timing reads
209.3 ps at its pin. Bringing the partitions' registers to the top's mean
within a picosecond or two, or giving the top's port paths the gap as
setup margin, are the next steps. Neither was tried in this round.

**Outcome.** The whole sign-off of the partition of run "flat budget"
failed its die area goal, 30,104 um2 against at most 30,000 um2. Synthesis
against the 410 ps budget gave a little more cell area, and the floorplan,
which then derived the width from that area, rounded it up to 122.256 um.
The floorplan now takes the frozen outline's width of 121.824 um as set.
At that width the partition's flow missed setup at SS by 4.4 ps on the
output ``sp_req_write``, whose register was clocked 35 ps after the
partition's mean arrival. The 410 ps budget was therefore taken back, and
A0 stays on the layouts of run "signoff a0", which the flow rebuilds
unchanged (52,360 placed cells in the partition, setup -0.2 ps at SS in
its own final report). Run "flat budget" counts as the first attempt at
the flat miss. The reference of the flat check, the mean over both levels'
registers, is left for the next one.
