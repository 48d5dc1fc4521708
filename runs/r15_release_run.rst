.. ============================================================================
.. r15_release_run.rst : make signoff of the fixed RTL, clean checkout
.. ============================================================================

=====================================================
R15 Sign-off run with every own check, clean checkout
=====================================================

``make signoff`` ran in a fresh clone of commit 19d848b with an empty home
folder (29 min 38 s, 8 threads). It rebuilt every stage from the RTL at
919063c to the GDS, ran the whole sign-off command, and then the own checks,
the unit benches and the hand-off views. Everything passed, and the command
exited 0:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS SLVT share 22.1 % (at most 32 %)
   PASS utilization            54.1% placed, 54.1% with 0 hold buffers, target 54% +- 2.5
   PASS every interface has clocked port registers
   PASS every stage meets setup, and every register of the units is in exactly one stage
   PASS largest fanout 31 (at most 32), 0 registers above
   PASS four-state reset check on the RTL
   PASS four-state reset check on build/txpe/synth/synth.v
   PASS scan shift through 16 chains of build/txpe/verify/scan/layout.v
   PASS tests/unit/regs/run.sh
   PASS abstract has 427 signal pins on M4, M5, the netlist's ports

The rebuilt layout equals R14's: ``record`` found all 18 figures of
``runs/signoff.csv`` (written by R14) within 2%, and every figure printed is
the same (setup +42.5 ps, hold +11.7 ps, 64.4 mW, 8,539.1 um2 of cells).
``lock`` had nothing to compare in the clone; ``signoff lock`` in the
working tree passes. Every one of the eight unit benches passed.

As in R13, the floorplan check's chain trace is not read on the routed
database, and the scan shift simulation of the routed netlist is the check
of the chains after routing.

CI (``.ci/run``) passed in another fresh clone of commit e8f194d in 9
minutes 33 seconds.
