.. ============================================================================
.. b0_plan.rst : plan of the B0 arbiter change
.. ============================================================================

=============================
Lorgues-L1D B0 stepping plan
=============================

1 Design
========

In A0 each bank arbiter of a partition grants the local command first, and
the three remote groups share the cycles that it leaves by round robin
(*Lorgues-L1D specification*, section 6.1). A remote read at the owner
therefore waits as long as the owner's core keeps a command on its banks.
B0 adds to each arbiter a 3-bit age count. The count grows in every cycle
in which a remote read is ready and none is granted. When it stands at 4
and a remote read is ready, the round-robin candidate is granted and the
local command waits whole for that cycle. A remote read alone at the head
of its group then waits at most 4 cycles under a continuous local stream,
and at most 14 when all three groups wait.

The change lies inside ``bank_arbiter``. No port of any module changes, and
the partition's pins, the top and the A0 round-robin logic stay as they
are. The grant stays within the cycle in which the request is presented.

2 State added
=============

Each of the four arbiters holds its own copy of the count, beside the
round-robin pointer that it already keeps, as listed in the following
table.

==============  =====  =====  ==================================================
Register        Width  Reset  Content
==============  =====  =====  ==================================================
``remote_age``  3      0      cycles since the partition's last remote grant in
                              which a remote read was ready, saturated at 4
==============  =====  =====  ==================================================

A remote read is ready when its group's bit of ``remote_request`` is set,
that is, the group's head is valid, not held under R15, and ``remote_out``
has room. ``remote_ready`` is the OR of the three bits. ``remote_start`` is
the arbiter's existing signal that a remote read starts in this cycle (at
``BANKS`` = 2, in the first of its two cycles). The count is loaded at each
rising edge of ``clk`` by the first row of the following table that holds.

========  ==================================================  =================
Priority  Condition in the cycle                              Next value
========  ==================================================  =================
1         ``rst_n`` of the bank low                           0
2         ``remote_start``                                    0
3         ``remote_ready`` and ``remote_age`` below 4         ``remote_age`` + 1
4         otherwise                                           ``remote_age``
========  ==================================================  =================

The count belongs to the arbiter, not to one request, because 3 bits cannot
also name the group that they time. The effect of the usual events follows
from it and is given in the following table.

==========  ==================================================================
Count       Event
==========  ==================================================================
cleared     a remote grant, of the candidate or of another group, aged or not
counts on   the candidate loses to the local command
counts on   the candidate's banks are in a STORE's write slot, in which the
            local command does not request
counts on   the candidate changes without a grant, because a group nearer the
            pointer becomes ready or the candidate becomes held while another
            read is ready, so the new candidate takes over the age
counts on   a read is ready in the second cycle of a read at ``BANKS`` = 2
holds       every valid head is held under R15, or ``remote_out`` has no room
holds       no remote read is valid
==========  ==================================================================

Values 5 to 7 cannot be reached. The count stands at 4 exactly when its bit
2 is set, so ``remote_age[2]`` enters the grant straight from its flip-flop.

The four copies stay equal because their next state is a function of the
same partition-wide nets (``local_request``, ``head_banks``,
``remote_request``, ``remote_banks``, ``blocked_banks``) and of their own
state, and because the four bank resets are registered from ``rst_n`` at
the same edge. This is the argument that already keeps the four pointers
equal. A single shared count would send its decision across the middle band
to all four banks and put that wire on every local grant. The copies keep
each bank's grant in the logic beside its SRAM pins, as in A0, for 9 more
flip-flops.

3 Grant rule
============

3.1 Rule
--------

Each arbiter decides in every cycle by the following steps, of which only
steps 2 and 3 are new.

1. The candidate is chosen as in A0. It is the first group at or after the
   pointer whose read is ready and whose banks are free of the STORE write
   slot (and at ``BANKS`` = 2 of a read in its second cycle).
2. ``remote_first`` is ``remote_age[2]`` and ``remote_ready``.
3. The local command starts as in A0 unless ``remote_first`` is set
   (``local_start`` gains the term). Only a head that uses a bank (READ,
   STORE, FILL) requests, since ``local_request`` carries the head's
   banks. A head without banks (SPOP, RETURN, RSLOT, STACK) issues beside
   the arbiter as in A0, so it is never stopped.
4. The candidate starts unless the local command starts and shares one of
   its banks, as in A0, with the gated ``local_start``.
5. At most one remote read starts. The pointer moves to the group after it,
   and the count is cleared.

The outcomes are given in the following table. "Local command" means a
head that uses a bank and would start in A0.

=======  ==========  =======  ============  =================  ====================
Age 4    Read ready  Local    Shared bank   Local command      Candidate
=======  ==========  =======  ============  =================  ====================
no       no          yes      n/a           granted            none, count holds
no       yes         no       n/a           none               granted, or waits in
                                                               a write slot
no       yes         yes      no            granted            granted
no       yes         yes      yes           granted            waits, count + 1
yes      no          any      n/a           granted if any     none, count holds 4
yes      yes         no       n/a           none               granted, or waits in
                                                               a write slot
yes      yes         yes      either        waits whole        granted
=======  ==========  =======  ============  =================  ====================

*Lorgues-L1D specification*, section 6.2, states this rule. A read that
reaches the head of its group at an idle arbiter is ready in its first cycle
there, since its hold flag is registered on arrival. It loses in its first
four cycles and is granted in its fifth.

3.2 Local command
-----------------

When ``remote_first`` is set, the local command gets none of its banks in
that cycle, also where it shares no bank with the candidate. A READ, FILL or
STORE is granted in all its banks in one cycle or not at all, so the wait is
one bit for the whole command. The condition leaves out the bank overlap on
purpose. The overlap needs the candidate, and with it the round-robin chain
would lie on the local grant and the SRAM address select, whose remote path
has 40.9 ps of slack (section 5.4). Synthesis puts ``remote_first`` five
gates after the remote queues' valid flip-flops, and through the pop of the
command FIFO that is the partition's worst path before repair (section 5.4).

At ``BANKS`` = 4 every ready read is open while the local command
requests, since ``local_request`` is low while a STORE is in its access or
write stage, and the write slot is the only other block. Every cycle in
which ``remote_first`` holds back a local command therefore starts a
remote read. The same holds at ``BANKS`` = 2, where the count is 0 in the
second cycle of a remote read and a local read in its second cycle is never
stopped. In that second cycle ``local_request`` stays high although
nothing starts for it, and an aged candidate on its banks waits for the
next cycle. After a forced grant the count needs four more waiting cycles,
so the partition loses at most one local cycle in five to forced grants.

The lost cycle delays the credit of the core's ``lc_`` link, which carries
one command a cycle with no credit to spare (*Lorgues-L1D specification*,
section 5.2). At a full local stream one verdict of the owner's core is
then expected to replay for want of a credit, which costs that core three
verdict cycles per forced grant. The test of section 6 measures this.

3.3 Holds, write slots and room
-------------------------------

An aged read that is blocked never wins and never stops the partition.

- A read held under R15 is not ready. It is neither the candidate nor
  counted, so ``remote_first`` cannot grant it ahead of the STORE or FILL to
  its {set, way} (SR-3). The local stream goes on, the STORE writes, and the
  hold ends in the cycle after the write. If the count then stands at 4,
  the read wins at once over the next local command, after the write.
- A read whose banks are in the write slot is not the candidate. The local
  command does not request in that cycle, and the slot lasts one cycle (two
  at ``BANKS`` = 2), so it delays an aged read by that much at most.
- Without room in ``remote_out`` no read is ready and the count holds. Room
  returns on ``ro_taken``, which does not depend on this partition's
  arbitration.

The count only decides between a ready remote read and the local command,
and that order is free wherever R15 does not apply (*Lorgues-L1D
interface*, section 9.8). No ordering rule changes.

3.4 Round-robin pointer
-----------------------

The pointer is unchanged from A0. It moves in the grant cycle to the group
after the granted one, for an aged grant as for any other, and a candidate
that loses to the local command keeps it. An aged grant goes to the
round-robin candidate, not to the oldest read.

4 Bound
=======

Under a continuous local stream that uses the read's banks, with no hold,
room in ``remote_out`` and no STORE, at most four cycles without a remote
grant follow each grant while a read is ready, and the next cycle grants
one. The pointer moves past each granted group and the waiting read stays
ready, so at most two other groups are granted before it. A read that loses
the candidacy to a group nearer the pointer waits for that group's grant,
which the second figure covers. The resulting bounds are given in the
following table, as cycles that the read spends at the head of its group
before the cycle of its grant.

==============================  ====================================  =========  =========
Figure                          Case                                  BANKS = 4  BANKS = 2
==============================  ====================================  =========  =========
``remote_wait_cycles_b0``       one read, from its first cycle at     4          5
                                the head (it is the candidate
                                throughout)
``remote_wait_head_cycles_b0``  reads of all three groups at the      14         17
                                head together, the last in turn
``remote_hit_starved_cycles``   load latency of the one read,         27         not bound
                                23 + its wait, while its fill slot
                                is the only complete one and its
                                FILL meets no RSLOT or forced grant
                                in its own partition (section 5.7 of
                                the specification)
``remote_wait_cycles_a0``       one read in A0                        the rest   the rest
                                                                      of the     of the
                                                                      stream     stream
==============================  ====================================  =========  =========

At ``BANKS`` = 2 back-to-back local reads take two cycles each, and a read
that becomes ready in the second cycle of one waits one cycle more. Between
two remote grants there are then up to six cycles. STOREs in the local
stream leave the bounds at ``BANKS`` = 4 as they are. A write slot in cycle
w follows its STORE's issue in w - 2, and in w - 1 no local command
requests and no write slot blocks, because STOREs issue at least three
cycles apart. A read ready in w - 1 is therefore granted there, and a write
slot is one of a read's four counted cycles only for a read first ready in
w. A hold under R15 has no bound in either stepping (section 8).

At the owner's pins the wait is the cycle in which ``rc_credit[g]`` is high,
less the cycle in which ``rc_valid[g]`` was high, less 2, for a read that
finds its group's FIFO empty. It is 0 for an uncontended read. A load whose
line is late misses its RSLOT and is answered by its FILL, so a wait of w
cycles at the owner gives a latency of 23 + w for w of at least 1. The
testbench reads the wait from that latency (section 6.1). A scratch copy of
the testbench, not kept, ran this measurement on the A0 RTL. A stream of 60
local loads gave a wait of 40 and a latency of 63, 120 loads a wait of 100
and a latency of 123, and no stream a wait of 0 and a latency of 12.

5 Changes
=========

5.1 Files
---------

The RTL and testbench changes are patches in ``eco/``, which
``eco/b0.mk`` applies to a copy of ``rtl/`` and ``tb/``. The files are
listed in the following table.

====================================  =========================================================
File                                  Change
====================================  =========================================================
``rtl/partition/bank_arbiter.sv``     ``remote_age``, ``remote_ready``, ``remote_first`` and the
                                      term in ``local_start`` of both phase branches
                                      (``eco/b0_rtl.patch``)
``rtl/partition/l1d_partition.sv``    COPY-1 of section 6.2 under ``ifndef SYNTHESIS``, no logic
                                      and no port (``eco/b0_rtl.patch``)
``tb/lorgues_l1d_tb.sv``              the B0 steps of ``+test=starvation`` and the record of
                                      the partitions' ``rc_`` and ``lc_`` pins (section 6.1,
                                      ``eco/b0_tb.patch``)
``tb/bank_arbiter_checks.sv``         the arbiter assertions of section 6.2, bound into every
                                      ``bank_arbiter`` (``eco/b0_tb.patch``)
``model/l1d_pipeline.m``              the remote-first choice (section 7), in place, since the
                                      model serves both steppings
specification and interface           sections 6.2 and 13 of the specification and 6.1 and 9.8
                                      of the interface take the rule and figures of this plan
====================================  =========================================================

``bank.sv``, ``command_pipe.sv``, ``command_queue.sv``, ``remote_queue.sv``,
``remote_out.sv`` and all top RTL stay as they are. The arbiter needs no new
input, since ``remote_request`` and ``local_request`` already reach it.

5.2 Registers
-------------

The new flip-flops are listed in the following table by the names that the
synthesis gives them, for b = 0 to 3 and i = 0 to 2, followed by its cell
suffix (the A0 pointers read
``g_bank[0].u_bank.u_arbiter.pointer[0]$_SDFFE_PP1P_``).

=============================================  =====  =========================================
Registers                                      Count  Placed with
=============================================  =====  =========================================
``g_bank[b].u_bank.u_arbiter.remote_age[i]``   12     the clock leaf and scan chain of
                                                      ``g_bank[b].u_bank.u_arbiter.pointer``
=============================================  =====  =========================================

The fan-in cones of the following endpoints change and are taken into the
layout database by their register or pin names.

==========================================  ===========================================================
Changed input                               Endpoints
==========================================  ===========================================================
new                                         ``g_bank[b].u_bank.u_arbiter.remote_age``
the winner                                  ``g_bank[b].u_bank.u_arbiter.pointer``
``bank_local``, ``bank_remote``             SRAM ``ce_in``, ``we_in`` and ``addr_in`` of bank b,
                                            ``g_bank[b].u_bank.g_pair[p].read_pending``
``local_last`` of bank 0                    ``u_command_queue`` FIFO and ``lc_credit``,
                                            ``u_command_pipe`` access stage
``remote_last`` of bank 0                   ``g_remote[g].u_remote_queue`` FIFO, ``rc_credit`` and
                                            ``hold_match``, ``u_command_pipe.remote_access_*``
``remote_start`` of bank 0                  ``u_remote_out.credits``
==========================================  ===========================================================

The remote address (``remote_select``, the candidate) does not change.

5.3 Size
--------

Each arbiter takes an OR3 for ``remote_ready``, two gates for
``remote_first`` and the local grant, about ten for the count with its
clear, saturation and synchronous reset, and three for the winner terms,
about 20 cells with buffers. The four arbiters take about 80 cells and the
12 flip-flops, against the 400 cells that the ECO may add or move. The
rest of the budget is for timing repair on the cones above. Synthesis of
the patched partition gives 55 cells and 12 flip-flops more than the A0
RTL by the same rule, before any repair (run "b0 synth").

5.4 Timing
----------

No register is added to any grant path. ``remote_first`` comes from the
remote request's gates, fed by flip-flops, and the count's next state is
computed after ``remote_start`` like the pointer's. The A0 slack of the
paths listed in the following table was read in a timing query at SS on the
routed partition of run "part margin" (its netlist and extracted
parasitics, the flow's constraints, propagated clocks). These figures rest
on the typical-only SRAM model and are estimates.

==========================================  =========
Path                                        A0 slack
==========================================  =========
remote head, candidate, SRAM ``addr_in``    40.9 ps
remote head, candidate, SRAM ``ce_in``      44.5 ps
local head, SRAM ``addr_in`` select         102.5 ps
local head, SRAM ``ce_in``                  118.2 ps
``pointer`` D input                         150.5 ps
==========================================  =========

In B0 the remote heads (the remote queues' valid and hold flip-flops and
the credit count of ``remote_out``) also start the paths through
``remote_first`` into the local grant, and from there into every endpoint
of section 5.2. Synthesis of the A0 and the B0 RTL (run "b0 synth", ideal
clocks, before repair) gives the worst slack of each group as follows.

=====================================  ============  ==========  ==========
Endpoints                              From          A0          B0
=====================================  ============  ==========  ==========
command FIFO entries (pop)             remote heads  no path     -44.5 ps
command FIFO entries (pop)             any           -17.7 ps    -44.5 ps
SRAM ``ce_in``                         any           +38.3 ps    +34.5 ps
SRAM ``addr_in``                       any           +93.2 ps    +90.8 ps
``u_command_pipe`` access stage        remote heads  no path     +236.5 ps
``lc_credit``                          any           +115.0 ps   +115.0 ps
``pointer`` D input                    any           +104.7 ps   +120.6 ps
``remote_age`` D input                 any           none        +32.0 ps
=====================================  ============  ==========  ==========

The pop of the command FIFO, with a fan-out of 112 entries, becomes the
partition's worst path before repair. By the synthesis layout estimate the
B0 partition still meets the clock, by 5.4 ps against 1.0 ps in A0. Before
the change is taken, the ECO run reads setup at SS on the A0 database from
the remote heads to the local grant cones and to every endpoint of section
5.2, and hold at FF from ``remote_age``. It reads them again on the B0
database. If the pop cannot be repaired within the cell budget,
``remote_first`` can be taken from a flip-flop (section 8).

6 Tests
=======

6.1 Starvation test
-------------------

``+test=starvation`` takes each partition in turn as the owner. The owner's
core warms its lines and streams 300 full-line local hits, one a cycle, and
every load is checked by the reference model. The wait of a remote read at
the owner's banks is read from its latency. The latency of a read that
waits exactly one cycle is measured first, with one owner load accepted in
the same cycle as the remote load, found by a sweep of five offsets, and
each further cycle of wait adds one. For each of the three other cores the
test has the following steps.

1. The core loads a line that only the owner holds, 16 loads into the
   stream. The wait must be at least 4 and at most ``+remote_wait_bound``
   (4 by default), no local READ may be granted in the grant cycle, and
   the load latency must be at most ``+remote_starved_bound`` (27).
2. Step 1 is repeated in the middle of the same stream, so that a count
   that is never cleared fails.

The three other cores then load three such lines in the same cycle, and the
largest wait must be at most ``+remote_wait_head_bound`` (14). The owner's
forced grants leave gaps in its stream (section 3.2), so the wait measured
stays below the bound. The test prints ``FIGURE remote_wait_cycles_b0``,
``FIGURE remote_wait_head_cycles_b0``, ``FIGURE remote_hit_starved_cycles``
and ``FIGURE starve_owner_loads_per_cycle``, the owner's lowest rate of
local loads. With ``+stepping=a0`` it runs one read per pair, requires its
grant in the cycle after the last stream READ, and prints ``FIGURE
remote_wait_cycles_a0``. ``make sim-b0-bad`` runs the B0 testbench on the
A0 RTL twice, once with ``+stepping=a0``, which must pass, and once with
the B0 bounds under ``scripts/expect_fail.sh``, which must fail on the wait
bound.

The wait is also read at the owner's pins. The testbench records, for
each partition, the cycle in which each remote read arrives on ``rc_valid``,
the cycle of its ``rc_credit``, and the cycle in which each local command
leaves the command FIFO (its ``lc_credit``). It follows the round-robin
pointer from the grants, as group 0 after reset and the group after the
last one granted. A read whose ``rc_valid`` is seen in cycle n and whose
``rc_credit`` is seen in cycle c waited c - n - 2 cycles (c - n - 3 at
``BANKS`` = 2). In steps 1 and 2 this wait must equal the one read from the
latency. For every owner the test then has the following steps.

3. The three other cores load two or three lines each (two for group
   owner mod 3), starting in the same cycle, under the owner's stream.
   Every grant, forced or in a gap of the stream, must go to the first
   group at or after the pointer that has a read in its FIFO, and the first
   wait must be exactly 4. With more than one read a group, a pointer that
   stays on a forced grant gives one group twice and fails.
4. The owner's core stores to a line four cycles after another core's
   remote load of it, so that the STORE reaches ``lc_`` as the read's count
   reaches 4 and the read is held (R15) in the cycle of its forced grant.
   The read must be granted in the cycle after the STORE's write, ahead of
   a waiting local command, and return the stored bytes. Its fill is
   poisoned (*Lorgues-L1D interface*, section 9.4), so the requester's next
   load of the line must reach the owner again.
5. Step 4 is repeated twice with a read of another group. The first time
   it reaches its head in the first cycle of the hold, when the STORE is
   the local command, and it must be granted at once (wait 0) ahead of the
   STORE. The held read is then granted 1 to 5 cycles after the write. The
   second time it reaches its head in the cycle of the STORE's write, on
   the STORE's bank, and waits there with the count at 4. One of the two
   reads must be granted in the next cycle, ahead of a local command, and
   the other within five cycles after it.
6. ``rst_n`` is asserted while a read waits at a count of 3 (owners 0 and
   2) or 4 (owners 1 and 3), which the pins show. The read must not be
   granted. Every core presents a load through the reset, which is taken in
   the first cycle in which its ready is high and must be answered as a
   miss. After the owner's lines are loaded again, one read under the
   owner's stream must wait exactly 4 cycles.

The test prints ``FIGURE remote_rotation_grants_b0`` (grants checked in
step 3), ``FIGURE remote_rotation_first_wait_b0``, ``FIGURE
remote_held_grant_after_write_cycles`` (step 4, cycles from the write to the
grant), ``FIGURE remote_wait_inherited_age_cycles`` (step 5), ``FIGURE
remote_wait_after_reset_b0`` and ``FIGURE starve_reset_first_accept_cycles``
(step 6, cycles from the end of ``rst_n`` to the first load taken). Each
step failed on a scratch copy of the RTL, not kept: step 3 with a pointer
that stays on a forced grant, steps 4 and 5 with a count cleared while no
read is ready and with a STORE on ``lc_`` that does not hold, step 5 with a
count that a newly ready read does not take, and step 6 with a reset that
loads the count with 4 (run "b0 bench").

With ``+banks=2`` the test runs steps 1 to 3 at the pins, without the
latency measurement, against the ``BANKS`` = 2 bounds: a wait of 4 to 5
cycles for one read and for the first grant of step 3, and 17 for the last
of three reads. ``make sim-b0-two-banks`` runs it on a copy of the B0 source
in which the partition's default ``BANKS`` is 2 and prints the figures with
the suffix ``_two_banks``.

6.2 Assertions
--------------

The assertions listed in the following table run in every RTL test and in
the RTL partitions of a netlist run, off while the bank's reset is low.
The arbiter checks are concurrent assertions of ``bank_arbiter_checks``,
bound into every ``bank_arbiter``, and count as errors of the testbench.
COPY-1 is an immediate assertion in ``l1d_partition`` under ``ifndef
SYNTHESIS`` and ends the run with ``$fatal``.

=======  ===========================  ===================================================
Check    Assertions                   Property
=======  ===========================  ===================================================
AGE-1    ``age_range``                ``remote_age`` is at most 4
AGE-2    ``age_clear``,               ``remote_age`` follows the table of section 2, and
         ``age_count``,               ``remote_first`` is ``remote_age`` at 4 with a
         ``age_hold``, ``age_first``  ready read
GRANT-1  ``aged_local_waits``,        with ``remote_first`` the local command does not
         ``aged_candidate_wins``,     start and the candidate is granted, a ready read is
         ``aged_stream_grant``,       not left ungranted for a fifth cycle, and a
         ``aged_after_four``          requesting local command means a remote start
GRANT-2  ``one_remote``,              at most one remote read starts a cycle, only the
         ``candidate_ready``,         candidate, and only clear of ``blocked_banks``
         ``remote_clear_of_write``
GRANT-3  ``bank_alone``,              this bank is not given to the local command and a
         ``remote_clear_of_local``    remote read in one cycle
GRANT-4  ``candidate_granted``,       a candidate clear of the local command is granted,
         ``local_granted``            and at ``BANKS`` = 4 a local command without
                                      ``remote_first`` starts in its cycle
COPY-1   ``copies_equal``             the four copies hold the same ``remote_age`` and
                                      ``pointer`` and give the same ``local_last``,
                                      ``remote_last`` and ``remote_start``
=======  ===========================  ===================================================

``aged_stream_grant`` and ``local_granted`` are bound at ``BANKS`` = 4 only.
At ``BANKS`` = 2 a local read in its second cycle keeps ``local_request``
high while nothing starts for it (section 3.2). The testbench also fails a
run on a ``rc_credit`` with more than one bit, or for a group without a read
in its FIFO, and on an ``lc_credit`` without a command in the FIFO, in every
test of ``make sim-b0``.

6.3 Existing runs
-----------------

The testbench runs of the partition's sign-off configuration
(``workload``, ``latency``, ``remote``, ``miss``, ``store``, ``mixed``,
``sector``, ``config``, ``reset``, ``races`` and ``random`` with seeds 1
and 2) must pass on the B0 RTL and the B0 netlist, with
``+test=starvation`` added (``make sim-b0`` on the RTL). The latency
figures cannot change, since an uncontended read finds the count at 0, and
the reads of ``remote_beside_owner_traffic`` never share a bank with the
owner's stream. The scan shift and reset simulations, the equivalence check
of the ECO netlist against the patched RTL, the mutant run and ``make
model`` must pass as well.

In the B0 bench, ``+test=remote`` ends with remote bursts
(``test_remote_burst``, also run alone as ``+test=remote_burst``). The
mutant run of the B0 top in run "release 1.0" (commit be472ef) left mutant
15 alive: bit 51 of the entries of ``u_part1.g_remote[2]``'s FIFO inverted
at its register's output, the destination's upper bit of the FIFO's last
place. No test had filled that place, and with the fault a held entry
flips in each cycle, so it is seen only after an odd number of cycles. In
the bursts each requester sends three bursts of four remote reads to an
owner that streams local hits, the fourth read one, two and three cycles
after the third. A copy of the RTL that printed each pop from the last
place showed every remote FIFO of the four partitions full, with the last
entry moving up after one cycle in 12 pops and after two in 12. Under the
project's simulator, on the files of that mutant run, the bursts pass with
no mutant chosen and fail with mutant 15 chosen (``no response for 3022
cycles`` for a load of core 0), alone and at the end of ``+test=remote``.

The bursts first ran as a thirteenth run of the sign-off bench (commit
e365bd6). Its mutant run of the B0 top caught mutant 15, but the whole
sign-off of the B0 partition then failed its design check (``bench/runs:
13 runs (at most 12)``), so the bursts moved into ``+test=remote`` and the
bench keeps its twelve runs. The sign-off's mutant run of the B0 top with
the bursts in ``+test=remote`` (``signoff run signoff/lorgues_l1d_b0.toml
--only mutants``, same draw) caught mutant 15 with ``+test=remote``, 100%
of all mutants and 90% of the control ones, survivors 94 and 97 as in A0,
and the design and bench checks of the B0 partition's configuration pass
with it (``--only design,bench``).

Only ``+test=starvation`` runs at ``BANKS`` = 2, with ``make
sim-b0-two-banks`` (section 6.1), and it is the only run that reaches the
two-phase branch of the change. ``BANKS`` is a parameter of
``l1d_partition`` alone, the top instantiates its four partitions at the
default of 4, and the other tests bound the latencies of ``BANKS`` = 4, so
a run of them at 2 needs bounds of its own. A scratch copy with the
partition's default set to 2, not kept, ran the bench once on the A0 and
once on the B0 RTL. Both passed ``workload``, ``remote``, ``miss``,
``store``, ``sector``, ``config``, ``reset``, ``races`` and both random
seeds, and both failed ``latency`` and ``mixed`` on their ``BANKS`` = 4
bounds (a local hit of 10 cycles, a remote hit of 25). In B0 the
starvation test's one-cycle calibration failed, and ``aged_stream_grant``,
then bound at both values, fired in a local read's second cycle.

6.4 Mutants
-----------

Each mutant of the following table changes one of the lines that
``eco/b0_rtl.patch`` adds to ``bank_arbiter``, in a scratch copy of the B0
source. Each was run on the list of ``make sim-b0`` and on ``make
sim-b0-two-banks`` (run "b0 bench"). "Killed by" lists the runs that
failed, "First check" the first check that failed in ``+test=starvation``
(in the ``BANKS`` = 2 run for M12), and "Without the assertions" the first
failure of the same runs with ``bank_arbiter_checks`` left out.

.. list-table::
   :header-rows: 1
   :widths: 6 30 26 16 22

   * - Mutant
     - Change
     - Killed by
     - First check
     - Without the assertions
   * - M1
     - a remote grant leaves the count as it is
     - remote, miss, store, sector, config, reset, races, starvation,
       random 1 and 2, two banks
     - ``age_clear``
     - step 1, wait 3
   * - M2
     - the reset loads the count with 4
     - starvation, two banks
     - step 6, wait 0 after the reset
     - the same
   * - M3
     - the count adds 2
     - remote, miss, store, sector, config, reset, races, starvation,
       random 1 and 2, two banks
     - ``age_count``
     - step 1, wait 2
   * - M4
     - the count grows without a ready read
     - all thirteen runs, two banks
     - ``age_hold``
     - step 1, calibration
   * - M5
     - the count grows past 4 (saturation term left out)
     - starvation (step 5, read in the write slot), two banks
     - ``age_range``
     - survives
   * - M6
     - the count stops at 2 (bit 1 in the saturation term)
     - remote, config, races, starvation, random 2, two banks
     - ``age_count``
     - step 1, wait 284
   * - M7
     - the count is cleared by forced grants only
     - all but workload, two banks
     - ``age_clear``
     - step 1, wait 3
   * - M8
     - ``remote_ready`` from group 0 alone
     - starvation, two banks
     - step 1, wait 284 of group 1
     - the same
   * - M9
     - ``remote_first`` without ``remote_ready``
     - starvation
     - ``age_first``
     - step 4, no response, since the holding STORE never issues
   * - M10
     - ``remote_first`` at a count of 2 (bit 1)
     - remote, config, reset, races, starvation, random 1 and 2, two banks
     - ``age_first``
     - step 1, wait 2
   * - M11
     - ``local_start`` without ``~remote_first``, one phase
     - remote, starvation
     - ``aged_local_waits``
     - step 1, wait 284
   * - M12
     - ``local_start`` without ``~remote_first``, two phases
     - two banks
     - ``aged_local_waits``
     - step 1 at ``BANKS`` = 2, wait 584
   * - M13
     - ``local_last`` from ``local_request``, one phase
     - remote, starvation
     - wrong load data in the calibration
     - the same
   * - M14
     - ``remote_ready`` only with all three groups ready
     - starvation, two banks
     - step 1, wait 284
     - the same

Every mutant fails a run of the bench. M5 fails only the assertions,
because a count of 5 to 7 has bit 2 set and acts as 4. A ready read at a
count of 4 is held back only by a STORE's write slot, at ``BANKS`` = 4 for
one cycle, and is granted in the next, so the ports show the same grants.
Step 5's read in the write slot is the case in which the count would pass
4. M12 changes the two-phase branch, which only ``make sim-b0-two-banks``
elaborates.

7 Pipeline model
================

``model/l1d_pipeline.m`` models arbitration only in part. Each partition
has one bank (``bank_busy``), the local command goes first, and remote
reads take the cycles that it leaves, the lowest source first, behind the
owner hold (``WriteAhead``) and the two-entry ``remote_out``. Round robin,
per-bank grants and the count are not modelled, and with two requests a run
no stream is long enough to starve a read. The model therefore checks the
order that arbitration gives, not its fairness.

For B0 the clock rule takes a set of partitions, one bit a core. A
partition in the set grants its ready, unheld remote read with a free
``remote_out`` entry, and its local command waits for the next cycle. Only
a partition whose local head needs the bank while such a read is ready may
be in the set, so no two choices give the same cycle. The checker then
explores both orders in every contended cycle, which covers the orders that
a count of any limit gives, and A0's. The data, order, freshness and
deadlock checks stay as they are, and the fairness bound stays with the
testbench and the assertions. ``make model`` explores 3,471,999 states in
177 s on four threads and finds no error, so one choice per partition
stays. The states are those of the A0 model, since with two requests every
state reached with a remote read first is also reached without it.

8 Open points
=============

The following points remain open for B0.

- A read held under R15 behind a stream of STOREs to its own {set, way}
  waits without bound in both steppings. Core 0 storing to line X once
  every three cycles, the rate at which its partition issues STOREs, keeps
  a STORE to X in its command FIFO before the previous one writes, and core
  1's remote hit on X waits as long as the stores go on. A hold behind the
  writes present when the read arrived would be enough, since a store whose
  verdict follows the read's poisons its fill and need not be seen by it
  (*Lorgues-L1D interface*, section 9.4). *Lorgues-L1D specification*,
  section 6.2, now states that the bound covers reads that are not held,
  and the hold is left to a later stepping.
- The count is the arbiter's, so a read can win after fewer than four
  cycles of its own. Group 0's read waits three cycles and is then held by
  a STORE to its way. Group 1's read arrives, takes the age of 3, and wins
  over the local command after one cycle. The specification states the
  rule of section 2.
- At ``BANKS`` = 2 the bounds are 5 and 17 cycles, not 4 and 14. ``make
  sim-b0-two-banks`` runs steps 1 to 3 of the starvation test against them
  at the pins, and steps 4 to 6 and the other tests are not run at 2
  (section 6.3).
- A forced grant is expected to cost the owner's core one replay, more than
  the one bank cycle that the partition loses (section 3.2). The
  specification counts that cycle as contention.
- A wait of four cycles at the owner raises the load's latency from 12 to
  27 cycles, because the line misses its RSLOT.
- The pop of the command FIFO through ``remote_first`` is the worst path of
  the synthesized B0 partition before repair (section 5.4). If the ECO
  cannot repair it, ``remote_first`` can be registered: a flip-flop set
  when the count reaches 4 with a read ready and not granted. A read that
  is ready and not granted stays ready in the next cycle unless a hold sets
  in, so such a cycle loses one local cycle with no remote grant. That
  changes GRANT-1 and needs the same review.
