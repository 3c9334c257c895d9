.. ============================================================================
.. ci_routed_top.rst : the top's routing stages in a clean-checkout CI run
.. ============================================================================

=========================================
Run 8: top routing stages in a CI dry run
=========================================

1 Run
=====

The CI script ran in a fresh clone of commit b25d50a with an empty home
folder, as CI runs it. The partition came out equal to run "part slew" (the
same final slack at SS and FF to 0.1 ps). The top went on, for the first
time in CI, through the clock tree and global route stages, with the
settings of run "top routed B" and the partition views of run "part slew",
whose outline is 2.592 um wider than the one that run B used (121.824 um
against 119.232 um). The top's die is 428.328 x 501.390 um.

2 Results
=========

==========================================  =====================
Figure                                      Value
==========================================  =====================
Placed setup WNS / TNS at SS (ideal)        +9.0 ps / 0
Placed hold WNS at SS (ideal)               +15.6 ps
Setup WNS / TNS at SS after the tree        -74.6 ps / -26.81 ns
Hold WNS at SS after the tree               +30.9 ps
Cells after the tree (taps aside)           128,345
SLVT share after the tree                   4.4%
Global route overflow                       27,181 edges
==========================================  =====================

The global route stopped with congestion (GRT-0116). The router reported
that 12% of the die asks for more than detailed routing can fill, up to
216% near (225.7, 221.2) um, the centre of the spine, where the crossbar's
lanes from the four partitions meet. Run "top routed B" had routed the same
RTL with no overflow against the narrower partition.

3 Decision
==========

The CI flow keeps the top at placement and the trial global route, which
reports congestion without stopping, until the top's global route behind
the tree passes at the present outline. The stages behind the tree stay in
``make -f flow/Makefile top-final``. The congestion at the spine's centre
was not examined further in this run: the next step is to read the
congestion map there against the lane pins' positions, which moved with the
partition's width.
