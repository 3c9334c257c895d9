======================
Lorgues-L1D interface
======================

The cluster connects to four cores, to L2 over a credited link and to the
fabric over AHB-Lite. The ports of core K lie on the outer edge of
partition K. Inside, each partition talks to the spine over links registered
at both ends and credited, apart from the sector lanes, which need no
credit. K is the core number, 0 to 3, and each
signal is sampled on the rising edge of its clock. All ports are on ``clk``
except the AHB-Lite ports, which are on ``hclk``.

1 Ports of lorgues_l1d
======================

1.1 Core ports
--------------

Each core K has the request ports listed in the following table.

====================  ===  =====  ==============================================
Port                  Dir  Width  Function
====================  ===  =====  ==============================================
``cK_req_valid``      in   1      request present
``cK_req_ready``      out  1      request taken at an edge where valid is high
``cK_req_write``      in   1      1 for a store, 0 for a load
``cK_req_addr``       in   40     byte address, bits [6:0] ignored
``cK_req_sectors``    in   4      any non-empty set for a load, one-hot for a store
``cK_req_id``         in   6      returned with the response
``cK_req_wdata``      in   256    store data of the sector
``cK_req_wstrb``      in   32     byte enables of the store data
====================  ===  =====  ==============================================

Each core K has the return ports listed in the following table. They have
no ready, since the core always takes a response.

====================  ===  =====  ==============================================
Port                  Dir  Width  Function
====================  ===  =====  ==============================================
``cK_rsp_valid``      out  1      response present
``cK_rsp_write``      out  1      0 for load data, 1 for a store acknowledgement
``cK_rsp_id``         out  6      id of the request
``cK_rsp_sectors``    out  4      sectors of the request
``cK_rsp_data``       out  1024   sector s in bits [256s + 255 : 256s]
====================  ===  =====  ==============================================

1.2 L2 ports
------------

The L2 link has the ports listed in the following table.

=====================  ===  =====  =============================================
Port                   Dir  Width  Function
=====================  ===  =====  =============================================
``l2_req_valid``       out  1      request present, sent only with a credit
``l2_req_write``       out  1      1 for a write, 0 for a read
``l2_req_addr``        out  35     byte address bits [39:5]
``l2_req_sectors``     out  4      sectors wanted by a read, one-hot for a write
``l2_req_tag``         out  5      tag, section 7.1
``l2_req_wdata``       out  256    write data of the sector
``l2_req_wstrb``       out  32     byte enables of the write data
``l2_req_credit``      in   1      one pulse gives one request credit
``l2_rsp_valid``       in   1      one response beat present
``l2_rsp_tag``         in   5      tag of the read
``l2_rsp_sector``      in   2      sector of the beat
``l2_rsp_data``        in   256    data of the sector
``l2_rsp_credit``      out  1      one pulse frees one response buffer entry
``l2_link_reset``      out  1      high while the link is reset, section 7.3
=====================  ===  =====  =============================================

1.3 AHB-Lite ports
------------------

The AHB-Lite slave has the ports listed in the following table.

=====================  ===  =====  =============================================
Port                   Dir  Width  Function
=====================  ===  =====  =============================================
``ahb_hsel``           in   1      slave selected
``ahb_haddr``          in   12     byte address
``ahb_htrans``         in   2      NONSEQ and SEQ start a transfer
``ahb_hwrite``         in   1      1 for a write
``ahb_hsize``          in   3      byte, halfword or word
``ahb_hburst``         in   3      not used, each beat is taken as single
``ahb_hprot``          in   4      not used
``ahb_hwdata``         in   32     write data
``ahb_hready``         in   1      previous transfer complete on the bus
``ahb_hreadyout``      out  1      low for wait states
``ahb_hresp``          out  1      always 0 (OKAY)
``ahb_hrdata``         out  32     read data
=====================  ===  =====  =============================================

1.4 Clock, reset and test ports
-------------------------------

The clock, reset and test ports are listed in the following table.

=================  ===  =====  ===================================================
Port               Dir  Width  Function
=================  ===  =====  ===================================================
``clk``            in   1      cluster clock, 1.35 GHz
``rst_n``          in   1      reset of the ``clk`` domain, active low
``hclk``           in   1      AHB clock, 400 MHz, asynchronous to ``clk``
``hresetn``        in   1      reset of the ``hclk`` domain, active low
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      test mode, enables all clock gates and passes
                                   ``rst_n`` and ``hresetn`` straight through
                                   their synchronizers
``scan_in``        in   20     chain inputs, see *Lorgues-L1D integration notes*, section 6
``scan_out``       out  20     chain outputs
=================  ===  =====  ===================================================

2 Ports of l1d_partition
========================

The partition has the parameter ``BANKS`` (default 4), which must equal the
top's ``BANKS`` (default 4); the top does not pass it, since the partition
is a hardened block. Its clock, reset and
test ports are ``clk``, ``rst_n`` (synchronous, from the top's
synchronizer), ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and
``scan_out[3:0]``. The partition registers ``rst_n`` at its pin, so it enters
and leaves reset one cycle after the spine. Its outer-edge ports are the core ports of section 1.1
with the prefix ``c_`` in place of ``cK_``. ``c_req_ready`` comes from a
flip-flop, and the ``c_rsp_`` ports straight from the return register.

Inner-edge outputs come straight from flip-flops, except the lanes. Inputs
go into flip-flops, those of a FIFO through the FIFO's shift multiplexer
into its entry flip-flops. The valid, control and header fields of output
registers are reset to 0. The wide data fields (``sp_req_wdata``,
``sp_req_wstrb``, ``ro_data``, ``c_rsp_data``) are not, and are unknown
until first loaded. The inner-edge ports are listed in the following table,
with directions seen from the partition. The three ``rc_`` groups are
packed, group g in bits [W x g + W - 1 : W x g].

======================  ===  =====  ==============================================
Port                    Dir  Width  Function
======================  ===  =====  ==============================================
``sp_req_valid``        out  1      request passed to the spine
``sp_req_write``        out  1      as ``c_req_write``
``sp_req_addr``         out  40     as ``c_req_addr``
``sp_req_sectors``      out  4      as ``c_req_sectors``
``sp_req_id``           out  6      as ``c_req_id``
``sp_req_wdata``        out  256    as ``c_req_wdata``
``sp_req_wstrb``        out  32     as ``c_req_wstrb``
``sp_req_credit``       in   1      one request credit returned, for a load at
                                          its verdict, for a store when its L2
                                          write is sent
``lc_valid``            in   1      command present
``lc_op``               in   3      command, section 5
``lc_set``              in   6      set
``lc_way``              in   2      way
``lc_sectors``          in   4      sectors
``lc_id``               in   6      id of the response
``lc_slot``             in   2      fill slot
``lc_credit``           out  1      one command FIFO entry freed
``rc_valid``            in   3      remote read present, one per group
``rc_set``              in   18     set, 6 per group
``rc_way``              in   6      way, 2 per group
``rc_sectors``          in   12     sectors, 4 per group
``rc_dest``             in   6      requesting core, 2 per group
``rc_slot``             in   6      requester's fill slot, 2 per group
``rc_credit``           out  3      remote read granted, its FIFO entry freed,
                                          at most one bit a cycle
``ro_valid``            out  1      line presented to ``xbar``
``ro_dest``             out  2      requesting core
``ro_slot``             out  2      requester's fill slot
``ro_sectors``          out  4      sectors carried
``ro_data``             out  1024   line, sector s in bits [256s + 255 : 256s],
                                          not masked to ``ro_sectors``
``ro_taken``            in   1      the head presented a cycle earlier was taken
``ri_valid``            in   4      sector s written in this cycle
``ri_slot``             in   2      fill slot written
``ri_data``             in   1024   sector s in bits [256s + 255 : 256s]
``fc_release``          out  1      a fill slot has been read and is free
``fc_slot``             out  2      that slot
``fc_returned``         out  1      its line had been returned by RSLOT
======================  ===  =====  ==============================================

3 Core port protocol
====================

A request is taken at each rising edge at which ``cK_req_valid`` and
``cK_req_ready`` are both high. The partition's ready is registered, and
high while its input FIFO holds at most two of four entries and its store
buffer at most six of eight. ``cK_req_ready`` is that ready ANDed with
``rst_n`` through a reset synchronizer of the core's own, so it is low
whenever the ``clk`` domain is in reset, from the moment ``rst_n`` is
asserted.

A load asks for any non-empty set of sectors of one line. A store writes
one sector. Its ``sectors`` are one-hot, and ``wdata`` and ``wstrb`` carry
that sector's 32 bytes. Address bits [6:0] are ignored, and for a store
bits [6:5] too. A request with no sector, or a store with more than one,
is not allowed.

Every request taken gets exactly one response, and a core gets at most one
response a cycle. A load's response has ``rsp_write`` = 0, the request's id
and sectors, and the requested sectors' data. The other sectors read 0. A
store's acknowledgement has ``rsp_write`` = 1, the store's id and sector,
and data 0. It comes only after the store's L2 write has been sent on the
L2 link, and an earlier acknowledgement is an error. Responses can come in
another order than the requests. The cache returns the id as it was given
and does not check it.

Only commands of the core's own stream load its return register. After a
reset of the ``clk`` domain, ``cK_rsp_valid``, ``cK_rsp_write``,
``cK_rsp_id`` and ``cK_rsp_sectors`` therefore read 0 from the release of
``rst_n`` until the core's first request after it is taken.

4 Registers
===========

The AHB-Lite slave holds the registers listed in the following table, at
word offsets of ``ahb_haddr``.

======  ===============  =======  =====  ======  ======================================
Offset  Name             Bits     Reset  Access  Function
======  ===============  =======  =====  ======  ======================================
0x000   ``WAY_DISABLE``  [15:0]   0      RW      bit 4K + w disables way w of core K
0x000   ``WAY_DISABLE``  [31:16]  0      RO      read 0
0x004   ``SHARING``      [0]      1      RW      1 serves remote hits, 0 makes each
                                                 core private
0x008   ``STATUS``       [0]      0      RO      1 while a configuration change is on
                                                 its way to, or applied in, ``clk``,
                                                 and while the ``clk`` side fetches
                                                 the registers after its reset
other                                            read 0, writes ignored
======  ===============  =======  =====  ======  ======================================

Byte and halfword writes update only the addressed bytes, and an
``ahb_hsize`` above 2 is taken as a word. All transfers end OKAY. A
transfer completes without wait states, except a write, to any address,
while ``STATUS`` [0] is 1. It is held with ``ahb_hreadyout`` low in its
data phase until ``STATUS`` [0] falls. A write that changes
``WAY_DISABLE`` or ``SHARING`` starts a configuration change, applied as
described in section 9.11. A write of the value already held starts none. A
read in the transfer after a write returns the written value.

When ``SHARING`` is 0, a lookup that would be a remote hit is a miss.
Stores still invalidate the other cores' copies.

The slave leaves reset at the second ``hclk`` edge after ``hresetn`` rises,
through its synchronizer. Until then it takes no transfer and holds
``ahb_hreadyout`` high, so the bus must not address it before the third
edge.

5 Command stream
================

The spine sends core K's command stream to partition K on ``lc_``, at most
one command a cycle. The commands are listed in the following table.
"Banks" gives the banks that a command uses, and "Response" what it puts on
the return port.

=====  ==========  ============  ====================================  ================================
lc_op  Command     Banks         Action                                Response
=====  ==========  ============  ====================================  ================================
0      ``READ``    its sectors,  reads ``sectors`` of {set, way}       load data, ``id``, ``sectors``
                   all at once
1      ``STORE``   its sector,   pops the store buffer head, reads     none
                   read, then    its sector of {set, way}, merges the
                   write two     strobed bytes, writes it back
                   cycles later
2      ``SPOP``    none          pops the store buffer head (store     none
                                 without a valid local copy of its
                                 sector)
3      ``FILL``    its sectors,  writes slot ``slot``'s ``sectors``    load data from the slot, unless
                   all at once   into {set, way}, releases the slot    RSLOT has returned it
4      ``RETURN``  none          releases slot ``slot`` without a      load data from the slot, unless
                                 bank write                            RSLOT has returned it
5      ``RSLOT``   none          if slot ``slot`` holds all            load data from the slot, if
                                 ``sectors``, marks it returned        complete, else nothing
6      ``STACK``   none          none                                  acknowledgement, ``id``,
                                                                       ``sectors``
=====  ==========  ============  ====================================  ================================

Code 7 is not used. Commands issue and take effect in stream order, and the
return port carries their responses in the same order. A READ or FILL
waits whole until all banks of its sectors grant it. ``lc_sectors`` of a
STORE or SPOP is the store's one-hot sector, and a STORE uses the bank that
it selects. STORE and SPOP pop the store buffer two edges after they issue.
The next command that uses a bank issues three edges after a STORE at the
earliest, when the STORE's write edge has passed. SPOP, STACK, RSLOT and
RETURN use no bank and can issue in between. An RSLOT that finds its slot
incomplete has no effect that the ports show. ``lc_sectors`` of a FILL,
RETURN and RSLOT are the load's requested sectors, which are also the
sectors that the slot receives.
``lc_id`` is the load's id. A slot is released by its FILL or RETURN, which
pulses ``fc_release`` with the slot and clears its sector-present mask and
returned flag. Fill slot state (allocation, expected and arrived sectors,
poison) is kept in the spine. The partition keeps the data, the
sector-present mask and the returned flag.

6 Remote and lane protocols
===========================

6.1 Remote commands
-------------------

Group g of partition K's ``rc_`` port carries the remote reads of core
(K + 1 + g) mod 4, with the requester also given in ``rc_dest``. The spine
starts with four credits per group. The owner grants at most one remote
read a cycle, in all its banks in the same cycle. It grants a remote read
when the following hold.

- Its banks are free of the local stream and of a STORE's write. In B0
  the local stream gives way, whole, in a cycle in which the arbiters'
  age count stands at 4 (*Lorgues-L1D specification*, section 6.2).
- ``remote_out`` has room. The room is a count of two, taken at the grant
  and returned on ``ro_taken``.
- It is not held. A remote read is held while a STORE or a FILL to the
  same {set, way} is in the command FIFO or arrives on ``lc_`` at the same
  edge, or a STORE to it is between its read and its write. The hold ends
  in the cycle after the write (R15).

At the grant the owner pulses ``rc_credit`` for the group. The line read
enters ``remote_out`` with its ``dest``, ``slot`` and ``sectors``.

6.2 Remote-out lanes
--------------------

``remote_out`` presents its head on ``ro_`` with ``ro_valid`` high. In
that cycle ``xbar`` either grants it or leaves it. If it granted the head,
the spine drives ``ro_taken`` high in the next cycle. The partition must
present the same head in that cycle, since ``xbar`` then passes it on to
the requester's ``ri_`` lanes, and takes no new grant from it. On
``ro_taken`` the partition pops the head. An owner therefore sends at most one line in
two cycles. ``ro_data`` is not masked, so its lanes outside ``ro_sectors``
carry any value. ``ri_valid`` selects the lanes that are written at the
requester.

6.3 Lanes into the partition
----------------------------

``xbar`` picks, for each requester and cycle, one source by round robin
among the three owners whose head is addressed to it and the L2 response
buffer head of that core. A waiting source passes at most one line or beat
of each other source before its own (*Lorgues-L1D specification*, section
5.7). On ``ri_`` lane s writes sector s of fill slot ``ri_slot``, and all
lanes of one cycle carry the same slot. A remote line uses the lanes of its
sectors in one cycle, an L2 beat one lane. The lanes
have no flow control, since each sector goes to a slot that was allocated
for it before its read was sent (R16). The partition registers the lanes at
its pins and writes the slot one edge later. In the cycle between, the
data stage counts the sector as present in its slot and returns its data
from the register, so an RSLOT right behind its line still returns it. A
FILL writes the banks from the slot, which it reaches only after the fill
decision in the spine. ``xbar`` reports the sectors written
to ``fill_ctrl``, which sees each slot complete.

6.4 Remote hit timing
---------------------

The following table gives the edges of a remote hit without contention,
counted from the request's acceptance as in *Lorgues-L1D specification*,
section 5.1.

====  ====================================================================
Edge  Event
====  ====================================================================
4     verdict, ``rc_`` command to the owner, fill slot allocated
5     owner's remote command FIFO
6     owner's grant and ``rc_credit``
7     owner's read-data register, RSLOT sent on the requester's ``lc_``
8     owner's ``remote_out``, ``ro_valid`` high, RSLOT in the requester's
      command FIFO
9     grant register of ``xbar``, the line on ``ri_`` and ``ro_taken`` high
10    requester's lane register loaded from ``ri_``
11    requester's return register loaded by RSLOT, fill slot written
====  ====================================================================

A line that waits at the crossbar arrives after its RSLOT, and the load is
answered by the slot's FILL or RETURN instead. The latency of a remote hit
behind one L2 beat of its requester is derived in *Lorgues-L1D
specification*, section 5.7.

7 L2 link
=========

7.1 Requests
------------

The cluster sends a request only while it holds a request credit, one per
request, and holds none after reset. L2 gives credits with
``l2_req_credit`` pulses, with at most eight outstanding. Requests leave in
dispatch order over all four cores, and requests dispatched in the same
cycle by core number (R7). The ``l2_req_`` ports come from flip-flops;
``l2_req_valid`` is gated with the link's reset synchronizer, so that it
is low from the assertion of ``rst_n``.
``l2_req_valid``, ``l2_req_write``, ``l2_req_sectors`` and ``l2_req_tag``
are reset; ``l2_req_addr``, ``l2_req_wdata`` and ``l2_req_wstrb`` are not,
and are unknown until the first request.
Their fields are listed in the following table.

=========  ===============================  ===========  ========================
Request    ``l2_req_addr`` [1:0]            ``sectors``  ``l2_req_tag``
=========  ===============================  ===========  ========================
read       0                                wanted       {core, 0, slot}
write      the sector                       one-hot      {core, 1, 0, 0}
=========  ===============================  ===========  ========================

A write carries its data and byte enables and gets no response. A read's
tag is unique while any of its beats is owed, because its fill slot stays
allocated until the line has arrived and been read.

7.2 Responses
-------------

L2 returns one beat per sector asked for by a read, in any order and
interleaved with other reads, and only while it holds a response credit.
Tag bits [4:3] name the core and bits [1:0] the fill slot. L2 must not send
a beat that is not owed. The cluster has a four-entry response buffer, and
pulses ``l2_rsp_credit`` once for each entry that ``xbar`` empties. L2 is
assumed to serve the requests for one line in arrival order, so a read
behind a write to the same bytes returns the written data.

7.3 Link reset
--------------

``l2_link_reset`` rises in the cycle in which ``rst_n`` is asserted, and
falls at the first ``clk`` edge after the top's synchronized reset is
released. The reset has emptied the response buffer by then. While it is
high the cluster sends nothing, with ``l2_req_valid`` and
``l2_rsp_credit`` low from the assertion of ``rst_n``, and ignores ``l2_rsp_valid`` and
``l2_req_credit``, and L2 must drop all responses that it owes and take its
request credits as returned. The link then starts as listed in the
following table.

======  ===============================================================
Step    Event
======  ===============================================================
1       ``l2_link_reset`` falls
2       the cluster pulses ``l2_rsp_credit`` once a cycle, four times
3       L2 pulses ``l2_req_credit``, up to eight
4       the first request leaves, with the first credit held
======  ===============================================================

Steps 2 and 3 can overlap.

8 Configuration handshake
=========================

The ``clk`` side of ``ahb_cfg`` starts from the defaults after its reset and
asks the ``hclk`` side for the register values, which arrive as a change.
Each change crosses by a four-phase request and acknowledgement handshake
through two-stage synchronizers, which is correct only while ``clk`` is
faster than ``hclk``. ``STATUS`` [0] is 1 from the write that starts a
change until the ``clk`` side reports it applied. After a ``clk`` reset,
``STATUS`` [0] reads 1 from at most three ``clk`` cycles and three ``hclk``
cycles after ``rst_n`` rises until the fetched registers have been applied. After
``hresetn`` is released, the defaults are sent as a change.

9 Requests that meet
====================

This section states the outcome wherever requests can meet on one address
or one resource, or states that the order is free.

9.1 Order of effects
--------------------

Each request takes effect at its verdict, four edges after its acceptance
at the earliest and before its response. Verdicts are ordered by cycle, and
within a cycle by core number, 0 first. Requests of one core reach their
verdicts in the order in which they were taken. The writes of stores to one
line leave on the L2 link in the order of their verdicts, so the link shows
that order to a checker.

A load returns, for each requested byte, the value of the last store to
that byte before the load in verdict order, or the value from L2 where no
store has written it. The only exception is the remote hit of section 9.4,
which may also return values of the owner's later stores. Seen at the
ports, a load must show, byte by byte, the following stores.

- Every older store of its own core.
- Every store of another core that was acknowledged before the load was
  taken.

A store is seen when the byte holds its value or that of a later store in
L2 link order. Another core's store that was not yet acknowledged may or
may not be seen, unless L2 link order already places it before a store that
must be seen.

Two loads of one core to one byte never return values in the reverse of
L2 link order.

9.2 One line from two cores
---------------------------

The outcomes for requests of two cores to one line are listed in the
following table.

=====================  ====================================================
Requests               Outcome
=====================  ====================================================
two loads              Both return the line. Each that misses reads L2 and
                       installs its own copy. A load after the other's
                       install is a remote hit. The order between them is
                       free.
two stores             Both writes go to L2 in verdict order, and the later
                       one's bytes stand. Each store clears the other
                       cores' copies, so after both only the later storer's
                       copy can remain valid.
load and store         The load returns old or new bytes by verdict order
                       (section 9.1). A load after the store never hits a
                       stale copy, because the store cleared the other
                       copies at its verdict and poisoned the pending fills.
several owners         A remote hit reads from the lowest-numbered owner,
                       in its lowest matching way.
=====================  ====================================================

Verdicts on one line that fall in the same cycle or in adjacent cycles
have the outcomes listed in the following table. Only an accepted store
clears or poisons. A replayed store does neither.

==============================================  ==============================================
Verdicts                                        Outcome
==============================================  ==============================================
a lookup and a store of a lower-numbered core   The lookup replays.
in the same cycle
a store and fills of its line created in the    The store poisons them, whichever core made
same cycle                                      them.
a lookup one cycle after its own core's         The lookup ignores the other cores' copies. It
accepted store                                  is a local hit or goes to L2.
a lookup one cycle after another core's         The lookup replays.
accepted store
a lookup whose set has an install queued or in  The lookup replays (R2).
progress, or a fill deciding its victim
==============================================  ==============================================

9.3 One line from one core
--------------------------

A load after a store of the same core returns the stored bytes. With a
local copy the STORE precedes the READ in the stream and completes its
write first. Without one the load misses and its L2 read follows the write
on the link. A fill is pending from its allocation at the verdict until its
install is written or its RETURN has issued. A second request of a core to
a line with a pending fill of that core replays until then, unless it is a
local hit on all its sectors (R5). A store in that position also replays,
unless it finds the core's own copy with its sector valid and goes out as a
STORE. A replayed store then updates the installed copy or, after a
RETURN, goes out as SPOP.

9.4 Store against remote read
-----------------------------

Core R's remote hit reads core O's copy. The outcomes against a store to
the line are listed in the following table.

=======================================  =====================================================
Case                                     Outcome
=======================================  =====================================================
O's store before R's verdict             R sees O's copy, updated in place. If the STORE
                                         has not written yet, the remote read is held behind
                                         it (R15). It returns the new data.
O's store after R's verdict, its STORE   The remote read is held (R15) and returns the new
in O's command FIFO, or arriving on      data. The store poisons R's fill, which returns the
``lc_``, before the grant                line and does not install it.
O's store after R's verdict, its STORE   The remote read returns the old data, and R's fill
reaching the FIFO after the grant        is poisoned.
another core's store before R's          O's copy was cleared, so R misses and reads L2 after
verdict                                  the write. It returns the new data.
another core's store after R's verdict   The read returns O's data as at R's verdict, and
                                         R's fill is poisoned. O's way cannot be refilled
                                         before the read, because the remote read keeps it
                                         from victim choice (R14).
=======================================  =====================================================

9.5 Fill against store
----------------------

A store poisons all fills of its line that are pending at its accepted
verdict, in all cores, including fills created in the same cycle (R4,
R13). A poisoned fill still returns its line to the load that caused it,
with the data of its own read, and issues RETURN in place of FILL. Nothing
is installed, and the next request of that core for the line replays until
the RETURN, then misses and reads the new data. A poison that arrives while
the fill is choosing its victim can come after the victim has been
cleared. The victim's line is then lost from the cache, though not from
L2. A store can only meet a fill whose install is queued by replaying
(R2), after which it clears the installed copy or updates it.

9.6 Sector fill
---------------

A load whose own way holds the line with some requested sectors invalid
reads all its requested sectors from L2 into that way, even when another
core holds them all. The way is reserved until the install, and the install
only adds sector valid bits. If the way has been cleared or disabled by the
time the fill decides, the fill issues RETURN. Valid sectors of the way
stay readable by local hits and remote hits in the meantime. A FILL
rewrites them with the same data, since any store to them in between
poisons the fill, and a remote read of that way waits behind the FILL
(R15). A store to a present line whose sector is invalid is an SPOP and
starts no sector fill.

9.7 Replay
----------

A replay is seen at the ports only as latency. A replayed request has no
effect, and the younger requests of its core are replayed with it, so the
order of one core is kept. Requests of other cores go on. Each replay
delays the request's verdict by three cycles, and by any cycle in which an
install keeps its core from issuing.

9.8 Same bank
-------------

A bank grants one request a cycle. In A0 the local stream always wins and
the three remote groups share the cycles that it leaves, by round robin. A
group whose read is blocked by the local command keeps its turn, and no
other group is granted in that cycle. In B0 the candidate wins over the
local command once the arbiters' age count stands at 4, and a held read
never does (*Lorgues-L1D specification*, section 6.2). Reads in either
order return the same data. A write meets a read of the same
{set, way} only as a STORE or FILL against a remote read, which R15
orders, or within one stream, which is in order. The order between local
and remote reads of one bank is otherwise free.

9.9 Return port, fill slots and lanes
-------------------------------------

Each core has four fill slots, and a verdict that needs one when none is
free replays. A slot is free again once the partition has released it
(``fc_release``) and its install has been written. A remote line gets
exactly one response, from its RSLOT if
the line is complete when the RSLOT reaches the return stage, else from its
FILL or RETURN. A command inserted by ``fill_ctrl`` or ``dispatch`` takes the
stream slot of its cycle, and a verdict that needs that slot replays. Two
owners and L2 can address one requester in one cycle. ``xbar`` passes one
and holds the others, by round robin. The order of lines into a fill stage
is free, since each sector has its slot.

9.10 L2 link
------------

Requests for one line leave in verdict order, whichever cores they come
from, and a read behind a write to the same bytes returns the written data.
Beats of different reads can interleave in any order. A response buffer
head for a core whose lanes are taken that cycle waits for the next round.

9.11 Configuration change under traffic
---------------------------------------

A change is applied in the following steps.

1. The ``clk`` side takes the new values (``cfg_update``). From the next
   edge no lookup issues and every verdict replays. The input FIFOs fill
   and ``cK_req_ready`` falls.
2. The new way mask and ``SHARING`` apply at once to hits and to victim
   choice.
3. The hold lasts until all four tag pipelines are empty, no fill slot
   holds a reserved way and no fill decision is in its act stage, the
   one that clears a victim and issues FILL or RETURN.
4. In one cycle, the valid bits of the ways whose disable bit changed are
   cleared. A change of ``SHARING`` alone clears nothing.
5. The hold is released as the ``clk`` side reports the change applied
   (``cfg_applied``), lookups resume, and ``STATUS`` [0] falls once the
   report has crossed to ``hclk``.

A change taken during the hold adds its changed ways to the clear of step
4. Requests whose verdict was accepted before step 1 keep the old
configuration, except that their fills choose victims under the new mask.
Requests after step 5 see the new one. No fill installs into a disabled
way, and a re-enabled way starts empty. A sector fill whose way has been
disabled, or a fill with all ways of its core disabled, returns its line
and installs nothing. Remote hits already issued when sharing is turned off
complete.

9.12 Reset in mid-traffic
-------------------------

The outcomes of a reset under traffic are listed in the following table.

========================  =========================================================
Reset                     Outcome
========================  =========================================================
``rst_n`` alone           Each request taken before the reset is dropped without a
                          response. A store whose L2 write has left the cluster is
                          done in L2, without acknowledgement. Other stores are
                          lost. All lines become invalid. L2 drops the responses
                          it owes. The AHB registers keep their values and apply
                          as a change once the ``clk`` side is out of reset.
                          ``STATUS`` [0] is 1 until they have been applied
                          (section 8).
``hresetn`` alone         Core traffic goes on with the configuration in force. No
                          AHB transfer is taken during the reset. After it the
                          defaults apply as a change, which holds the core ports
                          for the time of one change.
both                      Each of the above.
first access after        A request presented in the first cycle in which
``rst_n``                 ``cK_req_ready`` is high is taken. It misses, and its
                          read waits in the miss queue for the first request
                          credit from L2.
first access after        A transfer started at the third ``hclk`` edge after
``hresetn``               ``hresetn`` rises, the first that the slave takes, completes.
                          A write during the change of defaults gets wait states.
========================  =========================================================

9.13 Cases of the second review
-------------------------------

The second design review worked five cases through the pipeline. The
following table gives the outcome that the rules above give each.

=====  ==========================================  ================================================
Case   Requests                                    Outcome
=====  ==========================================  ================================================
SR-1   A fill completes and chooses as victim a    Not possible. A way is reserved from its victim
       way that another fill of the same core is   choice, or its sector-fill verdict, until it is
       filling.                                    installed or dropped. Victim choice skips
                                                   reserved ways, and R9 drains them all.
SR-2   Core K stores to a line valid only in core  The store clears O's valid bit at its verdict.
       O, and K's next load to it reaches its      The load, one cycle behind its own core's
       verdict one cycle later.                    store, ignores the other cores' copies, so it
                                                   misses and reads L2 after the write. A lookup
                                                   of a higher core in the store's own cycle
                                                   replays, and a fill of the line created in that
                                                   cycle is poisoned.
SR-3   A remote read reaches the owner while the   The owner holds the remote read while a STORE
       owner's STORE to that {set, way} waits in   or a FILL to that {set, way} is in its command
       its command FIFO.                           FIFO or arriving on ``lc_``, or a STORE to it
                                                   is between its read and write. The read returns
                                                   the stored bytes.
SR-4   A remote hit's verdict and a victim clear   Victim choice skips ways with an outstanding
       of the same way fall close together.        remote read. A lookup whose set has a fill
                                                   choosing and clearing its victim replays (R2),
                                                   and a lookup after the clear sees it.
SR-5   Partly received lines fill the lane         Not possible. A fill slot for the whole line
       buffers and stop the lanes for every core.  is allocated at the verdict, before any L2
                                                   read or remote command, so every sector has its
                                                   place and the lanes need no FIFO.
=====  ==========================================  ================================================
