.. ============================================================================
.. interface.rst : txpe ports, framing and registers
.. ============================================================================

==========================
txpe interface description
==========================

1. Overview
===========

The ``txpe`` slice has four interfaces, two clock domains and a scan port.
Blocks of samples enter on ``clk`` and equalized samples leave on ``clk``.
Response reports and register accesses run on ``fab_clk``, which is
asynchronous to ``clk``. Every rule in this document is observable at the
ports and is what the testbench checks.

A complex sample is one 32-bit word with I in bits 15 to 0 and Q in bits 31
to 16. Each part is a 12-bit two's complement value sign-extended to 16 bits
on the sample ports. A report word has the same layout with 16 significant
bits per part (Q1.14, so 16384 is 1.0).

2. Ports
========

The ports are listed by interface in the following table. All inputs are
sampled on the rising edge of the clock given, and all outputs change after
that edge.

.. table:: Ports

   ================== ====== ===== ========= =====================================
   Port               Dir    Width Clock     Function
   ================== ====== ===== ========= =====================================
   ``clk``            in     1               core clock, 1.125 GHz
   ``rst_n``          in     1               core reset, active low, asynchronous
   ``fab_clk``        in     1               fabric clock, 500 MHz
   ``fab_rst_n``      in     1               fabric reset, active low, asynchronous
   ``blk_in_valid``   in     1     clk       beat offered
   ``blk_in_ready``   out    1     clk       beat taken when valid and ready
   ``blk_in_first``   in     1     clk       first beat of a block
   ``blk_in_pol``     in     1     clk       polarization of the block (0 = X)
   ``blk_in_data``    in     128   clk       four samples, sample i in bits 32i+31:32i
   ``smp_out_valid``  out    1     clk       output beat valid
   ``smp_out_data``   out    128   clk       four equalized samples
   ``fab_rpt_valid``  in     1     fab_clk   report word offered
   ``fab_rpt_ready``  out    1     fab_clk   report word taken when valid and ready
   ``fab_rpt_data``   in     32    fab_clk   one complex response estimate
   ``fab_hsel``       in     1     fab_clk   AHB-Lite select
   ``fab_haddr``      in     12    fab_clk   byte address
   ``fab_htrans``     in     2     fab_clk   transfer type
   ``fab_hwrite``     in     1     fab_clk   write
   ``fab_hsize``      in     3     fab_clk   transfer size
   ``fab_hburst``     in     3     fab_clk   burst type (ignored)
   ``fab_hprot``      in     4     fab_clk   protection (ignored)
   ``fab_hwdata``     in     32    fab_clk   write data
   ``fab_hready``     in     1     fab_clk   previous transfer complete
   ``fab_hreadyout``  out    1     fab_clk   always 1 (no wait states)
   ``fab_hresp``      out    1     fab_clk   always 0 (OKAY)
   ``fab_hrdata``     out    32    fab_clk   read data
   ``fab_irq``        out    1     fab_clk   interrupt, active high, level
   ``scan_en``        in     1     both      scan shift enable
   ``test_mode``      in     1     both      test mode (reset bypass, gates open)
   ``scan_in``        in     16    both      scan chain inputs
   ``scan_out``       out    16    both      scan chain outputs
   ================== ====== ===== ========= =====================================

``scan_en`` and ``test_mode`` must be 0 in functional operation.

3. Blocks in
============

3.1 Framing
-----------

A block is 256 samples of one polarization, carried by 64 beats. Beat j
holds samples 4j to 4j+3, sample 4j+i in lane i. The first 64 samples of a
block repeat the last 64 samples of the previous block of the same
polarization, so every block is processed on its own. ``blk_in_first`` is 1
on beat 0 only, and ``blk_in_pol`` is read on beat 0 only. Blocks must
alternate X, Y, X and so on.

The slice accepts at most one beat every two cycles, so ``blk_in_ready`` is
0 in the cycle after a beat is taken. The sender must offer all 64 beats of a
block within 128 cycles of its first beat. A new block can start 256 cycles
or more after the previous one. After the 64th beat of a block,
``blk_in_ready`` stays 0 until 256 cycles after that block's first beat.
While ``rst_n`` is low, ``blk_in_ready`` is 0 at once.

The cycle in which beat 0 is taken is cycle 0 of the block. Every block then
follows one fixed schedule, so the output of a block never depends on the
timing of the next one.

3.2 Errors
----------

The following cases break the framing. In each, the sticky ``FRAMING_ERROR``
status bit is set and the beats that follow are dropped until the first beat
of an X block is taken as a block start.

.. table:: Framing errors

   =============================================== ==========================================================
   Case                                            Outcome
   =============================================== ==========================================================
   beat with ``blk_in_first`` = 0 where beat 0     beat dropped, slice hunts for an X block
   is expected
   beat 0 of a Y block where an X block is         beat dropped, slice hunts for an X block
   expected
   beat 0 of an X block where a Y block is         the beat starts a new X block (the error is still flagged)
   expected
   beat with ``blk_in_first`` = 1 within a block   beat dropped, the block in progress is processed as it
   (beats 1 to 63)                                 stands, slice hunts for an X block
   =============================================== ==========================================================

While the slice hunts, ``blk_in_ready`` follows the one-beat-in-two rule, and
an X block's beat 0 that arrives less than 256 cycles after the previous
block start is dropped as well.

3.3 Late blocks
---------------

Beats are written into the input buffer only when taken in cycles 0 to 127
of their block, because the buffer begins to read the block in cycle 130. If
fewer than 64 beats have been taken by cycle 127, the block is processed as
it stands (missing samples hold whatever the buffer held), the sticky
``LATE_BLOCK`` status bit is set, and the remaining beats are taken and
dropped. A block cut short by a framing error is late in the same sense and
sets ``LATE_BLOCK`` as well. A block ends in cycle 256 whatever number of
beats it received.

3.4 Core reset
--------------

A core reset drops every block in flight, clears the active and the armed
coefficient set, and leaves the slice hunting for the first beat of an X
block. No output beat is produced for a block that was in flight.
``blk_in_ready`` is 1 in the first cycle after the reset ends, and the first
beat of an X block taken then starts a block at once.

4. Samples out
==============

For each block, ``smp_out_valid`` is 1 on exactly 48 cycles, one every four
cycles. Output beat j of a block holds samples 64+4j to 64+4j+3 of the
equalized block, sample 64+4j+i in lane i, each saturated to 12 bits and
sign-extended to 16. Samples 0 to 63 are dropped, as overlap-save filtering
requires.

``smp_out_data`` carries no meaning while ``smp_out_valid`` is 0. The
latency is the number of cycles from cycle 0 of a block to the cycle in
which its output beat 0 is valid. It is the same for every block and is
given in the specification (at most 1,072 cycles). The output port has no
back-pressure.

5. Reports
==========

5.1 Report sets
---------------

A report set is 516 words: bins k = 0 to 128 in order, and within a bin the
tributaries XI, XQ, YI and YQ. Word 4k + t is the response estimate H of
tributary t in bin k. A word is taken when ``fab_rpt_valid`` and
``fab_rpt_ready`` are both 1. The slice counts the words it takes, and word 0
of each set is the one taken when that count is 0 (the count restarts after
word 515 and after either reset).

The slice inverts each estimate, forms the per-bin coefficients of both
polarizations and writes them into the shadow coefficient bank. When bin 128
is written the set is armed and the sticky ``SET_ARMED`` bit is set. An
armed set takes effect at the first beat of the next X block that is taken
as a block start. That X block, its Y block and every later block then use
the new set, so a new set takes effect at one block boundary for both
polarizations. Until the first set takes effect after a core reset, every
block passes with unit gain (C1 = 1, C2 = 0).

5.2 Flow control
----------------

``fab_rpt_ready`` is 0 in the following cases:

- while either reset is asserted, and until both domains are out of reset
  (it falls at once when a reset is asserted);
- while the report FIFO (16 words) is full;
- at word 0 of a set, until the previous set has taken effect, the bank it
  replaced is no longer used by any block in flight, and the engine is idle;
- at word 0 of a set, while a ``LAMBDA`` or ``BAND_EDGE`` value written since
  the last transfer of the configuration (or since either reset) has not yet
  reached the core.

The configuration is sent to the core only while the report word count is
0. A write between sets is sent at once, and a write during a set is sent
after the last word of that set has been taken.

5.3 Outcomes
------------

The following table gives the outcome wherever two requests meet on one
resource.

.. table:: Report and configuration outcomes

   ====================================================== ====================================================
   Case                                                   Outcome
   ====================================================== ====================================================
   a new set is sent while the previous set is armed      word 0 waits (ready 0) until the swap and the
                                                          release of the old bank
   ``LAMBDA`` or ``BAND_EDGE`` written during a set       applies to the next set, the set in progress
                                                          keeps the values taken at its word 0
   a write whose data phase ends in the cycle in which    applies to the next set
   word 0 is taken
   ``LAMBDA`` written as 0                                stored, read back and used as 1
   ``BAND_EDGE`` written above 128                        bits 7 to 0 are kept, and a value above 128 is
                                                          stored, read back and used as 128
   fabric reset during a set                              the set is discarded, the words in the FIFO are
                                                          dropped, the sender restarts at word 0; the active
                                                          and armed sets are kept
   core reset during a set                                the set is discarded, the FIFO is cleared, the
                                                          sender restarts at word 0; no set is active
   either reset while a set is armed                      fabric reset: the set stays armed; core reset: it
                                                          is lost
   set armed in the same cycle as an X block's beat 0     the set takes effect at the next X block
   ====================================================== ====================================================

6. Registers
============

6.1 Access
----------

The registers sit on a 32-bit AHB-Lite slave with a 12-bit byte address. A
transfer starts when ``fab_hsel``, ``fab_htrans[1]`` and ``fab_hready`` are
1. Only word transfers (``fab_hsize`` = 2) write. Other sizes and unmapped
addresses write nothing, and unmapped addresses read 0. Every transfer
completes with no wait state and an OKAY response. A read that directly
follows a write to the same register returns the new value.

6.2 Map
-------

The registers are listed in the following table. A fabric reset restores the
reset values.

.. table:: Register map

   ====== ============== ====== ============ ================================================
   Offset Name           Access Reset        Bits
   ====== ============== ====== ============ ================================================
   0x000  ``ID``         RO     0x54585045   identification
   0x004  ``LAMBDA``     RW     0x00100000   30:0 regularization, LSB 2^-28 (Q2.28)
   0x008  ``BAND_EDGE``  RW     0x00000080   7:0 last bin kept (0 to 128)
   0x00C  ``STATUS``     mixed  0x00000000   see below
   0x010  ``IRQ_ENABLE`` RW     0x00000000   2:0 enables of STATUS bits 2:0
   ====== ============== ====== ============ ================================================

The ``STATUS`` bits are listed in the following table. Sticky bits are set by
an event in either domain and cleared by writing 1. An event in the same
cycle as the clearing write leaves the bit set.

.. table:: STATUS bits

   === ================== ====== =====================================================
   Bit Name               Access Meaning
   === ================== ====== =====================================================
   0   ``FRAMING_ERROR``  W1C    a beat broke the block framing
   1   ``LATE_BLOCK``     W1C    a block was read before its 64th beat
   2   ``SET_ARMED``      W1C    a report set was turned into coefficients
   3   ``SET_ACTIVE``     RO     a coefficient set is in use
   4   ``SWAP_PENDING``   RO     a set is armed and waits for an X block
   5   ``SET_READY``      RO     the slice would take word 0 of a new set (no set
                                 armed, old bank released, engine idle and no
                                 configuration transfer pending)
   === ================== ====== =====================================================

Bits 5 to 3 show the core's state through synchronizers that only the core
reset clears, so they keep showing it during and after a fabric reset.
Reserved bits of every register read 0.

``fab_irq`` is 1 while any of ``STATUS`` bits 2 to 0 is set with its enable
bit. Addresses 0x020 to 0xFFC are unmapped. ``fab_hrdata`` is 0 outside the
data phase of a read. Status from the core domain reaches ``STATUS`` a few ``fab_clk`` cycles
after the event.

7. Resets
=========

Each domain has its own reset, asserted asynchronously and released
synchronously after two edges of its clock. A reset must last at least four
cycles of its clock. The effect of each reset alone is given in the
following table.

.. table:: Reset effects

   ============= ========================================================================
   Reset         Effect
   ============= ========================================================================
   core          blocks in flight dropped, coefficient sets cleared, slice hunts for an X
                 block, report FIFO cleared, report word count restarts, configuration
                 sent again from the registers once the reset ends
   fabric        registers back to their reset values, report FIFO cleared, report word
                 count restarts, set in progress discarded, blocks keep flowing with the
                 active set, configuration sent again once the reset ends
   ============= ========================================================================

No port takes a transfer while the logic behind it is in reset:
``blk_in_ready`` is 0 during a core reset, ``fab_rpt_ready`` is 0 during
either reset, and the register interface ignores transfers during a fabric
reset.
