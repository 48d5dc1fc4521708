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
stage-slack`` on the routed database of run R14, RTL at 919063c). Every
register, clock gate and memory of the forward and inverse transforms, the
mirror multiply and the reciprocal belongs to exactly one stage.

.. table:: Setup slack by stage

   ================ ========= ========== =========== ==================================================
   Stage            Registers Endpoints  Slack ps    Worst endpoint
   ================ ========= ========== =========== ==================================================
   S1               932       932        +86.9       ``u_fwd.u_s1.u_stage_d.out_im[14]``
   forward twiddle  392       535        +39.8       ``u_fwd.u_twiddle_multiply.re_re_low[23]``
   S2               951       951        +55.6       ``u_fwd.u_s2.u_stage_d.out_im[14]``
   S3               1,052     1,052      +39.6       ``u_inv.u_row_rotate.u_multiply.sum_im[32]``
   inverse twiddle  372       372        +41.3       ``u_inv.u_twiddle.u_multiply.re_re_high[22]``
   S4               2,360     2,503      +63.7       ``u_inv.u_column_rotate.u_multiply.re_im_low[22]``
   bin multiply     437       580        +35.3       ``u_mirror.product_low[1][25]``
   reciprocal       589       589        +74.6       ``u_coef.u_engine.u_reciprocal.correction_low[22]``
   ================ ========= ========== =========== ==================================================

Every stage meets timing. The least margin is in the bin multiply's partial
products. The sign-off command's own worst setup slack over the whole block
is +42.5 ps, on a path into the forward twiddle (run R14), because its
extraction and corner sessions differ from the flow's, which this table
uses.

2. Control-register fanout
==========================

The stage-control, twiddle-address and bank-select registers are cloned
after placement, and again after each repair, until none drives more than
32 loads (counted through buffers and inverters). The largest fanout left
on any datapath control register is 31, on the registers listed in the
following table (``make control-fanout``, run R14).

.. table:: Largest remaining control-register fanout

   ==================================================== =====
   Register                                             Loads
   ==================================================== =====
   ``g_pipe[0].u_inv.u_lines.odd`` and three copies      31
   ``u_coef.read_valid``                                 31
   ``u_inbuf.ready_q`` and one copy                      31
   ``u_outbuf.stage_emit`` and one copy                  31
   ==================================================== =====

The largest fanout before cloning was 454.

3. Clocks at the ports
======================

The insertion delay and skew of the registers at each port interface are
given in the following table, at SS in ``func`` (``make port-clocks``, run
R14). The offset is the interface's mean arrival against the mean over
every register of its clock (299.6 ps for ``clk``, 128.3 ps for
``fab_clk``).

.. table:: Port register clocks

   ============ ======== ========== ======== ======== ======= =======
   Interface    Clock    Registers  Earliest Latest   Skew    Offset
   ============ ======== ========== ======== ======== ======= =======
   blocks in    clk      144        250.6    331.1    38.9    -1.3
   blocks out   clk      2          260.9    328.7    28.2    +15.0
   samples out  clk      129        254.8    305.6    3.6     +4.2
   reports in   fab_clk  548        104.1    130.0    4.0     0.0
   reports out  fab_clk  26         105.3    129.4    2.0     +0.1
   control in   fab_clk  55         105.2    129.4    2.2     +0.1
   control out  fab_clk  61         105.2    129.4    2.2     +0.1
   ============ ======== ========== ======== ======== ======= =======

The sign-off command measures the spread against the mean arrival of the
port registers, which stays within 30.6 ps of it for ``clk`` at SS (limit
44.5 ps) and 3.4 ps for ``fab_clk`` at every corner (run R14).

4. Other figures
================

The remaining own figures of run R14 are listed in the following table.

.. table:: Own figures

   ======================== =================== ======================
   Figure                   Value               Limit
   ======================== =================== ======================
   SLVT share               22.1% of cells      at most 32%
   utilization of the L     54.1%               54%
   scan chains              16, 566 to 676      none mixes domains
                            flops
   ======================== =================== ======================
