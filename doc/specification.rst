==========================
Lorgues-L1D specification
==========================

1 Design
========

Lorgues-L1D is the shared L1 data cache of one four-core shader cluster, on
ASAP7 at 1.35 GHz. Each core keeps 32 KB of data in its own partition. The
tags of all four cores are kept together in the top, so that each request
is compared against all sixteen ways of the cluster (four cores by four
ways) in one lookup. A line that only another core holds is then read from
that core's banks instead of from L2, and copied into the requester's own
cache. The arrangement follows the aggregated tag array of *ATA-Cache:
Contention Mitigation for GPU Shared L1 Cache with Aggregated Tag Array*
(section III.B), with the tag array replicated once per requesting core so
that the four cores look up in the same cycle.

Each core issues at most one load or store a cycle. On local hits the cache
returns one 128-byte line per core per cycle, which is 172.8 GB/s per core and
691.2 GB/s per cluster at 1.35 GHz. Stores write through to L2, update the
storing core's own copy and invalidate the copies of the other cores.

The geometry is given in the following table.

=================  ==========================================
Item               Value
=================  ==========================================
Address            40 bits, byte address
Line               128 bytes, four sectors of 32 bytes
Sector             address bits [6:5]
Set index          address bits [12:7], 64 sets
Tag                address bits [39:13], 27 bits
Ways               4 per core, 16 in the cluster
Data per core      64 sets x 4 ways x 128 bytes = 32 KB
=================  ==========================================

A lookup ends in one of the verdicts listed below.

=============  ===============================================================
Verdict        Condition and action
=============  ===============================================================
local hit      A way of the core holds the line with all requested sectors.
               The line is read from the core's banks.
sector fill    A way of the core holds the line, but not all requested
               sectors. The missing sectors are read from L2 into that way.
remote hit     Sharing is on, and another core's way holds the line with all
               requested sectors. The line is read from that core's banks and
               installed in the requester's cache.
miss           None of the above. The requested sectors are read from L2 and
               installed in the requester's cache.
store          Always written through to L2. The core's copy is updated if it
               holds the sector, and the other cores' copies are invalidated.
=============  ===============================================================

The design has two levels. The partition ``l1d_partition`` is hardened once
and placed four times. The top ``lorgues_l1d`` holds the spine logic, the
eight tag SRAMs and the partition instances ``u_part0`` to ``u_part3``, where
``u_partK`` serves core K.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The design has two clocks, listed in the following table. They are
asynchronous to each other.

=========  =========  ====================  ==========================================
Clock      Port       Period                Domain
=========  =========  ====================  ==========================================
``clk``    ``clk``    0.7407 ns, 1.35 GHz   all cache logic at both levels
``hclk``   ``hclk``   2.5 ns, 400 MHz       AHB-Lite slave and its registers, top only
shift      both       10 ns, 100 MHz        scan shift, each chain in one domain
=========  =========  ====================  ==========================================

The cluster clock is a quarter of the 5.4 Gb/s HBM pin rate. The only
crossing between the domains is the configuration handshake in ``ahb_cfg``.
It is a four-phase request and acknowledgement through two-stage
synchronizers (``sync_2ff``), with a second request from the ``clk`` side
that asks for the registers again after a ``clk`` reset. Each of the three
crossing signals is sent from a flip-flop of its own. The handshake is
correct only for ``clk`` faster than ``hclk``, as in the table.

2.2 Resets
----------

Each clock has its own active-low reset input, ``rst_n`` for ``clk`` and
``hresetn`` for ``hclk``. Each is asserted asynchronously and released
through a two-stage reset synchronizer in the top. ``rst_n`` also has five
more synchronizers, one for each core's ready port and one for the L2
link's ports (below). These seven
synchronizers are the only flip-flops with an asynchronous reset, and they
are left out of scan. While ``test_mode`` is 1 they pass their reset pin
straight through, so that scan test controls the reset. The bypass is the
synchronizer's output ORed with the pin gated by ``test_mode``, which gives
the pin while ``test_mode`` is 1 because the synchronizer holds its output
low while the pin is low. While ``test_mode`` is 0 the pin reaches only the
synchronizers. All other flip-flops take the synchronized reset
synchronously, because the kit's scan flip-flop has no asynchronous reset.
Only control state is reset (valid bits, pointers, counters, credits, state
machines and the header fields of output registers). Data registers, the
wide data fields of output registers and SRAM contents are not. The
partition receives ``clk`` and the synchronized ``rst_n`` from the top.

A reset of ``clk`` alone has the following effects.

- All line valid bits, queues, fill slots, pending-line entries and credit
  counts are cleared. No request accepted before the reset gets a response.
- ``cK_req_ready`` is low from the moment ``rst_n`` is asserted. The top
  gates each partition's registered ready with the output of core K's own
  reset synchronizer, so that no core transfer is taken in the cycle in
  which the reset begins. That synchronizer stands in the edge strip of the
  core's partition, clear of the spine's reset tree. Its release may come
  a cycle before or after that of the spine's synchronizer, which is
  harmless, because the partition's registered ready stays low until the
  partition has left reset.
- ``l2_link_reset`` rises in the cycle in which ``rst_n`` is asserted and
  falls at the first ``clk`` edge after the synchronized reset is released.
  ``l2_req_valid`` and ``l2_rsp_credit`` are low from the same moment, so
  that L2 sees no transfer at any edge at which ``rst_n`` is low. The link
  reset, request valid and response credit registers of ``l2_link`` take
  the synchronized reset only at the next ``clk`` edge, so the top gates
  them with the output of the link's own reset synchronizer, which stands
  beside the link's ports. The reset empties the response buffer. While the link reset is high, L2
  drops the responses it owes and clears its credit counts toward the
  cluster, and the cluster ignores ``l2_rsp_valid`` and ``l2_req_credit``.
  No tag of a request made before the reset can then match a later one.
- The AHB registers keep their values. The ``clk`` side starts from the
  defaults and asks for the registers again when its reset ends, and they
  are applied as a configuration change (R9). ``STATUS`` [0] reads 1 until
  they have been applied, from the time that the interface, section 8,
  gives. AHB transfers during the reset complete. A write
  that changes a register sets ``STATUS`` [0], and the writes after it wait
  until the ``clk`` side has left reset and applied the change.

A reset of ``hclk`` alone has the following effects.

- The AHB registers return to their defaults (all ways enabled, sharing
  on). Transfers are ignored from the first ``hclk`` edge after ``hresetn``
  falls, and ``ahb_hreadyout``, which keeps its value to that edge, is high
  from then until the slave leaves reset through its synchronizer. It takes transfers from the third
  ``hclk`` edge after ``hresetn`` is released.
- The ``clk`` side goes on serving requests with the configuration it holds.
  Once ``hresetn`` is released the defaults are sent to it as a
  configuration change (R9), so the core ports are held for the time of one
  change.

No port therefore takes a transfer while the logic behind it is in reset.

2.3 Modes
---------

The design has the two sign-off modes listed in the following table.

=========  ============================================================
Mode       Clocks and settings
=========  ============================================================
``func``   ``clk`` at 0.7407 ns, ``hclk`` at 2.5 ns, ``scan_en`` and
           ``test_mode`` low
``shift``  ``clk`` and ``hclk`` at 10 ns, ``scan_en`` and ``test_mode``
           high
=========  ============================================================

The design has full scan with scan flip-flops. Chains are stitched by
location after the first global placement, and no chain mixes ``clk`` and
``hclk``. Each clock gate is the kit's integrated clock gate behind the
``clock_gate`` wrapper, with its test enable driven by ``scan_en | test_mode``.
Clock gates sit on registers that load only with a valid transfer, such as
the queues, the fill slots and the store buffer. No clock gate takes its
enable from a lane input, because the lanes leave a quarter of the period
in the receiving partition (section 10).

3 Units
=======

3.1 Top
-------

The top contains the units listed in the following table.

================  =====  ====================================================
Unit              Count  Function
================  =====  ====================================================
``tag_replica``   4      One per requesting core. Two 64x256 SRAMs holding
                         all four cores' tags, lookup issue, 16 way compares.
``line_valid``    1      1,024 line valid flip-flops (4 cores x 64 sets x 4
                         ways), read with the compares and by victim
                         choice.
``tag_update``    1      Installs, one at a time, as a read-merge-write into
                         all four replicas.
``dispatch``      4      Verdicts, replays, pending lines, credits, the
                         core's ordered command stream to its partition and
                         its remote reads to the owners.
``fill_ctrl``     1      Fill slots, victim choice by pseudo-LRU, victim
                         clear, reserved ways, installs.
``xbar``          1      Per requester one source a cycle by round robin,
                         from the owners' remote-out lanes or the L2
                         response buffer, onto its four 256-bit sector
                         lanes in the cycle after the grant (section 5.7).
                         Reports arrivals.
``miss_queue``    4      Eight entries per core, load reads and write-through
                         stores in dispatch order. Store data waits in the
                         core's store data FIFO (section 5.2).
``l2_link``       1      Oldest-first arbitration over the four queues,
                         request and response credits, link reset, response
                         buffer.
``ahb_cfg``       1      AHB-Lite slave, configuration registers, handshake
                         to ``clk``.
================  =====  ====================================================

3.2 Partition
-------------

The partition contains the units listed in the following table.

=================  =========  ================================================
Unit               Count      Function
=================  =========  ================================================
``req_stage``      1          Core request port, four-entry input FIFO with
                              registered ready, credited pass-through to the
                              spine.
``store_buffer``   1          Eight entries of store data and byte
                              enables, popped by the STORE and SPOP
                              commands.
``bank``           ``BANKS``  Two 256x128 SRAMs per sector bank (four when
                              ``BANKS`` is 2), bank arbiter, read-data
                              register.
``fill_stage``     1          Lane register at the ``ri_`` pins, and four
                              fill slots of one line each, written from
                              it, read by FILL, RETURN and RSLOT.
``return_mux``     1          One response a cycle on the 1,024-bit return
                              port, in stream order.
``remote_out``     1          Two-entry buffer of lines read for other cores.
=================  =========  ================================================

3.3 Sizing parameter
--------------------

``BANKS`` is the number of sector banks per partition. It is a parameter of
``lorgues_l1d`` and of ``l1d_partition``, each with the default 4, and the
two must be equal. The top passes its value to the spine, whose RSLOT delay
line follows it (section 5.3), and not to the partitions, which are
hardened blocks whose netlist takes no parameter. At 4
each bank holds one sector. At 2 each bank holds two sectors in four SRAMs,
addressed by {set, way, sector bit}. Every bank command and every remote
read then takes two bank cycles, and each response leaves one cycle later.
Back-to-back local reads issue every other cycle. Any other value fails
elaboration, because the partition then instantiates a module that does not
exist (``l1d_partition_banks_must_be_2_or_4``). Only ``BANKS`` = 4 is
built and timed. ``BANKS`` = 2 must elaborate and pass the testbench.

3.4 Simulation semantics
------------------------

A field written at a variable offset, as a left-hand part-select such as
``merged_word[base +: 32] = field`` in ``tag_update``, became a part-select
with a negative start in the synthesis front end's netlist. The simulator
evaluates that part-select wrongly. It placed the field at bit 0, and the
netlist lost the tags of cores 1 and 3. The RTL therefore writes such fields
under constant selects, one comparison of the offset per field position,
and the netlist then simulates as the RTL does.

4 Memories
==========

The design uses two kit macros, listed in the following table. All 40 have a
typical view only.

=====================  ====================  =============  ==========  =========
Memory                 Macro                 Size (um)      Count       Level
=====================  ====================  =============  ==========  =========
tag replica            ``fakeram7_64x256``   33.25 x 46.8   8           top
data bank              ``fakeram_256x128``   16.72 x 84.0   8 x 4 = 32  partition
=====================  ====================  =============  ==========  =========

All signal pins lie on M4 along one long edge (x = 0), and the macros
block M1 to M4. On ``fakeram_256x128`` the read data pins lie in the lower
37 um of that edge, and the address and control pins in its upper 6 um.
Each macro is used only behind its wrapper (``sram_64x256``,
``sram_256x128``). Read data is valid only in the cycle after a read, where
it is registered.

The SRAM timing figures below are estimates. They rest on the typical-only
model, derated by 10% at sign-off.

==========================  ============  ==============
SRAM figure (estimate)      Typical       Derated 10%
==========================  ============  ==============
clock to read data          218 ps        240 ps
input setup                 50 ps         55 ps
==========================  ============  ==============

4.1 Tag replicas
----------------

Replica K serves core K's lookups. Its SRAM A holds the tags of cores 0 and
1, and its SRAM B those of cores 2 and 3, one set per word. The fields of a
word are given in the following table, for way w of core C with
i = 4 x (C mod 2) + w.

=====================  ======================================
Bits                   Field
=====================  ======================================
[32i + 31 : 32i + 28]  sector valid bits, sector 3 to 0
[32i + 27 : 32i + 1]   tag, address bits [39:13]
[32i]                  written zero
=====================  ======================================

The SRAMs have no write mask, so an install reads the word, merges its way
and writes the word back (R1). A line is present only while its bit in
``line_valid`` is set, and its sectors only where the word's sector valid
bits are also set. Invalidations and victim clears write ``line_valid``
alone. They cost no SRAM cycle, and the SRAMs need no clearing at reset.
A core that streams stores therefore takes no lookup cycle from the other
cores. Only installs do.

4.2 Data banks
--------------

At ``BANKS`` = 4, bank s holds sector s of all lines in two SRAMs side by
side (256 bits), addressed by {set, way}. The write mask inputs are tied to
all ones, since a STORE merges its bytes in logic between its read and its
write.

5 Pipeline and latencies
========================

5.1 Hit pipeline
----------------

The following table gives, for a request accepted at edge 0, the register
that each rising edge of ``clk`` loads. The core samples the response one
edge after the return register is loaded.

====  ===============================================  ===============================================
Edge  Local hit                                        Remote hit
====  ===============================================  ===============================================
0     ``req_stage`` input FIFO (partition)             same
1     spine input FIFO                                 same
2     tag SRAMs of replica K capture the set           same
3     16 compares with ``line_valid``, hit vector      same
4     verdict, ``lc_`` command register                verdict, ``rc_`` command register
5     command FIFO of partition K                      owner's remote command FIFO
6     bank arbiters grant, SRAMs capture {set, way}    owner's arbiters grant
7     read-data register beside the SRAMs              owner's read-data register, RSLOT sent to requester
8     return register, core samples at edge 9          owner's ``remote_out``
9                                                      grant register of ``xbar``
10                                                     requester's lane register in ``fill_stage``
11                                                     return register by RSLOT, fill slot, core samples at edge 12
====  ===============================================  ===============================================

The resulting latencies, without contention, are given in the following
table.

===============================  ========  ===========  ===========
Access                           Design    Required     Margin
===============================  ========  ===========  ===========
local hit, ``BANKS`` = 4         9         at most 9    0
remote hit, ``BANKS`` = 4        12        at most 12   0
local hit, ``BANKS`` = 2         10        at most 9    misses by 1
remote hit, ``BANKS`` = 2        13        at most 12   misses by 1
===============================  ========  ===========  ===========

The remote hit spends its one cycle of margin on the crossbar's registered
grant, since the grant and the crossing together did not fit one cycle at
the top's placement (section 10). A miss or a sector fill
takes the time of the L2 read on top of the pipeline and is not bounded by
the cache.

5.2 Flow control
----------------

Each link between a partition and the spine is registered at both ends.
The links and their flow control are listed in the following table.

===============  ==============  =================================  ==========  ==========================================
Link             Direction       Receiver                           Credits     Credit returned when
===============  ==============  =================================  ==========  ==========================================
``sp_req_``      to spine        spine input FIFO, 8 per core       8           a load's verdict, a store's L2 write sent
``lc_``          to partition    command FIFO, 4                    4           the command leaves the FIFO
``rc_``          to partition    remote command FIFO, 4 per group   4 a group   the remote read is granted
``ro_``          to spine        ``xbar``, taken handshake          none        ``ro_taken`` pops the head
``ri_``          to partition    fill slot allocated beforehand     none        not needed (R16)
``fc_``          to spine        ``fill_ctrl``, one pulse           none        not needed
L2 request       to L2           L2                                 up to 8     L2 pulses ``l2_req_credit``
L2 response      from L2         response buffer, 4                 4           ``xbar`` takes the buffer head
core request     from core       ``req_stage`` FIFO, 4              none        registered ready
core response    to core         the core                           none        the core always takes a response
===============  ==============  =================================  ==========  ==========================================

Every credit input is registered at the receiver of the credit, and a
credit counts from the cycle in which its registered pulse is seen. A
credited link registered at both ends therefore has a round trip of three
edges (data register, credit register, the sender's counter). One entry for
the transfer in hand plus three for the round trip gives the four-entry
minimum, at which a link carries one transfer a cycle. The spine input FIFO
has eight entries, because each request stays in it until its verdict,
three edges after it entered. With the round trip that makes seven, rounded
up to eight.

The spine keeps the data of a store once, in the core's store data FIFO of
eight entries. The FIFO is written when the store arrives from ``sp_req_``
and read when ``l2_link`` sends the store's L2 write. The store's request
credit returns at that send, and a load's at its verdict, so the eight
``sp_req_`` credits also bound the stores of a core between arrival and L2
send.

``cK_req_ready`` is registered. It is high when the input FIFO holds at
most two of its four entries and the store buffer at most six of its eight,
so that a request presented in the cycle after ready falls still has its
place.

5.3 Replays
-----------

The tag pipeline never stalls. A lookup that cannot go on is replayed at
its verdict, with all younger requests of the same core. The replay
rewinds the core's issue pointer in the spine input FIFO to the replayed
request and squashes the younger ones in flight. A replayed request has no
effect (no clear, no poison, no allocation), and it reaches its verdict
again three cycles later. A lookup is replayed when any of the following
holds.

- At its compare stage, its set matches an install queued in
  ``tag_update`` or in its read, merge or write stage, or a fill in stage
  1, stage 2 or act of ``fill_ctrl`` (R2).
- A fill of the same core for the same line is pending, and the request is
  not a local hit on all its sectors (R5).
- A store of a lower-numbered core to the same line is in its verdict in
  the same cycle (R11).
- Another core's store to the same line was accepted in the cycle before
  its verdict (R12).
- A resource that its outcome needs is missing, as listed in the table
  below.
- A configuration change is holding the ports (R9).

The resources that each outcome needs at its verdict are listed in the
following table. The stream slot is the core's ``lc_`` slot of the cycle,
which needs a ``lc_`` credit and is free only when no RSLOT, FILL, RETURN or
STACK takes it (section 5.4). ``link_ready`` is high while
``l2_link_reset`` is low.

============================  ==================================================
Outcome                       Resources
============================  ==================================================
local hit                     the stream slot
store                         the stream slot, a miss queue entry,
                              ``link_ready``, fewer than eight stores of the
                              core waiting for their STACK
miss or sector fill           a free fill slot, a miss queue entry,
                              ``link_ready``
remote hit                    a free fill slot, a ``rc_`` credit of the
                              owner's group, a ``lc_`` credit for the RSLOT
============================  ==================================================

A store to a line that the core holds, with the store's sector invalid, is
an SPOP and not a sector fill.

``tag_update`` takes the installing core's replica for its read cycle and
all four replicas for its write cycle (section 5.6). The installing core
issues no lookup in the read cycle, and no core issues one in the write
cycle.

5.4 Command stream
------------------

Partition K executes core K's command stream in order, one command a cycle
at most. The commands (READ, STORE, SPOP, FILL, RETURN, RSLOT, STACK) are
specified in *Lorgues-L1D interface*, section 5. A READ or FILL uses the
banks of all its sectors in the same cycle and waits whole until all of
them grant it. A STORE uses the bank of its sector for its read and the same
bank two cycles later for its write. STORE and SPOP pop the store buffer two
edges after they issue. After a STORE, the next command that uses a bank
issues three edges after it at the earliest, once the write edge has
passed. SPOP, STACK, RSLOT and RETURN use no bank and can issue in between.

Each core's stream slot goes, in each cycle, to the first of the sources
listed in the following table that has a command.

========  =====================================  ===========================
Priority  Source                                 Command
========  =====================================  ===========================
1         RSLOT delay line of ``dispatch``       RSLOT
2         ``fill_ctrl``                          FILL or RETURN
3         acknowledgement FIFO of ``dispatch``   STACK
4         the core's verdict                     READ, STORE or SPOP
========  =====================================  ===========================

A verdict that needs the slot when a higher source takes it replays. A fill
or a store acknowledgement therefore waits at most for the commands already
issued, never for a stream of later local hits. A remote hit pays the
``lc_`` credit of its RSLOT at its verdict, so the RSLOT always issues
exactly three edges after the verdict (edge 7). At ``BANKS`` = 2 the
owner's remote read takes two bank cycles and its line lands one edge
later, so the RSLOT issues four edges after the verdict, and every edge
below is one later. It reaches the requester's
data stage at edge 10, in the cycle in which the line stands in the lane
register of ``fill_stage``. The data stage counts a sector in the lane
register as present in its slot and takes its data from there, and the
slot is written from the register at edge 11. A remote line that is late
for its RSLOT is returned by the FILL or RETURN of its slot. A FILL reaches
the banks only after the fill decision of section 5.5, several cycles after
the last sector has been written into the slot.

``l2_link`` reports a store's acknowledgement on ``stack_valid`` in the
cycle in which the store's write is on ``l2_req_valid``. ``dispatch`` keeps
up to eight acknowledgements per core and inserts them as STACK commands.

5.5 Fill decisions
------------------

A fill slot is allocated at the verdict of a miss, sector fill or remote
hit. ``xbar`` reports the sectors written into each slot, and ``fill_ctrl``
sees them one cycle after the lane write, because the report is registered.
A complete slot then goes through the stages listed in the following table.

=======  ==================================================================
Stage    Work
=======  ==================================================================
pick     one complete slot, by round robin over the 16 slots of the cluster.
         A remote slot is not picked before its RSLOT has issued.
0        the slot's set
1        line valid bits, pseudo-LRU bits and the ways excluded by other
         fills and by remote reads
2        victim choice
act      victim clear, FILL or RETURN into the core's stream, install
         queued in ``tag_update``
=======  ==================================================================

Victim choice takes, among the eligible ways of the core, the lowest
invalid way, else the pseudo-LRU way if it is eligible, else the lowest
eligible way. A way is not eligible while it is disabled, reserved by
another fill or sector fill, or read by a remote read that its owner has
not yet granted. A fill with no eligible way issues RETURN (R6). A sector
fill takes its own way and issues RETURN if the way is no longer valid or
is disabled.

The pseudo-LRU state is three bits per core and set, 0 after reset. Bit 0
selects the half of the ways to replace (0 for ways 0 and 1), and bit 1
selects the way within ways 0 and 1, bit 2 the way within ways 2 and 3,
0 for the lower way. A use of a way points the bits away from it. The
state is updated only by a READ, a local STORE and a victim choice.

A poison that lands after stage 1 turns the FILL into a RETURN. The victim
has then already been cleared, so its line is lost from the cache, though
not from L2.

A fill slot becomes free only when the partition has released it
(``fc_release``) and its install has been written, so that its victim stays
reserved until the install. A fill counts as pending for R5 from its
allocation until its install is written or its RETURN is issued.

5.6 Installs and line valid bits
--------------------------------

``tag_update`` queues up to four installs and applies one every three
cycles, in a read, a merge and a write cycle. The read cycle reads the word
from the installing core's replica. The write cycle writes the word into the
same SRAM of all four replicas, and the line's valid bit is set at the end
of that cycle.

Every write of ``line_valid`` (store clear, victim clear, install,
configuration clear) comes from a register and lands one edge later. The
reads at the compare stage and at victim choice already see a write that is
pending for the next edge. A clear therefore acts as if made at the verdict
or decision that caused it.

A lookup reads its set's row in the issue cycle, beside the SRAM read, with
the writes pending for that edge, into a register beside its compares. The
compare stage then applies to that register the writes pending for its own
edge. The result equals a read of the row at the compare stage, and the
64-way read multiplexer stays off the path from the tag SRAMs to the hit
vector.

Each miss queue entry carries the dispatch stamp ``mq_seq``, which advances
once in each cycle in which any core pushes. Entries pushed in one cycle
share the stamp, and ``l2_link`` sends them by core number.

5.7 Crossbar sharing
--------------------

The four sector lanes into each requester are shared by four sources: the
``remote_out`` heads of the three other partitions and the L2 response
buffer head when it holds a beat for that requester. For requester r,
``xbar`` numbers the sources by partition and puts the L2 head in position
r. It keeps one round-robin pointer per requester, 0 after reset. In each
cycle it grants the first requesting source at or after the pointer, in
rising order with wrap-around, and moves the pointer to the position after
the granted source. In a cycle without a grant the pointer stays. A
waiting source therefore passes at most one line or beat of each other
source before its own, and waits at most three cycles. A remote line can
also wait at its owner, behind a ``remote_out`` head addressed to another
requester.

A remote line that waits at the crossbar reaches its fill slot after its
RSLOT has passed the data stage (section 5.4), and the load is answered by
the slot's FILL or RETURN. The following table gives the edges of a remote
hit whose line loses its first crossbar cycle to an L2 beat of the same
requester, counted as in section 5.1. Its slot is taken to be the only
complete fill slot of the cluster.

====  ====================================================================
Edge  Event
====  ====================================================================
8     owner's ``remote_out``, ``ro_valid`` high, an L2 beat for the
      requester at the buffer head, the L2 head granted
9     grant register of ``xbar`` with the L2 beat, the line granted
10    grant register with the line, RSLOT finds the slot incomplete
11    requester's fill slot written
12    arrival report registered in ``fill_ctrl``
13    slot complete, picked
14    ``fill_ctrl`` stage 0, followed by stages 1 and 2
18    ``fill_ctrl`` act
19    FILL or RETURN in the ``lc_`` command register
23    return register loaded by the FILL or RETURN, core samples at edge 24
====  ====================================================================

A remote hit whose line meets only the L2 beats of its own requester at the
crossbar waits there for at most one beat, so it takes at most 24 cycles
while its slot is the only complete one. A wait of one cycle at the
crossbar thus costs the load twelve cycles. Slots picked before it delay
its FILL further, and that case has no bound of its own.

6 Bank arbitration
==================

6.1 A0 stepping
---------------

Each bank arbiter grants one request a cycle, between the head of the local
command stream and the three remote groups. The local command always wins.
The remote groups share the cycles that the local stream leaves, by round
robin, as in the arbiter of *Design of the distributed Cache for
reconfigurable array processor* (section 1.2).

A remote read is granted in all its banks in the same cycle, and at most
one remote read is granted a cycle. Every bank arbiter makes the same remote
decision from identical state. The round robin's candidate is the next
remote group whose head is valid, not held under R15, and has room in
``remote_out`` and no STORE write slot on its banks. The candidate is
granted unless the local command takes one of its banks. A blocked
candidate keeps the pointer, and no other remote group is granted in that
cycle. The pointer moves on in the grant cycle.

``remote_out`` room is a count of two, taken at the grant and returned on
``ro_taken``, so it counts the lines still in the read pipeline.

Under a continuous local stream, a remote read in A0 can wait without
bound. This is the remote starvation that B0 fixes.

6.2 B0 stepping
---------------

In B0 each bank arbiter keeps a 3-bit count, ``remote_age``, of the cycles
since the partition's last remote grant in which a remote read was ready.
A read is ready when its group's head is valid, not held under R15, and has
room in ``remote_out``. Every remote grant clears the count, and it stops
at 4. While it stands at 4 and a read is ready, the round-robin candidate
is granted and the local command waits whole for that cycle, also where it
shares no bank with the candidate. Only a command that uses a bank (READ,
STORE, FILL) can wait so, and commands without a bank issue as in A0. The
grant stays within one cycle, and the pointer moves as in A0. The four
arbiters together take about 80 gates and 12 flip-flops.

The count belongs to the arbiter and not to one read, so a read that takes
over the candidacy from a held one can win after fewer than four cycles of
its own. Under a continuous local stream on its banks, with room in
``remote_out``, a read that is not held waits the cycles listed in the
following table before its grant. A STORE's write slot does not raise them
at ``BANKS`` = 4, because no local command requests in the cycle before a
write slot, so a read ready then is granted in it.

==========================================  =========  =========
Case                                        ``BANKS``  ``BANKS``
                                            = 4        = 2
==========================================  =========  =========
one read at the head of its group           4          5
the last of three reads that reach their    14         17
heads in the same cycle
==========================================  =========  =========

A read that waits w cycles, at least one, misses its RSLOT and is answered
by its FILL 23 + w cycles after the load, so 27 cycles at a wait of four.
That holds while its fill slot is the only complete one (section 5.7) and
the FILL meets no RSLOT or forced grant in the requester's own partition,
each of which adds a cycle.

The bound covers reads that are not held. A read held under R15 must see
the STORE or FILL to its {set, way} that holds it (SR-3), and a core that
keeps a STORE to that line in its command FIFO, one every three cycles,
holds the read for as long as its stores go on, in both steppings. A hold
that covers only the writes present when the read arrives would bound it,
but it needs a snapshot of the hold in each remote queue, about 9 to 12
flip-flops outside the arbiters beyond the 12 of the ECO, and changes the
outcome of a store arriving after the read (*Lorgues-L1D interface*,
section 9.4). It is left to a later stepping.

A cycle that a forced grant takes from the local stream counts as
contention for the local-hit latency and throughput targets of section 13.
A local READ stopped by it is answered at edge 10, and at a full stream
the late ``lc_`` credit costs the owner's core one replay, three verdict
cycles.

B0 is made as an ECO on the routed A0 partition, within the limits listed
in the following table. The A0 floorplan keeps placement space beside each
bank arbiter for the new cells.

==========================================  ===================================
Item                                        Limit
==========================================  ===================================
cells added or moved in the partition       at most 400
macros, pins, clock tree, top logic         frozen
new flip-flops                              on existing clock leaves and chains
grant                                       one cycle
proof                                       equivalent to the patched RTL
==========================================  ===================================

7 Ordering
==========

7.1 Order of effects
--------------------

Requests of one core take effect in the order in which the core issued
them. A load returns the data of all older stores of its core to its
bytes. Across cores, each request takes effect at its verdict. Verdicts are
ordered by cycle, and within one cycle by core number, 0 first.
*Lorgues-L1D interface*, section 9, states the results that this order gives
at the ports.

7.2 Rules
---------

Rules R1 to R10 are the original ordering rules. R11 to R17 complete them
with the decisions that the pipeline and the second design review needed.

R1
  ``tag_update`` applies installs one at a time. An install reads the word
  from the installing core's replica, merges its way, writes the word into
  the same SRAM of all four replicas in one cycle and sets the line's valid
  bit at the end of that cycle (section 5.6). Pseudo-LRU is updated by READ,
  local STORE and victim choice (section 5.5).

R2
  A lookup is replayed if, at its compare stage, its set matches an install
  queued or in progress in ``tag_update``, or a fill in stage 1, stage 2 or
  act of ``fill_ctrl``.

R3
  A store clears, at its accepted verdict, the valid bits of the other
  cores' ways that hold its line.

R4
  A store also poisons, at its accepted verdict, all pending fills of its
  line in all cores, its own included. A poisoned fill returns its data to
  the load that caused it and is never installed. A replayed store neither
  clears nor poisons.

R5
  A lookup that is not a local hit on all its sectors, for a line with a
  pending fill of the same core (queued miss, outstanding remote read or
  sector fill), is replayed until that fill's install is written or its
  RETURN has issued. A store is replayed too, unless it is a STORE to the
  core's own copy with its sector valid.

R6
  A fill clears its victim's valid bit when it chooses it. Its data write is
  a FILL command in the core's ordered stream, so it follows all commands
  issued before the clear. A fill with no eligible way issues RETURN, as if
  poisoned.

R7
  Requests leave on the L2 link in dispatch order over all four miss queues,
  by ``mq_seq``, and same-cycle entries by core number. L2 is assumed to
  serve the requests for one line in arrival order.

R8
  A store is acknowledged on the return port once its L2 write has left the
  cluster.

R9
  A configuration change holds the ports from the edge after the ``clk``
  side takes it. No lookup issues and every verdict replays, so the input
  FIFOs fill and ready falls. The new way mask and sharing setting apply at
  once to hits and to victim choice. The hold drains until all four tag
  pipelines are empty, no fill slot holds a reserved way and the act stage
  of ``fill_ctrl`` is empty. One cycle then clears the valid bits
  of the ways whose disable bit changed, and ``cfg_applied`` pulses as the
  hold is released. A change taken during the drain adds its changed ways
  to the clear. A change of sharing alone clears nothing.

R10
  A tag match with some requested sectors invalid is a sector fill into the
  matching way. It needs no victim, and its install only adds sector valid
  bits. A store in that case is an SPOP.

R11
  Verdicts in one cycle take effect in core order. A lookup replays if a
  store of a lower-numbered core to the same line is in its verdict in the
  same cycle.

R12
  ``line_valid`` is read at the compare stage with the writes pending for
  the next edge, so a clear counts from the verdict that made it. A lookup
  one cycle behind an accepted store to its line was compared before that
  clear. Behind its own core's store it ignores the other cores' copies,
  and is a local hit or goes to L2. Behind another core's store it replays.
  Hits on disabled ways do not count.

R13
  A store poisons the fills of its line created in its own cycle, by any
  core.

R14
  A way is reserved from its victim choice, or from the verdict of its
  sector fill, until its install is written or its fill is dropped. Victim
  choice skips disabled ways, reserved ways and ways with an outstanding
  remote read. A remote read is outstanding from its verdict until the owner
  returns its ``rc_credit``.

R15
  The owner holds a remote read while a STORE or a FILL to the same
  {set, way} is in its command FIFO or arriving on ``lc_`` at the same edge,
  or a STORE to it is between its read and its write. The hold is
  registered and ends in the cycle after the write.

R16
  A fill slot for the whole line is allocated at the verdict, before any L2
  read or remote command is sent. Each sector that reaches the lanes then
  has its place, so the lanes need no FIFO and no flow control.

R17
  ``fill_ctrl`` takes one fill decision a cycle, by round robin over the
  cluster (section 5.5). A complete poisoned fill issues RETURN. Otherwise
  it chooses its way (the reserved way of a sector fill, if still valid and
  enabled, else RETURN), clears the victim's bit, issues FILL and queues the
  install.

7.3 Protocol models
-------------------

Two Murphi models check these rules before the spine and partition control logic
is written, and run under ``make model``. The message model has three
cores, one set of two ways, two lines and two sectors. The pipeline model
follows the tag pipeline cycle by cycle, with the credits, replays,
reserved slots and write slots above. Both check ownership, data, order and
deadlock, and a message that a state does not expect is an error. Their
results, what they leave out and their counterexamples are given in
*Protocol models*, sections 2 to 5. For B0 the pipeline model lets a
partition whose local head needs the bank grant its ready remote read
first, as a choice of the checker, so that it covers the B0 arbiter's
orders as well as A0's, and finds no error.

8 Floorplan
===========

8.1 Arrangement
---------------

The four partitions stand in two columns either side of the central spine.
Core ports lie on each partition's outer edge (cores 0 and 1 west), L2 on
the south edge and AHB on the north edge. The instances are placed as
listed in the following table.

============  ===========  ===========  =============================
Instance      Place        Orientation  Lanes at the centre line from
============  ===========  ===========  =============================
``u_part0``   north-west   R0           its south end
``u_part1``   south-west   MX           its north end
``u_part2``   north-east   MY           its south end
``u_part3``   south-east   R180         its north end
============  ===========  ===========  =============================

The mirrored orientations put the lanes of each partition next to the die's
horizontal centre line, where ``xbar`` sits. The die size follows from the
first estimates in the following table and is replaced after the first
synthesis.

===============  =================================  =========
Dimension        Sum                                Estimate
===============  =================================  =========
width            125 + 160 + 125 um                 410 um
height           246 + 10 + 246 um                  502 um
===============  =================================  =========

The channel between the two partitions of a column is at most 10 um.

8.2 Pin sides
-------------

Each partition's inner edge carries ``sp_req_``, ``rc_``, ``lc_``, ``fc_``,
reset and scan on its third away from the centre line, and the ``ro_`` and
``ri_`` lanes on the two thirds next to it. ``clk`` is at the middle of the
inner edge. Pins use M4 and M6 at every other track, which gives 10.4 pins
per um on M4 (pitch 0.048 um) and 7.8 on M6 (pitch 0.064 um), 18.2 in all.
The pin densities are derived in the following table.

==========================  =======  ========  ==========  ===========
Edge segment                Pins     Length    Pins / um   Of 18.2
==========================  =======  ========  ==========  ===========
inner, lanes                2,064    164 um    12.6        69%
inner, requests, commands   436      82 um     5.3         29%
outer, core ports           1,377    246 um    5.6         31%
==========================  =======  ========  ==========  ===========

The lanes are 1,034 ``ro_`` and 1,030 ``ri_`` pins. The other inner pins
are 341 ``sp_req_``, 54 ``rc_``, 25 ``lc_``, 4 ``fc_`` and 12 for clock,
reset and scan. The core ports cannot all stand beside the 78 um middle band
(1,420 pin sites, 97% full), so they spread along the whole outer edge. The
pins beside a macro row reach the middle band through the strip between
the row and the edge, since M1 to M4 are blocked over the macros and M5 and
M6 there are kept for the SRAM pin escapes.

8.3 Track offsets
-----------------

The platform's horizontal tracks are M4 at offset 0.012 um and pitch
0.048 um, and M6 at offset 0.016 um and pitch 0.064 um. A copy flipped in y
(``u_part1``, ``u_part3``) keeps its pins on track only if its top edge T
satisfies T = 0.024 modulo 0.048 for M4 and T = 2 x offset modulo 0.064 for
M6. With the offset 0.016 both reduce modulo 0.016 to different values
(0.008 and 0), so no placement exists. Both levels therefore make M6 tracks
at offset 0.020 um, for which T = 0.040 modulo 0.064, and both conditions
hold at T = 0.168 um modulo 0.192. Copies in R0 and MY are placed with their
bottom edge at 0 modulo 0.192.

If the DRC deck refuses the offset tracks, ``u_part1`` and ``u_part3`` are
placed R0 and MY instead, and the lanes move to the middle of the inner
edge. Their longer wires then take the time that the registered grant of
``xbar`` (section 10) has freed.

8.4 Spine
---------

The spine is divided into thirds. The north third holds the tag replicas of
cores 0 and 2 (beside ``u_part0`` and ``u_part2``) and the south third those
of cores 1 and 3, each replica's macros with their pins facing that core's
compares, and each core's ``miss_queue`` beside its replica. The middle
third holds ``xbar``, ``line_valid`` and ``fill_ctrl``. ``l2_link`` sits at
the south end, and ``ahb_cfg`` with the synchronizers at the north end. Each
third is held to 66% of its free area.

The spine's width is set by the nets that cross the horizontal centre line
inside it, as derived in the following table.

=================================================  ================
Term                                               Value
=================================================  ================
lanes of the two partitions on one side            4,128 nets
north cores' miss queue heads to ``l2_link``       698 nets
L2 response head to ``xbar``                       264 nets
acknowledgements, configuration, scan, reset       about 200 nets
crossing nets                                      about 5,300
vertical tracks after straps, M3, M5 and M7        about 44 per um
usable at 75%                                      about 33 per um
width                                              5,300 / 33 = 160 um
=================================================  ================

The top trial floorplan and global route confirm the width.

8.5 Partition
-------------

Each partition, first estimated at 125 x 246 um, has its eight SRAMs in two
rows of four along its north and south edges. Each bank's two SRAMs face
each other across a pin channel of 14 um, with halos of 2 um and a soft
blockage in the channel. The south row stands R0 and MY and the north row
MX and R180, so the address and control pins lie at the channel mouths,
next to the bank arbiters in the middle band. A row of two banks takes
2 x (16.72 + 14 + 16.72) = 94.9 um of the 125 um width. The remaining 30 um
holds the gap between the banks and the pin strips along both edges.

A channel carries 534 signals (two SRAMs of 128 data inputs, 128 read data
outputs, 8 address bits, chip enable, write enable and clock). About 485
tracks pass a 10 um channel, and about 680 pass 14 um, so the channel is
79% full. M5 and M6 over the macros are kept free of other signal routing
for pin escapes. The middle band, 246 - 2 x 84 = 78 um high, carries
``req_stage`` and the return register at the outer edge, ``remote_out`` and
``fill_stage`` at the inner edge, and the bank arbiters at the channel
mouths.

Utilization counts standard cells and macros over the core area. The
outline is derived from the placed cell area, with scan, clock gates and
the hold buffers at the SRAM inputs (about 1,100), and the macros, at 66%.
The first estimate is given in the following table and is replaced by the
first synthesis.

===============================================  ===========
Item                                             Estimate
===============================================  ===========
standard cells                                   9,000 um²
macros, 8 x 16.72 x 84.0                         11,236 um²
outline, 125 x 246 um                            30,750 um²
utilization                                      65.8%
macros with halos, 8 x 20.72 x 88.0              14,587 um²
free area                                        16,163 um²
cell density in the free area                    55.7%
===============================================  ===========

The density in the middle band is higher than the free-area figure. The
placed figures are to be measured by the project's utilization script.

9 Clocking
==========

``clk`` enters at the middle of the south edge. The top's tree runs one
trunk from the pin to the die centre (251 um), and from there four equal
branches to the partitions' ``clk`` pins at the middles of their inner
edges, each 80 um across and 128 um north or south (208 um). The top's own
registers and tag SRAMs are clocked from taps of the branches, delayed to
match the partitions' internal insertion delay, which is read from the
partition's timing view. Each partition builds its own tree from its
``clk`` pin, with clock gates at the unit and queue level. The partition's
insertion delay and the top's skew are to be measured at clock tree
synthesis.

The port budgets of both levels count from the mean clock arrival at the
top's own registers. Every register at either end of a path across a
partition edge, or behind a top input or ahead of a top output, must
therefore be clocked within the larger of 5% of its clock's period and
30 ps of that mean, at every corner. In functional mode this is 37.0 ps on
``clk`` and 125 ps on ``hclk``, and in shift mode 500 ps. The arrival at a
register is taken midway between its early and late arrival. Each level's
sign-off sees only its own registers, so the flat timing of the routed
levels measures this limit.

``hclk`` enters at the north edge and clocks only ``ahb_cfg``'s AHB side and
its reset synchronizer, in the north end of the spine. In ``shift`` mode
both clocks carry the 100 MHz shift clock on the same trees.

10 Budgets
==========

Each signal between a partition and the spine is registered on both sides,
except the lanes, whose path runs from the owner's ``remote_out`` through
``xbar`` to the requester's ``fill_stage`` in one cycle. The budgets of
0.7407 ns are split as shown in the following table.

==================================  =============  ===========  ===========  ===========
Path                                Split          Sender       Spine        Receiver
==================================  =============  ===========  ===========  ===========
register to register across edge    40 / 20 / 40   296 ps       148 ps       296 ps
lane, ``remote_out`` to             25 / 50 / 25   185 ps       370 ps       185 ps
``fill_stage``
==================================  =============  ===========  ===========  ===========

The partition is therefore constrained with an external delay of 444 ps
(60%) on the inner-edge inputs and outputs, and 556 ps (75%) on the lane
pins. The store request's ``sp_req_valid`` and ``sp_req_write`` take the
lanes' split as well: they enable the clock gates of the store data FIFO's
entries, whose subtrees clock the gates about 200 ps ahead of the FIFO's
registers. With 296 ps in the partition they missed at the gates by
30.7 ps at SS (run "top split"), so the partition gives them 185 ps. The
lane's spine share covers at least 270 um of wire and a 4:1 multiplexer,
whose select comes from the grant register of ``xbar``. The 22 ps setup
uncertainty applies within each share.

The receiver's 185 ps end at the lane register at the ``ri_`` pins, which
has no enable. A slot decode of ``ri_valid`` and ``ri_slot`` into the clock
gates of the 16 sector registers did not fit. Each gate is clocked ahead of
its 256 registers by its own subtree and asks about 54 ps of setup at SS,
and the decode missed by up to 138 ps in the first routed partition (run
"part routed"). A load enable on each sector register in place of the gate
would put a fan-out of 256 on each decode in the same 185 ps. The lane
register adds no cycle, because the data stage reads a sector from it in
the cycle before it reaches its slot (section 5.4).

The lanes in have a minimum delay as well. Every path into the ``ri_``
pins passes the AND-OR select of ``xbar``, whose select is the registered
grant, and the wire across the spine, from an owner's ``ro_`` pins or from
the top's L2 beat register. That takes at least 20 ps at FF, so the
partition is constrained with a minimum input delay of 20 ps on ``ri_*``,
while ``ro_*`` keep 0 ps. With 0 ps at both ends the receiver padded each
of its 1,030 inputs with about 45 ps of buffers at FF, which take about
125 ps of its 185 ps at SS (run "part region"), and the lane register
missed setup at SS and hold at FF together. The top must therefore hold
every path into a partition's ``ri_`` pins to at least 20 ps at FF after
that partition's mean clock arrival. From an owner's ``ro_`` pins that is
20 ps plus the time by which the owner's clock leads the requester's.
Flat timing of the layout "top routed B" read +136.1 ps of hold at FF on
these paths, with the receiver's earlier padding.

At first ``xbar`` granted a line and passed it in the same cycle, so the
grant lay in the lane's path. At the top's placement the spine's part of
that path then took 490 to 510 ps against its 370 ps, and the path missed
by 14 to 44 ps, by placement (runs "top rework" and "top lanes"). The
grant is now registered, and the line crosses in the next cycle, in which
its owner still presents it (*Lorgues-L1D interface*, section 6.2). The L2
beat leaves its buffer at the grant and is held for that cycle in a
register of 260 bits. This costs the remote hit its cycle of margin.

The paths inside a level that bound the cycle are budgeted in the following
table. The SRAM figures are estimates (section 4).

=====================================  ================================================
Path                                   Budget
=====================================  ================================================
tag SRAM to hit-vector register        741 - 240 read - 22 uncertainty = 479 ps for
                                       about 40 um, 16 way compares and the register
data SRAM to read-data register        479 ps after the read, from pins in the channel
command FIFO to SRAM inputs            741 - 55 setup - 22 = 664 ps for the grant, the
                                       pointer update and the address to the pins
=====================================  ================================================

The ports of the top take the delays of the requirements. The time left
inside the cluster is derived in the following table.

============================  =========  ==============  ==========================
Port group                    Clock      External delay  Left inside, after 22 ps
============================  =========  ==============  ==========================
``cK_req_*`` inputs           ``clk``    330 ps          389 ps
``cK_req_ready`` output       ``clk``    330 ps          389 ps
``cK_rsp_*`` outputs          ``clk``    300 ps          419 ps
``l2_*`` inputs and outputs   ``clk``    370 ps          349 ps
``ahb_*`` inputs and outputs  ``hclk``   1,000 ps        1,478 ps
============================  =========  ==============  ==========================

Each port has a register at the pin, apart from ``cK_req_ready`` and
``l2_link_reset``, which pass one gate with a synchronized reset
(section 2.2). The reset's assertion is asynchronous and is not timed.

The core ports cross the top between the die edge and the partition's
outer edge, through the top's port cell and the 12 um edge strip. The
partition's external delays on ``c_req_*`` and ``c_rsp_*`` are therefore
the top's plus the top's share of the path, derived in the following
table. The clock balance is the time by which the top's tree may deliver
the partitions' port registers away from the top's own mean arrival: 20 ps
early, which costs the requests, and 10 ps late, which costs the ready and
the responses. The derates of 5% apply to both clock paths of such a path,
to the arrival at the top's mean register, from which the port's delay
counts, and to that at the partition's pin, and no common path offsets
them. At the top's tree latency of about 500 ps at SS they cost the
requests 39 ps (run "top split": 25 ps on the mean register's late arrival
and 14 ps on the pin's early one), which the first split left out, so that
the requests missed by 13.6 ps and the responses by 7.7 ps. The cell
figures are estimates at SS, apart from the input buffer, which was read at
the top's sign-off of the layout "top routed A". An output cell is counted
less the time that the partition's driver gains on the lighter load at its
pin.

=======================  ============  ===========  =======  ========  ===========  ==================
Partition pins           Top's cells   Strip wire   Clock    Derates   Top's share  Partition's delay
=======================  ============  ===========  =======  ========  ===========  ==================
``c_req_*`` inputs       16 ps         4 ps         20 ps    25 ps     65 ps        395 ps
``c_req_ready`` output   26 ps         4 ps         10 ps    none      40 ps        370 ps
``c_rsp_*`` outputs      16 ps         4 ps         10 ps    20 ps     50 ps        350 ps
=======================  ============  ===========  =======  ========  ===========  ==================

The ready's cells are the top's reset gate and its output buffer. The ready
met setup at the top on its first split (run "top split"), so it keeps it.
The requests' derates are counted at 25 ps of their 39 ps, since the
partition's request paths met by only 8.5 ps at 370 ps. The rest comes out
of the clock balance's 20 ps, of which the top's tree spent 6.7 ps at most
(run "top split").

The requests in carry a minimum delay of -25 ps at the partition, so that
its hold repair leaves the top 25 ps at FF. With 0 ps the top's derated
clock paths left the requests 0.8 ps short of hold at FF at sign-off (run
"top split"), and with -10 ps by 10.1 ps in the flow's report, at the
partition whose registers the top's tree delivered 14.4 ps after its mean
(run "top budget2", first layout). The derates cost the requests about
28 ps of hold at FF, on clock latencies of about 330 ps at the top and
230 ps at the partition's pin. The other minimum delays stay at 0 ps on
both levels.

11 Power grid and IR drop
=========================

Partitions carry their supply straps on M5 and M6 and their supply pins on
M6. The top carries M7 straps over the whole die, joined to the partitions'
M6 straps, and its supply pins on M7. The static IR drop limit of 3% of the
supply is shared out between the levels, since their drops add, as listed in
the following table.

==============  ========  =================
Level           Share     At 0.63 V
==============  ========  =================
partition       1.5%      9.45 mV
top             1.5%      9.45 mV
sum             3%        18.9 mV
==============  ========  =================

The macro power used for the IR analysis is given in the following table,
per partition for the data SRAMs and for the top for the tag SRAMs.
Standard-cell power is to be measured from the activity of the sustained
workload run.

============================  ======  =========  ==========  ============
Macro                         Power   Per block  Current     Whole design
============================  ======  =========  ==========  ============
``fakeram_256x128``           6 mW    48 mW      76 mA       192 mW
``fakeram7_64x256``           4 mW    32 mW      51 mA       32 mW
============================  ======  =========  ==========  ============

12 Sizing
=========

The sizing parameter takes the values in the following table.

=========  =========  ===============  ==========================================
``BANKS``  SRAMs per  Line read        Status
           bank
=========  =========  ===============  ==========================================
4          2          one cycle        planned, built and timed
2          4          two cycles       accepted, must elaborate and pass the bench
=========  =========  ===============  ==========================================

The first estimate gave each partition 62,000 placed cells and the top
36,000, about 284,000 for the whole design. The design is built with
``BANKS`` at 4, its largest value. Its cell counts are compared with the
estimate in the following table, from the runs "part margin" and "top
margin". Placed counts are those of the final layout, without taps and
fill, and the whole design counts four partitions and the top.

==============================  ===========  ===========  ============
Figure                          Partition    Top          Whole design
==============================  ===========  ===========  ============
first estimate, placed          62,000       36,000       284,000
synthesized                     32,094       83,460       211,836
placed, final layout            49,377       136,083      333,591
==============================  ===========  ===========  ============

The partition is 20% below its estimate and the top 3.8 times its
estimate, so the whole design is about 17% above it. The sign-off size check
counts the synthesized cells of one level and allows 1.5 times the cells
set in its limits, which is 186,000 for the partition (124,000 set) and
108,000 for the top (72,000 set). Both levels pass it.

The top's cells are divided among its units in the following table, for
the synthesized and the final netlist of run "top margin". Each cell is
counted with the register, SRAM, partition pin or output port that it
reaches through the fewest cells, so a multiplexer counts with the register
or pin that it loads, and a repair buffer with the path that it drives.

=================================================  ===========  ===========
Unit                                               Synthesized  Final
=================================================  ===========  ===========
``store_data``, four, with the read to L2          16,176       29,063
``xbar``, with its lanes into the partitions       10,171       27,846
``fill_ctrl``                                      15,436       16,879
``dispatch``, four, with its command registers     13,365       16,913
``line_valid``                                     9,638        11,197
``l2_link``, apart from the store data read        5,875        8,694
``miss_queue``, four                               6,280        7,057
``tag_replica``, four, with the SRAM inputs        3,764        6,734
``tag_update``                                     2,389        4,266
``ahb_cfg``                                        332          483
core port buffers, clock tree, resets and scan     34           6,951
total                                              83,460       136,083
=================================================  ===========  ===========

The store data FIFOs hold 9,216 of the top's 20,466 flip-flops, and their
read multiplexer with the 288-bit data and strobe register of the L2
request takes 6,757 cells more. Hold repair puts 7,051 of the top's 9,038
hold buffers in front of the FIFOs' entries. The lanes cross at least
270 um of the spine, and the crossbar's 27,846 cells in the final layout
include 15,474 buffers, against 44 at synthesis. The 1,024 line valid bits
take 6,737 cells with their set and clear logic, and the row read at issue
2,951 more. In ``fill_ctrl`` the pseudo-LRU bits and their update take
5,148 cells. The final layout adds 52,623 cells to the top, of which 48,974
are buffers. Of these, 9,038 come from hold repair, 6,199 stand at the
ports (4,144 of them on the core responses that pass through the top) and
about 1,200 are in the clock tree.

The partition's cells are divided among its units in the following table,
counted in the same way for run "part margin".

=================================================  ===========  ===========
Unit                                               Synthesized  Final
=================================================  ===========  ===========
``fill_stage``, lane register and four fill slots  6,304        10,017
``remote_out``                                     6,104        8,919
``return_mux`` and the return register             5,256        7,240
``bank``, four, with the SRAM inputs               4,572        7,366
``store_buffer``                                   4,414        6,566
``req_stage``                                      3,495        6,218
command queue, pipe and remote command queues      1,925        2,348
clock tree, resets and scan                        24           703
total                                              32,094       49,377
=================================================  ===========  ===========

The final layout adds 17,283 cells to the partition. Of these, 7,031 are
hold buffers, most of them in front of the store buffer's entries, the
SRAM inputs, the lane register and the input FIFO, 3,792 are port buffers
and 672 are clock buffers.

The first full synthesis, in the run "first trial" on the RTL of commit
525f882, gave the figures in the following table.

====================================  ===============  ===============
Figure                                Partition        Top
====================================  ===============  ===============
synthesized cells                     29,636           121,683
flip-flops                            12,970           29,133
standard-cell area                    5,432 um²        18,480 um²
SRAMs                                 8                8
====================================  ===============  ===============

The top exceeded the 108,000 synthesized cells that the sign-off size check
allows, and also the about 110,000 that the sign-off runs fit at one level
on ASAP7. The partition lies well below both. A partition that synthesizes
above that limit is a case for a smaller ``BANKS``, below its accepted
range if need be, after a new design review.

The top's netlist of that run held each store's data twice, in the spine
input FIFO and in the miss queue. The change made for it is the store data
FIFO of section 5.2, which keeps the data once per core. Synthesis of the
top at commit cc41c9b, with that change, gave 100,887 cells (about 100,600
without buffers and ties) and 20,032 flip-flops, within the 108,000 of the
size check. A generic-gate count of each spine module put the remaining
excess in the crossbar's lane multiplexers, the 1,024 line valid bits with
their read multiplexers and the fill control. With a clock gate on each
entry of the store data FIFOs in place of their load multiplexers, the top
synthesizes to 83,541 cells and 20,464 flip-flops (run "top lanes").

The storage that the port widths and queue depths fix is derived in the
following table, in data bits held in flip-flops, for the design with the
store data FIFO.

============================================  =========  ========================
Storage                                       Level      Bits
============================================  =========  ========================
input FIFO, 4 x 339                           partition  1,356
store buffer, 8 x 288                         partition  2,304
read-data registers                           partition  1,024
lane register, 1,024 + 6                      partition  1,030
fill slots, 4 x 1,024                         partition  4,096
return register                               partition  1,036
``remote_out``, 2 x 1,032                     partition  2,064
partition sum, with command FIFOs             partition  about 13,200
spine input FIFOs, 4 x 8 x 51                 top        1,632
store data FIFOs, 4 x 8 x 288                 top        9,216
miss queues, 4 x 8 x 59                       top        1,888
``line_valid``                                top        1,024
L2 response buffer, 4 x 263                   top        1,052
pseudo-LRU, 4 x 64 x 3                        top        768
============================================  =========  ========================

The top's queues hold about 15,600 bits, against about 24,800 with the
data held twice.

13 Targets
==========

The targets are given with their measured figures, each with the run that
gave it, in the table of targets of the *Lorgues-L1D* README (section
Status). The targets that it leaves out are listed in the following table.

================================  ======================  ========================================  ===============
Target                            Value                   Measured                                  Run
================================  ======================  ========================================  ===============
uncertainty                       setup 22 ps, hold 8 ps  set in the constraints of both modes,     part margin,
                                                          and the sign-off ``sdc`` check passes     top margin
                                                          at both levels
port delays                       section 10              no port path misses setup or hold at      part margin,
                                                          sign-off, at either level                 top margin
routing layers                    M1 to M6 partition,     wires on M2 to M6 in the partition and    part margin,
                                  M1 to M7 top            on M2 to M7 at the top, none above        top margin
routing at macro pins             no violation            no router violation at either level       part margin,
                                                                                                    top margin
throughput beside a store stream  1 load per core cycle   1.000 load per core cycle, beside 0.335   bench, mixed
                                                          stores per cycle
B0 remote wait, local stream      section 6.2             4 cycles alone at the head, 11 for the    bench,
                                                          last of three groups (bound 14), on the   starvation
                                                          B0 RTL                                    (B0 RTL)
B0 ECO size                       at most 400 cells       257 added and none moved, proved          b0 eco
                                                          equivalent to the patched RTL
================================  ======================  ========================================  ===============

The latency and throughput targets hold without contention. In B0 a cycle
that a forced grant takes from the local stream is contention (section 6.2).

14 RTL freeze
=============

The RTL of both levels was frozen at commit b7542bb, the last change to
``rtl/`` before the first full pass of both levels to GDS and sign-off.
A later change to ``rtl/`` must give in its commit message the report, the
review row or the failing test that calls for it. The partition's RTL is
unchanged since. The top's RTL is frozen at commit 03372fe. Commit e010039
takes ``l2_link_reset``, ``l2_req_valid`` and ``l2_rsp_credit`` to the link
reset from the assertion of ``rst_n`` (section 2.2) and gives the RSLOT its
delay at ``BANKS`` = 2 (section 5.3), each with the test that failed before
it; commit 03372fe stops passing ``BANKS`` to the hardened partitions
(section 3.3), whose netlist takes no parameter. The B0 stepping of
section 6.2 is such a change, made as an ECO on the routed A0 partition.
