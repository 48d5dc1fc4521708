.. ============================================================================
.. r19_ct0_collision.rst : 1.0 RTL with the register-file collision mode
.. ============================================================================

==============================================
R19 Collision mode on the 1.0 RTL
==============================================

The register-file model got a collision mode (d8c2c57): with
``REGFILE_COLLISION`` defined, a read of a word that is written in the same
cycle returns all bits unknown, whichever half the mask writes. The twelve
bench runs were then simulated in the four-state simulator on the 1.0 RTL
of commit 60af6ae, with the mode on for all three register files (``make
eco-collision-base``). Every run failed. Unknown samples reached
``smp_out_data`` in every run, from the first block on.

.. code-block:: text

   run            exit  fails  assertions  unknown_samples  verdict
   workload       1     25     0           24               fail
   set_update     1     23     0           22               fail
   framing        1     24     0           24               fail
   core_reset     1     201    0           244              fail
   idle_reset     1     201    0           256              fail
   ahb_reset      1     7      0           6                fail
   BENCH FAIL block 0 (X, started at cycle 1274) differs from the model under load 0 (slot 1):
              sample 64 is (x, x), expected (250, 111)

The other six runs failed in the same way, with 6 to 46 unknown samples.
Fails count the bench's own failure lines, and the three runs at 201 stopped
at the bench's limit of 200 errors. One unknown word of CT0 spreads through
S2 and the inverse transform over every output sample of its block. Y blocks
after it report no expected output, because their set can no longer be
told from the data.

The same-word assertion (``eco/02-same-word-assertion.patch``) was then
applied alone to the 1.0 RTL and the twelve runs repeated with the default
model (``make eco-assertion-base``). The bench's data checks all passed, and
the assertion fired 405 times, in every run and only in the CT0 wrapper
``g_pipe[0].u_fwd.u_ct0``, once for each block that passed through CT0.

.. code-block:: text

   run            exit  fails  assertions  unknown_samples  verdict
   workload       1     0      24          0                pass
   core_reset     1     0      49          0                pass
   idle_reset     1     0      134         0                pass
       405 g_pipe[0].u_fwd.u_ct0.a_no_same_word

A replay of the CT0 schedule (``make eco-schedule``) over start gaps of 256
to 699 cycles and 300 random gap sequences gave 4,320 same-word cycles in
4,320 blocks with the 1.0 map, which is one in every block, and none with
the 1.1 map. Every read returned a sample of its own block with both maps.

These runs are the reason for the ECO of release 1.1. The fix plan was
reviewed before the RTL patch was written (design review DR-14 to DR-20).

The sign-off command's bench, which simulates in two states, was also run
on the 1.0 RTL with a copy of the model that has the mode on (``signoff run
--only bench`` on a scratch configuration that names that copy). It failed
all twelve runs, with wrong values where the four-state runs show unknown
ones:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 67 s
           fail run/test=workload: BENCH FAIL block 0 (X, started at cycle 1274) differs from
                the model under load 0 (slot 1): sample 64 is (250, 112), expected (250, 111)
           fail run/test=saturation: BENCH FAIL block 0 under the default set: output is
                4095 LSB from input sample 46, more than 8
