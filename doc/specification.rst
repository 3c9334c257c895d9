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
crossing between the domains is the configuration handshake in ``ahb_cfg``,
through two-stage synchronizers.

2.2 Resets
----------

Each clock has its own active-low reset input, ``rst_n`` for ``clk`` and
``hresetn`` for ``hclk``. Each is asserted asynchronously and released
through a two-stage reset synchronizer in the top. These two synchronizers
are the only flip-flops with an asynchronous reset, and they are left out
of scan. All other flip-flops take the synchronized reset synchronously,
because the kit's scan flip-flop has no asynchronous reset. Only control
state is reset (valid bits, pointers, counters, credits and state machines).
Data registers and SRAM contents are not. The partition receives ``clk``
and the synchronized ``rst_n`` from the top.

A reset of ``clk`` alone has the following effects.

- All line valid bits, queues, fill slots, pending-line entries and credit
  counts are cleared. No request accepted before the reset gets a response.
- ``cK_req_ready`` is low from the moment ``rst_n`` is asserted. The top
  gates each partition's registered ready with the synchronized reset, so
  that no core transfer is taken in the cycle in which the reset begins.
- ``l2_link_reset`` rises in the cycle in which ``rst_n`` is asserted and
  stays high until the cluster has left reset and its L2 response buffer is
  empty. L2 then drops the responses it owes and clears its credit counts
  toward the cluster, and the cluster ignores ``l2_rsp_valid`` and
  ``l2_req_credit``. No tag of a request made before the reset can then
  match a later one.
- The AHB registers keep their values. The ``clk`` side starts from the
  defaults and captures the registers again when its reset ends, which is
  applied as a configuration change (R9). An AHB write that starts a change
  during the reset waits, with wait states, until the ``clk`` side has
  taken it.

A reset of ``hclk`` alone has the following effects.

- The AHB registers return to their defaults (all ways enabled, sharing
  on). No AHB transfer is taken until the slave leaves reset, two ``hclk``
  edges after ``hresetn`` rises, and ``ahb_hreadyout`` is high meanwhile.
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
the queues, the fill slots and the store buffer.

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
                         ways), read with the compares and again at the
                         verdict.
``tag_update``    1      Installs, one at a time, as a read-merge-write into
                         all four replicas.
``dispatch``      4      Verdicts, replays, pending lines, credits, the
                         core's ordered command stream to its partition and
                         its remote reads to the owners.
``fill_ctrl``     1      Fill slots, victim choice by pseudo-LRU, victim
                         clear, reserved ways, installs.
``xbar``          1      Per requester one source a cycle, from the owners'
                         remote-out lanes or the L2 response buffer, onto
                         its four 256-bit sector lanes. Reports arrivals.
``miss_queue``    4      Eight entries per core, load reads and write-through
                         stores with data, in dispatch order.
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
``store_buffer``   1          Eight entries of store data, popped by the
                              STORE and SPOP commands.
``bank``           ``BANKS``  Two 256x128 SRAMs per sector bank (four when
                              ``BANKS`` is 2), bank arbiter, read-data
                              register.
``fill_stage``     1          Four fill slots of one line each, written by
                              the lanes, read by FILL, RETURN and RSLOT.
``return_mux``     1          One response a cycle on the 1,024-bit return
                              port, in stream order.
``remote_out``     1          Two-entry buffer of lines read for other cores.
=================  =========  ================================================

3.3 Sizing parameter
--------------------

``BANKS`` is the number of sector banks per partition. It is a parameter of
``l1d_partition`` with the default 4, and the top never overrides it. At 4
each bank holds one sector. At 2 each bank holds two sectors in four SRAMs,
addressed by {set, way, sector bit}, so a line read takes two bank cycles
and each response leaves one cycle later. Any other value fails
elaboration, because the partition then instantiates a module that does not
exist (``l1d_partition_banks_must_be_2_or_4``). Only ``BANKS`` = 4 is
built and timed. ``BANKS`` = 2 must elaborate and pass the testbench.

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
6     bank arbiters grant, SRAMs capture {set, way}    owner's arbiters grant, RSLOT sent to requester
7     read-data register beside the SRAMs              owner's read-data register
8     return register, core samples at edge 9          owner's ``remote_out``
9                                                      requester's ``fill_stage``, through ``xbar``
10                                                     return register by RSLOT, core samples at edge 11
====  ===============================================  ===============================================

The resulting latencies, without contention, are given in the following
table.

===============================  ========  ===========  ===========
Access                           Design    Required     Margin
===============================  ========  ===========  ===========
local hit, ``BANKS`` = 4         9         at most 9    0
remote hit, ``BANKS`` = 4        11        at most 12   1
local hit, ``BANKS`` = 2         10        at most 9    misses by 1
===============================  ========  ===========  ===========

The one cycle of remote margin is what the fallback floorplan of section 8.3
spends on a lane register. A miss or a sector fill takes the time of the L2
read on top of the pipeline and is not bounded by the cache.

5.2 Flow control
----------------

Each link between a partition and the spine is registered at both ends.
The links and their flow control are listed in the following table.

===============  ==============  =================================  ==========  ==========================================
Link             Direction       Receiver                           Credits     Credit returned when
===============  ==============  =================================  ==========  ==========================================
``sp_req_``      to spine        spine input FIFO, 8 per core       8           the request's verdict frees its entry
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

A credited link registered at both ends has a round trip of three edges
(data register, credit register, the sender's counter). One entry for the
transfer in hand plus three for the round trip gives the four-entry minimum,
at which a link carries one transfer a cycle. The spine input FIFO has
eight entries, because each request stays in it until its verdict, three
edges after it entered. With the round trip that makes seven, rounded up
to eight.

``cK_req_ready`` is registered. It is high when the input FIFO has at least
two free entries and the store buffer at least two, so that a request
presented in the cycle after ready falls still has its place.

5.3 Replays
-----------

The tag pipeline never stalls. A lookup that cannot go on is replayed at
its verdict, with all younger requests of the same core. The replay
rewinds the core's issue pointer in the spine input FIFO to the replayed
request and squashes the younger ones in flight. A replayed request has no
effect (no clear, no poison, no allocation). A lookup is replayed when
any of the following holds.

- An install for its set is queued or in progress in ``tag_update`` (R2).
- A fill of the same core for the same line is pending, and the request is
  not a local hit on all its sectors (R5).
- A resource that its verdict needs is missing: a ``lc_`` or ``rc_`` credit,
  a miss queue entry, a free fill slot, the stream slot of this cycle (taken
  by ``fill_ctrl``, a STACK or an RSLOT), or the return-port slot reserved by
  an RSLOT.
- A configuration change is holding the ports (R9).

In a cycle in which ``tag_update`` reads a replica's SRAMs, that core issues
no lookup. In a cycle in which it writes all four replicas, no core issues a
lookup.

5.4 Command stream
------------------

Partition K executes core K's command stream in order, one command a cycle
at most. The commands (READ, STORE, SPOP, FILL, RETURN, RSLOT, STACK) are
specified in *Lorgues-L1D interface*, section 5. A READ or FILL uses the
banks of all its sectors in the same cycle and waits whole until all of
them grant it. A STORE uses one bank for its read and the same bank two
cycles later for its write, and younger local commands wait until the write
is done.

``fill_ctrl`` and ``dispatch`` insert FILL, RETURN and STACK commands into
the stream ahead of new lookups, whose verdicts replay in that cycle. A fill
or a store acknowledgement therefore waits at most for the commands already
issued, never for a stream of later local hits. For a remote hit, the RSLOT
is inserted two cycles after the verdict (edge 6), so that it reaches the
requester's data stage at edge 9, in the cycle in which the line is written
into the fill slot. A remote line that is late for its RSLOT is returned by
the FILL or RETURN of its slot.

6 Bank arbitration
==================

6.1 A0 stepping
---------------

Each bank arbiter grants one request a cycle, between the head of the local
command stream and the three remote groups, and updates its round-robin
pointer in the grant cycle. The local command always wins. The remote
groups share the cycles that the local stream leaves, by round robin, as in
the arbiter of *Design of the distributed Cache for reconfigurable array
processor* (section 1.2). A remote read is granted only while
``remote_out`` has an entry free, counting the lines already in the read
pipeline. A remote read is held under R15.

Under a continuous local stream, a remote read in A0 can wait without
bound. This is the remote starvation that B0 fixes.

6.2 B0 stepping
---------------

In B0 each bank arbiter gains a 3-bit age count for the remote request that
it would grant next. A remote request that has waited four cycles wins over
the local command, which then waits whole. The grant stays within one
cycle. The four arbiters together take about 80 gates and 12 flip-flops.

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
  from the installing core's replica, merges its way, writes the
  word into the same SRAM of all four replicas in one cycle and sets the
  line's valid bit in that cycle. Pseudo-LRU (a 3-bit tree per core and
  set) is updated on local hits and installs.

R2
  A lookup whose set has an install queued or in progress is replayed.

R3
  A store clears, at its verdict, the valid bits of the other cores' ways
  that hold its line.

R4
  A store also poisons, at its verdict, all pending fills of its line in
  all cores, its own included. A poisoned fill returns its data to the
  load that caused it and is never installed.

R5
  A lookup that is not a local hit on all its sectors, for a line with a
  pending fill of the same core (queued miss, outstanding remote read or
  sector fill), is replayed until that fill installs or is dropped.

R6
  A fill clears its victim's valid bit when it chooses it. Its data write is
  a FILL command in the core's ordered stream, so it follows all commands
  issued before the clear. A fill with no eligible way is treated as
  poisoned.

R7
  Requests leave on the L2 link in dispatch order over all four miss queues,
  same-cycle entries by core number. L2 is assumed to serve the requests for
  one line in arrival order.

R8
  A store is acknowledged on the return port once its L2 write has left the
  cluster.

R9
  A configuration change stops lookups (the input FIFOs fill and ready
  falls), applies the new way mask to victim choice at once, waits until the
  tag pipeline is empty and no fill slot holds a reserved way, clears the
  valid bits of the ways whose disable bit changed and resumes. A change of
  sharing alone clears nothing.

R10
  A tag match with some requested sectors invalid is a sector fill into the
  matching way. It needs no victim, and its install only adds sector valid
  bits.

R11
  Verdicts in one cycle take effect in core order. Core 0's store clears and
  poisons before core 1's verdict is made, and core 1 sees the result.

R12
  ``line_valid`` is read again at the verdict, and bits cleared in the same
  cycle (by a store of a lower core or a victim clear) count as cleared.
  Fill decisions of a cycle come before its verdicts, so the install they
  queue replays a same-cycle lookup of that set (R2). Hits on disabled ways
  do not count.

R13
  A store poisons fills created earlier in the same cycle by lower-numbered
  cores.

R14
  A way is reserved from its victim choice, or from the verdict of its
  sector fill, until its install is written or its fill is dropped. Victim
  choice skips disabled ways, reserved ways and ways with an outstanding
  remote read. A remote read is outstanding from its verdict until the owner
  returns its ``rc_credit``.

R15
  The owner holds a remote read while a STORE or a FILL to the same
  {set, way} is in its command FIFO, or a STORE to it is between its read
  and its write.

R16
  A fill slot for the whole line is allocated at the verdict, before any L2
  read or remote command is sent. Each sector that reaches the lanes then
  has its place, so the lanes need no FIFO and no flow control.

R17
  ``fill_ctrl`` takes one fill decision a cycle, by round robin over the
  cluster. A complete poisoned fill issues RETURN. Otherwise it chooses its
  way (the reserved way of a sector fill, if still valid and enabled, else
  RETURN), clears the victim's bit, issues FILL and queues the install.

7.3 Protocol models
-------------------

Two Murphi models check these rules before the spine and partition control logic
is written, and run under ``make model``. The message model has three
cores, one set of two ways, two lines and two sectors. The pipeline model
follows the tag pipeline cycle by cycle, with the credits, replays,
reserved slots and write slots above. Both check ownership, data, order and
deadlock, and a message that a state does not expect is an error. Their
results, whatever they leave out and each counterexample's test are to be
recorded here once the models have run. They had not run when this version
was written.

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
placed R0 and MY instead, the lanes move to the middle of the inner edge,
and the lane path gets a register in the spine (remote hit 12 cycles).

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
pins. The lane's spine share covers at least 270 um of wire and a 4:1
multiplexer. The 22 ps setup uncertainty applies within each share.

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
``l2_link_reset``, which pass one gate with the synchronized reset
(section 2.2). The reset's assertion is asynchronous and is not timed.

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

The cell counts are given in the following table. The first synthesis
figures are not yet available.

====================================  ===============  ===============
Source                                Partition        Top
====================================  ===============  ===============
first estimate of the requirements    62,000           36,000
planned in the sign-off limits        124,000          72,000
first synthesis                       to be measured   to be measured
                                      at first         at first
                                      synthesis        synthesis
====================================  ===============  ===============

The storage that the port widths and queue depths fix is derived in the
following table, in data bits held in flip-flops. The top's queues alone
hold about 24,800 bits, so its first estimate of 36,000 cells may be
exceeded. The planned 72,000 leaves room for them.

============================================  =========  ========================
Storage                                       Level      Bits
============================================  =========  ========================
input FIFO, 4 x 339                           partition  1,356
store buffer, 8 x 290                         partition  2,320
read-data registers                           partition  1,024
fill slots, 4 x 1,024                         partition  4,096
return register                               partition  1,036
``remote_out``, 2 x 1,032                     partition  2,064
partition sum, with command FIFOs             partition  about 12,200
spine input FIFOs, 4 x 8 x 339                top        10,848
miss queues, 4 x 8 x 347                      top        11,104
``line_valid``                                top        1,024
L2 response buffer, 4 x 263                   top        1,052
pseudo-LRU, 4 x 64 x 3                        top        768
============================================  =========  ========================

The sign-off runs fit about 110,000 synthesized cells at one level on
ASAP7, which is below the planned 124,000 of the partition. A level that
synthesizes above that is a case for a smaller ``BANKS``, below its accepted
range if need be, after a new design review.

13 Targets
==========

The targets are listed in the following table with the run that measures
each. Each measured figure is to be filled from that run. None has been
made yet.

=================================  ======================  ========================================  ==============
Target                             Value                   Measured by                               Measured
=================================  ======================  ========================================  ==============
clock, ``func``                    0.7407 ns at SS,        sign-off timing, partition and top,       to be measured
                                   0.63 V, 100 C, OCV      A0 and B0
hold                               SS and FF               sign-off timing                           to be measured
uncertainty                        setup 22 ps, hold 8 ps  constraints                               set
port delays                        section 10              sign-off port budgets                     to be measured
SLVT share                         at most 25%             sign-off                                  to be measured
partition utilization              66%                     project's utilization script              to be measured
channels between partitions        at most 10 um           project's floorplan check                 to be measured
routing layers                     M1 to M6 partition,     project's floorplan check, router         to be measured
                                   M1 to M7 top
static IR drop                     1.5% a level, 3% sum    sign-off power grid                       to be measured
local hit latency                  at most 9 cycles        ``+test=latency``,                        to be measured
                                                           ``local_hit_cycles``
remote hit latency                 at most 12 cycles       ``+test=latency``,                        to be measured
                                                           ``remote_hit_cycles``
local-hit throughput               1 load per core cycle   ``+test=workload``,                       to be measured
                                                           ``hit_loads_per_core_cycle``
throughput beside a store stream   1 load per core cycle   ``+test=mixed``                           to be measured
B0 ECO size                        at most 400 cells       B0 ECO run record                         to be measured
routing at macro pins              no violation            sign-off, routed partition                to be measured
=================================  ======================  ========================================  ==============
