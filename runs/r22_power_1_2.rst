.. ============================================================================
.. r22_power_1_2.rst : release 1.2, power levers and their sign-off
.. ============================================================================

==============================================
R22 Release 1.2: power levers and sign-off
==============================================

The copy of the project in ``build/txpe-power`` got the 1.1 patches of
``eco/`` and the patches of ``power/``, and ``make power-gds`` ran the
project's flow in it from synthesis to GDS on the 1.0 floorplan. The RTL
patches are the levers P1 to P3 of the specification, section 8. The flow
patches each answer a report of this run, as section 2 gives. The last
database was signed off with ``signoff/txpe_power.toml`` (29 checks passed,
only ``record`` open before the recording run) and passed every own check.
Synthesis to GDS takes 2 min 36 s.

1. Power
========

The workload power fell from 63.32 mW (R21, release 1.1) to 53.82 mW,
against the specification's limit of 56.0 mW and the plan's estimate of
52.5 mW with an error of 1 mW. Both figures are the sign-off power check's,
on the whole workload run at TT. The following table sums them by class
from the check's table of instances (``scripts/power_breakdown.py``).

.. code-block:: text

   Class                    Before   After    Change
   fixed macro power        11.30    11.30    0.00
   macro pins               24.66    16.28    -8.38
   macro leakage            0.90     0.90     0.00
   flip-flops               12.37    10.03    -2.34
   clock tree buffers       3.42     3.69     0.27
   clock gates              0.07     0.33     0.26
   combinational logic      10.48    11.14    0.67
   leakage of cells         0.12     0.15     0.03
   total                    63.32    53.82    -9.49

The units' macro pins, flip-flops and gates are given in the following
table, in mW. Combinational cells and clock buffers carry no unit in their
names after synthesis, so they are counted for the block only.

.. code-block:: text

   Unit                 Macro         Flops         Gates
                        1.1    1.2    1.1    1.2    1.1    1.2
   u_inbuf              6.06   2.01   0.40   0.46   0.01   0.05
   g_pipe[0].u_fwd      4.17   3.97   3.69   3.07   0.01   0.12
   g_pipe[0].u_mirror   4.13   4.02   0.88   0.91   0.01   0.03
   g_pipe[0].u_inv      4.18   4.18   5.82   3.90   0.01   0.10
   u_outbuf             0.00   0.00   0.31   0.30   0.01   0.01
   u_coef               6.11   2.10   0.72   0.72   0.00   0.02
   u_rpt_fifo           0.00   0.00   0.41   0.54   0.00   0.00

Each macro's clock pins now run only in the cycles that access it, as the
following shares of the workload's cycles show.

.. code-block:: text

   Macro                              Before After  Before  After
   g_pipe[0].u_fwd.u_ct0              4.17   3.97   68.8%   65.6%
   g_pipe[0].u_inv.u_ct1              4.18   4.18   68.8%   68.8%
   g_pipe[0].u_mirror.u_buf           4.13   4.02   67.3%   65.6%
   u_coef.g_bank[0].u_sram            3.03   0.00   100.0%  0.0%
   u_coef.g_bank[1].u_sram            3.09   2.10   100.0%  68.3%
   u_inbuf.g_bank[0].u_sram           3.03   1.02   100.0%  32.8%
   u_inbuf.g_bank[1].u_sram           3.03   1.00   100.0%  32.8%

The saving of each lever against its estimate is given in the following
table. The input banks' saving is split at their 1.1 access share of 49.2%:
the part down to that share is P1's, the rest P2's. Each lever is charged
with its own flops and gates. The selections of P2 and P3 are combinational
cells without a unit in their names, so the growth of combinational power
(0.67 mW) is charged to the two together.

.. table:: Savings of the levers, mW

   ===================================== ========== ======== ====================================
   Lever                                 Estimate   Result   Made of
   ===================================== ========== ======== ====================================
   P1 macro port gates                   7.3        7.33     coefficient banks 3.03 and 0.99,
                                                             input banks 3.08, CT0 0.20, mirror
                                                             buffer 0.11, less 0.08 for 8 gates
   P2 input-bank single read             0.9        0.89     banks 0.97, less 0.06 of spare flops
                                                             and 0.02 of 16 gates
   P3 pointer-addressed delay lines      2.6        2.37     flops 2.54 in the two transforms,
                                                             less 0.17 of 70 gates
   P2 and P3 selections                  -          -0.67    combinational logic
   clock tree and other cells            -          -0.43    clock buffers 0.27, report FIFO
                                                             flops 0.13, leakage 0.03
   total                                 10.8       9.49
   ===================================== ========== ======== ====================================

The result lies 0.3 mW above the band of the estimate. The selections and
the clock tree cost 1.1 mW that the plan left out or expected to fall. No
lever touches the report FIFO, but repair gave 504 of its 612 flops the x4
size, against 8 in release 1.1, which costs 0.13 mW. The budget of
``scan_en`` counts from the mean arrival of ``clk``, which the deeper 1.2
tree moved 34 ps later (input delay at 659.3 ps against 625.8 ps at SS), and
its paths into the ``fab_clk`` flops end at the 889 ps bound between the
clocks. After the tree these paths missed by up to 22.9 ps, and repair made
the flops larger, whose scan-enable setup is shorter (53.9 ps at x2 against
62.5 ps at x1).

The gates, the loads behind them and their enabled share of the workload's
cycles are given in the following lines (word gates summed by line).

.. code-block:: text

   Gate                                                        Gates Clocks                 Enabled uW
   g_pipe[0].u_fwd.u_clock_gate                                1     1637 flops             68.8%   14
   g_pipe[0].u_fwd.u_ct0.g_gates.u_read_gate                   1     rclk                   65.6%   12
   g_pipe[0].u_fwd.u_ct0.g_gates.u_write_gate                  1     wclk                   65.6%   12
   g_pipe[0].u_fwd.u_s1.u_stage_a.g_pointer.u_line.g_word[*]   7     224 flops              9.8%    23
   g_pipe[0].u_fwd.u_s1.u_stage_b.g_pointer.u_line.g_word[*]   3     96 flops               22.9%   17
   g_pipe[0].u_fwd.u_s2.u_stage_a.g_pointer.u_line.g_word[*]   7     224 flops              9.8%    23
   g_pipe[0].u_fwd.u_s2.u_stage_b.g_pointer.u_line.g_word[*]   3     96 flops               22.9%   15
   g_pipe[0].u_inv.u_column_line1.g_pointer.u_line.g_word[*]   14    448 flops              4.9%    26
   g_pipe[0].u_inv.u_column_line2.g_pointer.u_line.g_word[*]   30    960 flops              2.3%    43
   g_pipe[0].u_inv.u_gate                                      1     2192 flops, rclk+wclk  68.8%   17
   g_pipe[0].u_inv.u_row_line4.g_pointer.u_line.g_word[*]      6     192 flops              11.5%   19
   g_pipe[0].u_mirror.u_buf.g_gates.u_read_gate                1     rclk                   65.6%   12
   g_pipe[0].u_mirror.u_buf.g_gates.u_write_gate               1     wclk                   65.6%   12
   g_pipe[0].u_mirror.u_gate                                   1     435 flops              67.3%   10
   u_coef.g_bank[0].u_sram.u_gate                              1     clk                    0.0%    1
   u_coef.g_bank[1].u_sram.u_gate                              1     clk                    68.3%   13
   u_coef.u_gate                                               1     1282 flops             12.9%   5
   u_inbuf.g_bank[0].u_sram.u_gate                             1     clk                    32.8%   7
   u_inbuf.g_bank[1].u_sram.u_gate                             1     clk                    32.8%   7
   u_inbuf.g_spare[*]                                          16    512 flops              2.0%    18
   u_inbuf.u_read_gate                                         1     65 flops               65.9%   15
   u_outbuf.u_gate                                             1     284 flops              65.9%   12
   u_regs.u_bank_gate                                          1     42 flops               0.4%    1

The shares are the gated clock's edges over the edges of ``clk`` (of
``fab_clk`` for the register bank) in the workload run.

1.1 What the figure rests on
----------------------------

The figure rests on the macro views' energy of 2.69 pJ for each cycle of a
clock pin, whatever the enables. A compiled SRAM spends little of that
energy in a cycle with its enable low, so the 1.1 figure overstated the
idle macros, and much of P1's 7.33 mW would not show on silicon with such
a memory. The views are also typical only. The activity comes from a
zero-delay simulation of the routed netlist, so glitches are left out,
and the new selections, whose select lines change in every cycle, may
glitch more than the rest. The fixed macro power of the limits (11.30 mW)
is the same in both releases.

2. Flow
=======

The first layout of the 1.2 RTL (commit d3e0221) met timing and the power
goal, 53.13 mW with setup +42.3 ps at SS, and failed three sign-off items.

.. code-block:: text

   FAIL  frozen       2 of 4 items passed
         fail pins: 276 changes: blk_in_data[0] (was M4 0.0 85.44 0.084 85.464, is M4 0.0 81.12 ...
         fail pin_order: 243 changes: blk_in_data[0] (was left edge after blk_in_data[2], ...
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 8 pins over; worst u_coef.g_bank[1].u_sram.u_gate.u_icg/GCLK 0.3837 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The pin placer orders the pins by the netlist, so a new netlist moved them.
The floorplan now takes every signal pin from the 1.1 route DEF
(``power/08``), and all 427 pins match it. The eight macro gates had kept
the ICGx1 of synthesis while driving a pin that loads as much as 25
registers. The clock tree step now gives each gate the drive of the leaf
buffer whose place it takes (ICGx8DC, ``power/04``). Repair had rebuffered
``scan_en``, whose tree to 101 gates' test enables is long, and left the
port on logic. Each buffered port net is now kept on its buffer
(``power/07``).

Two earlier runs shaped the flow patches. The clock tree step stopped on a
macro pin behind a gate of its own, so ``power/04`` lets that gate take the
leaf-buffer copy's place. With the 1.1 RTL alone the full flow stopped in
the cloning step, where scan chain 8 forked or broke after 566 flops,
because repair had put CKINVDC cells on scan links, which the chain walks
do not follow (log lines in ``tools/README.rst``, section 9). ``power/05``
keeps clock inverters out of repair.

2.1 Macro clock pins
--------------------

Each macro gate sits at its pin, fed from the input of the leaf buffer
nearest to that pin (``build/txpe-power/cts/sram_clocks.txt``). The
insertion delay of each macro clock pin at SS, less the mean of the
register clock pins, is given in the following table
(``scripts/report_macro_clocks.tcl`` on both final databases).

.. table:: Macro clock pins against the registers, ps

   ================================ ======= ======= ==========
   Macro pin                        1.1     1.2     Gate
   ================================ ======= ======= ==========
   CT0 ``rclk``, ``wclk``           +22     +31     own
   CT1 ``rclk``, ``wclk``           +40     +57     none
   mirror ``rclk``, ``wclk``        +39     +38     own
   coefficient bank 0, bank 1       +33/+31 +56/+39 own
   input bank 0, bank 1             +44/+41 +57/+52 own
   register mean                    261     294
   ================================ ======= ======= ==========

CT1, whose clock has no new gate, moved as much as the gated macros (+17
ps), so the shift comes from the new tree's spread, not from the gates.
Hold was met at FF with +11.8 ps.

3. Sign-off and own checks
==========================

The last database gave SIGNOFF FAIL with ``record`` alone open, since
``runs/signoff.csv`` had no row for the configuration; the recording run
on the same database then passed it. The figures are compared with release
1.1 in the following table.

.. table:: Release 1.1 (R21) against release 1.2 (this run)

   ================================ ================ ================
   Figure                           1.1              1.2
   ================================ ================ ================
   workload power                   63.32 mW         53.82 mW
   setup slack, SS, ``func``        +42.986 ps       +31.554 ps
   hold slack, FF                   +7.898 ps        +11.821 ps
   worst stage                      +36.4 ps         +27.4 ps
   placed cells                     56,221           58,616
   registers                        9,174            9,712
   cell area                        8,406.7 um2      9,019.9 um2
   utilization of the L             53.6%            56.0%
   SLVT share                       15.6%            17.8%
   wire length                      246,638 um       276,185 um
   static drop, worst rail          2.06%            1.98%
   latency                          884 cycles       884 cycles
   ================================ ================ ================

Setup keeps 1.6 ps over the specification's 30 ps, and the worst stage
(reciprocal) 2.4 ps over its 25 ps. The new cells cost 2.4 points of
utilization, which stays inside the floorplan check's band of 54 +/- 2.5%.

Every own check passed on the 1.2 database (``make power-checks``): stage
slack with 25 ps to spare in every stage, control-register fanout 32, SLVT
share, utilization, pins, the four-state reset check on the RTL and the
synthesized netlist, scan shift through all 16 chains, the nine unit
benches of the copy, the nine assertion mutants and every bench run in
four states on the routed netlist with the collision mode. The hand-off
views were written and read back with no FAIL line, the models within -2
to +15 ps of flat timing, and the LEF abstract equals that of 1.1 byte for
byte.

4. Not checked
==============

No test pattern set was made, so the enable logic of the new gates is
observed by no capture pattern (design review DR-24). The power figure is
an estimate on typical-only macro views. The collision mode was shown to
find same-word cycles with separate port clocks at RTL only
(``make power-collision-map``), not on a netlist.
