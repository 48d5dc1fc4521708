.. ============================================================================
.. r30_speed_grade_1_3.rst : release 1.3 at 800 ps, timing report and sign-off
.. ============================================================================

===============================================
R30 Release 1.3: the 1.25 GHz speed grade
===============================================

The copy of the project in ``build/txpe-1g25`` got the patches of ``eco/``,
``power/`` and ``grade/``, and ``make grade-gds`` ran the project's flow in
it from synthesis to GDS on the grown outline in 4 min 7 s (commit
d98fd43). The database was judged with ``signoff/txpe_1g25.toml`` in a
recording run, which passed every check and wrote the 1.3 rows of
``runs/signoff.csv``. Every own check of ``make grade-checks``
passed, and so did the hand-off's read-back and model comparison once the
model sessions timed shared inputs as sign-off does (section 7). R29 gives
the failures of the first 1.3 database and their fixes.

1. Stage slack
==============

The following table gives the stage-slack report of release 1.2 at 889 ps
(R22) and of release 1.3 at 800 ps (R30), on the final databases with
extracted parasitics, in ps. Every stage keeps the 25 ps of the
specification, section 9.1.

.. code-block:: text

   Stage             1.2 (R22)  1.3 (R30)  1.3 needs
   S1                27.7       56.4       743.6
   forward twiddle   35.4       56.6       743.4
   S2                43.8       55.3       744.7
   S3                33.7       59.4       740.6
   inverse twiddle   30.1       65.1       734.9
   S4                28.1       48.5       751.5
   bin multiply      27.4       57.9       742.1
   reciprocal        33.6       69.7       730.3

The plan expected every stage to reach 25 ps without a cut that adds a
cycle, and the bin multiply cut to leave at least 35 ps in each of its
three stages at routing. The gains came from three changes, which the
trials R24 to R28 took apart (``r24_speed_grade_trials.rst``):

.. code-block:: text

   Change                            Worst stage at routing   Gain
   1.2 RTL at 800 ps (R24)           13.2 (bin multiply)      -
   scan enable bound (R26)           30.4                     +17.2
   repair margin 35 ps (R27)         42.3                     +11.9
   bin multiply cut (R28)            52.6                     +10.3

In R30 the bin multiply's product, sum and round stages keep 59.4, 57.9
and 68.7 ps, and S4 is the worst stage. Placement, with scan, gates, OCV
and uncertainty in, ended at +20.0 ps (-19.9 ps before repair), within 5%
of the period before the first route.

2. Worst paths by class
=======================

The following table gives the worst path of each class from
``scripts/report_path_classes.tcl`` (``make grade-paths``), setup at SS and
hold at FF, in ps.

.. code-block:: text

   Class                          Setup SS   Hold FF   Worst setup path
   register to register, clk      48.5       9.9       u_column_rotate.u_twiddle.w_re[11] -> u_multiply.re_re_high[23]
   register to register, fab_clk  1,078.2    15.1
   into a macro (worst)           166.6      15.6      u_fwd.ct_write_high (copy) -> u_ct0 wmask_in[63]
   out of a macro (worst)         214.9      184.2     u_inbuf bank 0 rd_out[33] -> spare word
   clock gate enables             93.2       55.3      scan_en -> u_fwd.u_clock_gate test enable
   blk_* inputs                   79.1       21.0      blk_in_data[106] -> u_inbuf.beat_data[106]
   blk_* outputs                  84.9       55.2      u_rst_sync.stage2 -> blk_in_ready
   smp_* outputs                  166.3      52.7
   fab_* inputs                   517.8      14.0
   fab_* outputs                  512.4      58.6
   test inputs                    80.9       13.5
   scan outputs                   142.7      58.9
   resets                         332.5      -
   clk to fab_clk                 278.3      -         scan_en -> u_rpt_fifo.storage, bound 1,200
   fab_clk to clk                 418.4      -         report FIFO word -> fifo_start, bound 800

Sign-off gives +59.496 ps setup at SS and +9.558 ps hold at FF in
``func``, and +1,101.3 ps setup and +26.2 ps hold at SS in ``shift``. Its
extraction gives more setup slack than the flow's, as in 1.2.

3. Clock trees
==============

The following figures are from ``scripts/report_port_clocks.tcl`` and
``scripts/report_macro_clocks.tcl`` at SS, in ps, against release 1.2.

.. code-block:: text

   Figure                                   1.2 (R22)   1.3 (R30)
   clk mean insertion at the registers      304.0       271.2
   fab_clk mean insertion                   159.5       147.5
   blocks in, skew of the port registers    31.0        4.5
   samples out, skew                        6.4         3.9
   macro clock pins, late arrival           325.0-351.4 283.9-305.5
   macro pins less the register mean        30.9-57.4   21.1-42.7
   sign-off clock skew / port skew          -           41.3 / 31.8
   sign-off clock slew at TT                -           30.8 ps

Every report FIFO flop is x1 (528 flops, 478 of them x4 in 1.2), because
the scan enable bound no longer ties their enable paths to the ``clk``
tree. The trees vary between builds of the same configuration: the two
builds before the last two fixes had ``clk`` means of 334.1 and 305.3 ps.
The port skew of 31.8 ps is the sign-off figure closest to its limit (40
ps, 5% of the period).

4. Power
========

Sign-off gives 57.78 mW on the workload at 800 ps, against the goal of
63.3 mW and the plan's estimate of 58.9 mW with an error of 1 mW. The
following table sums the check's instances by class
(``scripts/power_breakdown.py``), with release 1.2 (R23), its dynamic
classes scaled by 889 / 800, and the design's own change apart, in mW.

.. code-block:: text

   Class                   1.2      1.2 scaled   1.3      Design change
   fixed macro power       11.30    11.30        11.30    0.00
   macro pins              16.28    18.09        17.90    -0.19
   macro leakage           0.90     0.90         0.90     0.00
   flip-flops              10.03    11.15        11.29    +0.14
   clock tree buffers      3.69     4.10         3.79     -0.31
   clock gates             0.33     0.37         0.36     -0.01
   combinational logic     11.14    12.38        12.08    -0.30
   leakage of cells        0.15     0.15         0.16     +0.01
   total                   53.82    58.44        57.78    -0.66

The cut's flops cost 0.14 mW, and the shallower ``clk`` tree and the smaller
repair gave back more. Macro pins come out under the scaled figure because
the workload's clocked share of each macro is not the same at both
periods. The figure rests on typical-only macro views and zero-delay
activity, as in 1.2. Static drop is 2.13% (14.9 mV), against 2.1%
estimated.

5. Area and outline
===================

The floorplan's derivation (``build/txpe-1g25/floorplan/outline.txt``)
with the repair growth of 7% gives the box that the outline fixes:

.. code-block:: text

   cells (synthesis)                7656.3 um2
   repair growth                     535.9 um2
   scan flops over plain ones        716.6 um2
   hold buffers at macros            312.0 um2
   macros                           5056.1 um2
   core of the L needed            26735.9 um2
   box needed                      227.340 x 151.740 um
   notch needed                     90.936 x 68.310 um

The die's box is 227.34 by 151.74 um (34,496.6 um2, the goal of the 1.3
configuration), 5.0% more than 1.0's. The routed block has 59,810 cells
(64,582 with the taps), 9,136.3 um2 of cell area by sign-off's count and
9,275.5 um2 with the taps, fills 53.7% of the L, and has 18.5% SLVT cells.
The pins keep the order and spacing of release 1.2 on every edge, moved by
whole tracks with their groups (specification, section 9.5).

6. Checks
=========

Sign-off passed 28 checks in the recording run, among them the bench in
all twelve runs at 800 ps (latency 884 in every block, 0.75 samples per
cycle), the gate-level runs, equivalence, crossings with the new
synchronizer, routing with no violation, DRC, LVS and the drop. The mutant
score is 29 of 30 and 19 of 20. ``make grade-checks`` passed: stage slack
with 25 ps, control-register fanout 32, SLVT 18.5%, utilization 53.7%,
pins, notch markers, port clocks at SS and FF, the four-state reset check
on the RTL and the netlist, scan shift through 16 chains (9,949 scan
flops), the nine unit benches, the nine assertion mutants, all twelve runs
in four states on the routed netlist with the collision mode, and both
reset runs over 25 periods (``make grade-reset-sweep``).

Two earlier recording runs of the same configuration, on the builds before
the changes of DR-47 and of the pin order, passed the same checks with
+49.0 and +50.3 ps setup, +11.4 and +12.1 ps hold, and 58.51 and 57.89 mW;
their rows were replaced.

7. Hand-off views
=================

On the build before the change of DR-47, ``make handoff model-accuracy``
first failed on the SS model:

.. code-block:: text

   control in   hold      48      99.4      99.6    -0.0   +17.6  fab_hwdata[26]     no
   FAIL control in hold differs by -0.0 to +17.6 ps, outside -2 to +15 ps

Six fabric inputs (``fab_hwdata[18]``, ``[24]`` to ``[26]``,
``fab_htrans[1]`` and ``fab_hsel``) had their hold bound at registers whose
shortest paths pass AO332 gates with two inputs on one net. The model's
session timed those inputs as switching together, which gave an arc 17.1
ps faster than the open timer's (20.2 against 37.2 ps at ``_085679_``),
while flat timing and sign-off time each arc alone. The model sessions now
time them alone too (``tools/view_setup.tcl``). On the R30 database both
models are within -0.1 to +0.7 ps of flat timing at every port. A circuit
simulation of one of these gates at SS, in a deck that is not kept, gave 8
ps less fall delay with both inputs switching, so hold through such gates
may be about 8 ps optimistic in sign-off and in the models. On the R30
database the fabric inputs keep at least 14.0 ps of hold at FF.
