.. ============================================================================
.. r02_first_placement.rst : first placement at 889 ps
.. ============================================================================

===================================
R02 First placement at 889 ps
===================================

The netlist of R01 went through the floorplan, power grid, scan swap,
global placement, scan stitching, timing repair and detailed placement
(``make place``, commit 3760536). Timing is at SS with scan flops, clock
gates, 5% on-chip variation and 27 ps of uncertainty, with ideal clocks and
placement parasitics.

.. code-block:: text

   WNS before repair           8.2 ps
   setup WNS                  20.3 ps
   setup TNS                   0.0 ps
   cells                     58088
   SLVT cells                 11.5 %
   cell area                8203.9 um2
   macro area               5056.1 um2
   core of the L           25369.5 um2
   utilization                52.3 %

The outline was sized from the netlist: a box of 221.9 by 148.0 um with a
notch of 88.8 by 66.7 um, so that the placed cells reach about 54% of the L
once the 4,280 hold buffers expected at the macro inputs are added (53.5%
with them). Global routing used 12.5% of the tracks with no overflow.

The timing goal (WNS no worse than about -45 ps) is met with margin. The
paths with least slack before repair were:

.. table:: Least slack before repair

   ==================================================================== ========
   Path                                                                 Slack ps
   ==================================================================== ========
   ``u_coef.u_engine.u_reciprocal.error`` to ``correction_low``         +8
   ``g_pipe[0].u_mirror`` operands to ``product_low``, ``product_high`` +18
   ``g_pipe[0].u_inv`` twiddle and rotate multipliers                   +23
   ``u_coef.u_engine`` squares, gain and rotation                       +20
   ==================================================================== ========

About 180 endpoints of ``clk`` have less than 60 ps, and the clock tree and
routing will take part of that. These are the first registers to add if a
stage misses after routing, from the 188 cycles of spare latency. The clock
tree, hold repair and routing were not run in R02.
