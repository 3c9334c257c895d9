.. ============================================================================
.. partition_closure.rst : placed timing closure of the partition
.. ============================================================================

=================================
Run 2: partition timing at placed
=================================

1 Cause
=======

In the first trial the partition missed by 67.3 ps at placement. Three
groups of paths were short.

- The synchronous reset ``rst_n`` entered at the inner edge with 444.7 ps
  already spent outside and then fanned out over the whole partition.
- The remote queue's hold flag compared the ``lc_`` and ``rc_`` inputs
  against six keys and reduced them in one cycle (-46.4 ps).
- The lane outputs ``ro_`` and inputs ``ri_`` have only a quarter of the
  period inside the partition, and their registers were placed away from
  the pins (-43.9 ps and -31.0 ps).

2 Fix
=====

``rst_n`` is registered at the pin, one copy for each unit, so the partition
enters and leaves reset one cycle after the spine. The hold flag keeps one
flip-flop for each key match and ORs them after the flip-flops, with the
same behaviour. A placement region holds the ``remote_out`` head registers
beside the south SRAM row along the outgoing lanes. The outgoing lane pins
now sit next to the die's centre line and the incoming ones beside the middle
band, where the fill slot flip-flops are placed. Each scan chain starts and
ends at the flip-flops nearest its ports. The repair steps run at high
effort.

3 Results
=========

The figures before and after are listed in the following table, from
``make -f flow/Makefile partition`` at commit 55ab224.

=======================================  ======================  ======================
Figure                                   Before (first trial)    After
=======================================  ======================  ======================
Placed WNS / TNS at SS                   -67.3 ps / -6,122 ps    +10.1 ps / 0
Worst hold (ideal clocks)                +18.0 ps                +15.2 ps
Cells / flip-flops                       38,144 / 12,970         39,123 / 12,999
Utilization / density outside macros     62.8% / 48.8%           63.1% / 49.4%
RVT / LVT / SLVT                         73.6 / 16.9 / 9.5%      72.6 / 11.5 / 15.8%
Global route overflow (die / channels)   0 / 0                   0 / 0
=======================================  ======================  ======================

The worst path after the change is a lane output, from the ``remote_out``
head register to ``ro_data[253]``.

.. code-block:: text

   u_remote_out.ro_data[253]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    94.1   94.1
   _29765_/Y (INVx1_ASAP7_75t_SL)                                16.0  110.1
   output9058/Y (BUFx2_ASAP7_75t_SL)                             41.3  151.4
   output external delay                                       -555.0  163.7
   slack (MET)                                                          11.5

The placed netlist with its scan flip-flops is proved equal to the RTL by the
equivalence check, in 11 s, with ``scan_en`` held at 0 and the scan outputs
taken off both sides. A copy of the netlist with one inverter changed into a
buffer was refused, as it must be. The floorplan and scan target check passes
20 of 20. All twelve testbench runs pass after both RTL changes.

4 Not run
=========

No clock tree, hold repair or routing was run. A fence for the fill slots
pushed their multiplexers out and overflowed the global route, so it was
dropped. The partition stays at 63.1% utilization, under the 66% target,
because its width is set by the two SRAM rows and their channels.
