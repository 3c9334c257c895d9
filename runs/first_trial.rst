.. ============================================================================
.. first_trial.rst : first synthesis and placement of both levels
.. ============================================================================

=========================
Run 1: first trial layout
=========================

1 What was run
==============

Both levels were synthesized at full size from the RTL that commit 525f882
then committed (the spine was not yet in the repository when the run was
made) and taken through floorplan, scan flop swap and stitching, power grid, placement
with repair and a trial global route (``make -f flow/Makefile partition top``).
Timing is at SS with 5% OCV, 22 ps of setup uncertainty and ideal clocks.
Nothing was routed in detail.

2 Results
=========

The figures of both levels are listed in the following table.

========================  ======================  ======================
Figure                    ``l1d_partition``       ``lorgues_l1d``
========================  ======================  ======================
Synthesized cells         29,636 and 8 SRAMs      121,683 and 8 SRAMs
Flip-flops                12,970                  29,133
Die                       119.232 x 246.24 um     422.55 x 501.39 um
Utilization (placed)      62.8%                   73.1%
Placed WNS / TNS          -67.3 ps / -6.12 ns     -107.9 ps / -167.0 ns
Worst hold (ideal)        +18.0 ps                +30.8 ps
SLVT share (placed)       9.5%                    15.4%
Global route overflow     0                       1,644 edges
========================  ======================  ======================

The worst partition paths were these.

==============================================  ==========  =================================
Path                                            Slack (ps)  Cause
==============================================  ==========  =================================
``rst_n`` to ``u_req_stage.sp_req_addr[38]``    -67.3       reset enters with 444.7 ps used
                                                            outside and fans out everywhere
remote queue ``head_hold``                      -46.4       logic depth
``remote_out`` to ``ro_dest[0]``                -44         the lanes' 25% share
==============================================  ==========  =================================

At the top, one core's store mask reached another core's verdict over about
fifteen levels and a north-to-south wire (-107.9 ps), the fill control's
pseudo-LRU stage missed by -107 ps, ``l2_link`` was placed far from the L2
pins (-97.6 ps), and the lane path from ``ro_`` through the crossbar to
``ri_`` did not fit its half of the period (-96.4 ps).

The top's overflow lay almost all on horizontal layers just inside the inner
edge of the two mirrored east partitions, with 23 places in the spine's
middle third, so DR-6 was not met.

3 Diagnosis and next step
=========================

The top holds each store's data twice, in the spine input FIFO and in the
miss queue, which is about 18,400 flip-flops over four cores. Its cell count
is above the specification's planned 72,000 and above the 1.5 times that the
sign-off size check allows. The store data now has one queue per core, read
at the L2 send. The partition registers its reset at the pin. The spine's
verdict and fill paths were split into shorter stages. The overflow at the
mirrored partitions is studied in the next top run.

4 Not run
=========

Clock tree, detailed routing, extraction, sign-off timing, power and IR drop
were not run. The congestion map of the top was not saved in this run.
