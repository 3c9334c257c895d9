.. ============================================================================
.. flat_routed_b.rst : flat timing and port clocks of the routed levels
.. ============================================================================

============================================
Run 9: flat timing and port clocks of run B
============================================

1 Run
=====

Both levels were timed flat by ``make -f flow/Makefile
lorgues_l1d-flat-routed`` in its four sessions (SS and FF, functional and
shift mode), each about 7 minutes with 4 threads. No layout was built for
this run. Its data were copied from the build folder of runs "top routed A"
and "top routed B", as listed in the following table.

=========  ====================================  ==============================  =====================
Level      Netlist                               Parasitics                      Layout
=========  ====================================  ==============================  =====================
partition  ``final.v``                           ``final.spef``                  top routed A
top        written from run B's routed DEF by    extracted from run B's routed   top routed B
           ``write_verilog``, taps and fill      database by the flow's report
           left out                              of the routed stage
=========  ====================================  ==============================  =====================

Run B wrote no final database into the build folder, and the final netlist
there is run A's, whose repair buffers differ from those in run B's SPEF.
The copies were passed to make with ``-o``, so that it did not rebuild the
layouts. The figures below are therefore those of the old layouts, not the
design's, and a new routed top will replace them.

2 Flat timing
=============

The flat timing equals that of run B's own record in functional mode. The
worst slack of each session is listed in the following table (ps, OCV, all
paths).

==============  =========  ===========  ========
Mode, corner    Setup      TNS          Hold
==============  =========  ===========  ========
func, SS        -101.0     -168.67 ns   +29.6
func, FF        +50.6      0            -6.2
shift, SS       +8024.6    0            +29.6
shift, FF       +8485.9    0            -6.0
==============  =========  ===========  ========

The first shift sessions clocked only 10,996 of the top's 20,472 registers
and 579 of each partition's 13,007. The timer passes no rising edge through
a clock gate whose test enable is held at 1, and in shift mode
``scan_en`` holds every gate's ``SE`` there. The flat script now holds the
gates' test enables at 0 before it reads the constraints. The gates' clock
arcs are unchanged, and the registers behind them are clocked again, as
listed in the following table.

=========================================  ==========  ==========
Figure, shift mode                         Before      After
=========================================  ==========  ==========
Registers with a clock, top                10,996      20,472
Registers with a clock, each partition     579         13,007
Port register ends without a clock, SS     93,668      0
Worst hold slack, SS                       +30.5 ps    +29.6 ps
Worst hold slack, FF                       +6.0 ps     -6.0 ps
=========================================  ==========  ==========

The shift session at FF now misses hold by 6.0 ps, close to the functional
session's -6.2 ps at FF, where the unclocked registers had hidden it. Its
path was not traced in this run, and no boundary group holds it (their
worst hold at FF is +4.4 ps). In functional mode the test enables are 0
already, and the figures did not move.

3 Port clocks
=============

The report of each session gives the mean arrival at each level's
registers, midway between early and late, and the partitions' insertion
delay from their clock pin. The following table lists them at SS.

=========  ==========  ===========  ==============  ====================
Level      Registers   Mean (ps)    Insertion (ps)  From the top's mean
=========  ==========  ===========  ==============  ====================
top        20,407      554.6        n/a             0
u_part0    13,007      509.8        224.1           -44.8 ps
u_part1    13,007      511.4        224.2           -43.2 ps
u_part2    13,007      518.2        224.8           -36.4 ps
u_part3    13,007      503.3        223.5           -51.3 ps
=========  ==========  ===========  ==============  ====================

The limit (*Lorgues-L1D specification*, section 9) is 37.0 ps on ``clk``
in functional mode. Its result in each session is given in the following
table.

==============  ========================  ===========  ==============================
Mode, corner    Port registers outside    Worst (ps)   At
==============  ========================  ===========  ==============================
func, SS        27,935 of 58,778          -76.3        ``u_part3/u_req_stage``
func, FF        22,170 of 58,778          -56.1        ``u_part3/u_store_buffer``
shift, SS       0 of 58,780 (500 ps)      -76.3        ``u_part3/u_req_stage``
shift, FF       0 of 58,780 (500 ps)      -56.1        ``u_part3/u_command_queue``
==============  ========================  ===========  ==============================

.. code-block:: text

   worst on clk       -76.3 ps from the top's mean, limit 37.0 ps, at u_part3/u_req_stage.sp_req_wdata[69]$_DFF_P_
   FAIL port_clocks 27935 of 58778 port registers beyond the limit of their clock

The partitions' registers stand early on average. The top's own port
registers lie within 35 ps of its mean and those on ``hclk`` within 2 ps.
The partition's SS view gives a ``max_clock_tree_path`` of 274 ps, the
latest arrival at its registers.
The tree builder balanced each partition's clock pin (about 287 ps at SS)
so that the pin plus 274 ps, about 561 ps, meets the top's registers (mean
554.6 ps). The mean of the partition's registers is only 224 ps behind the
pin, so the partitions' registers arrive 36 to 51 ps ahead of the top's on
average, and the pins differ by up to 15 ps between the copies. The cure is
to balance the partition's pin against its mean insertion delay and not its
longest, which moves the partition pins about 45 ps later or the top's
registers earlier. It is not made in this run. The miss stands in
``signoff/pending`` under ``lorgues_l1d-flat-routed``.

4 Bad input
===========

``make flat-routed-bad`` times the same layouts with a top netlist in which
``u_part0`` takes ``clk`` from the port, ahead of the top's tree
(``tests/cases/bad_port_clocks.sh``). Its commands were run with make's
``-o`` on the copied files, as in section 1. The functional session at SS
failed as it must, in 6 minutes:

.. code-block:: text

   worst on clk      -354.6 ps from the top's mean, limit 37.0 ps, at u_part0/u_req_stage.sp_req_wdata[69]$_DFF_P_
   FAIL port_clocks 31866 of 58778 port registers beyond the limit of their clock
   PASS failed as expected: make ... build/checks/flat_routed/ss_func_summary.txt ...

The mean of ``u_part0`` moved from 509.8 to 230.5 ps, and the other levels
by about 5 ps.

5 IR drop of both levels
========================

``make ir-sum`` adds the static IR drop that each level's sign-off report
gives (``build/signoff/NAME/report.json``, the figure ``ir_drop_pct`` of the
check ``ir``, the worst rail). ``runs/signoff.csv`` does not hold it. The
partition's report was that of its whole sign-off on the layout of run "top
routed A" (1.104% on VDD, 7.73 mV). The top had none, since its sign-off
did not reach ``ir``, so the sum failed and stands in ``signoff/pending``:

.. code-block:: text

   l1d_partition        1.104      7.73  build/signoff/l1d_partition/report.json
   FAIL ir_sum no report build/signoff/lorgues_l1d/report.json
   GATE MISS ir-sum failed (exit 2), listed in signoff/pending: ...

``make ir-sum-bad``, part of ``checks-bad``, saw the sum fail on reports of
1.4% and 1.7% (3.1%), on a report cut short, on one whose ``ir`` check gave
no figure, and on a missing one.

6 Not run
=========

No IR sign-off was run for this record. The partition's ``--only ir`` was
not repeated, since the report of its whole run holds the same ``ir``
check, and the top has no final layout for one. The shift-mode port clock limit of 500 ps
(5% of 10 ns) holds trivially and shows only that every register is
clocked. The flat sessions read no partition views, so the views' own
timing against the flat result was not compared.
