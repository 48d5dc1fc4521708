.. ============================================================================
.. r30_speed_grade_1_3.rst : release 1.3 at 800 ps, timing report and sign-off
.. ============================================================================

===============================================
R30 Release 1.3: the 1.25 GHz speed grade
===============================================

The copy of the project in ``build/txpe-1g25`` got the patches of ``eco/``,
``power/`` and ``grade/``, and ``make grade-gds`` ran the project's flow in
it from synthesis to GDS on the grown outline in 2 min 39 s. The database
was judged with ``signoff/txpe_1g25.toml``: every check passed but
``record``, which had no row yet, and the recording run then wrote the
1.3 rows of ``runs/signoff.csv``. Every own check of ``make grade-checks``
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
   S1                27.7       50.6       749.4
   forward twiddle   35.4       50.9       749.1
   S2                43.8       48.7       751.3
   S3                33.7       51.5       748.5
   inverse twiddle   30.1       47.3       752.7
   S4                28.1       47.6       752.4
   bin multiply      27.4       46.4       753.6
   reciprocal        33.6       52.1       747.9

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

In R30 the bin multiply's product, sum and round stages keep 46.4, 59.1
and 51.6 ps. Placement, with scan, gates, OCV and uncertainty in, ended at
+14.7 ps (+20.9 ps before repair), within 5% of the period before the
first route.

2. Worst paths by class
=======================

The following table gives the worst path of each class from
``scripts/report_path_classes.tcl`` (``make grade-paths``), setup at SS and
hold at FF, in ps.

.. code-block:: text

   Class                          Setup SS   Hold FF   Worst setup path
   register to register, clk      46.4       11.8      u_mirror.x_im[10] -> u_mirror.product_high[1][0][20]
   register to register, fab_clk  1,021.7    13.9
   into a macro (worst)           119.3      17.1      u_inv.u_lines.odd (copy) -> u_ct1 wdata_in
   out of a macro (worst)         191.9      195.5     u_inbuf bank 0 rd_out[38] -> spare word
   clock gate enables             79.6       59.1      scan_en -> gate test enable
   blk_* inputs                   49.4       28.3      blk_in_data[36] -> u_inbuf.beat_data
   blk_* outputs                  61.9       57.7      u_rst_sync.stage2 -> blk_in_ready
   smp_* outputs                  182.9      38.2
   fab_* inputs                   462.8      12.7
   fab_* outputs                  486.8      49.3
   test inputs                    79.6       13.9
   scan outputs                   142.2      42.9
   resets                         308.4      -
   clk to fab_clk                 244.8      -         scan_en -> u_regs.resp_q, bound 1,200
   fab_clk to clk                 415.4      -         report FIFO word -> fifo_data, bound 800

Sign-off gives +48.993 ps setup at SS and +11.371 ps hold at FF in
``func``, and +1,087.2 ps setup and +27.1 ps hold at SS in ``shift``.

3. Clock trees
==============

The following figures are from ``scripts/report_port_clocks.tcl`` and
``scripts/report_macro_clocks.tcl`` at SS, in ps, against release 1.2.

.. code-block:: text

   Figure                                   1.2 (R22)   1.3 (R30)
   clk mean insertion at the registers      304.0       334.1
   fab_clk mean insertion                   159.5       198.5
   blocks in, skew of the port registers    31.0        20.2
   samples out, skew                        6.4         2.6
   macro clock pins, late arrival           325.0-351.4 356.6-379.4
   macro pins less the register mean        30.9-57.4   31.7-54.5
   sign-off clock skew / port skew          -           28.3 / 19.7
   sign-off clock slew at TT                -           26.1 ps

The deeper ``clk`` tree follows the larger L. The ``fab_clk`` tree is 39 ps
deeper than in 1.2, and every report FIFO flop is x1 (528 flops, 478 of
them x4 in 1.2), because the scan enable bound no longer ties their enable
paths to the ``clk`` tree.

4. Power
========

Sign-off gives 58.51 mW on the workload at 800 ps, against the goal of
63.3 mW and the plan's estimate of 58.9 mW with an error of 1 mW. The
following table sums the check's instances by class
(``scripts/power_breakdown.py``), with release 1.2 (R23), its dynamic
classes scaled by 889 / 800, and the design's own change apart, in mW.

.. code-block:: text

   Class                   1.2      1.2 scaled   1.3      Design change
   fixed macro power       11.30    11.30        11.30    0.00
   macro pins              16.28    18.09        17.89    -0.20
   macro leakage           0.90     0.90         0.90     0.00
   flip-flops              10.03    11.15        11.24    +0.09
   clock tree buffers      3.69     4.10         4.44     +0.34
   clock gates             0.33     0.37         0.33     -0.04
   combinational logic     11.14    12.38        12.23    -0.15
   leakage of cells        0.15     0.15         0.16     +0.01
   total                   53.82    58.44        58.51    +0.07

The cut's 116 flops and the larger SLVT share cost little, and the deeper
``clk`` tree 0.34 mW. Macro pins and gates come out under the scaled
figure because the workload's clocked share of each macro is not the same
at both periods. The figure rests on typical-only macro views and
zero-delay activity, as in 1.2. Static drop is 2.13% (14.9 mV), against
2.1% estimated.

5. Area and outline
===================

The floorplan's derivation (``build/txpe-1g25/floorplan/outline.txt``)
with the repair growth of 7% gives the box that the outline fixes:

.. code-block:: text

   cells (synthesis)                7629.8 um2
   repair growth                     534.1 um2
   scan flops over plain ones        716.6 um2
   hold buffers at macros            312.0 um2
   macros                           5056.1 um2
   core of the L needed            26682.9 um2
   box needed                      227.340 x 151.740 um
   notch needed                     90.936 x 68.310 um

The die's box is 227.34 by 151.74 um (34,496.6 um2, the goal of the 1.3
configuration), 5.7% more than 1.0's. The routed block has 60,857 cells
(65,629 with the taps), 9,231.6 um2 of cell area by sign-off's count and
9,370.8 um2 with the taps, fills 54.0% of the L, and has 18.4% SLVT cells.

6. Checks
=========

Sign-off passed 28 checks with the record run's row written, among them
the bench in all twelve runs at 800 ps (latency 884 in every block, 0.75
samples per cycle), the gate-level runs, equivalence, crossings with the
new synchronizer, routing with no violation, DRC, LVS and the drop. The
mutant score is 29 of 30 and 19 of 20. ``make grade-checks`` passed: stage
slack with 25 ps, control-register fanout 32, SLVT 18.4%, utilization
54.0%, pins, notch markers, port clocks at SS and FF, the four-state reset
check on the RTL and the netlist, scan shift through 16 chains (9,950 scan
flops), the nine unit benches, the nine assertion mutants and all twelve
runs in four states on the routed netlist with the collision mode.

7. Hand-off views
=================

``make handoff model-accuracy`` first failed on the SS model:

.. code-block:: text

   control in   hold      48      99.4      99.6    -0.0   +17.6  fab_hwdata[26]     no
   FAIL control in hold differs by -0.0 to +17.6 ps, outside -2 to +15 ps

Six fabric inputs (``fab_hwdata[18]``, ``[24]`` to ``[26]``,
``fab_htrans[1]`` and ``fab_hsel``) had their hold bound at registers whose
shortest paths pass AO332 gates with two inputs on one net. The model's
session timed those inputs as switching together, which gave an arc 17.1
ps faster than the open timer's (20.2 against 37.2 ps at ``_085679_``),
while flat timing and sign-off time each arc alone. The model sessions now
time them alone too (``tools/view_setup.tcl``), and both models are within
-0.2 to +0.7 ps of flat timing at every port. A circuit simulation of one
of these gates at SS, in a deck that is not kept, gave 8 ps less fall delay
with both inputs switching,
so hold at these six inputs may be about 8 ps optimistic in sign-off and
in the models; flat timing leaves them at least 65 ps at SS.
