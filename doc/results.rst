.. ============================================================================
.. results.rst : routed results for the hand-off
.. ============================================================================

=====================
txpe routed results
=====================

1. Stage slack
==============

These are the results of release 1.3, the database of run R33, release 1.2
closed at 800 ps (1.25 GHz) with the changes of the specification, section
9. Release 1.4 (run R35) is that database with one pin of the test enable
moved and two nets routed again (specification, section 10), and every
figure below holds for it: the stage slack of ``make dft-checks`` on the
1.4 database equals that of 1.3 stage by stage. Figures of release 1.2
(run R22, at 889 ps) are given where the text compares.

The routed setup slack of each pipeline stage of the transforms, the bin
multiply and the reciprocal is given in the following table, at SS in
``func`` with extracted parasitics and propagated clocks (``make
grade-checks`` on the database of run R33). Every register, clock gate and
memory of the forward and inverse transforms, the mirror multiply and the
reciprocal belongs to exactly one stage, and every stage must keep 25 ps.

.. table:: Setup slack by stage

   ================ ========= ========== ========= ========= ==================================================
   Stage            Registers Endpoints  1.3 ps    1.2 ps    Worst endpoint of 1.3
   ================ ========= ========== ========= ========= ==================================================
   S1               949       949        +56.0     +27.7     ``u_fwd.u_s1.u_w16_rotate.sine_im[21]``
   forward twiddle  394       537        +60.9     +35.4     ``u_fwd.u_twiddle_multiply.im_im_low[13]``
   S2               968       968        +55.9     +43.8     ``u_fwd.u_s2.u_w16_rotate.sum_im[31]``
   S3               1,061     1,061      +62.8     +33.7     ``u_inv.u_row_rotate.u_multiply.im_im_low[19]``
   inverse twiddle  372       372        +51.8     +30.1     ``u_inv.u_twiddle.u_multiply.re_im_high[18]``
   S4               2,413     2,556      +54.0     +28.1     ``u_inv.u_column_stage2.u_butterfly.line_data[18]``
   bin multiply     555       698        +50.6     +27.4     ``u_mirror.product_low[1][0][21]``
   reciprocal       589       589        +56.4     +33.6     ``u_coef.u_engine.u_reciprocal.correction_high[20]``
   ================ ========= ========== ========= ========= ==================================================

Every stage keeps its 25 ps. The bin multiply has 116 more registers than
in 1.2, from its re-cut (specification, section 9.2). The sign-off
command's own worst setup slack over the whole block is +50.3 ps at SS, and
its worst hold slack +12.7 ps at FF (run R33).

2. Control-register fanout
==========================

The stage-control, twiddle-address and bank-select registers are cloned
after placement, and again after each repair, until none drives more than
32 loads (counted through buffers and inverters). The largest fanout left
on any datapath control register is 32, on the registers listed in the
following table (``make control-fanout`` in the copy, run R33).

.. table:: Largest remaining control-register fanout

   ====================================================== =====
   Register                                               Loads
   ====================================================== =====
   ``u_inv.u_lines.odd``, copies 2, 4, 6, 8, 10 and 11     32
   ====================================================== =====

3. Clocks at the ports
======================

The insertion delay and skew of the registers at each port interface are
given in the following table, at SS in ``func`` (``make port-clocks`` in
the copy, run R33). The offset is the interface's mean arrival against the
mean over every register of its clock (290.3 ps for ``clk``, 133.1 ps for
``fab_clk``; 304.0 and 159.5 ps in 1.2). The integration notes give the
same figures at FF.

.. table:: Port register clocks

   ============ ======== ========== ======== ======== ======= =======
   Interface    Clock    Registers  Earliest Latest   Skew    Offset
   ============ ======== ========== ======== ======== ======= =======
   blocks in    clk      144        245.9    291.1    2.3     -0.3
   blocks out   clk      2          240.9    289.0    7.1     -4.9
   samples out  clk      129        245.8    293.6    3.7     +1.4
   reports in   fab_clk  548        110.7    134.3    3.0     0.0
   reports out  fab_clk  26         110.4    133.4    1.8     -0.6
   control in   fab_clk  55         111.0    133.8    0.9     +0.4
   control out  fab_clk  61         110.4    133.8    2.0     +0.3
   ============ ======== ========== ======== ======== ======= =======

The sign-off command measures the spread of the port registers against
their mean arrival, 12.3 ps at worst in run R33 (limit 40 ps at 800 ps;
31.8 ps in run R30, before the SRAM gates got buffers of their own).

4. Other figures
================

The remaining own figures of run R33 are listed in the following table.

.. table:: Own figures

   ======================== =================== ======================
   Figure                   Value               Limit
   ======================== =================== ======================
   SLVT share               21.1% of cells      at most 32%
   utilization of the L     53.7%               54% +- 2.5
   die box                  227.34 x 151.74 um  at most 34,497 um2
                            (34,496.6 um2)
   scan chains              16, 618 to 676      none mixes domains
                            flops, every scan
                            flop in a chain
   router markers           258, all at the     none unexplained
                            notch pins (R16)
   workload power           58.17 mW            at most 63.3 mW
   static drop              2.17% (15.2 mV)     at most 3%
   ======================== =================== ======================

5. Release 2.0, first full pass
===============================

The first full pass of the two-pipe derivative (run R38) gives the
following figures against release 1.2, the release with the same 889 ps
clock whose power sets the 2.0 aim. The energy per sample is the workload
power over the sample rate (samples per cycle at 1.125 GHz), and the die
area per sample per cycle is the box area over the samples per cycle.

.. table:: Release 2.0 against release 1.2

   ================================ ================ ================ ==========
   Figure                           1.2 (R22, R23)   2.0 (R38)        Change
   ================================ ================ ================ ==========
   samples per cycle                0.75             1.5              x 2
   workload power at TT             53.82 mW         74.83 mW         +39.0%
   energy per sample                63.8 pJ          44.3 pJ          -30.5%
   die box                          32,838.2 um2     52,793.5 um2     +60.8%
   die area per sample per cycle    43,784 um2       35,196 um2       -19.6%
   setup at SS, ``func``            +31.6 ps         +49.2 ps
   hold at FF                       +11.8 ps         +8.5 ps
   static drop                      1.98%            1.57%
   SLVT share                       17.8%            13.7%
   ================================ ================ ================ ==========

The two pipes share the input banks, the coefficient banks and read, the
coefficient engine, the registers and the report FIFO, so the power and
area per sample fall. Of the 74.83 mW, the ten macros take 38.35 mW and
the clock tree 5.88 mW. Both power figures rest on the macro views' fixed
energy per clock edge and on zero-delay activity.

The worst setup slack of each stage at SS, from the stage slack report of
the routed 2.0 database (``make two-pipe-checks``):

.. table:: Stage slack of release 2.0 at SS (R38)

   =================== ========== ==========
   Stage               Pipe 0, ps Pipe 1, ps
   =================== ========== ==========
   S1                  49.4       50.8
   forward twiddle     58.0       54.7
   S2                  53.0       55.9
   S3                  55.4       59.1
   inverse twiddle     44.7       56.3
   S4                  54.1       48.3
   bin multiply        49.2       51.2
   reciprocal, shared  55.9       -
   =================== ========== ==========
