.. ============================================================================
.. r33_status_event_fix.rst : release 1.3 with the status event fix
.. ============================================================================

=====================================================
R33 Release 1.3 with the status event fix
=====================================================

Two patches were added to the 1.3 copy after R30 and R31:

- ``grade/08`` makes each status toggle hold for four ``clk`` cycles after
  a flip; an event in that time flips it when the hold ends (design review
  DR-53, specification section 4.5);
- ``grade/09`` feeds each SRAM pin's clock gate from a copy of the buffer
  above its leaf, in place of that buffer's input net (specification,
  section 7.4).

With ``grade/08`` alone, the port skew at SS was 60.3 ps, over the limit
of 40 ps: the port registers of one leaf came about 60 ps late. That
leaf's driver shared
its input net with the clock inputs of the two input bank gates, 5.56 fF
each (ICGx8DC), about as much as ten buffer inputs. ``grade/09`` gives
each such gate a copy of the buffer that drives that net, placed beside
it, so the gate loads the copy alone. The clock tree step lists each copy
in ``cts/sram_gate_feeds.txt``; all eight gated SRAM pins got one.

The project's checkout on commit cf0ee35 ran ``make grade`` (the 1.3 copy's
flow from synthesis to GDS, about 11 min) and ``make grade-signoff``, which
passed 29 checks with the release bars: ``SIGNOFF PASS txpe_1g25``.
``make grade-checks`` passed every own check. A recording run of its own,
``signoff run signoff/txpe_1g25.toml --record``, wrote the 1.3 rows of
``runs/signoff.csv`` (commit a82ef66). The same build was then repeated
in the project's checkout on commit a82ef66, whose design sources are
those of cf0ee35, and gave the same sign-off figures; the stage slack,
paths, clocks and checks below are from that repeat. The release run R34
rebuilt the same database from a clean checkout; the power table, which
needs the 1.2 sign-off run beside it, comes from its build.

1. Stage slack
==============

The stage-slack report on the final database with extracted parasitics, at
SS in ``func``, in ps (``make grade-checks``):

.. code-block:: text

   Stage             1.2 (R22)  1.3 (R30)  1.3 (R33)
   S1                27.7       56.4       56.0
   forward twiddle   35.4       56.6       60.9
   S2                43.8       55.3       55.9
   S3                33.7       59.4       62.8
   inverse twiddle   30.1       65.1       51.8
   S4                28.1       48.5       54.0
   bin multiply      27.4       57.9       50.6
   reciprocal        33.6       69.7       56.4

Every stage keeps the 25 ps of the specification, section 9.1, and the
bin multiply is now the worst stage. Neither patch changes a stage's
logic; the stages moved by up to 13.3 ps against R30 with the new
synthesis, placement and clock tree.

2. Worst paths by class
=======================

From ``scripts/report_path_classes.tcl``, setup at SS and hold at FF, in
ps (``make grade-paths``):

.. code-block:: text

   Class                          Setup SS   Hold FF   Worst setup path
   register to register, clk      47.9       13.2      u_coef.u_engine.input_im[7] -> square_low[25]
   register to register, fab_clk  1,038.0    16.3
   into a macro (worst)           101.2      19.0      u_coef.u_engine.write_valid -> coefficient bank 1 addr_in[5]
   out of a macro (worst)         226.0      198.2     input bank 0 rd_out[5] -> u_inbuf.out_data[5]
   clock gate enables             99.0       60.3      scan_en -> u_fwd.u_clock_gate test enable
   blk_* inputs                   96.8       20.3      blk_in_data[30] -> u_inbuf.beat_data[30]
   blk_* outputs                  84.7       43.8      u_rst_sync.stage2 -> blk_in_ready
   smp_* outputs                  171.2      41.8
   fab_* inputs                   536.4      14.0
   fab_* outputs                  489.5      54.6
   test inputs                    99.0       16.3
   scan outputs                   146.7      46.0
   resets                         331.4      -
   clk to fab_clk                 331.4      -         rst_n -> u_rst_sync_fab.stage1
   fab_clk to clk                 432.1      -         report FIFO word -> fifo_data, bound 800

Sign-off gives +50.27 ps setup at SS and +12.66 ps hold at FF in ``func``,
and +1,091.8 ps setup at the outputs and +22.0 ps hold at SS in ``shift``.

3. Clock trees
==============

.. code-block:: text

   Figure                                   1.3 (R30)   1.3 (R33)
   clk mean insertion at the registers      271.2       290.3
   fab_clk mean insertion                   147.5       133.1
   blocks in, skew of the port registers    4.5         2.3
   samples out, skew                        3.9         3.7
   macro clock pins, late arrival           283.9-305.5 299.3-353.7
   macro pins less the register mean        21.1-42.7   19.7-74.1
   sign-off port skew, clk                  31.8        12.3
   sign-off clock slew at TT                30.8        31.7

The macro pins, less the ``clk`` register mean, are: input bank 0 74.1
ps, input bank 1 56.2 ps, the coefficient banks 40.4 and 50.1 ps, CT1 39.6
ps, and CT0 and the mirror store about 20 ps (``scripts/report_macro_clocks.tcl``).
The input bank 0 gate stands at its macro's clock pin, about 55 um from
the BUFx3 copy that feeds it, which sits where the buffer that it copies
stands. The copy's output is reached at 290.0 ps, the gate's at 351.8 ps,
against 270.0 ps at the buffer that it copies (a scratch timing session
on the R33 database, not kept). A larger copy, or one placed nearer the
gate, was not tried; the paths into and out of the macro keep 133.4 and
226.0 ps of setup.

4. Power
========

Sign-off gives 58.17 mW on the workload at 800 ps, against the goal of 63.3
mW (57.78 mW in R30). By class (``make grade-report``, R34 build), with
release 1.2 scaled by 889 / 800, in mW:

.. code-block:: text

   Class                   1.2      1.2 scaled   1.3      Design change
   fixed macro power       11.30    11.30        11.30    0.00
   macro pins              16.28    18.09        17.89    -0.20
   macro leakage           0.90     0.90         0.90     0.00
   flip-flops              10.03    11.15        11.12    -0.03
   clock tree buffers      3.69     4.10         3.95     -0.15
   clock gates             0.33     0.37         0.36     -0.01
   combinational logic     11.14    12.38        12.48    +0.10
   leakage of cells        0.15     0.15         0.17     +0.02
   total                   53.82    58.43        58.17    -0.26

The design's own change is -0.26 mW against the scaled 1.2 figure (-0.66
mW in R30; the scaled column sums the rounded class figures): the flip-flops, the clock tree and the macro pins lie under
their scaled figures, and the combinational logic 0.10 mW over it. The
figure rests on typical-only macro views and zero-delay activity, as in
1.2.

Static drop is 2.17% (15.2 mV) on VSS and 2.04% (14.3 mV) on VDD.

5. Area
=======

59,699 placed cells, 9,129.5 um2 of cell area by sign-off's count, 52,657
cells after synthesis, 277,288 um of wire, 65,598 signal nets (65,574 in
the SPEF), 53.7% of the L and 21.1% SLVT cells (18.5% in R30), on the
outline of R30 (34,496.6 um2).

6. Checks
=========

``make grade-checks`` passed: stage slack with 25 ps, control-register
fanout 32 (copies 2, 4, 6, 8, 10 and 11 of ``u_lines.odd``), SLVT 21.1%,
utilization 53.7%, pins identical to the table of the integration notes,
port clocks at SS and FF, the four-state reset check on the RTL and the
netlist, scan shift through 16 chains (chains 0 to 12 of 619 flops, 13 and
14 of 618, chain 15 of 676), the unit benches with the status bench, the
assertion mutants and every bench run in four states on the routed netlist
with the collision mode.

``make grade-status-proof`` passed on the 1.3 RTL and failed the hold on
the 1.2 RTL, as it must. ``make grade-status-bench`` passed on the 1.3 RTL
at 800 ps, and the core side of 1.2 missed 5 framing error pairs two
cycles apart at 889 ps. Elaboration of ``grade/08`` was seen to stop with a
hold of three cycles (DR-56).
