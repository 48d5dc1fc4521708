.. ============================================================================
.. r43_signoff_all.rst : make signoff over six designs, clean clone
.. ============================================================================

===================================================
R43 make signoff over releases 1.0 to 1.4 and 2.0
===================================================

1. Run
======

``make signoff`` ran in a clean clone of commit d17eeaf, with an empty
build folder, from 00:58 UTC. It rebuilt every database and ran each
release's sign-off run and own checks, the new placed gates of run R41
among them, and the 2.0 database, own checks and sign-off run beside and
after them. No other job shared the machine.

2. Results
==========

The following table gives each design's sign-off verdict and worst slacks.

.. table:: Sign-off of the six designs

   ========== ============================= ============ ========= =========
   Design     Verdict                       Setup at SS  Hold      Power
   ========== ============================= ============ ========= =========
   1.0        SIGNOFF PASS, 29 (release)    +43.0 ps     +7.9 ps   63.31 mW
   1.1        SIGNOFF PASS, 30 (release)    +43.0 ps     +7.9 ps   63.32 mW
   1.2        SIGNOFF PASS, 30 (release)    +31.6 ps     +11.8 ps  53.82 mW
   1.3        SIGNOFF PASS, 29 (release)    +50.3 ps     +12.7 ps  58.17 mW
   1.4        SIGNOFF PASS, 30 (release)    +50.3 ps     +12.7 ps  58.17 mW
   2.0        SIGNOFF PASS, 29              +49.2 ps     +8.5 ps   74.83 mW
   ========== ============================= ============ ========= =========

The final DEFs have the sums of the databases built in the main checkout
in runs R41 and R42 (1.0 ``f7cc6d4a...``, 1.1 ``06ad7d50...``, 1.2
``f3e90a64...``, 1.3 ``a146299f...``, 1.4 ``bb55fd2e...``, 2.0
``f2c720d8...``), and the 1.3 placed DEF that of R41 (``d75fc67d...``).

The floorplan and scan check passed 13 times and failed on no real
database. The early sign-off of 1.0, 1.2, 1.3 and 1.4 on their placed
DEFs gave SIGNOFF PARTIAL with 5 of 5 groups passed, and ``make
grade-faults`` saw every gate fail on its bad input. The whole run took
2 h 58 min 51 s. The rtl and equiv checks on the placed 2.0 netlist passed
(rtl 7 of 7 in 886 s).

.. code-block:: text

   verdicts: 1.0 sign-off 0, 1.0 own checks 0, 1.1 sign-off 0, 1.1 own checks 0, 1.2 sign-off 0,
   1.2 own checks 0, 1.3 sign-off 0, 1.3 own checks 0, 1.4 sign-off 0, 1.4 own checks 0, 2.0 sign-off 0,
   2.0 own checks 0, 2.0 rtl and equiv before the register copies 0,
   2.0 equivalence 2 (a listed miss, not in the verdict)
   make signoff exit 0 after 10731 s

3. Not run or open
==================

- CI was not run in this clone. On a second clean clone, of commit 2521431,
  which adds this record's documents, ``.ci/run`` with an empty HOME
  passed in 1,431 s (23 min 51 s) on an idle machine, with the three parts
  side by side.
- The equivalence checker on the placed 2.0 netlist again ended without a
  proof (exit 2), at 03:41 UTC and before its budget, with the message
  that it found no relation between the registers and that a named reset
  could help. No reset was named in its job here.
- 2.0 was signed off without the release bars, and has no hand-off views.
