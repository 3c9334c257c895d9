============================
Lorgues-L1D design review
============================

1 Plan review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. Each worked concrete cases through the
plan, covering ordinary operation, limits, errors and mode changes, and
the budgets. The findings are listed in the following table, with the fix now
in the specification and the test or run that covers it. Testbench runs are
named by their ``+test`` argument of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 33 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A bank hold (each A0 store's write slot, each aged B0 remote read)
       reaches dispatch and the core's ready two to three edges late across
       the registered boundary. One hold register keeps one command, so
       commands are lost or taken twice.
     - Requests and commands cross on credited links with receive FIFOs of
       at least four entries. Core ready is registered from the input FIFO.
       The tag pipeline replays instead of stalling.
     - Pipeline model. ``+test=store``, stores and loads alternating on
       all cores, with each response checked.
   * - DR-2
     - high
     - While core 0 issues a local hit every cycle, its misses, remote hits
       and store acknowledgements never return, because fill writes ranked
       last and local hits took all return slots. The full fill stage then
       blocks the lanes and the shared L2 response buffer, and the other
       cores stop. B0 does not help.
     - FILL, RETURN and STACK are commands of the core's ordered stream,
       inserted ahead of new lookups. A remote hit reserves its return slot
       with an RSLOT.
     - ``+test=miss``, a miss and a remote hit inside a sustained local-hit
       stream, with their latency bounded. Pipeline model deadlock check.
   * - DR-3
     - high
     - Two owners send a line to one requester in the same cycle, and one
       line is lost at the requester's single set of lanes.
     - ``remote_out`` has two entries, and a remote read is granted only
       with one free. ``xbar`` passes one source per requester a cycle and
       holds the others. Each line's fill slot is allocated before its read
       (SR-5).
     - ``+test=remote``, two remote hits of one core to two owners on
       consecutive cycles. Message model.
   * - DR-4
     - high
     - A store replayed on an install in its set is passed by a younger
       load of its core, which returns the data from before the store. The
       converse happens through R5.
     - A replay takes all younger requests of the core with it. The order
       of one core is stated in *Lorgues-L1D specification*, section 7.1.
     - Pipeline model, order of one core. ``+test=store``, a store and a
       load to one line with installs in the same set.
   * - DR-5
     - high
     - A reset of ``clk`` alone loses L2's request credits and deadlocks,
       lets a response to a tag from before the reset install as a new
       miss, and overflows the response buffer.
     - ``l2_link_reset``. L2 clears its credits and drops the responses it
       owes, and the cluster ignores the link while it is high.
     - ``+test=reset``, ``rst_n`` with misses and stores in flight, then an
       access in the first cycle after the reset.
   * - DR-6
     - high
     - The nets crossing the centre line inside a 100 um spine need about
       5,300 vertical tracks against about 4,400.
     - The spine's width is derived from that cut at 75% of the vertical
       tracks, about 160 um.
     - Top trial floorplan and top trial global route, with no overflow in
       the centre band and the congestion map in the run record.
   * - DR-7
     - high
     - A partition flipped in y (``u_part1``, ``u_part3``) cannot have both
       its M4 and its M6 pins on the platform's tracks at any placement.
     - M6 tracks at offset 0.020 um at both levels, and flipped copies with
       their top edge at 0.168 um modulo 0.192. The fallback is R0 and MY
       with a lane register.
     - Top trial floorplan, all partition pins on track, and the DRC deck
       on the offset tracks.
   * - DR-8
     - medium
     - A core streaming stores or misses fills the read-merge-write engine
       with invalidations and installs, and halves the other cores' local
       hits.
     - Line valid bits are flip-flops. Invalidations and victim clears take
       no SRAM cycle, and only installs use ``tag_update``.
     - ``+test=mixed``, local hits on three cores while the fourth streams
       stores, with the rate in *Lorgues-L1D specification*, section 13.
   * - DR-9
     - medium
     - A load of a sector missing from a present line takes a second way
       for the line. A later store updates one copy and leaves the other
       stale.
     - R10. A tag match with missing sectors fills the matching way and
       needs no victim.
     - Message model with two sectors. ``+test=sector``, loads of sector 0
       and then sector 2 of one line, and no set holding a line twice.
   * - DR-10
     - medium
     - With all ways of a core disabled, its fills never install or drop,
       and the core stops after eight misses.
     - A fill with no eligible way is treated as poisoned. Its line is
       returned and nothing is installed.
     - ``+test=config``, all ways of one core disabled under traffic.
   * - DR-11
     - medium
     - A way disabled under traffic receives a fill that chose it before
       the change and keeps a valid line.
     - R9. The new mask applies to victim choice at the hold, and fills
       that hold a way drain before the ways are cleared.
     - ``+test=config``, a way disabled with misses outstanding, then no
       hit in that way.
   * - DR-12
     - medium
     - Reading the B0 change as 80 gates and 12 flip-flops per arbiter
       uses 368 of the 400 cells before any repair.
     - The figure is for the four arbiters together, a 3-bit age count in
       each.
     - B0 ECO run record, cells added and moved against 400.
   * - DR-13
     - medium
     - The spine's south third held four miss queues (about 4,000 um² of
       flip-flops) beside four tag macros and the lane crossings, at about
       72% of its free area.
     - Each miss queue sits beside the replica of its core, and only ``l2_link``
       stays south. Each third is held to 66% of its free area.
     - Top trial placement, with the density of each third in the run
       record.
   * - DR-14
     - medium
     - The partition outline gave 67.5% utilization, not 66%, and left out
       the hold buffers at the SRAM inputs.
     - The outline is derived from the placed cell area with hold buffers,
       and the macros, at 66%. The free-area density is stated beside it.
     - The project's utilization script on the placed partition, in CI.
   * - DR-15
     - medium
     - The SRAM pins lie along a long edge, 84 um deep into each bank
       channel, with 534 signals per channel against about 485 tracks in
       10 um.
     - Channels of 14 um. South row R0 and MY, north row MX and R180, so
       the address pins sit at the channel mouths. M5 and M6 over the
       macros are kept for pin escapes.
     - Partition trial global route with no overflow in the channels.
       Routed partition with no violation at any macro pin.

2 Second review
===============

The pipeline and protocol decisions taken after the plan (credits, fill
slots, reserved ways, the command stream) had the same review. Its cases
are listed in the following table. The rules named are those of
*Lorgues-L1D specification*, section 7.2.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 33 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - A fill completes and chooses as victim a way in which another fill
       of the same core, or a sector fill, is in progress. Two installs
       land in one way, and its tag and data disagree.
     - A way is reserved from its victim choice, or from its sector-fill
       verdict, until it is installed or dropped. Victim choice skips
       reserved ways, and a configuration change drains them all (R9,
       R14).
     - ``+test=races``. Pipeline model.
   * - SR-2
     - high
     - A load directly behind its own core's store, to a line valid only
       in another core, reads the valid bit before the store's clear and
       remote-hits the stale copy.
     - ``line_valid`` reads see the writes pending for the next edge. A
       lookup one cycle behind its own core's store ignores the other
       cores' copies, and one behind another core's store replays. A lookup
       replays on a lower-numbered core's store to its line in the same
       cycle, and a store poisons the fills of its line created in its
       cycle (R11 to R13).
     - ``+test=races``. Pipeline model.
   * - SR-3
     - high
     - A remote read is granted ahead of the owner's own STORE, waiting in
       the owner's command FIFO, and returns the line without the store
       although its verdict came after it.
     - The owner holds a remote read while a STORE or a FILL to the same
       {set, way} is in its command FIFO or arriving on ``lc_``, or a STORE
       to it is between its read and write. A remote hit after the install
       could otherwise pass the FILL (R15).
     - ``+test=races``.
   * - SR-4
     - high
     - A remote hit and the owner's victim clear of the same way cross, and
       the remote read returns the data of the line refilled into the way.
     - Victim choice skips ways with an outstanding remote read. A lookup
       whose set has a fill choosing its victim replays (R2, R14).
     - ``+test=races``. Pipeline model.
   * - SR-5
     - high
     - Partly received lines fill the lane buffers, the lanes stop, and the
       whole cluster hangs.
     - A fill slot for the whole line is allocated before any L2 read or
       remote command, so each sector has its place and the lanes need no
       FIFO (R16).
     - ``+test=random``. Message model deadlock check.

3 Changes after the reviews
===========================

The changes of the architecture made during implementation were worked
through in the same way. The following table gives the failing case that
each change had to survive and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - CR-1
     - high
     - The store data queue holds each store's data once, from its arrival
       until its L2 write. A core with eight stores waiting for L2 still
       sends a ninth store, which finds no entry.
     - A store's request credit returns only when its L2 write is sent,
       so the stores in the spine never exceed the eight credits, and the
       queue has eight entries.
     - ``+test=mixed`` (store stream at 0.335 a cycle beside three local
       hit streams at 1.000), ``+test=store``, ``+test=random``.
   * - CR-2
     - medium
     - The partition registers its reset at the pin, so it leaves reset
       one cycle after the spine. A core request taken in that cycle reaches
       a partition still in reset.
     - The core's ready comes from the partition's own registered ready,
       which stays low until the partition is out of reset, and the top
       also gates it with a synchronized reset (CR-4).
     - ``+test=reset``: an access in the first cycle after each reset.
   * - CR-3
     - medium
     - The lanes through the crossbar miss their cycle at the top's
       placement by 14 to 57 ps, by placement, while the spine's part of
       the path takes 490 to 510 ps against its 370 ps (runs "top rework"
       and "top lanes").
     - ``xbar`` registers its grant, and the line crosses in the next
       cycle, in which its owner still presents it before it sees
       ``ro_taken``. The L2 beat leaves its buffer at the grant and is held
       for that cycle. The remote hit takes 12 cycles, the specification's
       limit. The RSLOT issues three edges after the verdict, so that it
       still meets its line in the fill slot, and the arrival report to
       ``fill_ctrl`` follows the registered grant, so that no slot
       completes before its last sector is written. A register of all
       lanes after the multiplexers, tried first, took 4,100 flip-flops and
       brought the top to between 107,000 and 109,000 synthesized cells,
       against the 108,000 that sign-off allows.
     - ``+test=latency`` (``remote_hit_cycles`` 12, bound 12),
       ``+test=remote``, ``+test=races``. Pipeline model with the lane's
       fourth cycle and the longer RSLOT delay. Run "top lanes".
   * - CR-4
     - medium
     - The gate of each core's ready takes the spine's synchronized reset,
       whose buffer tree reaches the die edges, and misses the ready
       output's budget by up to 109 ps (run "top rework"). A synchronizer
       of the gate's own releases a cycle apart from the spine's, and a
       request taken in that cycle would meet logic still in reset.
     - Each gate has a reset synchronizer of its own beside the port. An
       earlier release takes nothing, since the partition's registered
       ready stays low until the partition has left reset.
     - ``+test=reset``: an access in the first cycle after each reset.
       Run "top lanes".
   * - CR-5
     - medium
     - The line valid read for the compare stage runs through a 64-way
       multiplexer after the set register and misses its cycle (run "top
       rework"). Read a cycle earlier, at issue, it misses a store's clear
       or a victim clear that lands at the edge of the compare stage, and
       the lookup hits a copy already invalidated (R12, SR-2).
     - The row is read at issue into a register beside the compares, and
       the compare stage applies to it the writes pending for its own edge.
       The result equals a read at the compare stage.
     - ``+test=races``, ``+test=store``, ``+test=random``.
   * - CR-6
     - medium
     - The lanes leave 185 ps in the receiving partition. The fill stage
       decoded ``ri_valid`` and ``ri_slot`` into the enables of its 16 clock
       gates, which are clocked about 120 ps ahead of their registers and
       ask 54 ps of setup, and missed by up to 138 ps at SS (run "part
       routed"). Load enables in place of the gates put a fan-out of 256 on
       each decode in the same time. A register of the lanes, read only
       after it has written the slot, adds a cycle to the remote hit, which
       is at the specification's limit of 12.
     - The lanes are registered at the pins, without an enable, and the
       slot is written from that register one edge later through the
       gates, whose enables then come from flip-flops. In the cycle between,
       the data stage counts the sector in the register as present in its
       slot and returns its data from there. A FILL comes only after the
       fill decision, so the bank write reads the slots alone. The lanes
       in take the crossbar's minimum delay of 20 ps (specification,
       section 10), so that hold padding at FF leaves room for setup at SS.
     - ``+test=latency`` (``remote_hit_cycles`` 12), ``+test=remote``,
       ``+test=races``. The testbench fails in five runs with the return
       path from the lane register cut. Runs "part lanes" and "part
       split".
   * - CR-7
     - low
     - A remote line that loses one cycle at the crossbar to an L2 beat of
       its requester crosses after its RSLOT, so the load is answered by
       the FILL at edge 24 instead of 12 (specification, section 5.7; found
       by the crossbar test of ``+test=latency``). One cycle of wait costs
       twelve.
     - None in this stepping: the specification's 12-cycle limit holds
       without contention, and the crossbar's round robin bounds the wait
       to one line or beat of each other source. Holding the RSLOT for a
       late line is a candidate for a later stepping.
     - ``+test=latency`` (``remote_beside_fill_beats``, bound 24 cycles,
       ``FIGURE remote_hit_beside_fill_beats_cycles``).

4 B0 review
===========

The arbiter change of the B0 stepping had the same review, on the
requirements, the specification and the B0 plan. Its findings are listed in
the following table, with the fix now in the plan or the specification.
Assertions are named by their labels, those of the arbiter checks bound
into every ``bank_arbiter`` and ``copies_equal`` of ``l1d_partition``.
Figures are those of ``make sim-b0`` with the B0 RTL and testbench patches.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
   * - BR-1
     - medium
     - With the count at 4 and the only ready read in a STORE's write slot,
       a head without banks (SPOP, RETURN, RSLOT, STACK) would be stopped in
       a cycle in which no remote read can start. An RSLOT stopped so at the
       requester would make its remote hit 13 cycles.
     - None in the logic. Only a head that uses a bank requests the
       arbiter, since ``local_request`` carries the head's banks, and a
       head without banks issues beside it. ``remote_first`` therefore
       stops only a head that uses a bank, as proposed, at no extra gate.
       A requesting head also means that no write slot blocks at
       ``BANKS`` = 4, so a ready read is then always the candidate.
     - ``aged_local_waits``, ``aged_stream_grant``. ``+test=starvation``,
       ``+test=latency`` (``remote_hit_cycles`` 12), ``+test=store``,
       ``+test=random``.
   * - BR-2
     - medium
     - The claims for ``BANKS`` = 2 (a local read in its second cycle is
       never stopped, bounds of 5 and 17 cycles) are never run.
     - ``+test=starvation`` runs at ``BANKS`` = 2 on a copy whose
       partition default is 2, with its bounds of 5 and 17 cycles read at
       the owner's pins, and ``aged_stream_grant``, which fired in a local
       read's second cycle, is bound at ``BANKS`` = 4 only. The other tests
       bound the latencies of ``BANKS`` = 4 and are not run at 2. A
       scratch copy at 2 failed ``latency`` and ``mixed`` on those bounds
       in A0 and B0 alike.
     - ``make sim-b0-two-banks`` (``remote_wait_cycles_b0_two_banks`` 4,
       ``remote_wait_head_cycles_b0_two_banks`` 16), run "b0 bench".
       Open for the other tests and for steps 4 to 6 of the starvation
       test.
   * - BR-3
     - medium
     - The timing table leaves out the remote heads as start points of
       the local grant, the endpoints of the changed cones and the hold
       from ``remote_age``, so the one-cycle grant is not shown.
     - Confirmed by synthesis: the command FIFO pop from the remote heads
       is the worst path of the B0 partition before repair, -44.5 ps
       against -17.7 ps for the pop in A0, while the layout estimate
       meets the clock by 5.4 ps. The plan lists the paths that the ECO
       run reads at SS and FF on the A0 and B0 databases, and a
       registered ``remote_first`` as the fallback.
     - Run "b0 synth". The ECO run's timing, still to be made.
   * - BR-4
     - medium
     - A read held under R15 behind STOREs to its line, one every three
       cycles, waits without bound, and the B0 rule stated no exception.
     - The specification now states that the bound covers reads that are
       not held. A read must see the write that holds it (SR-3). A hold on
       the writes present at its arrival needs a snapshot in each remote
       queue, beyond the ECO's 12 flip-flops, and changes the outcome of a
       store after the read. It is left to a later stepping.
     - ``+test=races``, holds under R15 with every load checked. The
       unbounded wait itself is not tested.
   * - BR-5
     - low
     - The plan gave 5 and 17 cycles at ``BANKS`` = 4 with STOREs, though
       a write slot cannot add a cycle between grants.
     - The bounds are 4 and 14 with STOREs, with the reason in the plan
       and the specification.
     - ``aged_after_four`` in every RTL test, with STOREs in
       ``+test=mixed``, ``+test=store`` and ``+test=random``.
   * - BR-6
     - low
     - The three-group step cannot reach 14 cycles, since the late ``lc_``
       credit leaves gaps in the owner's stream, and with one read per
       group it passes even if the pointer stays on an aged grant.
     - The step stays as a bound. A step with two or three reads per
       group, checking the ``rc_credit`` order from the pointer and a
       first wait of exactly 4, is added to the plan.
     - ``+test=starvation`` (``remote_wait_head_cycles_b0`` 11, bound
       14), and its step with two or three reads per group
       (``remote_rotation_grants_b0`` 32 in round-robin order,
       ``remote_rotation_first_wait_b0`` 4).
   * - BR-7
     - low
     - The count's hold and reset rows have no test step.
     - Steps added to the plan: a hold at a count of 4, a second group's
       read during that hold, and a reset during an aged wait followed by
       a wait of exactly 4 and an access in the first cycle after it.
     - ``age_hold``, ``age_clear`` and ``copies_equal`` in every RTL
       test, ``+test=reset``. ``+test=starvation`` steps 4 to 6
       (``remote_held_grant_after_write_cycles`` 1,
       ``remote_wait_inherited_age_cycles`` 0,
       ``remote_wait_after_reset_b0`` 4).
   * - BR-8
     - low
     - A local READ on banks that an aged candidate does not use waits a
       cycle and is answered at edge 10, against the 9-cycle target.
     - None in the logic, to keep the round-robin chain off the local
       grant. The specification counts a cycle lost to a forced grant as
       contention for the local targets.
     - ``+test=latency`` (``local_hit_cycles`` 9),
       ``+test=starvation`` (``starve_owner_loads_per_cycle`` 0.974).
   * - BR-9
     - low
     - The 27-cycle latency of a starved read omits the conditions of
       23 + w.
     - The plan and the specification give them: the fill slot the only
       complete one, and no RSLOT or forced grant ahead of the FILL in the
       requester's partition.
     - ``+test=starvation`` (``remote_hit_starved_cycles`` 27, bound 27).

The cases that the review worked without finding a fault are listed in the
following table, with the checks that cover them.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - ID
     - Case
     - Result
     - Covered by
   * - BP-1
     - The four copies from reset
     - Equal, since all bank resets are registered from ``rst_n`` at one
       edge and the copies' inputs are partition-wide.
     - ``copies_equal``
   * - BP-2
     - A remote read that needs one bank
     - ``remote_start`` is partition-wide, so every count clears and
       every pointer moves, and only that bank's SRAMs are enabled.
     - ``copies_equal``. ``+test=starvation``, reads of sectors 2 and of
       0 and 3.
   * - BP-3
     - The copies through holds
     - The hold flags are registered and shared, so all copies hold
       together.
     - ``copies_equal``. ``+test=races``.
   * - BP-4
     - An aged read in all its banks in one cycle
     - The local command stops in every bank and the candidate is clear
       of write slots, so all its banks are free.
     - ``one_remote``, ``bank_alone``, ``remote_clear_of_local``,
       ``remote_clear_of_write``
   * - BP-5
     - A STORE to the aged read's line arriving as the count reaches 4
     - The read is held, the count holds at 4, and the read is granted
       after the write with the new bytes.
     - ``age_hold``. ``+test=starvation`` step 4
       (``remote_held_grant_after_write_cycles`` 1, the stored bytes
       returned, the fill not installed).
   * - BP-6
     - A STORE arriving after the forced grant
     - Old data, fill poisoned, as in A0 (*Lorgues-L1D interface*,
       section 9.4).
     - ``+test=races``
   * - BP-7
     - A FILL to the aged read's {set, way}
     - The read is held until after the FILL writes.
     - ``+test=races``. Pipeline model.
   * - BP-8
     - ``remote_out`` room while a read is aged
     - Room falls only at a grant, which clears the count.
     - ``age_clear``, ``candidate_ready``
   * - BP-9
     - Starvation or deadlock of the local stream
     - At most one local cycle in five is lost to forced grants.
     - ``+test=starvation`` (``starve_owner_loads_per_cycle`` 0.974).
       Pipeline model deadlock check.
   * - BP-10
     - Local ordering
     - The head waits whole, and the stream's order and gaps stay.
     - ``+test=starvation``, every load checked. ``+test=store``,
       ``+test=mixed``.
   * - BP-11
     - A local command on or off the aged read's banks
     - Stopped for one cycle either way.
     - ``aged_local_waits``
   * - BP-12
     - One group at ``BANKS`` = 4
     - Wait 4.
     - ``+test=starvation`` (``remote_wait_cycles_b0`` 4, exactly 4)
   * - BP-13
     - Two groups at ``BANKS`` = 4
     - Waits 4 and 9.
     - ``+test=starvation``, three-group step (waits 4, 9 and 11)
   * - BP-14
     - Three groups at ``BANKS`` = 4
     - Waits 4, 9 and 14.
     - ``+test=starvation`` (``remote_wait_head_cycles_b0`` 11, bound
       14)
   * - BP-15
     - The bounds at ``BANKS`` = 2
     - 5, 11 and 17 cycles, by arithmetic alone.
     - ``make sim-b0-two-banks``, one read and three groups (waits 4 and
       16).
   * - BP-16
     - Room in the 14-cycle case
     - At least one free entry of ``remote_out`` at each grant.
     - ``candidate_ready``. ``+test=starvation``, three-group step.
   * - BP-17
     - A reset during an aged wait
     - The bank reset clears the count and lasts at least 2 cycles.
     - ``age_clear``. ``+test=reset``. ``+test=starvation`` step 6, at
       counts of 3 and 4 (``remote_wait_after_reset_b0`` 4).
   * - BP-18
     - The first cycle after a reset
     - The count is 0 and ``remote_first`` low.
     - ``+test=reset``. ``+test=starvation`` step 6, loads presented
       through the reset (``starve_reset_first_accept_cycles`` 5). The
       four-state reset simulation of both levels on the B0 RTL, 200 cycles
       checked.
   * - BP-19
     - The age passed to a new candidate
     - It wins at once, at a cost of one forced grant per hold. The
       specification states the rule.
     - ``+test=starvation`` step 5 (``remote_wait_inherited_age_cycles``
       0).
   * - BP-20
     - ``remote_ready`` in ``remote_first``
     - Without it, a count of 4 with a held read would stop the STORE that
       the read waits for.
     - ``age_first``. ``+test=races``. Pipeline model deadlock check with
       the B0 choice. ``+test=starvation`` step 4, in which a
       ``remote_first`` without the term stops the holding STORE for good
       (mutant M9 of the *Lorgues-L1D B0 stepping plan*, section 6.4).
   * - BP-21
     - Gates and flip-flops
     - About 92 cells for the four arbiters, within 400.
     - Run "b0 synth" (55 cells and 12 flip-flops added)
   * - BP-22
     - Grant in one cycle
     - No register is added on a grant path. Its gaps are BR-3.
     - Run "b0 synth". The ECO run's timing, still to be made.
   * - BP-23
     - Measurement and latency arithmetic
     - Wait 0 uncontended, latency 23 + w.
     - ``+test=starvation``, one-cycle calibration. ``+test=latency``.
