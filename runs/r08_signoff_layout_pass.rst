.. ============================================================================
.. r08_signoff_layout_pass.rst : second layout sign-off run
.. ============================================================================

=================================================================
R08 Second layout sign-off run: ten layout and timing groups pass
=================================================================

Run: the same command as the first, 2026-12-21 10:34, 13 min 20 s, on
final.def of commit a233a78 (sha256 6dfdb686...) and synth.v d732bf0b.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 51 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  macros       15 of 15 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 279 s
   PASS  slack        45 of 45 items passed, 280 s
   PASS  routing      5 of 5 items passed, 351 s
   PASS  constrained  19 of 19 items passed, 795 s
   PASS  exceptions   3 of 3 items passed, 795 s
   PASS  clocks       16 of 16 items passed, 795 s
   PASS  sdc          21 of 21 items passed, 796 s
   SIGNOFF PARTIAL txpe (not signed off): 10 passed; not run: lock, design, ...

   Figure                     func              shift
   setup slack SS             +24.7 ps          +1190 ps
   hold slack FF              +12.3 ps          +12.3 ps
   hold slack SS / TT         +28.9 / +20.4 ps  +28.9 / +20.4 ps
   removal FF                 n/a               +14.6 ps (fab_rst_n)
   mean clk arrival SS/TT/FF  249 / 178 / 139 ps
   mean fab_clk arrival SS    116 ps
   clock skew, port skew      26.7 ps, 19.1 ps
   clock slew at TT           30.6 ps (limit 60)
   router violations          0

The worst setup path is in the inverse transform's row twiddle multiply
(u_row_rotate.u_twiddle.w_im[11] to u_multiply.im_im_high[23]); the worst
hold paths are scan inputs (SI). Paths into the SRAMs rest on their
typical-only views and are estimates.

Not run here: antenna, power, ir, drc, lvs, equivalence, rtl and the
function groups. The placement figure utilisation_pct (43.8) is over the
core's box; over the core of the L it is 54.1 %.
