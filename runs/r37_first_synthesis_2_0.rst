.. ============================================================================
.. r37_first_synthesis_2_0.rst : first synthesis of the two-pipe derivative
.. ============================================================================

==============================================
R37 First synthesis of release 2.0 (PIPES = 2)
==============================================

The 2.0 RTL of commit 36c94f5 (``two_pipe/rtl``, ``PIPES`` = 2) was
synthesized at SS against 889 ps with LVT, RVT and SLVT cells, as for
release 1.2 (``make two-pipe-synth``). The synthesizer's summary:

.. code-block:: text

   cells 91196
   registers 18247
   area 19356.679

The area includes the ten macros (5,898.8 um2), so the standard cells take
13,577.7 um2 (``outline.txt`` of the floorplan stage). The cell mix is 23.0%
LVT, 60.9% RVT and 16.1% SLVT.

The estimate of section 11.10 of the specification came from the unit
syntheses of R01. The following table compares it with this run.

.. table:: First synthesis against the estimate

   ==================== =========== =========== ==========
   Figure               Estimate    R37         Difference
   ==================== =========== =========== ==========
   synthesized cells    88,800      91,196      +2.7%
   cell area um2        13,300      13,577.7    +2.1%
   placed cells         100,000     104,190     +4.2%
   ==================== =========== =========== ==========

The placed count is that of the first placement (R38), spare cells
included. The registers by unit against release 1.3 (``registers.tsv`` of
both syntheses) show where the rest of the difference lies.

.. table:: Registers by unit

   ======================= ======== ========= ==================================================
   Unit                    1.3      2.0       Change
   ======================= ======== ========= ==================================================
   forward transform       2,296    2 x 2,296 one for each pipe
   mirror multiply         557      2 x 557   one for each pipe
   inverse transform       3,785    2 x 3,785 one for each pipe
   input buffer            740      2,333     two column buffers of 16 x 64 bits in place of
                                              16 spare words of 32 bits, pair framing
   output stage            270      448       a second lane, the merge and pipe 1's register
   coefficient unit        1,453    1,518     the 64-bit register of pipe 1's coefficients
   other                   803      803       control, registers, report FIFO, synchronizers
   ======================= ======== ========= ==================================================

The estimate left out the column buffers (1,536 more flops than the spare
words) and the second output lane, which design review DR-75 had pointed
out. The specification's estimates are corrected to these figures, and
the cell ceiling of 200,000 leaves the design at 46% of it.

Not run: synthesis of ``PIPES`` = 1 from the 2.0 sources, whose function
the bench of release 1.4 checks in simulation (``make two-pipe-one``).
