.. ============================================================================
.. design_review.rst : review findings on the plan and their coverage
.. ============================================================================

=====================
txpe design review
=====================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding gave a failing case, and the
plan was fixed before the specification was written. The findings are
listed in the following table with the test or run that covers each one.
Bench runs are named by their ``+test`` argument.

.. table:: Review findings

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-1  high     A clock gate shut during a reset   Every clock gate is enabled while  bench ``idle_reset`` (program,
                  keeps gated registers at their old its domain is in reset, and a      reset each domain alone while
                  values (``LAMBDA`` reads back the  reset lasts at least four cycles   idle, read every register in the
                  old value after ``fab_rst_n``, an  (eight of ``fab_clk`` since        first cycle after), the four-state
                  engine stopped at bin 50 resumes   DR-11).                            reset simulation ``make xcheck``
                  mid-set after ``rst_n``).
   DR-2  high     A reset of one domain leaves the   Either reset clears both FIFO      bench ``core_reset`` and
                  other side's FIFO pointer, so      pointers, ``fab_rpt_ready`` is 0   ``fabric_reset`` (each reset alone
                  stale words are read and every     while either reset is asserted,    in mid-report-set, then a full set,
                  later set is offset.               word 0 of a set is marked in a     bit-exact, no word taken in reset)
                                                     33-bit FIFO word, and a cut set is
                                                     discarded.
   DR-3  high     A core reset in mid-Y-block with   Sideband ``blk_in_first`` and      bench ``core_reset`` (reset in
                  the sender running makes a later   ``blk_in_pol``, the slice hunts    mid-X and mid-Y block, output
                  beat the first of an X block, so   for an X block after a core reset, bit-exact after resynchronization,
                  X and Y swap for good.             ``FRAMING_ERROR`` status, and      latency unchanged) and ``framing``
                                                     ``blk_in_ready`` is 0 before the
                                                     input logic's first reset edge
                                                     (DR-11).
   DR-4  high     With two pipes taking X then Y     With ``PIPES`` = 2 the sender      every run of the two-pipe bench,
         if       blocks, X and Y get latencies of   interleaves X and Y beats and both on the RTL and on the routed
         chosen   about 1,050 and 923 cycles.        pipes start together (section      netlist: 1,027 cycles for every X
                                                     11).                               and Y block (R38)
   DR-5  medium   The core's copy of lambda and the  The engine takes the configuration bench ``core_reset`` (reset, then a
                  band edge returns to its default   at word 0 of each set, and the     set compared with the model),
                  after a core reset while the       fabric side sends it again after   ``registers`` (``LAMBDA`` written
                  registers keep theirs. ``LAMBDA``  either reset. ``LAMBDA`` = 0 is    mid-set) and ``lambda_zero``
                  = 0 with H = 0 divides by zero.    stored and used as 1.
   DR-6  medium   Without a bulk delay, sample 255   Coefficients are multiplied by     model tests
                  of a two-sided response wraps to   W256^(32k), a delay of 32 samples. ``test_two_sided_response``,
                  x(0), about 670 LSB of error.                                         ``test_one_sample_advance``,
                                                                                        ``test_span_limit``; every bench
                                                                                        run with a set compares with the
                                                                                        model
   DR-7  medium   An outline sized at 54% from the   First floorplan about 213 x 142    floorplan check in CI
                  synthesized area routes at 57 to   um; the outline is fixed at RTL    (utilization of the L on the placed
                  63% once hold buffers, taps and    freeze from a placed trial run.    design); run record R09 of the
                  scan are added.                                                       outline (54.1% routed)
   DR-8  medium   Input banks against the west edge  Input banks about 10 um off the    floorplan check in CI (no pin in a
                  cover the pin layer, so the west   west edge, leaving a cell column.  macro's obstruction, keep-out from
                  pins land in their obstruction.                                       the edge)
   ===== ======== ================================== ================================== ===================================

The review also recomputed, and found sound, the one-pipe latency sum, the
input ping-pong and corner-turn reuse, CT1 holding both delay lines in 96 of
128 words, one access per port per cycle on every memory, the macro areas,
the pin pitch on each edge and the port budgets.

2. Second review
================

A second review of the plan against the requirements worked the cases in the
following table through it. Each row gives the case as it applies to the
plan, the outcome for this design and the run that covers it. DR-9 and DR-13
were already closed by the specification. DR-10 to DR-12 held for the design
as it stood and were fixed.

.. table:: Second review findings

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-9  high     The core alone is reset after 200  None needed. The word count        bench ``core_reset``, its section
                  of a set's 516 words. If only the  restarts after either reset, so    ``report_restart`` (core reset at
                  fabric reset cleared the word      the restarted word 0 is marked as  word 200, the sender restarts, the
                  count, the restarted word 0 would  word 0 (interface description,     set loads bin 0 as bin 0 and is
                  count as word 200, and every later section 5.1).                      bit-exact)
                  set would load 79 bins off.
   DR-10 high     A slice without a set used C1 = 1, The default set is C1 =            model ``test_default_set_delay``,
                  while every computed set carries   rnd(8192 W256^(32k), 14), C2 = 0   bench ``default_delay`` (before the
                  the 32-sample bulk delay. After a  (specification section 2.8).       first set and after a core reset,
                  core reset, or at start-up, the                                       bit-exact and 32 samples late), the
                  merged stream skipped and                                             mirror unit test
                  repeated 32 samples around that
                  slice's blocks.
   DR-11 high     The reset synchronizers cleared    Both edges of each reset pass a    sign-off ``crossings`` (each reset
                  at once, so the assertion edge     two-flop synchronizer, and each    port reaches only synchronizer
                  reached ``blk_in_ready``,          ready output is the AND of its     first stages), bench
                  ``fab_rpt_ready`` and every        register and the synchronized      ``idle_reset``, its section
                  synchronous reset with no launch   reset, so it falls one edge before ``reset_phase`` (resets at five
                  clock, possibly inside the         the logic's first reset edge.      phases, ready outputs change only
                  neighbours' setup window, and      Each reset lasts at least eight    at their clock's edges, no transfer
                  untimed.                           ``fab_clk`` cycles.                after the assertion edge), the
                                                                                        reset-edge sections of
                                                                                        ``core_reset`` and ``fabric_reset``
                                                                                        (port edges 1 ps before and after a
                                                                                        clock edge, ready outputs in the
                                                                                        predicted cycles), the four-state
                                                                                        check ``make xcheck``
   DR-12 medium   ``fab_hreadyout`` was 1 in a       ``fab_hreadyout`` is 0 in reset,   bench ``ahb_reset`` (power-up on a
                  fabric reset, so a write whose     and a data-phase flag outside the  bus whose only HREADY source is the
                  data phase met the reset, or       fabric reset ends a transfer held  slice, then each row of the
                  began during it, completed with    by it with a two-cycle ERROR       interface description's table in
                  OKAY and was lost.                 response. A reset of both domains  section 7.3), the register unit
                                                     clears the flag, so the first      test, the four-state check with the
                                                     reset after power-up ends with no  same bus at power-up
                                                     ERROR (bf50a4f).
   DR-13 medium   A ``LAMBDA`` write just after or   None needed. The configuration is  bench ``registers``, its section
                  just before word 0 could reach the sent only between sets, word 0     ``config_timing`` (writes ending
                  engine for the wrong set through   waits while a written value is on  three cycles before to two cycles
                  the crossing delay.                its way, and the engine copies it  after word 0, and three behind a
                                                     when it takes word 0.              ``BAND_EDGE`` transfer under way,
                                                                                        each set bit-exact with the rule)
   ===== ======== ================================== ================================== ===================================

3. Review of the 1.1 change
===========================

Release 1.1 changes the CT0 word map (specification, section 4.3). Before
the RTL patch was written, a reviewer who had no part in the plan and got
only the requirements, the specification and the fix plan worked both
address orders, the first block after a core reset, a core reset in
mid-block, a coefficient-set change and scan shift through it. The case that
started the change and the review's findings are listed in the following
table. No finding was of high severity. The review found that both address
orders at start gaps of 256 to 699 cycles, the first block after a reset,
the coefficient-set change, the latency of 884 cycles and bit-exact outputs
hold.

.. table:: Findings on the 1.1 change

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-14 high     In release 1.0, read 15 of a block Slot s goes to word {s[7:5],       ``make eco-collision-base`` (every
                  written in I took word 120 while   s[4] ^ s[0], s[3:1]}, so the two   run of the 1.0 RTL fails with the
                  write 241 wrote its other half,    slots of a word are 15 or 17       collision mode, unknown output
                  and read 14 of a block written in  positions apart in either order    samples in each), ``make
                  T took word 7 while write 240      (specification, section 4.3).      eco-assertion-base`` (the same-word
                  wrote slot 15. The block relied                                       assertion fires once a block on the
                  on the register file returning                                        1.0 RTL), ``make eco-schedule``,
                  the old word, which no view of the                                    ``make eco-collision`` and the
                  macro states.                                                         sign-off bench of
                                                                                        ``txpe_eco.toml``
   DR-15 medium   The map is free of same-word       The offset of 226 cycles is a rule The same-word assertion in every
                  cycles at an offset of 226 cycles  of the specification, and a        register-file wrapper, in every
                  between the write and the read of  register added to one CT0 path     run at RTL
                  a position, but not at 227: read   must be matched on the other
                  14 then meets write 241 in either  (section 4.3).
                  order. One register added to the
                  read path would give 227.
   DR-16 medium   After a core reset a block can     A core reset clears both CT0       assertion ``a_ct0_idle_after_reset``
                  start about 21 cycles after a      enables (section 4.3). The RTL     in every run at RTL, ``make
                  dropped one. Had the dropped       asserts that no CT0 access is made eco-reset-mutant`` (it fires when
                  block's read gone on, read 0 (word in the cycle after a cycle in      a reset keeps the write enable),
                  0) would meet write 17 (slot 0x11, reset.                             the CT0 section of bench
                  word 0), in 64 such cycles.                                           ``core_reset`` with the collision
                                                                                        mode (a reset while CT0 writes a
                                                                                        block alone, reads one alone, and
                                                                                        reads one while writing the next,
                                                                                        each followed by a block in the
                                                                                        first cycle after the reset); the
                                                                                        bench's data checks alone do not
                                                                                        catch the mutant
   DR-17 medium   In scan shift any word can be read None needed. The assertion is in   ``make scan-shift`` on the ECO
                  and written at once, so the        the RTL, which has no scan, and    database with the collision-mode
                  same-word assertion would fire in  the shift simulation runs the      model (16 chains, no wrong bit)
                  the scan shift simulation.         routed netlist, whose register
                                                     file returns unknown data for such
                                                     a read. That data reaches only
                                                     flops that are shifting.
   DR-18 medium   The specification gave CT1 only as CT1's schedule is stated: the long The same-word assertion in the CT1
                  one read and one write a line      line owns even cycles and words 0  wrapper and the delay-line
                  every two cycles, so two lines     to 63, the short line odd cycles   module's own assertion, in every
                  could have met on one port after   and words 64 to 95, on a phase     run at RTL, with blocks at random
                  an odd start gap.                  that no block restarts (section    gaps from the random stalls, and
                                                     4.3).                              the inverse-transform unit bench
   DR-19 low      The fix plan gave CT0 times on a   The specification gives the        specification, section 4.3
                  time base other than the latency   offset between the write and the
                  table's.                           read of a position, not absolute
                                                     times.
   DR-20 low      The plan's count of 4,320          ``make eco-schedule`` prints the   ``make eco-schedule``
                  same-word cycles named no run or   blocks replayed with each count
                  block count.                       (4,320 blocks, one same-word cycle
                                                     each with the 1.0 map, none with
                                                     the 1.1 map).
   ===== ======== ================================== ================================== ===================================

The mirror buffer holds at every gap with one cycle of margin: bin 1 is
written at position 128 and read at position 256, and its partner bin 255 is
written at position 255.

4. Review of the 1.2 power plan
===============================

Release 1.2 lowers the workload power with the levers of the
specification, section 8. Before any RTL was written, a reviewer who had no
part in the plan and got only the requirements, the specification and the
plan worked the first block after a core reset, a core reset in mid-block
in each unit that a lever touches, a coefficient-set change, band edge and
lambda changes, scan shift and capture, the CT0 schedule with the 1.1 word
map, the single read of the input banks, the delay lines at depths 4, 7, 8,
15 and 31, the gate timing rule and the power estimates. The findings are
listed in the following table. The review found that a reset in mid-block,
the set change once DR-21 is fixed, band edge and lambda, the CT0 schedule
and word map, the spare-word timing with its latency of 884 cycles and the
delay of each converted line hold, and it recomputed the estimate at 52.4 to
53.2 mW.

.. table:: Findings on the 1.2 power plan

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-21 high     The plan hung every new gate below The input and coefficient bank     assertions ``a_bank_clocked`` and
                  a unit gate. The input banks are   gates take ``clk`` itself, and the ``a_bank_accessed`` in every run
                  written in cycles 1 to 128 of a    gate table names each gate's       at RTL (``make power-collision``),
                  block, before the read-side gate   parent clock (specification,       seen to fire on a mutant whose
                  opens at cycle 130, so the first   section 8.3).                      gate drops the reads (``make
                  block after a reset would be lost,                                    power-mutants``), and every run of
                  and a bank below the engine's gate                                    the routed netlist
                  would miss every read while the
                  engine waits.
   DR-22 medium   The line check had no start. After The line is checked one cycle of   ``a_word_clocked``, ``a_word_shut``,
                  a reset in mid-block the unit's    its gated clock at a time: each    ``a_pointer_steps`` and
                  clock stops, and a check counted   word's gate against the pointer,   ``a_line_output`` in every run at
                  in cycles of ``clk`` would compare the pointer's step and the output  RTL, silent on the benches' resets
                  old words while the function is    word, which together give the      and each seen to fire on a mutant;
                  right.                             delay with no window across a      the unit bench of the line, with
                                                     reset (section 8.6). A check over  resets of 1 to 74 cycles in
                                                     D cycles fired on the unit         mid-fill, clock stops and test
                                                     benches' short resets.             enable phases
   DR-23 medium   Each pointer bit selects in 32 bit The layout's cloning step copies   the control-fanout report of the
                  slices and feeds the word decode,  every datapath control register    1.2 database (at most 32)
                  so it drives more than 32 loads.   over 32 loads, the pointers and
                                                     the spare select too (section
                                                     8.5).
   DR-24 medium   Every gate is open in capture, so  None in release 1.2. The           listed as open in the README; no
                  a stuck word decode is not seen by specification keeps one test       test pattern set is made
                  any capture pattern.               enable for every gate (section 6),
                                                     and the unit gates of 1.1 are the
                                                     same.
   DR-25 medium   The plan claimed, without a        The clock tree step puts each      the clock tree step's table of
                  source, that a macro gate keeps    macro gate at its pin, fed from    macro pins, and the macro pins'
                  the macro's insertion delay.       the input of the nearest leaf      insertion delay at SS against
                                                     buffer, in the place of 1.1's      release 1.1 in the run record;
                                                     leaf-buffer copy.                  setup and hold in sign-off
   DR-26 medium   The plan gave no area for the new  The run record gives the cells and the utilization of the L on the
                  cells in a fixed outline.          the utilization of the 1.2         1.2 database, within the
                                                     database.                          floorplan check's band of 54%
                                                                                        +/- 2.5%
   DR-27 low      The class table did not add up,    The tables were made again from    specification, section 8.1
                  and some macro rows did not match  R21's table of instances, with the
                  the rule for clock pins.           macro views' leakage apart.
   DR-28 low      P1 alone gives 56.0 mW, which does The text says that P1 alone is on  specification, section 8.2; the
                  not leave "too little margin" but  the limit, and gives the error of  run record's lever table
                  meets the limit at best, and the   the estimate (1 mW).
                  estimate's error was not given.
   DR-29 low      A pointer that wraps at a power of The pointer counts from 0 to D - 2 ``a_pointer_steps`` for every depth
                  two gives the wrong delay for      and wraps (section 8.5).           at RTL, seen to fire when the
                  every converted depth.                                                pointer wraps one word late; the
                                                                                        line's unit bench
   DR-30 low      The gate's latch was said to hold  Reworded (section 8.3).            specification, section 8.3
                  its enable while the clock is low.
   DR-31 low      That read data stays on a stopped  The models' behaviour is stated    specification, section 8.3
                  macro depends on the model.        (section 8.3).
   DR-32 low      The path from a bank's read data   Listed with the P2 hazards         the stage-slack report of the 1.2
                  to the 16 spare words was missing. (section 8.6).                     database
   DR-33 low      The delay-line table put the       Corrected (section 8.1).           specification, section 8.1
                  column lines in S3.
   DR-34 low      No rule said how the register-file The model compares the write       ``make power-collision-map`` (the
                  model finds a collision with its   port's enable and address at the   1.2 RTL with the 1.0 CT0 map fails
                  two ports on separate clocks.      read edge (section 8.3).           with the collision mode)
   ===== ======== ================================== ================================== ===================================

5. Review of the 1.3 speed grade
================================

Release 1.3 closes release 1.2 at 800 ps (specification, section 9).
Before any RTL was written, a reviewer who had no part in the plan and got
only the requirements, the specification and the plan worked each stage's
budget at SS with the macros' derated views, the bin multiply cut, the
first block after a core reset, a core reset in mid-block, a coefficient-set
change, band edge and lambda changes, the latency in every block, scan
shift and capture with the scan enable rule, the crossings at the new ratio
of the clocks, hold at FF, and the area, outline and power estimates. The
review found that the stage table, the macro derates, the cut's widths,
the latency of 884 cycles with the CT0 and mirror schedules, the crossing
bounds, the reset cases, the set change, band edge and lambda, and the
power estimate of 58.9 mW hold. Its findings are listed in the following
table. The plan as first written held the cut with its whole carry
propagation in the round stage and none of the class figures; section 9
gives the plan as fixed.

.. table:: Findings on the 1.3 speed grade plan

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-35 medium   The cut moved the whole 34-bit     The sum stage also adds the low 13 the stage-slack report of the 1.3
                  carry-propagate add into the round bits and keeps a zero flag, so the database; the layout trial of the
                  stage, which keeps 77.6 ps for a   round stage adds 21 bits (section  cut against R27 in its run record;
                  35 ps margin while the add takes   9.2). The cut's figure comes from  every bench run at RTL and on the
                  about 160 to 230 ps at SS, and its a layout trial, and without a gain routed netlist, and the mirror
                  figure rested on no trial.         the cut is left out, since R27     unit bench
                                                     meets every target without it.
   DR-36 medium   The plan gave no 800 ps figure for The worst path of each class at    ``make grade-paths`` on the 1.3
                  ports, gate enables or crossings,  R24 and R27 and the block's worst  database, setup at SS and hold at
                  although the ``blk_*`` budgets are slack are given (section 9.1).     FF; sign-off's slack and port
                  absolute and lose 89 ps.                                              checks
   DR-37 medium   Section 9.8 left ``test_mode`` on  None needed: ``test_mode`` is held ``make grade-paths`` (no timed
                  the ``clk`` budget that it gives   at 0 by case analysis in ``func``, path from ``test_mode`` in
                  up for ``scan_en``.                so it has no timed path there      ``func``); sign-off's sdc and
                                                     (section 9.8).                     constrained checks
   DR-38 medium   The plan gave no static drop       The estimate is 2.1% from R23's    sign-off's drop check on the 1.3
                  figure, while the current per unit 1.98% with the strap pitch kept    database
                  area rises by about 7%.            (section 9.6).
   DR-39 medium   The 1.0 L would be 57.0% full, and The outline is derived again and   the utilization check on the 1.3
                  the plan seemed to set the locked  fixed at RTL freeze, and its area  database; sign-off's goal in
                  die area itself.                   is a goal of the 1.3 sign-off      ``signoff/txpe_1g25.toml``
                                                     configuration, beside the locked
                                                     limits, which hold no die area for
                                                     this grade (section 9.5).
   DR-40 medium   The area estimate left 39 um2 for  The estimate is raised, and the    the utilization check on the 1.3
                  the cut, whose flops alone take    rows that the measured growth      database and the outline table of
                  more, and the growth rule could    replaces are named (section 9.5).  the run record
                  count hold buffers twice.
   DR-41 medium   The rows of the outline derivation The missing row of taps is added   specification, section 7.1
                  did not add up to its core area.   (section 7.1).
   DR-42 low      The closest macro path was named   Corrected to coefficient bank 0's  specification, section 9.3
                  wrongly.                           address and enable (section 9.3).
   DR-43 low      The path budget of 712 ps counted  The budget is given as 775 ps with specification, section 9.1
                  setup inside the derate.           setup and uncertainty in.
   DR-44 low      The cut's registers were called    Only the outputs are called        specification, section 9.2
                  bit-exact with 1.2.                bit-exact.
   DR-45 high     At 800 ps the bench's core reset   The core's status toggles are      bench ``core_reset`` at 800 ps (it
                  that falls 1 ps before a ``clk``   cleared only once the core reset,  fails without the fix), a sweep of
                  edge cleared the status toggles    seen on ``fab_clk``, has returned  ``core_reset`` and ``fabric_reset``
                  two ``clk`` edges later, before    to ``clk`` through two flops       over 0.78 to 0.90 ns in 5 ps steps
                  the first ``fab_clk`` edge held    (specification, section 4.5). The  at RTL, every run on the 1.3
                  the edge detectors, so a toggle    fault is in releases 1.0 to 1.2,   routed netlist, and sign-off's
                  left at 1 set ``SET_ARMED`` with   whose bench runs at 889 ps did not crossings check of the new
                  no event, and a block started on   meet the phase.                    synchronizer
                  the default set.
   DR-46 medium   Verilator dropped a falling edge   ``a_bank_clocked`` of both bank    bench ``idle_reset`` in sign-off's
                  of ``clk`` from the bank gate      wrappers samples the gated clock   two-state build at 800 ps, a sweep
                  checks when the reset process      only at an event that follows a    of ``idle_reset`` over 0.78 to
                  resumed at that edge, so           low sample, so a dropped edge      0.90 ns, and the mutant
                  ``a_bank_clocked`` read the gated  skips the check. The design was    ``bank_gate_writes``, which the
                  clock in a low phase and failed in not at fault.                      new form catches as the old one did
                  ``idle_reset`` at every period of
                  whole even picoseconds.
   ===== ======== ================================== ================================== ===================================

DR-45 and DR-46 were found by the bench runs at 800 ps, not by the review,
and DR-45 was confirmed edge by edge in simulation before the fix was
written.

6. Review of the status reset fix
=================================

The fix of DR-45 changes the reset of the status link, so a reviewer who had
no part in it and got only the requirements, the specification, the
interface description and the patch worked a core reset alone of the
minimum length at every phase and at ``clk`` periods of 0.5 to 1.9 ns, a
reset that ends while the return is still asserted, a fabric reset alone,
both resets at power-up from unknown states, a core reset during a status
event, back-to-back core resets, scan shift and capture, and the timing of
the return. In a harness of the reset and register units and in a model of
the flops with crossing delays, the 1.2 wiring set false sticky bits at
0.5, 0.65 and 0.8 ns and the fixed one none, no event that 1.2 reported was
lost and none was counted twice. The findings are listed in the following
table.

.. table:: Findings on the status reset fix

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-47 medium   The return was a bare pair of      It uses the synchronizer wrapper   sign-off's crossings check on the
                  flops in the top level, outside    with its reset tied low            1.3 database
                  the synchronizer wrapper that the  (``grade/06``).
                  requirements ask for.
   DR-48 medium   With a return slower than one      The reason is given with the bound the ``fab_clk`` to ``clk`` class
                  ``fab_clk`` period, a second core  (specification, sections 4.5 and   of ``make grade-paths``, and
                  reset clears a toggle that the     9.7, and the SDC's comment).       sign-off's constrained check
                  fabric has already taken, and its
                  sticky bit is set again. The bound
                  of 800 ps that prevents it had no
                  written reason of this kind.
   DR-49 medium   Only a sweep of reset phases       ``make grade-reset-sweep`` runs    ``make grade-reset-sweep`` in CI
                  reaches the fault, and the patch   ``core_reset`` and                 and ``make grade-checks``
                  added no test.                     ``fabric_reset`` at 25 periods
                                                     from 0.78 to 0.90 ns on the 1.3
                                                     RTL, where every run must pass,
                                                     and on the 1.2 RTL, where core
                                                     reset runs must fail.
   DR-50 medium   The interface said nothing of what A core reset sets no sticky bit,   interface description, section 7.2
                  a core reset does to the sticky    and events in its last two cycles
                  bits, or which events around it    may be lost (interface
                  are lost.                          description, section 7.2).
   DR-51 low      The specification left out the     Reworded (sections 4.5 and 6).     specification, sections 4.5 and 6
                  AND with the core's own reset and
                  the return's need of the eight-
                  cycle reset.
   DR-52 low      The comment on the return gave the Reworded in ``grade/06``.          ``grade/06``
                  wrong reason.
   ===== ======== ================================== ================================== ===================================

The review also reasoned, from the interface alone, that two framing errors
less than one ``fab_clk`` period apart could return the toggle to its old
value between two ``fab_clk`` edges and set no bit. That case is DR-53
(section 7).

7. Fix of the status events
===========================

The case that section 6 reasoned was then run. A k-induction proof that each
flip of a status toggle holds for four ``clk`` cycles gave a counterexample
on the 1.2 RTL: two framing errors two cycles apart. A unit bench of the
status link, which takes each case at 50 phases of ``fab_clk`` against
``clk``, then missed such a pair at 5 of the 50 phases at 889 ps with the
core side of 1.2. The fix is ``grade/08``. A reviewer who had no part in it
read the patch with the specification and the interface description, and
its findings are DR-54 to DR-58 in the following table.

.. table:: Findings on the status event fix

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-53 medium   Two framing errors on beats taken  Each toggle holds for four ``clk`` ``make grade-status-proof``:
                  two ``clk`` cycles apart flip the  cycles after a flip, and an event  k-induction proof of the hold and
                  ``FRAMING_ERROR`` toggle twice     in that time flips it when the     of every event's flip, which the
                  within 1.78 ns at 889 ps. Where no hold ends (``grade/08``).          1.2 RTL fails; ``make
                  ``fab_clk`` edge falls between the                                    grade-status-bench``: the status
                  flips, the bit stays clear.                                           bench at 50 ``fab_clk`` phases,
                  Releases 1.0 to 1.2 have this                                         where the 1.2 core side misses
                  fault.                                                                gap-2 pairs
   DR-54 medium   The first wording of the fix said  Reworded: a toggle flips at most   specification, section 4.5;
                  that events of one kind less than  once every four cycles, and events interface description, section 6
                  four cycles apart set their bit    in the three cycles after a flip
                  once. A bit that a write cleared   share one flip (specification,
                  during the hold is set again by    section 4.5; interface
                  the deferred flip.                 description, section 6).
   DR-55 low      The four cycles had no written     The inequality with the 800 ps     specification, section 4.5
                  derivation against the crossing    bound, the uncertainties and the
                  bounds.                            flop's setup and hold is given;
                                                     three cycles fail it, and four do
                                                     not hold below about 700 ps
                                                     (specification, section 4.5).
   DR-56 low      The hold counter was two bits wide The counter is sized from the hold elaboration of ``grade/08``, seen
                  whatever the hold length, and the  length, and elaboration stops      to stop with a hold of three
                  assertion is written for four      unless it is four (``grade/08``).
                  cycles.
   DR-57 low      The assertion ``a_toggle_hold``    None. The project's benches and    open: no run from a random state
                  compares four past samples, which  the proof start with the reset     without reset
                  after a start from random state    asserted.
                  can hold values that no reset
                  gave.
   DR-58 low      The interface said nothing of an   Such an event is lost (interface   interface description, section 7.2
                  event that reaches ``STATUS``      description, section 7.2).
                  during a fabric reset.
   ===== ======== ================================== ================================== ===================================


8. Review of the 1.4 test enable change
=======================================

Section 10 of the specification was written before any change of release
1.4. A reviewer who had no part in it was given only the requirements, the
specification and the plan, and worked through the change, the metal-only
route, the gate count, capture clocking and timing, the gate latch after
shift, a test-mode reset, the macros in capture, the timing of the changed
nets and later metal-only changes. None of the findings is high, because
``func`` and ``shift`` are the same in both releases. The findings are
DR-59 to DR-69 in the following table, and section 10 gives each fix.

.. table:: Findings on the test enable change

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-59 medium   The plan timed the scan_en edges   A timeplate: clocks rise at the    capture mode of the 1.4 sign-off
                  only against the port clock and    start of the 10 ns cycle and fall  and of the final stage at SS and FF
                  for setup. A change of scan_en     at 5 ns, and scan_en and every     (R35); timeplate in the integration
                  within a gate's insertion delay    other input change at 5 ns. The    notes
                  after an edge could let the        capture mode times scan_en as an
                  capture edge through a shut gate,  input at 5,000 ps against both
                  block the last shift edge or cut a clocks, with setup and hold into
                  pulse, and nothing checked hold    every scan flop and SE pin
                  into the fab_clk register bank     (section 10.3).
                  gate.
   DR-60 medium   The capture mode had no pass       Capture is a mode of the 1.4 sign- sign-off of txpe_dft; the ECO
                  criterion, it is the first to time off configuration, whose slack     stage's summary before the change
                  the test-only paths, and a metal-  checks apply to it, with the       (R35)
                  only change cannot add a hold      values of shift where the locked
                  buffer.                            limits give it no entry. It is
                                                     timed on the 1.3 database before
                                                     the ECO with the same constraints.
   DR-61 medium   Nothing checked that the base      The stage runs no placement, fill  [frozen] and goals of txpe_dft
                  layers stay as released. An ECO    or repair step. The final stage's  (R35); the final log's 0 fillers
                  stage taken from 1.1 could         fill step finds no gap. Sign-off   placed. A GDS comparison below M1
                  legalize, fill or repair and move  freezes base layers, placement and was not run
                  a cell or swap a filler.           clock tree against the 1.3 final
                                                     DEF, fill included, with 0 cells
                                                     added, removed, resized or moved.
   DR-62 medium   The plan rerouted both nets but    Both nets are rerouted, because    goal nets_rerouted at most 2 in
                  estimated the change as one pin's  the old test_mode branch ends on   sign-off, which compares every
                  load, and it said that hold        the moved pin, and no other net.   net's wires with 1.3; the stage's
                  changed by the same amount as      The ECO stage reports slack        net timing tables (R35)
                  setup, where hold takes the faster through both nets in every mode at
                  OR2 arc.                           SS and FF before and after;
                                                     section 10.5 gives the arcs.
   DR-63 medium   The plan named no RTL patch,       dft/01 changes the test enable and sign-off equiv and rtl of txpe_dft;
                  equivalence check or sign-off      the two line assertions that       make dft-netlist-diff (one pin
                  configuration, and sections 6, 8.3 compare with the edge before;      differs from the 1.3 netlist); make
                  and 8.6 still said that the gates  dft/02 adds the capture            dft-mutants
                  are open in capture.               constraints. txpe_dft has equiv
                                                     and rtl against the patched copy.
                                                     The sections are qualified by
                                                     release.
   DR-64 medium   func and shift are the same in     A capture test through the chains  make dft-capture (R35). A capture
                  both releases, so no named run     of the routed netlist, with every  run with delays from SDF was not
                  would fail if the ECO moved the    gate's ENA stuck at 0 and at 1,    run
                  wrong pin, for example the one     which must detect the faults on
                  already on scan_en.                1.4 and none on 1.3. The ECO stage
                                                     checks after routing that both OR2
                                                     pins are on the scan_en net.
   DR-65 medium   The integration notes did not      The integration notes give one     integration notes, section on
                  carry the capture protocol, so a   clock a capture, the timeplate,    release 1.4; make dft-handoff. An
                  chip ATPG could pulse both clocks  the new test enable, the X         ATPG rule check at the top was not
                  at once, or apply 1.3 patterns to  sources, that patterns are per     run
                  1.4 dies, and the views had no     release and how one capture tells
                  capture constraints.               the releases apart. The 1.4 views
                                                     include the capture SDC.
   DR-66 low      The plan said that a second        Section 10.4 classes the 8 stuck-  make dft-capture lists the 16
                  capture or a read-back would       at-1 faults as redundant and the 8 faults with that cause (R35); open:
                  detect the macro gates' faults. A  stuck-at-0 faults as untested by   no memory test in the block
                  stuck-at-1 macro gate is redundant single-capture patterns, and says
                  and a stuck-at-0 needs a write, a  that a top-level memory test must
                  read and a capture, and no pattern cover the arrays.
                  tests the macro arrays.
   DR-67 low      The X sources were described for   Section 10.4 gives the 576 read-   specification, section 10.4; the
                  the testbench's models, not for a  data bits as X sources in every    capture test compares only bits
                  test program, which takes every    capture, to be masked where their  that the fault-free netlist gives
                  macro output as unknown.           flops' clocks pass.                as known
   DR-68 low      The query walked back from the     The stage checks the gates by      the stage's eco_pins.txt (R35); the
                  gates only. A shared test enable,  kind, the single source, even      stage seen to stop on the 1.4
                  swapped OR2 pins or a port buffer  inversion, that the tree reaches   database, where no pin is on
                  on test_mode would have gone       only the 101 SE pins, and moves    test_mode
                  unseen or stopped the stage.       the pin whose net comes from
                                                     test_mode through any port
                                                     buffers.
   DR-69 low      Section 10.5 missed the OR2's free Section 10.6 names the B input and specification, section 10.6
                  B input and that spare cells would requires spare gates to be a
                  break the rule that every cell     stated exception of a later
                  serves the function.               specification.
   ===== ======== ================================== ================================== ===================================

9. Review of the 2.0 two-pipe plan
==================================

Section 11 of the specification was written before any RTL of release
2.0. A reviewer who had no part in it was given only the requirements, the
specification and the plan, and worked through the framing errors on each
beat position of a pair, missing X and Y beats, late pairs, a core reset in
the cycle of a bank swap, a coefficient switch at the end of a pair, the
bank ports at full duty, the column buffers, the shared coefficient read,
the output merge, the latency of X and Y, the bus lengths, the drop with
ten macros, the estimates, the spare cells and scan. The findings are
DR-70 to DR-78 in the following table, and section 11 gives each fix.

Design review DR-4 (one latency for X and Y with two pipes) is fixed by
construction: both blocks of a pair fill one bank and start together, and
one register on pipe 1's output evens out their one-cycle offset. Every
run of the two-pipe testbench prints one latency for both polarizations
(run R38).

.. table:: Findings on the two-pipe plan

   ===== ======== ================================== ================================== ===================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ===================================
   DR-70 high     The first placement gave X only    The lanes meet 10% of the box      floorplan check and placed
                  the north arm (33% of the core)    height below the notch, Y runs     utilization of the first placement
                  and the foot (26%) only the        into the foot, and the engine,     (R38); the layout picture
                  engine, FIFO and registers: one    FIFO and registers take the foot's
                  pipe and four shared macros would  south edge (section 11.8).
                  fill the arm to 74-81% and leave
                  the foot 13-32% full.
   DR-71 medium   Each spare group held a DFFHQNx1   The groups hold no flop. A fix     sign-off of txpe_2p and the
                  with D and CLK tied low: a non-    that needs one takes a scan flop   floorplan check's chains (R38)
                  scan state element with no clock,  of the logic it changes (section
                  outside the chains and the RTL.    11.9).
   DR-72 medium   "The pair in flight" let a pair    The hunt counts 256 cycles from    assertion a_bank_single_port in
                  start 256 cycles after an older    beat 0 of the last pair that       every bench run; bench runs
                  pair: a framing error in cycle     started (section 11.6).            pair_missing_x, pair_missing_y,
                  260 and a new X beat in 262 would                                     pair_first_mid
                  write bank A in 263 while read 6
                  of the same bank is issued.
   DR-73 medium   A late pair's outcome depended on  Every pair closes in its cycle     bench runs pair_late, pair_stray
                  the reading: with the last beat    256. A beat taken in cycle 255 is
                  in cycle 255 the next X beat in    dropped without a write, later
                  257 was both a framing error and   ones break the framing, and the
                  a resynchronization, and the plan  next X first beat 256 cycles on
                  claimed a late pair always costs   starts the next pair. late_block
                  the next pair.                     is set for any pair read with
                                                     fewer than 128 beats.
   DR-74 medium   No M5 strap phase was given for    The floorplan snaps each macro     first full pass, router markers
                  the ten macros, though a mirror    column to a phase that routed      (R38)
                  buffer 0.6 pitch off the 1.0 phase clean, one per macro and
                  left markers at every pin in R29.  orientation (section 11.8).
   DR-75 low      The 270 by 180 um outline gave a   The floorplan derives the outline  outline.txt of the floorplan
                  core of 38,050 um2, not 40,000,    from the netlist with the spare    stage and the floorplan check's
                  and left out the column buffers    field as a line of its own; the    utilization (R37, R38)
                  (1,536 more flops) and the spare   trial synthesis counts the column
                  field.                             buffers.
   DR-76 low      The column-buffer start of cycle   Section 11.3 gives 275 as exact    assertions a_column_low and
                  275 is exact: a start one cycle    and allows a register only ahead   a_column_high in every bench run
                  later takes the next column's      of the buffer or after its select.
                  sample for row 0.
   DR-77 low      "One group for each 100 cells"     One group for every 1,000 cells,   spares.txt of the placement stage
                  meant 10% spare cells, and two     named spare_<group>_<kind>_<index> (R38)
                  cells of a kind had one name.      (section 11.9).
   DR-78 low      The cycle in which a finished set  A set armed by the cycle after the bench runs pair_set_switch and
                  reaches a pair was not given, so   one in which a pair's beat 0 is    pair_set_same_cycle
                  the bench's expected output could  taken applies to that pair
                  differ by a whole pair.            (section 11.7).
   ===== ======== ================================== ================================== ===================================

The review also recomputed and found sound: the bank schedule with one
access per bank per cycle, the read map, the column buffer occupancy, the
latency of 1,027 cycles for X and Y, the output merge, the shared
coefficient read across a switch and a reset, the throughput of 1.5
samples a cycle, the bus lengths against 889 ps, the average drop and the
scan chain lengths.
