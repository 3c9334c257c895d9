.. ============================================================================
.. runs.rst : table of the layout runs of both levels
.. ============================================================================

====
Runs
====

Each run of the layout flow that decided something is listed in the
following table, with the stage it reached and its figures with OCV. Setup
slack is at SS, with ideal clocks before the clock tree and on extracted
parasitics once routed. Hold is the worst of SS and FF once routed.
Overflow counts global-route edges over capacity, and DRC the router's
violations. Area is standard-cell area at the stage reached. A record of
each run stands beside this table.

==============  ===============  ========  =========  ==========  =========  =========  ========  ============  ==================
Run             Level            Stage     WNS (ps)   TNS (ns)    Hold (ps)  Overflow   DRC       Area (um2)    Record
==============  ===============  ========  =========  ==========  =========  =========  ========  ============  ==================
first trial     l1d_partition    placed    -67.3      -6.12       +18.0      0          n/a       7,025         first_trial.rst
first trial     lorgues_l1d      placed    -107.9     -167.0      +30.8      1,644      n/a       24,497        first_trial.rst
part closure    l1d_partition    placed    +10.1      0           +15.2      0          n/a       7,110         partition_closure.rst
top rework      lorgues_l1d      placed    -108.7     -61.9       +16.1      0          n/a       19,422        top_placement.rst
top lanes       l1d_partition    placed    +16.2      0           +9.3       0          n/a       7,132         top_lanes.rst
top lanes       lorgues_l1d      placed    +14.2      0           +15.6      0          n/a       17,617        top_lanes.rst
part routed     l1d_partition    final     -137.2     -63.45      +0.2       0          0         7,986         partition_routed.rst
part lanes      l1d_partition    final     +1.4       0           -3.8       0          0         8,548         partition_lanes.rst
top routed A    l1d_partition    final     -118.0     -77.94      +0.8       0          0         8,135         top_routed.rst
top routed A    lorgues_l1d      routed    -106.6     -34.85      +30.8      0          2,135     18,638        top_routed.rst
top routed B    lorgues_l1d      routed    -133.6     -124.40     +30.5      0          28        19,645        top_routed.rst
part slew       l1d_partition    final     -6.8       -0.06       -4.5       0          0         8,535         partition_slew.rst
ci routed       lorgues_l1d      groute    -74.6      -26.81      +30.9      27,181     n/a       18,543        ci_routed_top.rst
part budget     l1d_partition    final     -17.6      -0.16       -2.5       not kept   not kept  8,573         partition_split.rst
part split      l1d_partition    final     +0.7       0           +2.9       1          0         8,340         partition_split.rst
flat routed     both, flat       routed    -101.0     -168.67     -6.2       n/a        n/a       n/a           flat_routed_b.rst
top spread      lorgues_l1d      final     -74.0      -43.84      +7.0       0          0         19,152        top_spread.rst
top logic       lorgues_l1d      placed    +4.6       0           +16.0      0          n/a       17,603        top_logic.rst
top split       lorgues_l1d      final     -34.9      -0.79       +1.4       0          0         19,802        top_split.rst
top gates       lorgues_l1d      groute    -78.4      -16.63      +2.0       2          n/a       n/a           top_budget2.rst
top sram        lorgues_l1d      final     -52.1      -2.50       +1.4       2          0         19,777        top_budget2.rst
part budget2 A  l1d_partition    final     +3.7       0           +5.7       0          0         8,407         top_budget2.rst
top budget2 A   lorgues_l1d      final     -4.2       -0.15       -10.1      0          0         18,871        top_budget2.rst
top move        lorgues_l1d      final     -9.0       -0.81       -7.3       0          0         18,877        top_budget2.rst
part budget2    l1d_partition    final     +1.3       0           +5.2       0          0         8,520         top_budget2.rst
top budget2     lorgues_l1d      final     -5.4       -0.03       +10.8      1          0         19,047        top_budget2.rst
part margin     l1d_partition    final     +3.6       0           +5.8       0          0         8,408         top_budget2.rst
top margin      lorgues_l1d      final     -11.5      -0.02       +10.3      0          0         19,740        top_budget2.rst
top reach       lorgues_l1d      final     -4.1       -0.01       +10.3      0          0         19,740        top_budget2.rst
part keep       l1d_partition    final     -0.2       -0.00       +5.1       0          0         8,634         closure_a0.rst
top delay       lorgues_l1d      final     -9.8       -0.38       +10.4      not kept   0         not kept      closure_a0.rst
top sram2       lorgues_l1d      groute    -40.6      -0.08       +30.1      2          n/a       19,021        closure_a0.rst
top keep        lorgues_l1d      final     -1.4       -0.00       +10.1      2          0         19,056        closure_a0.rst
signoff a0      l1d_partition    signoff   +0.14      0           +4.5       0          0         8,634         closure_a0.rst
signoff a0      lorgues_l1d      signoff   +1.36      0           +8.1       2          0         19,056        closure_a0.rst
b0 synth A0     l1d_partition    synth     -32.4      -0.57       n/a        n/a        n/a       5,864         b0_synthesis.rst
b0 synth        l1d_partition    synth     -44.5      -0.85       n/a        n/a        n/a       5,871         b0_synthesis.rst
flat budget     l1d_partition    final     +4.9       0           +3.7       1          0         8,509         closure_a0.rst
flat budget     lorgues_l1d      final     +1.1       0           +9.3       1          0         19,036        closure_a0.rst
flat budget     both, flat       routed    -3.6       -0.01       +5.4       n/a        n/a       n/a           closure_a0.rst
b0 eco          l1d_partition    signoff   +1.03      0           +4.5       n/a        0         8,655         eco_b0.rst
b0 eco          both, flat       routed    -3.3       -0.01       +5.1       n/a        n/a       n/a           eco_b0.rst
hold trim       both, flat       routed    -26.4      -0.19       +5.4       n/a        n/a       n/a           flat_attempts.rst
flat reference  both, flat       routed    -0.9       -0.00       +5.1       n/a        n/a       n/a           flat_attempts.rst
signoff both    l1d_partition    signoff   +0.14      0           +4.5       n/a        0         8,634         signoff_934ba2e.rst
signoff both    l1d_partition    signoff   +1.03      0           +4.5       n/a        0         8,655         signoff_934ba2e.rst
signoff both    lorgues_l1d      signoff   +1.36      0           +8.1       n/a        0         19,056        signoff_934ba2e.rst
release 1.0     l1d_partition    signoff   +0.14      0           +4.5       n/a        0         8,634         signoff_be472ef.rst
release 1.0     l1d_partition    signoff   +1.03      0           +4.5       n/a        0         8,655         signoff_be472ef.rst
release 1.0     lorgues_l1d      signoff   +1.36      0           +8.1       n/a        0         19,056        signoff_be472ef.rst
release 1.0     lorgues_l1d      signoff   +1.46      0           +8.1       n/a        0         19,056        signoff_be472ef.rst
release 1.0     both, flat       routed    -0.9       -0.00       +5.1       n/a        n/a       n/a           signoff_be472ef.rst
link reset      lorgues_l1d      final     -43.8      -7.20       n/a        n/a        n/a       n/a           top_link_reset.rst
block target    lorgues_l1d      routed    -1.9       -0.00       -2.7       n/a        0         n/a           top_link_reset.rst
port buffers    lorgues_l1d      final     -6.8       -0.01       -4.7       n/a        0         19,231        top_link_reset.rst
register delay  lorgues_l1d      final     +0.1       0           +3.0       n/a        0         19,135        top_link_reset.rst
b0 view         lorgues_l1d      final     -2.2       -0.01       +10.2      n/a        0         n/a           top_link_reset.rst
two pass        lorgues_l1d      final     -2.0       -0.03       +10.1      2          0         18,868        top_link_reset.rst
two pass swap   lorgues_l1d      signoff   -1.95      -0.00       n/a        2          0         18,868        top_link_reset.rst
swap six        lorgues_l1d      signoff   -0.09      -0.00       n/a        2          0         18,868        top_link_reset.rst
swap twelve     lorgues_l1d      final     +0.6       0           +10.1      2          0         18,868        top_link_reset.rst
swap twelve     both, flat       routed    +1.3       0           +5.1       n/a        n/a       n/a           top_link_reset.rst
reset signoff   l1d_partition    signoff   +0.14      0           +4.5       0          0         8,634         top_link_reset.rst
reset signoff   l1d_partition    signoff   +1.03      0           +4.5       n/a        0         8,655         top_link_reset.rst
reset signoff   lorgues_l1d      signoff   +2.1       0           +9.3       2          0         18,868        top_link_reset.rst
clean signoff   l1d_partition    signoff   +0.14      0           +4.5       0          0         8,634         top_link_reset.rst
clean signoff   l1d_partition    signoff   +1.03      0           +4.5       n/a        0         8,655         top_link_reset.rst
clean signoff   lorgues_l1d      signoff   +2.1       0           +9.3       2          0         18,868        top_link_reset.rst
clean signoff   lorgues_l1d      signoff   +2.1       0           +9.3       2          0         18,868        top_link_reset.rst
==============  ===============  ========  =========  ==========  =========  =========  ========  ============  ==================

DRC is not counted before detailed routing. Run "flat routed" timed the
partition of run "top routed A" and the top of run B flat, and built no
layout. The row of the top's run A
gives the timing at global route, since extraction stopped at its shorts,
and that of run "ci routed" the timing after the clock tree. The row of
run "part budget" gives the flow's final reports, and that of run "part
split" its sign-off slack, whose flow reports read +0.2 ps and +3.4 ps.
The row of run "top gates" gives the timing at global route, where hold is
read at SS alone, as does that of run "top sram2", which stopped at the
route stage. The rows of run "signoff a0" give the whole sign-off of
``make signoff`` from a clean clone of that commit, whose layouts are those
of runs "part keep" and "top keep". The rows of run "b0 synth" give the
synthesized netlists of the A0 and the B0 RTL before any repair. The
flat row of run "flat budget" gives ``make flat-routed`` on its two
layouts, with hold at FF. The rows of run "b0 eco" give the whole sign-off
of the B0 partition, whose routing was incremental on the A0 layout, and
``make flat-routed-b0`` with it inside the A0 top. Run "hold trim" timed
its rebuilt partition flat inside the A0 top, which was not built again,
and run "flat reference" timed the layouts of run "signoff a0" with the
port budgets counted from the top's own registers. The rows of run
"signoff both" give the whole sign-offs of the A0 partition, the B0
partition (second row) and the A0 top in ``make signoff`` from a clean
clone of that commit, on the layouts of runs "signoff a0" and "b0 eco". The rows of run
"release 1.0" give the whole sign-offs of the A0 partition, the B0
partition, the A0 top and the B0 top, in that order, and the A0 flat
timing, in ``make signoff`` from a clean clone of commit be472ef, on the
same layouts.
The rows of run "link reset" give the final report of the top's flow at
commit 3245546 with the repaired RTL; those of run "block target" the
route stage's last repair round, as it ran in a trial folder. The rows of
runs "two pass swap" and "swap six" give the setup of the A0 top's whole
sign-off, stopped after its slack check. The rows of run "reset signoff"
give the whole sign-offs of the A0 partition, the B0 partition (second
row), both at commit 03372fe, and of the A0 top at commit 0e94464, on the
layouts of runs "part keep", "b0 eco" and "swap twelve". The rows of run
"clean signoff" give the whole sign-offs of the A0 partition, the B0
partition, the A0 top and the B0 top, in that order, in ``make signoff``
at commit db75c76, in a clean clone whose CI run had built those same
layouts byte for byte.
