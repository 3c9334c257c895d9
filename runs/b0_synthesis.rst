.. ============================================================================
.. b0_synthesis.rst : synthesis of the partition with the B0 arbiter
.. ============================================================================

=======================================
Run 13: partition synthesis with B0
=======================================

1 What was run
==============

The partition was synthesized twice with the project's synthesis rule
(``make -f flow/Makefile build/l1d_partition/synth.v``, four threads), in
two clones of commit 8af2c64. The first kept the A0 RTL, and the second had
the ``eco/b0_rtl.patch`` of commit 0d3bd5a applied to its ``rtl/``. A copy of the synthesis
script, not kept, added path queries after the netlist was written. The run
is called "b0 synth" in the documents. Slacks are at SS with ideal clocks
and wires by fan-out, before any repair, unless marked as the synthesis
layout estimate. Nothing was placed, and hold was not timed.

2 Results
=========

The totals of both netlists are given in the following table.

==================================  ============  ============  ===========
Figure                              A0            B0            Change
==================================  ============  ============  ===========
cells, without the 8 SRAMs          32,094        32,149        +55
flip-flops                          14,029        14,041        +12
standard-cell area                  5,863.7 um²   5,871.1 um²   +7.5 um²
worst slack                         -32.4 ps      -44.5 ps      -12.1 ps
total negative slack                -0.57 ns      -0.85 ns      -0.28 ns
slack by the layout estimate        +1.0 ps       +5.4 ps       +4.4 ps
==================================  ============  ============  ===========

The 12 new flip-flops are ``g_bank[b].u_bank.u_arbiter.remote_age[i]``, with
the cell suffix ``$_SDFFE_PP0P_``, for b = 0 to 3 and i = 0 to 2.

The worst path of each group of endpoints that the change reaches is listed
in the following table. "Remote heads" are the valid and hold flip-flops of
the remote queues and the credit count of ``remote_out``.

=====================================  ============  ==========  ==========
Endpoints                              From          A0 (ps)     B0 (ps)
=====================================  ============  ==========  ==========
command FIFO entries (pop)             remote heads  no path     -44.5
command FIFO entries (pop)             any           -17.7       -44.5
SRAM ``ce_in``                         remote heads  +43.0       +58.3
SRAM ``ce_in``                         any           +38.3       +34.5
SRAM ``addr_in``                       remote heads  +96.2       +94.8
SRAM ``addr_in``                       any           +93.2       +90.8
``u_command_pipe`` access stage        remote heads  no path     +236.5
``lc_credit``                          any           +115.0      +115.0
arbiter ``pointer``                    any           +104.7      +120.6
``remote_age``                         any           none        +32.0
paths from ``remote_age``              any           none        +65.8
=====================================  ============  ==========  ==========

The B0 worst path runs from ``g_remote[0].u_remote_queue.u_fifo.valid[0]``
through five gates to ``remote_first`` and the gated ``local_start``, then
through the pop of the command FIFO, at a fan-out of 112 entries, to
``u_command_queue.u_fifo.entries[27]``. The same pop closed in A0 from the
command FIFO's own head. The ``remote_age`` path runs from the STORE's data
stage through the candidate and ``remote_start``, two gates more than the
pointer's.

3 Diagnosis and next step
=========================

The change adds the remote heads as start points of the local pop, which
the plan's timing table left out. By the synthesis layout estimate the B0
partition still meets the clock, by 5.4 ps against 1.0 ps in A0, so the
pop is expected to close with repair buffers. The routed slack of the pop,
of every changed endpoint and the hold from ``remote_age`` at FF are to be
read by the ECO run on the A0 and B0 databases.
