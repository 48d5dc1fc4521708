.. ============================================================================
.. design_review.rst : review findings on the plan and their coverage
.. ============================================================================

=====================
txpe design review
=====================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding gave a failing case, and the
plan was fixed before the specification was written. The findings are
listed in the following table with the test or run that covers each one.
Bench runs are named by their ``+test`` argument.

.. table:: Review findings

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-1  high     A clock gate shut during a reset   Every clock gate is enabled while  bench ``idle_reset`` (program,
                  keeps gated registers at their old its domain is in reset, and a      reset each domain alone while
                  values (``LAMBDA`` reads back the  reset lasts at least four cycles.  idle, read every register in the
                  old value after ``fab_rst_n``, an                                     first cycle after), the four-state
                  engine stopped at bin 50 resumes                                      reset simulation ``make xcheck``  
                  mid-set after ``rst_n``).
   DR-2  high     A reset of one domain leaves the   Either reset clears both FIFO      bench ``core_reset`` and
                  other side's FIFO pointer, so      pointers, ``fab_rpt_ready`` falls  ``fabric_reset`` (each reset alone
                  stale words are read and every     at once in reset, word 0 of a set  in mid-report-set, then a full set,
                  later set is offset.               is marked in a 33-bit FIFO word,   bit-exact, no word taken in reset)
                                                     and a cut set is discarded.
   DR-3  high     A core reset in mid-Y-block with   Sideband ``blk_in_first`` and      bench ``core_reset`` (reset in
                  the sender running makes a later   ``blk_in_pol``, the slice hunts    mid-X and mid-Y block, output
                  beat the first of an X block, so   for an X block after a core reset, bit-exact after resynchronization,
                  X and Y swap for good.             ``FRAMING_ERROR`` status, and      latency unchanged) and ``framing``
                                                     ``blk_in_ready`` falls at once.
   DR-4  high     With two pipes taking X then Y     With ``PIPES`` = 2 the sender      open: only ``PIPES`` = 1 is built,
         if       blocks, X and Y get latencies of   interleaves X and Y beats and both and the short run at ``PIPES`` = 2
         chosen   about 1,050 and 923 cycles.        pipes start together.              is not written
   DR-5  medium   The core's copy of lambda and the  The engine takes the configuration bench ``core_reset`` (reset, then a
                  band edge returns to its default   at word 0 of each set, and the     set compared with the model),
                  after a core reset while the       fabric side sends it again after   ``registers`` (``LAMBDA`` written
                  registers keep theirs. ``LAMBDA``  either reset. ``LAMBDA`` = 0 is    mid-set) and ``lambda_zero``
                  = 0 with H = 0 divides by zero.    stored and used as 1.
   DR-6  medium   Without a bulk delay, sample 255   Coefficients are multiplied by     model tests
                  of a two-sided response wraps to   W256^(32k), a delay of 32 samples. ``test_two_sided_response``,
                  x(0), about 670 LSB of error.                                         ``test_one_sample_advance``,
                                                                                        ``test_span_limit``; every bench
                                                                                        run with a set compares with the
                                                                                        model
   DR-7  medium   An outline sized at 54% from the   First floorplan about 213 x 142    floorplan check in CI
                  synthesized area routes at 57 to   um; the outline is fixed at RTL    (utilization of the L on the placed
                  63% once hold buffers, taps and    freeze from a placed trial run.    design); run record R09 of the
                  scan are added.                                                       outline (54.1% routed)
   DR-8  medium   Input banks against the west edge  Input banks about 10 um off the    floorplan check in CI (no pin in a
                  cover the pin layer, so the west   west edge, leaving a cell column.  macro's obstruction, keep-out from
                  pins land in their obstruction.                                       the edge)
   ===== ======== ================================== ================================== ===================================

The review also recomputed, and found sound, the one-pipe latency sum, the
input ping-pong and corner-turn reuse, CT1 holding both delay lines in 96 of
128 words, one access per port per cycle on every memory, the macro areas,
the pin pitch on each edge and the port budgets.
