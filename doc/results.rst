.. ============================================================================
.. results.rst : routed results for the hand-off
.. ============================================================================

=====================
txpe routed results
=====================

1. Stage slack
==============

These are the results of release 1.1, the ECO database of run R20. Every
figure equals that of release 1.0 (run R17, rebuilt by its release run R18
on commit f676c5f) unless the text gives both.

The routed setup slack of each pipeline stage of the transforms, the bin
multiply and the reciprocal is given in the following table, at SS in
``func`` with extracted parasitics and propagated clocks (``make eco-checks``
on the ECO database of run R20). Every
register, clock gate and memory of the forward and inverse transforms, the
mirror multiply and the reciprocal belongs to exactly one stage.

.. table:: Setup slack by stage

   ================ ========= ========== =========== ==================================================
   Stage            Registers Endpoints  Slack ps    Worst endpoint
   ================ ========= ========== =========== ==================================================
   S1               932       932        +41.4       ``u_fwd.u_s1.u_w16_rotate.sine_im[28]``
   forward twiddle  392       535        +38.7       ``u_fwd.u_twiddle_multiply.im_im_low[22]``
   S2               951       951        +53.0       ``u_fwd.u_s2.u_stage_d.out_re[15]``
   S3               1,052     1,052      +48.0       ``u_inv.u_row_rotate.u_multiply.im_re_high[16]``
   inverse twiddle  372       372        +54.0       ``u_inv.u_twiddle.u_multiply.im_im_low[23]``
   S4               2,360     2,503      +41.6       ``u_inv.u_column_stage4.u_butterfly.line_data[17]``
   bin multiply     437       580        +36.4       ``u_mirror.product_low[0][15]``
   reciprocal       589       589        +47.9       ``u_coef.u_engine.u_reciprocal.correction_high[22]``
   ================ ========= ========== =========== ==================================================

Every stage meets timing. The least margin is in the bin multiply's partial
products. The sign-off command's own worst setup slack over the whole block
is +43.0 ps, on a path into the same partial products (run R20), because its
extraction and corner sessions differ from the flow's, which this table
uses.

2. Control-register fanout
==========================

The stage-control, twiddle-address and bank-select registers are cloned
after placement, and again after each repair, until none drives more than
32 loads (counted through buffers and inverters). The largest fanout left
on any datapath control register is 32, on the registers listed in the
following table (``make control-fanout``, run R20).

.. table:: Largest remaining control-register fanout

   ==================================================== =====
   Register                                             Loads
   ==================================================== =====
   ``g_pipe[0].u_inv.u_lines.odd``, copies 4, 8 and 12   32
   ``u_outbuf.stage_emit``, copy 7                       32
   ==================================================== =====

The largest fanout before cloning was 454, on ``g_pipe[0].u_inv.u_lines.odd``.

3. Clocks at the ports
======================

The insertion delay and skew of the registers at each port interface are
given in the following table, at SS in ``func`` (``make port-clocks``, run
R20). The offset is the interface's mean arrival against the mean over
every register of its clock (272.0 ps for ``clk``, 120.6 ps for
``fab_clk``). The integration notes give the same figures at FF.

.. table:: Port register clocks

   ============ ======== ========== ======== ======== ======= =======
   Interface    Clock    Registers  Earliest Latest   Skew    Offset
   ============ ======== ========== ======== ======== ======= =======
   blocks in    clk      144        240.7    287.0    5.1     +12.4
   blocks out   clk      2          234.9    285.3    11.8    +7.4
   samples out  clk      129        224.8    271.1    4.5     -3.3
   reports in   fab_clk  548        96.9     121.9    3.0     0.0
   reports out  fab_clk  26         97.5     122.4    2.7     -0.2
   control in   fab_clk  55         97.9     122.4    2.6     -0.2
   control out  fab_clk  61         97.9     122.4    2.7     -0.2
   ============ ======== ========== ======== ======== ======= =======

The sign-off command measures the spread against the mean arrival of the
port registers, which stays within 20.3 ps of it for ``clk`` at SS (limit
44.45 ps) and 1.8 ps for ``fab_clk`` at every corner (run R20). The offset of
``samples out`` was -3.2 ps in release 1.0.

4. Other figures
================

The remaining own figures of run R20 are listed in the following table.

.. table:: Own figures

   ======================== =================== ======================
   Figure                   Value               Limit
   ======================== =================== ======================
   SLVT share               15.6% of cells      at most 32%
   utilization of the L     53.6%               54% +- 2.5
   scan chains              16, 574 to 676      none mixes domains
                            flops, every scan
                            flop in a chain
   router markers           258, all at the     none unexplained
                            notch pins (R16)
   ======================== =================== ======================
