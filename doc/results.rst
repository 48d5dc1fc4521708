.. ============================================================================
.. results.rst : routed results for the hand-off
.. ============================================================================

=====================
txpe routed results
=====================

1. Stage slack
==============

These are the results of release 1.3, the database of run R30, release 1.2
closed at 800 ps (1.25 GHz) with the changes of the specification, section
9. Figures of release 1.2 (run R22, at 889 ps) are given where the text
compares.

The routed setup slack of each pipeline stage of the transforms, the bin
multiply and the reciprocal is given in the following table, at SS in
``func`` with extracted parasitics and propagated clocks (``make
grade-checks`` on the database of run R30). Every register, clock gate and
memory of the forward and inverse transforms, the mirror multiply and the
reciprocal belongs to exactly one stage, and every stage must keep 25 ps.

.. table:: Setup slack by stage

   ================ ========= ========== ========= ========= ==================================================
   Stage            Registers Endpoints  1.3 ps    1.2 ps    Worst endpoint of 1.3
   ================ ========= ========== ========= ========= ==================================================
   S1               949       949        +50.6     +27.7     ``u_fwd.u_s1.u_w16_rotate.cosine_im[23]``
   forward twiddle  394       537        +50.9     +35.4     ``u_fwd.u_twiddle_multiply.re_re_high[22]``
   S2               968       968        +48.7     +43.8     ``u_fwd.u_s2.u_w16_rotate.cosine_im[25]``
   S3               1,061     1,061      +51.5     +33.7     ``u_inv.u_row_rotate.u_multiply.im_re_high[21]``
   inverse twiddle  372       372        +47.3     +30.1     ``u_inv.u_twiddle.u_multiply.im_im_high[20]``
   S4               2,413     2,556      +47.6     +28.1     ``u_inv.u_column_rotate.u_multiply.re_im_high[18]``
   bin multiply     555       698        +46.4     +27.4     ``u_mirror.product_high[1][0][20]``
   reciprocal       589       589        +52.1     +33.6     ``u_coef.u_engine.u_reciprocal.product_high[16]``
   ================ ========= ========== ========= ========= ==================================================

Every stage keeps its 25 ps. The bin multiply has 116 more registers than
in 1.2, from its re-cut (specification, section 9.2). The sign-off
command's own worst setup slack over the whole block is +49.0 ps at SS, and
its worst hold slack +11.4 ps at FF (run R30).

2. Control-register fanout
==========================

The stage-control, twiddle-address and bank-select registers are cloned
after placement, and again after each repair, until none drives more than
32 loads (counted through buffers and inverters). The largest fanout left
on any datapath control register is 32, on the registers listed in the
following table (``make control-fanout`` in the copy, run R30).

.. table:: Largest remaining control-register fanout

   ====================================================== =====
   Register                                               Loads
   ====================================================== =====
   ``g_pipe[0].u_inv.u_lines.odd``, copies 2, 4, 8 and 11  32
   ``u_inbuf.ready_q``, copy 9                             32
   ====================================================== =====

3. Clocks at the ports
======================

The insertion delay and skew of the registers at each port interface are
given in the following table, at SS in ``func`` (``make port-clocks`` in
the copy, run R30). The offset is the interface's mean arrival against the
mean over every register of its clock (334.1 ps for ``clk``, 198.5 ps for
``fab_clk``; 304.0 and 159.5 ps in 1.2). The integration notes give the
same figures at FF.

.. table:: Port register clocks

   ============ ======== ========== ======== ======== ======= =======
   Interface    Clock    Registers  Earliest Latest   Skew    Offset
   ============ ======== ========== ======== ======== ======= =======
   blocks in    clk      144        290.1    356.5    20.2    +14.1
   blocks out   clk      2          285.8    354.6    22.8    +9.1
   samples out  clk      129        288.8    337.7    2.6     +2.2
   reports in   fab_clk  548        169.0    199.8    3.6     +0.2
   reports out  fab_clk  26         169.5    198.6    2.4     -0.9
   control in   fab_clk  55         167.6    199.0    1.8     -0.5
   control out  fab_clk  61         167.6    199.0    1.8     -0.5
   ============ ======== ========== ======== ======== ======= =======

The sign-off command measures the spread of the port registers against
their mean arrival, 19.7 ps at worst in run R30 (limit 40 ps at 800 ps).

4. Other figures
================

The remaining own figures of run R30 are listed in the following table.

.. table:: Own figures

   ======================== =================== ======================
   Figure                   Value               Limit
   ======================== =================== ======================
   SLVT share               18.4% of cells      at most 32%
   utilization of the L     54.0%               54% +- 2.5
   die box                  227.34 x 151.74 um  at most 34,497 um2
                            (34,496.6 um2)
   scan chains              16, 618 to 676      none mixes domains
                            flops, every scan
                            flop in a chain
   router markers           258, all at the     none unexplained
                            notch pins (R16)
   workload power           58.51 mW            at most 63.3 mW
   static drop              2.13% (14.9 mV)     at most 3%
   ======================== =================== ======================
