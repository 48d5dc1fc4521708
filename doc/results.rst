.. ============================================================================
.. results.rst : routed results for the hand-off
.. ============================================================================

=====================
txpe routed results
=====================

1. Stage slack
==============

The routed setup slack of each pipeline stage of the transforms, the bin
multiply and the reciprocal is given in the following table, at SS in
``func`` with extracted parasitics and propagated clocks (``make
stage-slack`` on the routed database of run R12, commit 81b2bc9). Every
register, clock gate and memory of the forward and inverse transforms, the
mirror multiply and the reciprocal belongs to exactly one stage.

.. table:: Setup slack by stage

   ================ ========= ========== =========== ==================================================
   Stage            Registers Endpoints  Slack ps    Worst endpoint
   ================ ========= ========== =========== ==================================================
   S1               932       932        +23.3       ``u_fwd.u_s1.u_w16_rotate.cosine_re[23]``
   forward twiddle  392       535        +24.6       ``u_fwd.u_twiddle_multiply.im_im_high[21]``
   S2               951       951        +28.8       ``u_fwd.u_s2.u_w16_rotate.sine_re[28]``
   S3               1,052     1,052      +11.3       ``u_inv.u_row_rotate.u_multiply.im_im_high[23]``
   inverse twiddle  372       372        +28.7       ``u_inv.u_twiddle.u_multiply.im_im_high[17]``
   S4               2,360     2,503      +22.1       ``u_inv.u_column_rotate.u_multiply.im_re_high[17]``
   bin multiply     434       577        +19.0       ``u_mirror.product_low[1][17]``
   reciprocal       589       589        +32.1       ``u_coef.u_engine.u_reciprocal.correction_low[23]``
   ================ ========= ========== =========== ==================================================

Every stage meets timing. The least margin is in the W16 rotation of S3,
and the sign-off command's own worst setup slack over the whole block is
+24.7 ps (its extraction and corner sessions differ from the flow's, run
R11).

2. Control-register fanout
==========================

The stage-control, twiddle-address and bank-select registers are cloned
after placement, and again after each repair, until none drives more than
32 loads (counted through buffers and inverters). The largest fanout left
on any datapath control register is 31, on the registers listed in the
following table (``make control-fanout``, run R12).

.. table:: Largest remaining control-register fanout

   ==================================================== =====
   Register                                             Loads
   ==================================================== =====
   ``g_pipe[0].u_inv.u_lines.odd`` and four copies       31
   ``u_coef.u_engine.gain_shift[2][2]``, two copies      31
   ``u_inbuf.ready_q`` and one copy                      31
   ``u_outbuf.stage_emit``                               31
   ==================================================== =====

The largest fanout before cloning was 455.

3. Clocks at the ports
======================

The insertion delay and skew of the registers at each port interface are
given in the following table, at SS in ``func`` (``make port-clocks``, run
R12). The offset is the interface's mean arrival against the mean over
every register of its clock (270.8 ps for ``clk``, 127.6 ps for
``fab_clk``).

.. table:: Port register clocks

   ============ ======== ========== ======== ======== ======= =======
   Interface    Clock    Registers  Earliest Latest   Skew    Offset
   ============ ======== ========== ======== ======== ======= =======
   blocks in    clk      144        230.2    290.8    20.9    +8.3
   blocks out   clk      2          224.1    276.3    11.4    -0.2
   samples out  clk      129        221.1    270.3    4.7     -3.3
   reports in   fab_clk  548        104.6    128.9    4.3     -0.5
   reports out  fab_clk  26         103.7    126.4    1.9     -2.1
   control in   fab_clk  52         103.8    138.7    13.5    +8.1
   control out  fab_clk  58         103.7    138.7    13.6    +7.0
   ============ ======== ========== ======== ======== ======= =======

4. Other figures
================

The remaining own figures of run R12 are listed in the following table.

.. table:: Own figures

   ======================== =================== ======================
   Figure                   Value               Limit
   ======================== =================== ======================
   SLVT share               13.6% of cells      at most 32%
   utilization of the L     54.1%               54%
   scan chains              16, 566 to 669      none mixes domains
                            flops
   ======================== =================== ======================
