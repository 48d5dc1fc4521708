.. ============================================================================
.. r01_first_synthesis.rst : first full synthesis and the pipe count
.. ============================================================================

===========================================
R01 First synthesis and the choice of PIPES
===========================================

The whole RTL at ``PIPES`` = 1 was synthesized at SS (0.63 V, 100 C) with
LVT, RVT and SLVT cells, registers kept by name and the instantiated clock
gates kept (commit 3760536, ``make synth``). The synthesizer's summary:

.. code-block:: text

   cells 51035
   registers 9168
   area 12136.954

The standard-cell area is 7,081 um2 and the seven macros add 5,056 um2.

``PIPES`` = 2 was not built, because the RTL so far supports one pipe only.
Its count is estimated from trial syntheses of the pipe units alone, each at
SS against an 889 ps clock: the forward transform 14,152 cells, the inverse
transform 17,764 and the mirror multiply 5,844. A second pipe adds these
37,760 cells, so ``PIPES`` = 2 would come to about 88,800 cells before
placement, against 51,035 for ``PIPES`` = 1.

.. table:: Cell count against the planned 50,000

   ======== ============== ==============================
   PIPES    Cells          Source
   ======== ============== ==============================
   1        51,035         full synthesis, R01
   2        about 88,800   R01 plus the unit syntheses
   ======== ============== ==============================

``PIPES`` = 1 is far nearer the planned 50,000 cells and stays the design
point. The ``PIPES`` = 2 figure is an estimate: the distributor interface
and lockstep logic that two pipes need were not written or synthesized.
