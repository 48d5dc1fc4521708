.. ============================================================================
.. r13_release_run.rst : make signoff with every own check
.. ============================================================================

=====================================================
R13 Sign-off run with every own check, clean checkout
=====================================================

``make signoff`` ran in a fresh clone of commit 50c3c93 with an empty home
folder (32 minutes, 8 threads). It rebuilt every stage from the RTL to the
GDS, ran the whole sign-off command, and then the own checks and the
hand-off views. Everything passed, and the command exited 0:

.. code-block:: text

   SIGNOFF PASS txpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS SLVT share 13.6 % (at most 32 %)
   PASS utilization            54.1% placed, 54.1% with 0 hold buffers, target 54% +- 2.5
   PASS every stage meets setup, and every register of the units is in exactly one stage
   PASS largest fanout 31 (at most 32), 0 registers above
   PASS four-state reset check on the RTL
   PASS four-state reset check on build/txpe/synth/synth.v
   PASS scan shift through 16 chains of build/txpe/verify/scan/layout.v
   PASS model and abstract link as one instance of txpe with every port

The layout was the same as in R11 and R12, so every figure equals R12's
(setup +24.7 ps, hold +10.2 ps, drop 2.05%, power 63.8 mW). ``lock`` had
nothing to compare in the clone; ``signoff lock`` in the working tree
passes.

The floorplan check's trace of the scan chains is written for the placed
design. On the routed database it cannot follow the chains through the hold
buffers on scan inputs and the register copies, and reports broken chains;
only its utilization line is read there. The scan shift simulation of the
routed netlist is the check of the chains after routing, and it passed.

CI (``.ci/run``) passed in another fresh clone of commit 5406896 in 8
minutes 13 seconds.
