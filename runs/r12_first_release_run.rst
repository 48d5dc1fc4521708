.. ============================================================================
.. r12_first_release_run.rst : make signoff from a clean checkout
.. ============================================================================

=============================================
R12 First sign-off run from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit 81b2bc9 with an empty home
folder. It rebuilt every stage from the RTL to the GDS, ran the whole
sign-off command and then the own reports (24 minutes in all, 8 threads).
The sign-off command passed every check:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txpe: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

``lock`` had nothing to compare in the clone, which has no locked folder
beside it; ``signoff lock`` in the working tree passes. The layout was the
same as that of R11, so the ``record`` check found every figure within its
bounds.

One own report failed:

.. code-block:: text

   PASS SLVT share 13.6 % (at most 32 %)
   FAIL utilization  92.8% placed, 94.1% with 4280 hold buffers, target 54% +- 2.5
   PASS every interface has clocked port registers
   PASS every stage meets setup, and every register of the units is in exactly one stage
   PASS largest fanout 31 (at most 32), 0 registers above

The utilization check had been written for the placed design. On the routed
database it counted the fill cells and added the allowance for hold buffers
that repair had already placed. It now leaves fill out and adds the
allowance only before hold repair (commit c4c300d). Run again on the same
databases, it reads 54.1% on the routed design and 53.5% on the placed one.

.. table:: Utilization check before and after the fix

   ============ =============== ==============
   Database     Before          After
   ============ =============== ==============
   placed       53.5%           53.5%
   routed       94.1% (fail)    54.1%
   ============ =============== ==============

``make signoff`` did not yet run the four-state reset check, the scan
shift simulation or the hand-off views; it does from commit 50c3c93 on.
