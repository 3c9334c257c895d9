==============================
Lorgues-L1D integration notes
==============================

Lorgues-L1D is delivered as one hard block, ``lorgues_l1d``, first
estimated at 410 x 502 um on ASAP7, with four hardened partitions inside.
It needs two clocks, two resets, one supply pair on M7, the scan ports and
the signals of four cores, one L2 link and one AHB-Lite port. The
accelerator places 36 of them.

1 Clocks and resets
===================

The block needs the clocks and resets listed in the following table.

============  =====================  ===================================================
Port          Provide                Notes
============  =====================  ===================================================
``clk``       1.35 GHz               Cluster clock. The cores and L2 must be timed
                                     against it at the block's pins.
``hclk``      400 MHz                Fabric clock, asynchronous to ``clk``. It must run
                                     for the configuration registers to take effect.
                                     It may stop once ``hresetn`` has been held low for
                                     four of its cycles. While it is stopped, the ``clk``
                                     side goes on with the configuration that it holds,
                                     and the registers take effect once it runs again.
``rst_n``     active low             Asserted at any time, released at any time. It is
                                     synchronized inside.
``hresetn``   active low             As ``rst_n``, for the ``hclk`` domain.
shift clock   100 MHz on both pins   In scan shift only.
============  =====================  ===================================================

There is no divided clock at any port. Each reset must be held low for at
least four cycles of its running clock, so that all registers see it at
a clock edge and the synchronizer can release it.

Each partition takes the synchronized ``rst_n`` through a register at its
pin, so its units enter reset only at the second ``clk`` edge after
``rst_n`` falls. Until then its return register still presents responses,
at the first and the second edge, and the cores must ignore
``cK_rsp_valid`` while ``rst_n`` is low. A ``rst_n`` pulse released before
the second edge lets these responses out after the release, as responses
to requests taken before the reset. The minimum of four cycles keeps two
edges in hand. A simulation of local-hit streams on all four cores, with the
testbench's resets shortened (a run outside its twelve), gave the results
in the following table.

==========================  ==================================================
``rst_n`` low across        Responses after the release to requests taken
                            before the reset
==========================  ==================================================
no ``clk`` edge             two per core
one ``clk`` edge            one per core
two or four ``clk`` edges   none
==========================  ==================================================

The testbench's own reset run holds ``rst_n`` low for two, three, four and
eight cycles, and passes.

2 Port timing
=============

The block is closed against the external delays listed in the following
table, with ports driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.
The chip must meet them at the block's pins. Minimum delays are 0 ps,
checked at the fast corner.

===============================  ========  ==============  =====================
Ports                            Clock     Input delay     Output delay
===============================  ========  ==============  =====================
``cK_req_*``                     ``clk``   330 ps          330 ps (ready)
``cK_rsp_*``                     ``clk``                   300 ps
``l2_*``                         ``clk``   370 ps          370 ps
``ahb_*``                        ``hclk``  1,000 ps        1,000 ps
===============================  ========  ==============  =====================

The block's clock insertion delay on ``clk`` is given in its timing views,
and is to be measured at the top's clock tree synthesis. The paths from
``rst_n`` to ``cK_req_ready``, ``l2_link_reset``, ``l2_req_valid`` and
``l2_rsp_credit`` are asynchronous at assertion and are not timed; their
release leaves from a reset synchronizer's register and is timed with the
port's output delay.

The pins lie on the sides listed in the following table. Their exact
positions are in the LEF view.

===================================  =============================================
Ports                                Side
===================================  =============================================
core 0 and 1                         west, on ``u_part0`` and ``u_part1``
core 2 and 3                         east, on ``u_part2`` and ``u_part3``
L2 link, ``clk``                     south, ``clk`` at the middle
AHB-Lite, ``hclk``                   north
===================================  =============================================

3 Reset sequence
================

The block is brought up in the following order.

1. Start ``clk`` and ``hclk``.
2. Assert ``rst_n`` and ``hresetn`` for at least four cycles of each clock.
   ``cK_req_ready``, ``l2_req_valid`` and ``l2_rsp_credit`` fall and
   ``l2_link_reset`` rises as soon as ``rst_n`` is asserted.
3. Release both resets, in either order.
4. ``cK_req_ready`` rises at the fourth or fifth ``clk`` edge after the
   release of ``rst_n`` (two synchronizer stages, the partition's reset
   register at its pin and the registered ready).
   A request may be presented from that cycle on.
5. ``l2_link_reset`` falls once the cluster is out of reset with its
   response buffer empty, and the link starts (section 5).
6. The AHB-Lite slave takes transfers from the third ``hclk`` edge after
   the release of ``hresetn``, and the bus must not address it earlier. The
   register defaults are sent to the ``clk`` side as a configuration
   change, and ``STATUS`` reads 1 until it is applied.
7. Program the registers (section 4).

A reset of either domain alone may be given at any time, with the outcome
stated in *Lorgues-L1D interface*, section 9.12. Requests accepted
before a ``rst_n`` reset get no response, and the cores must not wait for
them.

4 AHB programming
=================

The registers are ``WAY_DISABLE`` at 0x000, ``SHARING`` at 0x004 and
``STATUS`` at 0x008, as specified in *Lorgues-L1D interface*, section 4.
A configuration is set in the following steps.

1. Write ``WAY_DISABLE``. Bit 4K + w disables way w of core K, so 0x8888
   disables way 3 of every core.
2. Write ``SHARING``, 1 to serve remote hits or 0 to keep every core
   private.
3. Read ``STATUS`` until bit 0 is 0.

Each write that changes a value holds the core ports while the cache
drains and clears the ways whose setting changed, so changes are best made
when traffic is light. A write issued while an earlier change is pending
gets wait states until that change has been applied. Lines in a way that is
disabled and enabled again are lost, and are read again from L2.

5 L2 link bring-up
==================

L2 must meet the following conditions.

- It clears its count of the request credits that it has given, and drops
  the response beats that it owes, while ``l2_link_reset`` is high.
- After ``l2_link_reset`` falls it gives request credits with
  ``l2_req_credit`` pulses, at most eight outstanding.
- It sends a response beat only while it holds a response credit. The
  cluster gives four credits, one a cycle, after ``l2_link_reset`` falls,
  and one more for each buffer entry freed.
- It sends one beat per sector asked for by a read and none for a write,
  with the read's tag, in any order.
- It serves the requests for one line in arrival order.

6 Scan
======

The block has full scan with 20 chains, listed in the following table. In
test, ``test_mode`` is high, ``scan_en`` is high during shift, and
``rst_n`` and ``hresetn`` are held high. The seven reset synchronizers are
not on any chain.

================  ========  =================================================
Chains            Clock     Registers
================  ========  =================================================
[4K + 3 : 4K]     ``clk``   the four chains of ``u_partK``, K = 0 to 3
[18:16]           ``clk``   spine registers of the ``clk`` domain
[19]              ``hclk``  ``ahb_cfg`` registers of the ``hclk`` domain
================  ========  =================================================

Shift runs at 100 MHz on ``clk`` and ``hclk``. The chain lengths are to be
measured at scan insertion.

7 Power
=======

The supply pins ``VDD`` and ``VSS`` are on M7, over the whole block, at
0.63 V at the slow corner. The block spends 3% of the supply on static IR
drop inside, 1.5% in the partitions and 1.5% in the top, so the chip's own
grid is budgeted separately down to the M7 pins. The macros take 224 mW
(32 data SRAMs at 6 mW and 8 tag SRAMs at 4 mW). Standard-cell power is to
be measured from the activity of the sustained workload run.

8 Hand-off views
================

``make views`` builds the hand-off views of both levels from their routed
databases, the top's into ``build/views/lorgues_l1d/`` and the
partition's into ``build/views/l1d_partition/``. The chip takes the top's
set, and the partition's set serves the top and the ECO. ``make views
STEPPING=b0`` builds the B0 set into ``build/b0/views/``, from the B0
partition's database and from the A0 top with the B0 partition's views and
stream. Views are built files and are not kept in the repository.

Each level's folder holds the files listed in the following table, where
``LEVEL`` stands for the level's name.

=======  ===============================  ==========  ==========  ===========================================
View     File                             Corner      Mode        Made from
=======  ===============================  ==========  ==========  ===========================================
GDS      ``LEVEL.gds``                    any         any         the level's final stream, with the
                                                                  partitions' streams merged at the top
LEF      ``LEVEL.lef``                    any         any         abstract of the final database, with every
                                                                  layer in use blocked over the block
Liberty  ``LEVEL_ss.lib``,                SS, TT, FF  func        timing model of the final database and its
         ``LEVEL_tt.lib``,                                        extraction, one corner a session
         ``LEVEL_ff.lib``
netlist  ``LEVEL.v``                      any         any         final netlist without tap, filler and
                                                                  decap cells, for timing and simulation
netlist  ``LEVEL.pg.v``                   any         any         final netlist with every cell and its
                                                                  supply pins, for LVS
SPEF     ``LEVEL_ss.spef``,               SS, TT, FF  any         the level's extraction, the same
         ``LEVEL_tt.spef``,                                       parasitics at every corner
         ``LEVEL_ff.spef``
SDC      ``LEVEL.func.sdc``,              any         func,       the constraints that the level is signed
         ``LEVEL.shift.sdc``                          shift       off with at SS and FF
=======  ===============================  ==========  ==========  ===========================================

The corners are those of the kit's libraries listed in the following
table.

======  =========  ===========
Corner  Supply     Temperature
======  =========  ===========
SS      0.63 V     100 C
TT      0.70 V     25 C
FF      0.77 V     0 C
======  =========  ===========

The views have the following limits.

- The kit's SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) come with
  a LEF view and a typical timing view, and with no GDS. The stream holds
  each of them as an empty cell of the macro's name, placed as the DEF
  places it, 8 in each partition and 8 in the top. The chip's stream must
  put a layout of each memory into those cells by name. The block's DRC
  and LVS at sign-off took the SRAMs as black boxes at their LEF pins.
- The SRAMs have a typical-only timing view, which the constraints derate
  by 10% at every corner. The Liberty figures of paths through them are
  therefore estimates.
- The kit has one set of extraction rules, which sign-off also uses at
  every corner. The three SPEF files of a level hold the same parasitics,
  as the flow's final timing reads them at every corner, and only the cell
  libraries change between corners.
- The Liberty views are written in functional mode, from the functional
  constraints without their ``set_driving_cell``, so that the arcs do not
  count the ``BUFx4_ASAP7_75t_R`` of section 2. Shift timing is given by the
  shift SDC alone.
- The timing model leaves out the exceptions with ``-to`` or
  ``-through``. The top's reset inputs ``rst_n`` and ``hresetn`` therefore
  carry a setup check against their clock in its Liberty, which is tighter
  than the SDC's bound of one period to the synchronizers.
- The SDC files source the sign-off helper ``/opt/signoff/sdc.tcl``,
  whose ``at_mean_arrival`` counts the port budgets from the register
  nearest the mean clock arrival, and cannot be read without it.

With the B0 partition of run "b0 eco" in place, ``make views STEPPING=b0``
built every view of the table for both levels. ``make signoff`` builds both
sets at its end.
