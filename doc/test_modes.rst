Linosa-RMP test modes
=====================

``linosa_rmp`` has two test structures. Every flop of the ``clk`` domain apart from the reset synchronizer is a scan
flop, and the scan flops are stitched into 16 chains, each of which runs through a segment of top flops and one chain
of a bank. The 22 SRAM macros are tested by memory BIST at ``clk`` speed, which is started and read back through an
IEEE 1149.1 test access port (TAP) on ``tck``. The TAP registers are defined at bit level in Linosa-RMP interface,
section Test access port. This document gives the modes and the procedures that use them.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - ``scan_mode``
     - ``rst_n``
     - ``trst_n``
     - timed by the constraints of mode
   * - functional
     - 1.0 GHz
     - 0
     - 0
     - low for at least two cycles, then high
     - low, or high with no test started
     - ``func``
   * - scan shift
     - 100 MHz
     - 1
     - 1
     - low for at least two cycles, then high
     - low
     - ``shift``
   * - scan capture
     - pulses, at up to 1.0 GHz
     - 0
     - 1
     - high
     - low
     - ``func`` and ``mbist``
   * - MBIST
     - 1.0 GHz
     - 0
     - 0
     - high
     - high, ``tck`` at up to 50 MHz
     - ``mbist``

In functional use the readies rise at the 261st rising edge of ``clk`` after the edge that samples ``rst_n`` high
(Linosa-RMP interface, section Reset). ``trst_n`` can be tied low, and ``tck``, ``tms`` and ``tdi`` are then ignored.

.. list-table:: Test pins
   :header-rows: 1

   * - pin
     - dir
     - function
   * - ``clk``
     - in
     - functional, capture and MBIST clock, and the shift clock at 100 MHz
   * - ``rst_n``
     - in
     - functional reset with asynchronous assertion, which also aborts a running MBIST test
   * - ``scan_en``
     - in
     - selects the scan input of every scan flop and enables every clock gate
   * - ``scan_mode``
     - in
     - high throughout scan test, read by no cell
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - chain *i* from ``scan_in[i]`` to ``scan_out[i]``
   * - ``tck``, ``tms``, ``tdi``
     - in
     - TAP clock (up to 50 MHz, asynchronous to ``clk``), mode select and data in, sampled at the rising edge
   * - ``tdo``
     - out
     - TAP data out, changes at the falling edge of ``tck``
   * - ``trst_n``
     - in
     - TAP reset, active low and asynchronous; outside the TAP it only lets ``rst_n`` clear the MBIST result

The test pins are on the west edge of the block on M4, apart from ``clk`` and ``rst_n``, which are on the south edge
on M5.

Test controls
~~~~~~~~~~~~~

The block needs no test-mode logic on its clocks or resets. The only clock gates (``rmp_clock_gate``, an
``ICGx1_ASAP7_75t_L``, in the banks' update engines and pending-update buffers) take ``scan_en`` as their test
enable, so every gated clock runs while the chains shift. Every reset of a flop in the chains is synchronous and
reaches the flop through its data input. ``rst_n`` and ``trst_n`` clear asynchronously only flops that are kept out
of the chains (see `Flops outside the chains`_). ``scan_mode`` is therefore read by no cell. It is kept at the ports
of both levels and held high for scan test, and the shift constraints set it with ``scan_en``.

``scan_en`` and ``scan_mode`` are constants in the constraints of every mode, so neither is timed as a transition.
They must change only while ``clk`` is stopped. Capture therefore starts with ``scan_en`` already low, and launch on
the last shift edge is not supported.

Scan chains
-----------

The flow stitches the chains in placement order, the bank's four after the bank's global placement and the top's 16
after the top's. Chain *i* starts at ``scan_in[i]`` and runs through a segment of top flops to the lockup latch
``scan_lockup_<i>``. The latch drives ``scan_in[i mod 4]`` of bank ``u_bank<i div 4>``, and the last flop of that
bank chain drives ``scan_out[i]``.

The lockup latch is a ``DLLx1_ASAP7_75t_L`` on the clock net of the segment's last flop, open while ``clk`` is low. A
bit launched by the top's last flop at a rising edge passes the latch half a cycle later and is held there through
the next rising edge, where the bank's first flop captures it. The latch therefore absorbs the skew between the
top's clock branch and the bank's, and adds no shift cycle.

Each bank chain holds 915 flops, 3,660 in each bank. The top's 4,404 scan flops are divided so that the chains are
equal within one flop. Chains 0 to 3 hold 276 top flops and chains 4 to 15 hold 275. The mean length is 1,190.25
flops, well within the specification's 10%. The figures are those of signoff 5 (runs/2026-12-21-signoff-5.rst), as
the stitch wrote them at global placement and as ``make scan-check-top`` traced them in the final databases.

Every scan flop is an ``SDFH`` cell, which has only a QN output, so each stage inverts the bit that it passes on. The
lockup latch does not invert. A chain of odd length therefore delivers the inverse of the bit that entered it.

.. list-table::
   :header-rows: 1

   * - chain
     - top flops
     - lockup latch
     - bank chain
     - length
     - inverts
   * - 0
     - 276
     - ``scan_lockup_0``
     - ``u_bank0``, chain 0
     - 1,191
     - yes
   * - 1
     - 276
     - ``scan_lockup_1``
     - ``u_bank0``, chain 1
     - 1,191
     - yes
   * - 2
     - 276
     - ``scan_lockup_2``
     - ``u_bank0``, chain 2
     - 1,191
     - yes
   * - 3
     - 276
     - ``scan_lockup_3``
     - ``u_bank0``, chain 3
     - 1,191
     - yes
   * - 4
     - 275
     - ``scan_lockup_4``
     - ``u_bank1``, chain 0
     - 1,190
     - no
   * - 5
     - 275
     - ``scan_lockup_5``
     - ``u_bank1``, chain 1
     - 1,190
     - no
   * - 6
     - 275
     - ``scan_lockup_6``
     - ``u_bank1``, chain 2
     - 1,190
     - no
   * - 7
     - 275
     - ``scan_lockup_7``
     - ``u_bank1``, chain 3
     - 1,190
     - no
   * - 8
     - 275
     - ``scan_lockup_8``
     - ``u_bank2``, chain 0
     - 1,190
     - no
   * - 9
     - 275
     - ``scan_lockup_9``
     - ``u_bank2``, chain 1
     - 1,190
     - no
   * - 10
     - 275
     - ``scan_lockup_10``
     - ``u_bank2``, chain 2
     - 1,190
     - no
   * - 11
     - 275
     - ``scan_lockup_11``
     - ``u_bank2``, chain 3
     - 1,190
     - no
   * - 12
     - 275
     - ``scan_lockup_12``
     - ``u_bank3``, chain 0
     - 1,190
     - no
   * - 13
     - 275
     - ``scan_lockup_13``
     - ``u_bank3``, chain 1
     - 1,190
     - no
   * - 14
     - 275
     - ``scan_lockup_14``
     - ``u_bank3``, chain 2
     - 1,190
     - no
   * - 15
     - 275
     - ``scan_lockup_15``
     - ``u_bank3``, chain 3
     - 1,190
     - no

Chain lists
~~~~~~~~~~~

The stitch step (flow/common/scan_stitch.tcl) writes each level's chain list at global placement, as
``scan_chains.txt`` in the level's results folder. ``make bank-place`` writes
``build/flow/rmp_bank/results/asap7/rmp_bank/base/scan_chains.txt``, which ``make bank-eco`` copies to the ``eco``
folder beside it, and ``make top-place`` writes ``build/flow/linosa_rmp/results/asap7/linosa_rmp/base/scan_chains.txt``.
``make handoff`` copies both lists to the hand-off folder of each level. Later stages keep the names, and
every flop and latch in the lists of signoff 2 is found under the same name in that run's final netlists. The lists
of signoffs 4 and 5 were not compared so by name; each run's shift simulation read the top's list with its final
netlists and flushed every chain.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``chain`` *i* *scan input* *scan output* ``length`` *L*
     - start of chain *i*, with *L* flops from input to output
   * - ``flop`` *instance*
     - one scan flop, in shift order from the scan input
   * - ``lockup`` *instance*
     - top only, the lockup latch after the top's segment
   * - ``partition`` *bank* *bank scan input* *bank scan output* ``length`` 915
     - top only, the bank chain that follows the latch, listed in the bank's own file
   * - ``end``
     - end of the chain

Shift
~~~~~

1. Hold ``trst_n`` low for the whole scan test. This keeps the TAP, and with it the MBIST start, in reset, and
   ``tck`` may stay low.
2. With ``clk`` stopped, set ``scan_en`` and ``scan_mode`` high.
3. Pulse ``rst_n`` low for at least two ``clk`` cycles and then hold it high. The reset synchronizer is outside the
   chains, and the pulse leaves it in a known state (high) for the first capture.
4. Shift at 100 MHz. The shift constraints allow 30% of the period outside the block on each side, so ``scan_in``
   must be driven within 3 ns after a rising edge of ``clk``, and ``scan_out`` is strobed in the last 3 ns before
   the next rising edge.
5. A bit driven on ``scan_in[i]`` before rising edge *k* appears on ``scan_out[i]`` after edge *k* + *L* − 1, where
   *L* is the length of chain *i*, inverted when *L* is odd. A full load or unload takes 1,191 cycles, 11.9 us.

The functional outputs toggle while the chains shift and carry no meaning, and the functional inputs may be held at
any value. The project's shift simulation holds them low and checks every chain with a flush: 0011 repeated until
every chain is full, then a single 1 on each chain, expected back after *L* cycles with the polarity above.

The shift mode is timed at 100 MHz at every corner. In signoff 5 it closed at the top with setup +312.6 ps at SS and
hold +6.48 ps at SS and +3.26 ps at FF, and in the bank with setup +6.72 ns and hold +7.6 ps at FF. The flat timing
across both levels, which includes the chains' crossings into the banks, held +12.25 ps of hold at SS and +5.80 ps at
FF in the shift mode.

Capture
~~~~~~~

With ``scan_en`` low, each ``clk`` pulse loads every scan flop from its functional input. No cell reads
``scan_mode``, so a capture sees the functional logic unchanged, and its paths are timed at 1.0 GHz by the ``func``
and ``mbist`` modes. ``func`` holds the collars' copies of the MBIST active register at 0 (``active_q`` in the
payload and backlog register files, ``command_active`` in each bank); ``mbist`` holds none of them, so it times the
paths from each copy through its collars to the macro pins as well as the functional paths. The paths from the
controller's register into the copies are timed at speed in both. ``rst_n`` stays high and ``trst_n`` low throughout. The project writes no capture patterns. ATPG works from the final netlists and the chain lists.

Flops outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - flops
     - clock
     - reset
     - why they stay out
   * - ``u_tap``: controller, instruction and data registers, MBIST control and status copy, ``done`` synchronizer,
       ``tdo`` register
     - ``tck``, both edges
     - ``trst_n``, asynchronous, except the two synchronizer flops
     - another clock domain, held in reset during scan test
   * - ``u_reset_sync``: two flops
     - ``clk``
     - ``rst_n``, asynchronous clear
     - cleared directly from a pin

Every other flop of the top and of the banks is in a chain, including the MBIST controller, its start synchronizer,
the ``trst_n`` synchronizer ``u_trst_sync`` and the collars. The lockup latches and the latches inside the clock gates
are not scan cells.

Test access port
----------------

The TAP follows IEEE 1149.1 in its controller states, its 4-bit instruction register, which captures 4'b0001, the
``IDCODE`` and ``BYPASS`` registers and ``tdo`` changing on the falling edge of ``tck``. It has no boundary-scan
register and therefore no ``SAMPLE/PRELOAD`` or ``EXTEST`` instruction, and 4'b0000 selects ``BYPASS``.
Test-Logic-Reset, reached with five ``tck`` cycles of ``tms`` high or with ``trst_n``, selects ``IDCODE`` and clears
``MBIST_CTRL``. Registers shift least significant bit first. Note that ``tdo`` is driven low outside Shift-IR and
Shift-DR rather than released, because the block has no three-state output. ``trst_n`` clears the TAP asynchronously
and must be released while ``tck`` is held low, so that no TAP register samples in the cycle of the release.

``trst_n`` must be low at power-up, or the TAP must be taken to Test-Logic-Reset with ``tms`` before any other use.
Without ``trst_n``, ``MBIST_STATUS`` is defined only from the first start. No test starts while ``tck`` is idle,
because ``start`` changes only at Update-DR.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
     - Capture-DR loads
     - Update-DR
   * - ``IDCODE``
     - 4'b0010
     - identification
     - 32
     - 32'h1525_0001
     - no effect
   * - ``MBIST_CTRL``
     - 4'b1000
     - MBIST control
     - 3
     - its current value
     - loads ``start`` and ``algorithm``
   * - ``MBIST_STATUS``
     - 4'b1001
     - MBIST status copy
     - 23
     - the status copy
     - no effect
   * - ``BYPASS``
     - 4'b1111 and every other code
     - bypass
     - 1
     - 0
     - no effect

The fields of ``MBIST_CTRL`` and ``MBIST_STATUS`` are given in Linosa-RMP interface, section Test access port. The
identification code has version 1, part number 16'h5250 (the value of the ``ID`` configuration register) and
manufacturer code 0. The status copy is loaded through a two-flop synchronizer on ``tck`` when ``done`` rises, up to
three ``tck`` edges later, and is cleared by a new start and by ``trst_n``, never by ``rst_n``. While ``trst_n`` is
high, ``rst_n`` clears neither the controller's ``done`` nor the collars' fail flags, only the next start does, so the
copy holds the result however soon ``rst_n`` follows ``done``. With ``trst_n`` low, as at power-up, ``rst_n`` clears
them (Linosa-RMP specification, section MBIST). A ``trst_n`` pulse while a test runs is harmless, but a pulse after
``done`` has risen loses the result until the next test.

Memory BIST
-----------

The controller ``u_mbist`` runs word-oriented March C- and checkerboard tests on all 22 macros in parallel. It issues
one operation a cycle at ``clk`` speed over addresses 0 to 255, and each collar applies it to its own macro, writing
and comparing whole words. The collars of the register files ignore the addresses beyond their depth, 64 words for
the payload and 128 for the backlog. The elements of both algorithms are listed in Linosa-RMP specification, section
MBIST, after DFT Design: MBIST Algorithm Test, section 2. The word-oriented form, with data backgrounds, follows
Embedded Random Access Memory Test: Research and Simulation, abstract and chapter 4.

``algorithm`` 0 or 3 runs March C- on eight data backgrounds and then the checkerboard, 1 runs March C- alone and 2
the checkerboard alone. The backgrounds come from the rule in the specification and read as follows.

.. list-table::
   :header-rows: 1

   * - background
     - 64-bit word
     - 128-bit tag word
   * - 0
     - 64'h0000_0000_0000_0000
     - all zeros
   * - 1
     - 64'hAAAA_AAAA_AAAA_AAAA
     - the 64-bit word twice
   * - 2
     - 64'hCCCC_CCCC_CCCC_CCCC
     - the 64-bit word twice
   * - 3
     - 64'hF0F0_F0F0_F0F0_F0F0
     - the 64-bit word twice
   * - 4
     - 64'hFF00_FF00_FF00_FF00
     - the 64-bit word twice
   * - 5
     - 64'hFFFF_0000_FFFF_0000
     - the 64-bit word twice
   * - 6
     - 64'hFFFF_FFFF_0000_0000
     - the 64-bit word twice
   * - 7
     - 64'h0000_0000_0000_0000
     - ones in bits [127:64], zeros in bits [63:0]
   * - checkerboard
     - 64'hAAAA_AAAA_AAAA_AAAA at even addresses, 64'h5555_5555_5555_5555 at odd
     - the 64-bit word twice

Note that background 7 equals background 0 on the 64-bit macros, because bit 6 of a bit index below 64 is 0. Only the
tag SRAMs see eight different backgrounds.

Procedure
~~~~~~~~~

1. Run ``clk`` at 1.0 GHz with ``scan_en`` and ``scan_mode`` low and ``rst_n`` high, and raise ``trst_n``.
2. Bring the TAP to Test-Logic-Reset and then to Run-Test/Idle. ``MBIST_CTRL`` is then 0.
3. Load the instruction 4'b1000 (``MBIST_CTRL``). Scan the data register with 3'b001 for the full test (``start``
   1, ``algorithm`` 0). The test starts at this Update-DR. The readies and egress valids fall, and every request in
   flight is discarded, so traffic should be stopped first.
4. Load the instruction 4'b1001 (``MBIST_STATUS``). Keep ``tck`` running and repeat Capture-DR with a one-bit scan
   until bit 0 (``done``) reads 1, or wait 25,000 ``clk`` cycles.
5. Scan all 23 bits. The test passed when they read 23'h00_0001. Bit *n* + 1 set means that fail bit *n* is set
   (see `Fail map`_).
6. To run another test, load ``MBIST_CTRL`` again and scan 3'b000 and then the new value. Writing 1 again over a
   ``start`` that is already 1 does not start a test, and neither does ``rst_n``.

When ``done`` rises the readies rise with it, and the block is in the state that follows ``rst_n``: the tag words are
cleared and the configuration registers hold their reset values. The bitmap and register-file words keep test
patterns, which the functional logic never uses before writing them.

Test time
~~~~~~~~~

A full test takes 20,480 operation cycles of March C- and 1,024 of the checkerboard, and about 21,780 cycles from the
Update-DR to ``done`` with the start synchronizer, the drain and the tag sweep (Linosa-RMP specification, section
MBIST). The testbench measures from the Update-DR to the first capture that reads ``done`` as 1. It polls every six
``tck`` cycles (120 ``clk`` cycles), so its figures can exceed the test itself by up to 120 cycles. The figures below
come from the bench run ``test=mbist`` of signoff 2 on the RTL, and the same run on the final netlists of both
levels, from four starts each, gave the same figures (runs/2026-12-21-signoff-2.rst). The RTL has not changed since;
in signoffs 4 and 5 the bench gave 21,910 cycles for the first row again, and the gate-level runs of both levels
passed.

.. list-table::
   :header-rows: 1

   * - ``algorithm``
     - test
     - ``clk`` cycles, signoff 2
   * - 0
     - March C- and checkerboard, started in mid-traffic
     - 21,910
   * - 3
     - March C- and checkerboard, no traffic
     - 21,870
   * - 1
     - March C- alone
     - 20,910
   * - 2
     - checkerboard alone
     - 1,390

The full test stays within the specification's limit of 25,000 cycles, with 3,090 cycles to spare.

Fail map
~~~~~~~~

Each collar keeps one sticky fail bit, set when its macro returns a word that differs from the expected word and
cleared at the start of a test. The result is one bit per macro. The failing address and bit are not recorded.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - fail bits, banks 0 to 3
     - ``MBIST_STATUS`` bits
   * - tag SRAM, ``fakeram_256x128``
     - ``u_bank<b>.u_tag.u_sram``
     - 0, 5, 10, 15
     - 1, 6, 11, 16
   * - bitmap SRAM 0 (way 0), ``fakeram_256x64``
     - ``u_bank<b>.u_bitmap0.u_sram``
     - 1, 6, 11, 16
     - 2, 7, 12, 17
   * - bitmap SRAM 1 (way 1), ``fakeram_256x64``
     - ``u_bank<b>.u_bitmap1.u_sram``
     - 2, 7, 12, 17
     - 3, 8, 13, 18
   * - bitmap SRAM 2 (way 2), ``fakeram_256x64``
     - ``u_bank<b>.u_bitmap2.u_sram``
     - 3, 8, 13, 18
     - 4, 9, 14, 19
   * - bitmap SRAM 3 (way 3), ``fakeram_256x64``
     - ``u_bank<b>.u_bitmap3.u_sram``
     - 4, 9, 14, 19
     - 5, 10, 15, 20
   * - tracker payload, ``fakeregfile_64x64``
     - ``u_payload.u_macro``
     - 20
     - 21
   * - notice backlog, ``fakeregfile_128x64``
     - ``u_backlog_memory.u_macro``
     - 21
     - 22

Bit 0 of ``MBIST_STATUS`` is ``done``. The register shifts least significant bit first, so the first bit shifted out
on ``tdo`` is ``done``, followed by fail bits 0 to 21. Inside a bank the fail bits leave on ``bist_fail[4:0]``,
with bit 0 for the tag SRAM and bits 1 to 4 for bitmap SRAMs 0 to 3.

Bank partition
--------------

``rmp_bank`` is handed over with its own scan ports and no test logic of its own beyond its collars. Its four chains
run from ``scan_in[c]`` to ``scan_out[c]`` with 915 flops each and no lockup latch, so each of them inverts. Every
flop of the bank is in a chain, its clock gates take ``scan_en`` as test enable, and its ``scan_mode`` port is read
by no cell. The bank's memories are tested only from the top's controller, which drives the ``bist_*`` command
ports through the bank's boundary register.

Results on the final netlists
-----------------------------

The scan shift simulation through all 16 chains of the joined final netlists of both levels (``make scan-shift``)
passed every chain in signoff 5, the release run (runs/2026-12-21-scan-shift.txt), as it had in signoffs 2 and 4.
The MBIST test passed on each level's final netlist in sign-off's gate-level simulation of signoff 5, from four
starts each, with the other level as RTL; that run reports no cycle count. On the joined final netlists of signoff 5
(the top's with four copies of the bank's,
``make mbist-joined``), MBIST started through the TAP passed in 21,870 cycles, and a stuck-at fault in one macro of
each type was read back as exactly its own fail bit (runs/2026-12-21-joined-netlists.rst). The runs that show the two
scripts failing, on a wrong expected fail bit and on a broken chain, were made on the netlists of signoff 2 and are
recorded there. These simulations have no cell delays.
