.. ============================================================================
.. partition_split.rst : core budget split and lane register closure
.. ============================================================================

=================================================
Run 9: partition budget split and lane register
=================================================

1 Run
=====

The partition was rebuilt with ``make -f flow/Makefile partition`` six
times in this round, each from the first stage that its change touched,
and signed off with ``signoff run signoff/l1d_partition.toml --only
slack`` (``--only slack,clocks,routing`` on the kept layout). Each full
run of the flow took 6 to 7.5 minutes with 4 threads (8 for detailed
routing), and one from the clock tree on 3.5 minutes. The layouts are
named in the following table. The kept one is "part split", and the
routed picture ``doc/images/l1d_partition_routed.png`` is from it.

=============  ===========================================================
Run            Change over the one before
=============  ===========================================================
part budget    core request inputs and ready at 370 ps, responses at 330 ps
               (from run "part slew")
part region    fill stage's lane register in a region along the ``ri_``
               pins, with a strip for its port and hold buffers
part leaves    SRAM clock pins only on leaves that drive flip-flops alone
part min       ``ri_`` inputs with a minimum delay of 20 ps, SLVT flop at
               each scan chain's end
part gate      second ``remote_out`` entry's clock gate enabled by the push
               alone (RTL)
part split     SRAM clock pins on leaves that drive registers and clock
               gates, but no clock buffer
=============  ===========================================================

2 Core request budget
=====================

The partition had taken the top's own external delays at its pins, which
left nothing for the top's port cell, the 12 um edge strip and the clock
balance between the levels, and the top missed by 107.2 ps at
``u_part0/c_req_addr[1]``. The partition now keeps 40 ps less on the
requests and the ready and 30 ps less on the responses (*Lorgues-L1D
specification*, section 10). On the first layout with these budgets the
flow's final report at SS read the following worst paths.

.. code-block:: text

   c_req_wdata[25] -> u_store_buffer.g_entry[2].entry[25]   8.5 (MET)
   u_req_stage.c_req_ready -> c_req_ready                   62.1 (MET)
   u_return_mux...sector_register[216] -> c_rsp_data[984]    1.6 (MET)

On the kept layout the request inputs have +8.5 ps, the request address
into ``u_req_stage.sp_req_addr`` +15.0 ps, the ready +53.6 ps and the
responses +6.4 ps, so the request stage register did not have to move.

3 Lane register
===============

In run "part slew" the lane register missed setup at SS by 6.8 ps and
hold at FF by 4.5 ps. On run "part budget" the worst lane path at SS was
the following (flow's final report).

.. code-block:: text

   555.0  803.2 ^ input external delay
    28.0  834.7 ^ hold27456/Y (BUFx2_ASAP7_75t_R)
    25.4  860.1 ^ hold20497/Y (BUFx2_ASAP7_75t_R)
    69.4  929.5 ^ input7131/Y (BUFx2_ASAP7_75t_R)     14.5 fF, slew 116.9
     9.4  938.9 ^ u_fill_stage.lane_data[41]$_DFF_P_/D
   -29.4  927.7   library setup time
          -11.2   slack (VIOLATED)

Three causes were found. The registers stood up to 120 um west of their
pins (mean x 96.6 um on a 121.8 um die), so the port buffer drove 14 to
16 fF with a slow slew, which also raised the register's setup time to
29 ps. Their clock came through ``clkbuf_leaf_3_clk``, a net on the
second level of the tree that also drove four clock buffers and had been
given an SRAM clock pin of 25 fF, because the SRAM clock script took any
net with a register clock pin for a leaf; the lane registers were clocked
10 to 28 ps after the mean arrival that their port budget counts from.
And each input was padded for hold at FF against a minimum delay of 0,
with about 45 ps of RVT buffers, which take 2.2 to 2.5 times as long at
SS.

The fixes follow the causes. A region along the ``ri_`` pins holds the
lane register, as one holds the ``remote_out`` heads along ``ro_``, with
a strip of 6.4 um between it and the edge for the port buffer and two
hold buffers a bit (the earlier region of run "part lanes" had a 3 um
strip, and repair put the hold buffers west of it). SRAM clock pins join
only leaf nets, that is nets without a clock buffer among their loads. The
``ri_`` inputs take a minimum delay of 20 ps, which the crossbar's select
and the wire across the spine take at FF, and which the top must hold
(specification, section 10). The ``ro_`` outputs keep 0 ps.

A chain of three LVT buffers a bit, placed before global placement and
kept from repair, was tried on run "part leaves" as a cheaper hold pad.
Repair still added an RVT buffer wherever the chain fell a few ps short,
so most lanes ended padded by 11 ps over their margin, at 68.3%
utilization and 57,822 cells, and the trial was dropped.

4 Other paths
=============

The scan outputs missed setup at SS in functional mode by up to 17.6 ps
on run "part budget": the chain's last flop is the flop nearest the scan
output at global placement, an RVT flop with 89 to 99 ps from clock to
QN. Stitching now gives that flop the SLVT twin.

The enable of the second ``remote_out`` entry's clock gate came from the
``ro_taken`` input through three gates, and the gate is clocked about
160 ps ahead of its 1,024 registers. It missed by 6.5 ps (run "part
region"), by 2.9 ps in the sign-off of run "part leaves" and by 33.3 ps
in the chain trial. That entry's data is read only while
``second_valid`` is set, and every push in that time loads it anyway, so
the gate now opens on every push. The twelve testbench runs pass, and
eight of them fail when the gate opens only on a push into an empty head.

Keeping the SRAM clock pins to flip-flop leaves alone, as from run "part
leaves", put two of them on leaves 69 and 83 um away in run "part gate".
The SRAMs were then clocked late, repair added about 3,000 hold buffers at
their data inputs, and the partition grew to 55,660 cells and 67.7%
utilization. Leaves that drive
clock gates beside their registers are accepted again in run "part
split", which put every SRAM within 33 um of its leaf driver.

5 Results
=========

The figures are listed in the following table. Sign-off figures are
worst slack at each corner and mode; the others come from the flow's
final reports.

=======================================  ==============  ==============  ==============
Figure                                   Part slew       Part budget     Part split
=======================================  ==============  ==============  ==============
Setup WNS, SS, functional (sign-off)     -6.8 ps         -13.6 ps        +0.7 ps
Setup WNS, TT / FF (sign-off)            +45.0 / +71.0   not read        +54.6 / +81.3
Hold WNS, SS / TT / FF (sign-off)        +9.0 / +1.9 /   -2.0 ps at FF   +12.7 / +10.2 /
                                         -4.5 ps                         +2.9 ps
Shift mode, hold FF (sign-off)           -4.5 ps         -2.0 ps         +2.9 ps
Lane register, setup SS / hold FF        -6.9 / -5.3 ps  -11.2 / -2.5    +3.7 / +11.2
Core request inputs, setup SS            +3.2 ps         +8.5 ps         +8.5 ps
Ready / responses, setup SS              +83 / +35.6     +62.1 / +1.6    +53.6 / +6.4
Core budgets (inputs, ready, responses)  330, 330, 300   370, 370, 330   370, 370, 330
Clock latency / skew / port skew, SS     217.8 / 41.4 /  not read        218.3 / 52.4 /
                                         25.4 ps                         22.5 ps
Clock slew, worst register pin, TT       55.7 ps         not read        42.5 ps
Cells (taps and fill aside)              50,499          51,497          48,849
Cell area                                8,535 um2       8,573 um2       8,340 um2
Utilization                              66.5%           66.6%           65.6%
SLVT share                               14.4%           15.3%           9.7%
Global route overflow / router DRC       0 / 0           not kept        1 edge / 0
=======================================  ==============  ==============  ==============

The lane register, port and overflow rows come from the flow's final
reports; the core port rows of run "part slew" are those of its layout at
the old budgets. Sign-off on run "part split" gave the following lines.

.. code-block:: text

   FAIL  slack        36 of 39 items passed, 190 s
     fail pending/setup/func/SS: nothing fails under the pending row
          l1d_partition:slack:setup/func/SS: remove the row
     (the same for hold/func/FF and hold/shift/FF)
   PASS  routing      6 of 6 items passed, 195 s
   PASS  clocks       10 of 10 items passed, 1315 s
   figures: setup_slack_ns=0.000732 hold_slack_ns=0.002937

The three rows of the lane register left ``signoff/pending``, so the slack
check passes as it stands. The worst setup end at SS is
``scan_in[3]`` to the scan input of the first flop of chain 3
(``u_req_stage.g_entry[0].entry_header[10]``), timed in functional mode as
well, with +0.7 ps; the lane register follows with +4.5 ps. The worst
hold end at FF is a scan input too (+2.9 ps).

6 Whole sign-off
================

The layout was rebuilt from commit 346c6dd in the same figures (48,849
cells, final setup at SS +0.2 ps in the flow's report), and the whole
sign-off ran on it with ``signoff run signoff/l1d_partition.toml --record``
in 24 minutes. It passed, and its figures are in ``runs/signoff.csv``. The
run ended with the following lines.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 274 s
   PASS  slack        36 of 36 items passed, 287 s
   PASS  routing      6 of 6 items passed, 470 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  gatesim      24 of 24 items passed, 878 s
   PASS  power        3 of 3 items passed, 1047 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  clocks       10 of 10 items passed, 1438 s
   SIGNOFF PASS l1d_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The recorded figures include setup +0.7 ps and hold +2.9 ps, 101.5 mW of
power and a die of 30,104.3 um2. The static IR drop was 0.91% (6.36 mV)
against the partition's 1.5%. The drc check ran its deck on 65 of the
die's 325 windows, as the command chooses, and the antenna check does not
apply to the kit.

7 Not run
=========

``signoff run --only electrical,sdc`` passed on the same layout (13 of 13
and 20 of 20 items), the port budgets above among them.

The floorplan and scan target check passed (20 of 20), and the
equivalence checker proved the placed netlist equal to the RTL (exit 0).
The scan shift simulation passed on all four chains of the final netlist
(3,508, 3,508, 3,508 and 3,505 flops), and the reset simulation on the RTL
and the final netlist. The twelve testbench runs passed, and ``make
bench`` passed at both levels (15 of 15 and 16 of 16 bench items,
``remote_hit_cycles`` 12). ``make mutants`` passed with the RTL of run
"part gate": 30 of 30 mutants caught, 18 of 20 of the control logic's, with
the same two survivors as at commit 25b68e3, and line and branch coverage
of 99.6% and 99.1%.

The top was not rebuilt. It has yet to take the new partition views, meet
its share of the core budgets (its port cells, the edge strip and a clock
balance of 20 ps early and 10 ps late at the partitions' port registers)
and hold every path into a partition's ``ri_`` pins to at least 20 ps at FF
after that partition's mean clock arrival. The setup margin left at SS is
small on the scan inputs' first flops (+0.7 ps) and on the lane register
(+4.5 ps), whose hold padding at FF still comes in whole RVT buffers.
