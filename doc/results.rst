.. ============================================================================
.. results.rst : routed results for the hand-off
.. ============================================================================

=====================
txpe routed results
=====================

1. Stage slack
==============

These are the results of release 1.2, the database of run R22, a full
re-implementation of the 1.1 function with the power levers of the
specification, section 8. Figures of release 1.1 (run R20) are given where
the text compares.

The routed setup slack of each pipeline stage of the transforms, the bin
multiply and the reciprocal is given in the following table, at SS in
``func`` with extracted parasitics and propagated clocks (``make
power-checks`` on the database of run R22). Every register, clock gate and
memory of the forward and inverse transforms, the mirror multiply and the
reciprocal belongs to exactly one stage, and every stage must keep 25 ps.

.. table:: Setup slack by stage

   ================ ========= ========== =========== ==================================================
   Stage            Registers Endpoints  Slack ps    Worst endpoint
   ================ ========= ========== =========== ==================================================
   S1               949       949        +27.7       ``u_fwd.u_s1.u_w16_rotate.sine_re[26]``
   forward twiddle  394       537        +35.4       ``u_fwd.u_twiddle_multiply.im_im_low[16]``
   S2               968       968        +43.8       ``u_fwd.u_s2.u_w16_rotate.sine_re[24]``
   S3               1,061     1,061      +33.7       ``u_inv.u_row_rotate.u_multiply.re_re_low[22]``
   inverse twiddle  372       372        +30.1       ``u_inv.u_twiddle.u_multiply.im_im_high[22]``
   S4               2,413     2,556      +28.1       ``u_inv.u_column_rotate.u_multiply.im_im_low[23]``
   bin multiply     439       582        +27.4       ``u_mirror.product_low[0][25]``
   reciprocal       589       589        +33.6       ``u_coef.u_engine.u_reciprocal.product_low[23]``
   ================ ========= ========== =========== ==================================================

Every stage keeps its 25 ps. The least margin is in the bin multiply's
partial products and the W16 rotation of S1, as in release 1.1 (+36.4 ps in
its bin multiply). The sign-off command's own worst setup slack over the
whole block is +31.6 ps, on a path into the reciprocal's gain registers
(run R22), because its extraction and corner sessions differ from the
flow's, which this table uses.

2. Control-register fanout
==========================

The stage-control, twiddle-address and bank-select registers are cloned
after placement, and again after each repair, until none drives more than
32 loads (counted through buffers and inverters). The largest fanout left
on any datapath control register is 32, on the registers listed in the
following table (``make control-fanout``, run R22). The delay-line pointers
and the spare select of release 1.2 are among the registers that the step
copies.

.. table:: Largest remaining control-register fanout

   ====================================================== =====
   Register                                               Loads
   ====================================================== =====
   ``g_pipe[0].u_inv.u_lines.odd``, copies 4, 8 and 12     32
   ``u_coef.u_engine.gain_shift[2][2]``, copy 1            32
   ====================================================== =====

The largest fanout before cloning was 454, on ``g_pipe[0].u_inv.u_lines.odd``.

3. Clocks at the ports
======================

The insertion delay and skew of the registers at each port interface are
given in the following table, at SS in ``func`` (``make port-clocks``, run
R22). The offset is the interface's mean arrival against the mean over
every register of its clock (304.0 ps for ``clk``, 159.5 ps for
``fab_clk``). The integration notes give the same figures at FF.

.. table:: Port register clocks

   ============ ======== ========== ======== ======== ======= =======
   Interface    Clock    Registers  Earliest Latest   Skew    Offset
   ============ ======== ========== ======== ======== ======= =======
   blocks in    clk      140        266.7    336.7    31.0    +7.0
   blocks out   clk      2          275.4    334.9    12.2    +24.7
   samples out  clk      129        256.5    308.1    6.4     +0.9
   reports in   fab_clk  548        132.7    161.7    5.5     +0.3
   reports out  fab_clk  26         125.4    160.4    15.5    -2.7
   control in   fab_clk  55         131.1    164.7    8.8     +2.8
   control out  fab_clk  61         131.1    164.7    8.8     +2.3
   ============ ======== ========== ======== ======== ======= =======

The sign-off command measures the spread against the mean arrival of the
port registers, which stays within 31.7 ps of it for ``clk`` at SS (limit
44.45 ps) and 11.6 ps for ``fab_clk`` (run R22). In release 1.1 the figures
were 20.3 ps and 1.8 ps. The new gates' subtrees deepen the ``clk`` tree
(mean arrival 304.0 ps against 272.0 ps), which widens the spread.

4. Other figures
================

The remaining own figures of run R22 are listed in the following table.

.. table:: Own figures

   ======================== =================== ======================
   Figure                   Value               Limit
   ======================== =================== ======================
   SLVT share               17.8% of cells      at most 32%
   utilization of the L     56.0%               54% +- 2.5
   scan chains              16, 610 to 676      none mixes domains
                            flops, every scan
                            flop in a chain
   router markers           258, all at the     none unexplained
                            notch pins (R16)
   workload power           53.82 mW            at most 56.0 mW
   ======================== =================== ======================
