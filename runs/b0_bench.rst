.. ============================================================================
.. b0_bench.rst : B0 starvation steps and arbiter mutants
.. ============================================================================

=================================================
Run 14: B0 starvation steps and arbiter mutants
=================================================

1 What was run
==============

The run is called "b0 bench" in the documents. It took the B0 testbench
patch of commit be250d2, which adds steps 3 to 6 of the starvation test,
the record of the partitions' ``rc_`` and ``lc_`` pins, the test at
``BANKS`` = 2 and the guard of ``aged_stream_grant``, and ran the following,
at most four simulations at a time:

- ``make sim-b0``, ``make sim-b0-two-banks``, ``make sim-b0-bad`` and
  ``make sim`` (A0), from the worktree;
- a scratch copy of the B0 source with the partition's default ``BANKS``
  set to 2, with the testbench patch before and after the guard;
- four scratch RTL copies with a fault aimed at the new steps (B1 to B4);
- the 14 one-line mutants of the *Lorgues-L1D B0 stepping plan*, section
  6.4, each on the list of ``make sim-b0`` and on the test at ``BANKS`` = 2,
  with the arbiter assertions and again without them.

No netlist was simulated, and the sign-off mutant run was not made on B0.

2 Results
=========

All 13 runs of ``make sim-b0``, the run of ``make sim-b0-two-banks`` and
the 13 runs of ``make sim`` end in ``BENCH PASS``, and ``make sim-b0-bad``
passes with ``+stepping=a0`` and fails as it must without it. The
starvation test now takes 13,579 cycles and checks 6,822 loads. Its figures
before and after the change are given in the following table. The other
tests' figures did not change.

=========================================  ==========  ==========
Figure                                     Before      After
=========================================  ==========  ==========
``remote_wait_cycles_b0``                  4           4
``remote_wait_head_cycles_b0``             11          11
``remote_hit_starved_cycles``              27          27
``starve_owner_loads_per_cycle``           0.974       0.974
``remote_rotation_grants_b0``              none        32
``remote_rotation_first_wait_b0``          none        4
``remote_held_grant_after_write_cycles``   none        1
``remote_wait_inherited_age_cycles``       none        0
``remote_wait_after_reset_b0``             none        4
``starve_reset_first_accept_cycles``       none        5
=========================================  ==========  ==========

The figures of ``make sim-b0-two-banks`` are a wait of 4 cycles for one
read (bound 5), 16 for the last of three (bound 17), 32 grants in
round-robin order with a first wait of 4, and 0.496 owner loads a cycle.

Steps 3 to 5 of owner 0 read as follows in the log.

.. code-block:: text

   core 0 remote grant 3: group 0 at edge 2537, pointer 0, reads waiting in groups 111
   core 0 remote grant 4: group 1 at edge 2539, pointer 1, reads waiting in groups 110
   core 1 remote read from core 0: at the pins edge 2696, STORE on lc_ at 2700, issued at 2702, written at 2704, read granted at 2705
   core 3 remote read from core 0 in the first cycle of the hold: at the pins edge 2829, granted at 2831
   core 1 remote read from core 0 in the write slot: at the pins edge 2967, granted at 2973

3 Failures on bad RTL
=====================

Each new step was seen to fail on a scratch RTL copy, with the arbiter
assertions left out so that the step's own checks show. The copies and the
first failure of each are given in the following table.

====  ========================================  ==================================================
Copy  Fault                                     First failure
====  ========================================  ==================================================
B1    the pointer stays on a forced grant       step 3: core 0 granted group 0 at edge 2528, but
                                                the round robin from group 1 gives group 1
B2    the count is cleared while no read is     step 4: granted 3 cycles after the write,
      ready                                     expected 1, and step 5 in the write slot
B3    a STORE on ``lc_`` holds no remote read   step 4: granted 3 cycles before the write, and
                                                the stored bytes not returned
B4    a newly ready read does not take the      step 5: a read arriving during a hold at a count
      count                                     of 4 waited 1 cycle, expected 0
M2    the reset loads the count with 4          step 6: waited 0 cycles after a reset in an aged
                                                wait, expected 4
====  ========================================  ==================================================

With the testbench patch before the guard, the ``BANKS`` = 2 copy fired
``aged_stream_grant`` 72 times in one starvation run, and none after it.

4 Mutants
=========

All 14 mutants fail the bench as ``make sim-b0`` and ``make sim-b0-two-banks``
run it. Without the arbiter assertions 13 fail, and M5, the count growing
past 4, passes, because a count of 5 to 7 acts as 4 at the ports. The
assertion ``age_range`` kills it in step 5, whose read in the write slot is
the one case in which the count would pass 4. M12, the two-phase branch
without ``~remote_first``, fails only ``make sim-b0-two-banks``. The table
of mutants stands in the plan.

5 Not checked
=============

At ``BANKS`` = 2 only steps 1 to 3 of the starvation test run, and the
other tests are not run. The new steps were not run on a netlist, and no
seed other than 1 was used.
