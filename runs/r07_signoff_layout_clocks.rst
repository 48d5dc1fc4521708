.. ============================================================================
.. r07_signoff_layout_clocks.rst : first layout sign-off run
.. ============================================================================

=====================================================================
R07 First layout sign-off run: SRAM clock pins slowed register leaves
=====================================================================

Run: signoff run signoff/txpe.toml --only slack,electrical,clocks,sdc,
constrained,exceptions,placement,macros,grid,routing --out build/signoff-layout,
2026-12-21 10:15, 14 min 8 s, on final.def after the floorplan fix.

Nine groups passed; clocks failed:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.052847 ns (at most 0.04445), u_coef.read_bank$_DFF_P_/CLK at 0.3243, mean 0.2714; 12 of 8608 port registers over
   fail slew/func/TT: 101.53 ps (at most 60), u_coef.read_bank$_DFF_P_/CLK; 67 of 9284 pins over
   fail slew/shift/TT: 101.53 ps (at most 60), u_coef.read_bank$_DFF_P_/CLK; 67 of 9284 pins over
   setup_slack_ns=0.021119 hold_slack_ns=0.003144

Every slow clock pin was on a leaf net that also drove an SRAM clock pin: the
clock stage had hung each SRAM pin on the register leaf nearest to it. An
SRAM clock pin is 25 fF (a register file has two), as much as 25 register
clock pins, so those leaves' edges slowed to 60 to 101 ps at TT and their
registers came late. Almost every register is a port register (scan_en
reaches them all), so the late ones broke the port skew bar.

Fix: each SRAM gets a leaf buffer of its own, a copy of the driver of its
nearest register leaf, fed from that driver's input net, so it is clocked
with the registers and loads no register leaf.

Two more changes went into the same rerun. The clone stage had left
u_coef.u_engine.gain_shift[2][2] at 34 loads, because repair moved loads
between the register and its copies; the cts and route stages now clone again
after each repair, and final reports at most 31. The hold margin after global
routing went from 10 to 15 ps, since hold was +3.4 ps at FF after routing and
+3.1 ps at sign-off.

.. code-block:: text

   Figure (sign-off)          first run    second run
   clock slew at TT           101.5 ps     30.6 ps
   port skew, func SS clk     52.8 ps      19.1 ps
   clock skew                 not read     26.7 ps
   setup slack                +21.1 ps     +24.7 ps
   hold slack                 +3.1 ps      +12.3 ps
   largest control fanout     34           31
   groups passed              9 of 10      10 of 10
