.. ============================================================================
.. r09_rtl_freeze.rst : RTL freeze and the outline it fixes
.. ============================================================================

==============================
R09 RTL freeze and the outline
==============================

The RTL is frozen at commit 0369d4c, the last commit that changed ``rtl/``.
Later RTL changes need a reason from a report, a review or a failing test.

The first full pass (R08, commit a233a78) placed and routed that RTL. Its
areas, from ``build/txpe/final/summary.txt``, are given in the following
table. The cell area holds the scan flops, hold buffers, clock trees,
control-register copies and taps, and leaves out fill.

.. table:: Placed area of the first full pass

   ========================================= ============
   Item                                      Value
   ========================================= ============
   cells                                     61,895
   cell area                                 8,658.5 um2
   macro area (seven SRAMs)                  5,056.1 um2
   cells and macros                          13,714.6 um2
   core of the L                             25,369.5 um2
   utilization of the L                      54.1%
   ========================================= ============

At 54% the cells and macros need 25,397 um2 of core. The derivation in the
floorplan stage (specification section 7.1) asked for 25,428 um2 and gave a
3:2 box of 221.94 by 147.96 um with a notch of 88.78 by 66.69 um, whose L
has a core of 25,369.5 um2 with the 2 um inset. The routed design fills it
to 54.1%, within 0.1 point of the target, so the outline is fixed at these
numbers.

.. table:: Frozen outline

   =================== ====================
   Item                Size
   =================== ====================
   box                 221.94 x 147.96 um
   notch (northeast)   88.78 x 66.69 um
   core inset          2.0 um
   core of the L       25,369.5 um2
   =================== ====================

Coverage (100% of lines, 99.55% of branches, R04) runs in CI from this
point on, together with mutants.
