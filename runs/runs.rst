.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

==========
txpe runs
==========

1. Run table
============

Each run that decided something is listed in the following table, with the
commit of its inputs. Slack is at SS in ``func`` (setup) and at FF (hold),
in ps. Overflow is the global router's, DRC the router's own count. Area is
the standard-cell area without macros (5,056 um2 of macros in every run).

.. table:: Runs

   ====== ========= ============== ======== ====== ====== ======== ======== ===== ========= ======================================
   Run    Commit    Stage reached  Cells    WNS    TNS    Hold WNS Overflow DRC   Area um2  Record
   ====== ========= ============== ======== ====== ====== ======== ======== ===== ========= ======================================
   R01    3760536   synthesis      51,035   n/a    n/a    n/a      n/a      n/a   7,081     ``r01_first_synthesis.rst``
   R02    3760536   placement      58,088   +20.3  0      n/a      0        n/a   8,204     ``r02_first_placement.rst``
   R03    30891c7   mutants        n/a      n/a    n/a    n/a      n/a      n/a   n/a       ``r03_mutants_bench_mismatch.rst``
   R04    24cab94   mutants        n/a      n/a    n/a    n/a      n/a      n/a   n/a       ``r03_mutants_bench_mismatch.rst``
   R05    a233a78   routing        n/a      n/a    n/a    n/a      0        517   n/a       ``r05_first_route_markers.rst``
   R06    a233a78   final          61,895   +11.3  0      +12.2    0        258   8,658     ``r06_static_drop.rst``
   R07    a233a78   sign-off       61,895   +21.1  0      +3.1     0        0     8,658     ``r07_signoff_layout_clocks.rst``
   R08    a233a78   sign-off       61,895   +24.7  0      +12.3    0        0     8,659     ``r08_signoff_layout_pass.rst``
   R09    a233a78   RTL freeze     61,895   +24.7  0      +12.3    0        0     8,659     ``r09_rtl_freeze.rst``
   R10    a233a78   sign-off       61,895   +24.7  0      +12.3    0        0     8,522     ``r10_first_full_signoff.rst``
   R11    33a40d1   sign-off       61,895   +24.7  0      +10.2    0        0     8,522     ``r11_second_full_signoff.rst``
   R12    81b2bc9   make signoff   61,895   +24.7  0      +10.2    0        0     8,522     ``r12_first_release_run.rst``
   R13    50c3c93   make signoff   61,895   +24.7  0      +10.2    0        0     8,522     ``r13_release_run.rst``
   R14    f491e18   sign-off       61,645   +42.5  0      +11.7    0        0     8,539     ``r14_second_review_fixes.rst``
   R15    19d848b   make signoff   61,645   +42.5  0      +11.7    0        0     8,539     ``r15_release_run.rst``
   R16    f5896b5   report         61,645   n/a    n/a    n/a      n/a      258   n/a       ``r16_notch_pin_markers.rst``
   R17    19b22d5   sign-off       60,915   +43.0  0      +7.9     1        0     8,406     ``r17_closure_signoff.rst``
   R18    f676c5f   make signoff   60,915   +43.0  0      +7.9     1        0     8,406     ``r18_release_1_0.rst``
   R19    60af6ae   bench          n/a      n/a    n/a    n/a      n/a      n/a   n/a       ``r19_ct0_collision.rst``
   R20    5bc1560   ECO sign-off   60,918   +43.0  0      +7.9     n/a      0     8,407     ``r20_eco_1_1.rst``
   R21    a1c2e4c   make signoff   60,918   +43.0  0      +7.9     n/a      0     8,407     ``r21_release_1_1.rst``
   R22    cfb5280   sign-off       63,313   +31.6  0      +11.8    1        0     9,020     ``r22_power_1_2.rst``
   R23    e9c0bcc   make signoff   63,313   +31.6  0      +11.8    1        0     9,020     ``r23_release_1_2.rst``
   R24    none      routing        64,321   +13.2  0      +11.9    1        n/a   9,303     ``r24_speed_grade_trials.rst``
   R25    none      routing        65,575   +22.6  0      +12.2    1        n/a   9,411     ``r24_speed_grade_trials.rst``
   R26    none      routing        65,787   +24.6  0      +12.7    0        n/a   9,383     ``r24_speed_grade_trials.rst``
   R27    none      routing        65,897   +42.3  0      +12.1    0        n/a   9,397     ``r24_speed_grade_trials.rst``
   R28    none      routing        64,613   +52.6  0      +12.0    0        n/a   9,261     ``r24_speed_grade_trials.rst``
   R29    none      sign-off       59,974   +56.6  0      +11.5    1        339   9,162     ``r29_first_signoff_1_3.rst``
   R30    d98fd43   sign-off       59,810   +59.5  0      +9.6     3        0     9,136     ``r30_speed_grade_1_3.rst``
   R31    ed2a0d5   make signoff   59,810   +59.5  0      +9.6     3        0     9,136     ``r31_release_1_3.rst``
   R32    875f449   make signoff   59,810   +59.5  0      +9.6     3        0     9,136     ``r32_clean_run_disk.rst``
   R33    cf0ee35   sign-off       59,699   +50.3  0      +12.7    2        0     9,130     ``r33_status_event_fix.rst``
   R34    a82ef66   make signoff   59,699   +50.3  0      +12.7    2        0     9,130     ``r34_release_1_3.rst``
   R35    3b29bfa   ECO sign-off   59,699   +50.3  0      +12.7    n/a      0     9,130     ``r35_test_enable_1_4.rst``
   R36    4f72506   make signoff   59,699   +50.3  0      +12.7    n/a      0     9,130     ``r36_release_1_4.rst``
   R37    36c94f5   synthesis      91,196   n/a    n/a    n/a      n/a      n/a   13,578    ``r37_first_synthesis_2_0.rst``
   R38    5167ee7   sign-off       106,551  +49.2  0      +8.5     0        0     16,399    ``r38_first_full_pass_2_0.rst``
   R39    cd418bd   release run    n/a      n/a    n/a    n/a      n/a      n/a   n/a       ``r39_release_run_2_0.rst``
   R40    f8c4f4b   rtl, equiv     106,551  +49.2  0      +8.5     0        0     16,399    ``r40_rtl_check_placed_2_0.rst``
   R41    d22f232   placed gates   n/a      n/a    n/a    n/a      n/a      n/a   n/a       ``r41_placed_gates_1_3.rst``
   R42    f87310a   sign-off       106,551  +49.2  0      +8.5     0        0     16,399    ``r42_signoff_2_0.rst``
   R43    d17eeaf   release run    n/a      n/a    n/a    n/a      n/a      n/a   n/a       ``r43_signoff_all.rst``
   ====== ========= ============== ======== ====== ====== ======== ======== ===== ========= ======================================

In R05 and R06 the DRC column is the router's own marker count, and in R07
and R08 the sign-off routing check's (``router_violations``). The 258
markers that the router still counts lie between the ``smp_*`` pins and the
notch of the die, and the sign-off routing check finds none of them (R05).
They stand against the router's reserved obstruction over the notch, not
against any shape of the layout (R16).

R20 and R21 judge the ECO database of release 1.1. Its row gives the ECO's
figures; R21 also rebuilt the 1.0 database with the figures of R18. R22
judges the 1.2 database, a full re-implementation in the patched copy of
the project, and R23 rebuilt all three releases with the figures of R18,
R21 and R22.

R24 to R28 are trials of the 1.25 GHz speed grade to detailed routing, in
scratch copies of the 1.2 sources, before their edits were committed as the
patches of ``grade/``; their slack is the flow's at routing and their cells
and area count the taps. R29 and R30 judge the 1.3 database at 800 ps in
the patched copy: R29 the first one, from patches that were fixed before
they were committed and whose 339 routing violations lay at the mirror
buffer's pins, and R30 the one signed off. R31 rebuilt all four releases
from a clean checkout with the figures of R18, R21, R22 and R30. R32 did
the same after the CI build folder was cut, with the same figures. R33
judges the 1.3 database with the status event fix and the SRAM gate
buffers, and R34, the release run of release 1.3, rebuilt all four
releases from a clean checkout with the figures of R18, R21, R22 and
R33. R35 judges the 1.4 database, the 1.3 final database with the
test enable moved onto ``scan_en`` by a metal-only ECO, and R36, the
release run of release 1.4, rebuilt all five releases from a clean
checkout with the figures of R18, R21, R22, R33 and R35.

R37 and R38 are the first synthesis and the first full pass of release 2.0,
the two-pipe derivative, in its copy of the project. Their area column
leaves out the ten macros of 2.0 (5,899 um2). R38's sign-off failed on
``rtl`` alone, and its router count is that of the sign-off routing check;
the router itself ended with the 260 notch markers of the 130 ``smp_*``
pins.

R40 rebuilt the 2.0 database of R38 bit for bit and ran the rtl check on
its placed netlist, where it passes, and the equiv check of the placed
netlist against the synthesized one.

R39 ran CI and ``make signoff`` on a clean clone. The five releases 1.0
to 1.4 gave SIGNOFF PASS and the 2.0 own checks passed; the run was
stopped during the 2.0 sign-off run.

R41 held the placed databases of releases 1.2 and 1.3, which 1.4 keeps, to
the floorplan and scan targets, the constraint gates with the 1.3 and 1.4
constraints and the early sign-off, and showed each gate failing on a bad
input. Every gate passed on the real layouts.

R42 ran the 2.0 sign-off again on the database of R38, with the registers
that the rtl check does not pair after the clone stage listed under
``[[retimed]]``. It gave SIGNOFF PASS without the release bars.

R43 ran ``make signoff`` on a clean clone to its end: SIGNOFF PASS for the
releases 1.0 to 1.4 at the release bars and for 2.0 without them, with
every own check passing.
