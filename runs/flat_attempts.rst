.. ============================================================================
.. flat_attempts.rst : second and third attempts at the flat setup miss
.. ============================================================================

==============================================================
Run 16: second and third attempts at the flat setup miss
==============================================================

1 What was run
==============

The A0 layouts are those of run "signoff a0", rebuilt unchanged by the
flow of commit a46e6df (the partition's and the top's final DEF equal
byte for byte in ``build/`` and in the clean clone of the release run).
Timed flat across both levels (``make flat-routed``), they miss setup by
4.7 ps at SS in functional mode, from ``c1_req_wdata[19]`` through the
top and ``u_part1`` to ``u_store_buffer.g_entry[2].entry[19]``, while each
level passes its own sign-off. Run "flat budget" (section 7 of the A0
closure record) was the first attempt. Two more were made here, each from
what the reports showed:

- run "hold trim": a stage that takes redundant hold buffers out of the
  partition after global routing, on a partition rebuilt from its tree
  database and timed flat inside the A0 top, which was not built again;
- run "flat reference": the flat sessions count the top's port budgets
  from the top's own registers, as sign-off does, on the unchanged
  layouts.

The flat sessions ran at 4 threads, one corner and mode a session.

2 What the worst path is made of
================================

The worst path of the flat session at SS (report of ``make flat-routed``):

.. code-block:: text

   clock network delay (propagated)            482.7
   input external delay                 330.0  812.7 ^
   c1_req_wdata[19] (in)                  9.5  822.1 ^
   input37766/Y (BUFx6f)                 29.5  851.6 ^   top
   u_part1/input8739/Y (BUFx3)           42.7  894.3 ^   partition port buffer
   u_part1/hold35381/Y (BUFx4)           89.9  984.2 ^   shared by 4 entries
   u_part1/hold27892/Y (BUFx4)           58.5 1042.7 ^   this entry's own
   u_part1/hold27893/Y (BUFx4)           34.3 1077.0 ^
   u_part1/hold27894/Y (BUFx2)           25.7 1102.7 ^
   capture clock at the entry           414.5 1155.2
   slack                                              -4.7

Four hold buffers take 208 ps of it at SS. Timed alone at FF, with its own
constraints, the partition holds that entry by 56.6 ps, and its sibling
``g_entry[5].entry[19]``, behind the shared buffer and two of its own, by
18.8 ps. Flat at FF the same entry holds by 80.0 ps. The partition's hold
repair inserted 6,093 buffers behind the tree (worst -41.6 ps on placement
estimates) and 133 more after global routing, and takes none out: the
entry's own chain comes from the first round, the shared buffer from the
second. The request inputs carry a minimum delay of -25 ps at the
partition (*Lorgues-L1D specification*, section 10), which the top's
hold at FF needs, so the hold itself is not in question, only its excess.

The flat sessions also count the top's port budgets from another register
than sign-off does. The top's constraints take the register nearest the
mean clock arrival. At the top's sign-off the partitions are blocks and
their registers are no sinks, so that mean is the top's own; flat, every
register of both levels counts, and the chosen register lies 3.8 ps later
at SS. Each path from a top input was so judged 3.8 ps tighter flat than
at sign-off.

3 Run "hold trim" (second attempt)
==================================

**Change.** After the partition's hold repair at global route, a new
procedure took out each hold buffer on a path with under 50 ps of setup
slack, the least first, where the hold slack through it, less its own
fast-corner delay, kept 10 ps. The partition was rebuilt from its tree
database (global route, route, final); the top was not built again, and
its final netlist and parasitics were timed flat with the new partition's.

**First try.** The procedure called hold repair again behind it. That
call padded 1,343 more buffers onto paths that met hold narrowly, and the
flat session at SS fell to -52.7 ps on a lane (``ro_data[1001]`` of
``u_part0`` into ``u_part1``'s fill stage). The second call was dropped.

**Second try.** 490 of 1,912 candidate buffers came out (8.72 ns of
fast-corner delay in all). The partition's own route stage then read
+3.2 ps of setup and +5.5 ps of hold (before: +1.9 ps and +5.1 ps), and
its netlist held 8,734 hold buffers against 9,275. Flat, the three worst
ends of before passed, but the session at SS still failed:

.. code-block:: text

   Run "hold trim", flat, SS (A0 top of run "signoff a0")
   lanes_out    4136   -26.4   u_part0/u_remote_out.ro_data[210] -> u_part2/u_fill_stage.lane_data[210]
   core         5508   -10.4   c1_req_wdata[113] -> u_part1/u_store_buffer.g_entry[2].entry[113]
   worst setup slack   -26.4 ps, total negative slack -187.8 ps, 35 ends
   FF: setup +98.0 ps, hold +5.4 ps

The lane end lost 34 ps in the partition's port buffer alone: the rebuilt
flow chose ``BUFx2_ASAP7_75t_R`` for ``input9107`` where the A0 layout has
``BUFx2_ASAP7_75t_SL``, 80.2 ps against 48.0 ps at SS under the 150.6 ps
slew that the top's buffer delivers at that pin. The partition's
constraints drive every input from a ``BUFx4_ASAP7_75t_R`` at the pin, so
its repair never sees that slew. Measured flat at SS on the A0 layout, the
slews at the partitions' port buffers are 79 ps at the median and 125 ps
at the 90th percentile on ``ri_data``, up to 200 ps on ``rc_sectors``,
and 25 to 40 ps on the core requests. The request end kept its five hold
buffers, since at global route their hold, on estimated wires and at both
corners, left no 10 ps to spare; on the routed layout it holds by 44.4 ps
at FF.

**Outcome.** Missed, at -26.4 ps, worse than before. The stage was not
taken into the flow.

4 Run "flat reference" (third attempt)
======================================

**Change.** ``scripts/flat_timing.tcl`` reads the top's constraints with
each ``at_mean_arrival`` replaced by a procedure of its own that picks,
by the same rule, the register nearest the mean clock arrival of the
top's own registers, leaving out those inside the partition copies. It
prints the register that it chose. The port register clock check already
measured against that mean. The layouts are unchanged.

**Result** (``make flat-routed`` and ``make flat-routed-b0``, the
layouts of run "signoff a0" and of run "b0 eco"):

.. code-block:: text

   Session     A0 before   A0 after    B0 before   B0 after    hold after
   func, SS    -4.7 ps     -0.9 ps     -3.3 ps     -0.1 ps     +20.4 ps
   func, FF    +98.0 ps    +98.0 ps    n/a         +98.0 ps    +5.1 ps
   func, TT    +72.5 ps    +72.5 ps    n/a         +72.5 ps    +11.0 ps
   shift, SS   +8,069 ps   +8,069 ps   n/a         +8,069 ps   +20.4 ps
   shift, FF   +8,492 ps   +8,492 ps   n/a         +8,492 ps   +5.1 ps
   shift, TT   +8,352 ps   +8,352 ps   n/a         +8,352 ps   +11.0 ps

   A0, func, SS: FAIL flat_timing setup -0.9 ps at u_part1/u_store_buffer.g_entry[2].entry[19]$_DFF_P_/D
   B0, func, SS: FAIL flat_timing setup -0.1 ps at u_part1/u_store_buffer.g_entry[1].entry[95]$_DFF_P_/D
   port reference for clk at SS: u_spine.g_core[0].u_miss_queue.entries[6][7]$_DFFE_PP_/CLK
   port register clocks: 19.6 ps of 37.0 at SS, 22.2 ps at FF, pass

The hold figures are the same for A0 and B0. The port register clock
check gave the same figures as before, since it already measured against
the top's own mean. "n/a" marks figures that the B0 record did not give.

**Outcome.** Missed, by 0.9 ps (A0) and 0.1 ps (B0) at SS in functional mode on the same
end, now judged as sign-off judges the top's ports. The change stays: the
flat check now takes the port budgets as the specification's limits
define them for the top (section 10).

5 What limits it, and what is next
==================================

The last 0.9 ps lie on request inputs whose partition paths hold at FF by
40 to 57 ps more than they need, behind hold buffers that the first round
of repair placed on estimated wires. A repair that works on the routed
partition's extracted wires, taking out hold buffers with that surplus on
the request and lane inputs and routing again incrementally, would give
those ends tens of picoseconds. Two findings of run "hold trim" go with
it: the partition's flow should drive its lane and command inputs with
the slew that the top delivers (about 125 ps), so that it sizes its port
buffers for it, and no second hold repair may run in the same stage. Each
such change moves the A0 partition, so the B0 ECO, both levels' sign-off
and ``make signoff`` must follow it. It was not made in this run, since
the release run of commit a46e6df was already under way on these layouts.
The pending rows give the figures of this run.
