Hand-off views read against their layouts
==========================================

Signoff 5 (release 1.1)
-----------------------

The hand-off views of both levels from signoff 5 (runs/2026-12-21-signoff-5.rst) were read against each level's
ECO database in the clone of that run, with the same two commands as for signoff 4 below. Both ended
``read_views: the views agree with the database`` with exit status 0. The bank's LEF and Liberty views are those of
signoff 4, byte for byte, and read the same. The top's:

.. list-table::
   :header-rows: 1

   * - view
     - setup
     - hold
     - clock to output
     - clock tree path, minimum and maximum
   * - ``linosa_rmp`` slow, ``clk``
     - -361.4 to 2,110.1 ps
     - 23.4 to 389.2 ps
     - 469.1 to 827.9 ps
     - 230.2, 424.5 ps
   * - ``linosa_rmp`` typical, ``clk``
     - -278.7 to 1,520.6 ps
     - 6.7 to 299.0 ps
     - 362.0 to 630.8 ps
     - 184.3, 152.2 ps
   * - ``linosa_rmp`` fast, ``clk``
     - -226.7 to 1,257.2 ps
     - 0.4 to 242.9 ps
     - 298.4 to 514.9 ps
     - 157.2, 130.1 ps

The top's pins, supply shapes, obstructions and clock pins read as in signoff 4; the Liberty area is 34,497.2 um2.
At the typical and fast corners the top's minimum clock tree path again exceeds its maximum, so the view is still no
measure of the top's insertion delay (Linosa-RMP integration, section Clock at the ports). The bank's register clock
arrival files, new in this hand-off, were not read by the script. The GDS, netlists, SPEF, SDC and chain lists of
signoff 5 were not read by it either.

Signoff 4 (release 1.0)
-----------------------

The hand-off views of both levels from signoff 4 (runs/2026-12-21-signoff-4.rst), as ``make handoff`` wrote them in
``build/handoff/``, were read against each level's ECO database in the clone of that run::

    openroad -python -exit -no_splash scripts/read_views.py \
      build/flow/rmp_bank/results/asap7/rmp_bank/eco/6_final.odb --lef build/handoff/rmp_bank/rmp_bank.lef \
      --liberty build/handoff/rmp_bank/rmp_bank_slow.lib --liberty build/handoff/rmp_bank/rmp_bank_typical.lib \
      --liberty build/handoff/rmp_bank/rmp_bank_fast.lib
    openroad -python -exit -no_splash scripts/read_views.py \
      build/flow/linosa_rmp/results/asap7/linosa_rmp/eco/6_final.odb --lef build/handoff/linosa_rmp/linosa_rmp.lef \
      --liberty build/handoff/linosa_rmp/linosa_rmp_slow.lib --liberty build/handoff/linosa_rmp/linosa_rmp_typical.lib \
      --liberty build/handoff/linosa_rmp/linosa_rmp_fast.lib --macro-liberty build/handoff/rmp_bank/rmp_bank_slow.lib \
      --macro-liberty $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
      --macro-liberty $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

Both ended ``read_views: the views agree with the database`` with exit status 0. The supply pins are now ``pg_pin``
groups, so the mismatches of signoff 2 are gone. Lines from the bank's run::

    size 124.848 x 114.480 um, die 124.848 x 114.480 um
    132 signal pins in the layout: 132 on M4 east
    VDD: power, 21 shapes on M6 in the layout, 21 in the LEF
    VSS: ground, 21 shapes on M6 in the layout, 21 in the LEF
    obstructions on M1, M2, M3, M4, M5, M6 and on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, which are not routing layers
    layout occupies M1, M2, M3, M4, M5, M6
    clock pins clk in the Liberty, clk in the database
    1 clock inputs, 1 inputs that reach no register, 115 inputs to registers, 15 outputs from registers
    area 7434.5 um2 in the Liberty; die 14292.6 um2, cells and macros 7520.9 um2

and from the top's::

    size 306.504 x 265.140 um, die 306.504 x 265.140 um
    285 signal pins in the layout: 84 on M4 east, 39 on M4 west, 68 on M5 north, 94 on M5 south
    VDD: power, 49 shapes on M9 in the layout, 49 in the LEF
    VSS: ground, 49 shapes on M9 in the layout, 49 in the LEF
    obstructions on M1, M2, M3, M4, M5, M6, M7, M8, M9 and on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, which are not routing layers
    macro views: fakeregfile_128x64, fakeregfile_64x64, rmp_bank
    clock pins clk, tck in the Liberty, clk, tck in the database
    2 clock inputs, 15 inputs that reach no register, 2 inputs to asynchronous resets, 147 inputs to registers, 119 outputs from registers
    area 34488.1 um2 in the Liberty; die 81266.5 um2, cells and macros 61920.0 um2

Run first without the macro views, the top's read reported one mismatch a view: it took the banks' ``scan_mode``
pins for register inputs and expected setup and hold on the top's ``scan_mode``. The bank's view, given as a macro
view, shows that no cell in the bank reads it, and the read then agreed.

The bank's LEF obstructs one rectangle on M1 to M6, (1.296, 0.181) to (124.848, 112.343) um. The arcs of the views,
the larger of rise and fall and the smallest load for a delay:

.. list-table::
   :header-rows: 1

   * - view
     - setup
     - hold
     - clock to output
     - clock tree path, minimum and maximum
   * - ``rmp_bank`` slow
     - -79.8 to 1,010.9 ps
     - 72.6 to 164.4 ps
     - 314.1 to 428.8 ps
     - 156.5, 229.0 ps
   * - ``rmp_bank`` typical
     - -72.0 to 730.0 ps
     - 71.6 to 129.9 ps
     - 232.9 to 311.1 ps
     - 123.4, 177.2 ps
   * - ``rmp_bank`` fast
     - -68.6 to 604.5 ps
     - 72.4 to 110.0 ps
     - 187.5 to 246.9 ps
     - 105.3, 148.3 ps
   * - ``linosa_rmp`` slow, ``clk``
     - -334.3 to 2,089.1 ps
     - 54.6 to 363.5 ps
     - 479.0 to 836.8 ps
     - 240.6, 215.7 ps
   * - ``linosa_rmp`` typical, ``clk``
     - -259.9 to 1,497.2 ps
     - 30.8 to 281.4 ps
     - 368.5 to 646.6 ps
     - 193.8, 172.7 ps
   * - ``linosa_rmp`` fast, ``clk``
     - -212.6 to 1,234.0 ps
     - 17.4 to 229.7 ps
     - 288.1 to 534.2 ps
     - 166.1, 147.3 ps

The top's clock tree path again ends at the banks' ``clk`` pins and its minimum exceeds its maximum, so it is no
measure of the top's insertion delay (Linosa-RMP integration, section Clock at the ports). The GDS, netlists, SPEF,
SDC and chain lists of signoff 4 were not read by the script.

Signoff 2
---------

The bank's LEF and its three Liberty views from signoff 2 (``build/handoff/rmp_bank/``, the same files as
``build/flow/rmp_bank/views/``) were read against the bank's final database with scripts/read_views.py, in the clone
of signoff 2::

    openroad -python -exit -no_splash scripts/read_views.py \
      build/flow/rmp_bank/results/asap7/rmp_bank/base/6_final.odb --lef build/handoff/rmp_bank/rmp_bank.lef \
      --liberty build/handoff/rmp_bank/rmp_bank_slow.lib --liberty build/handoff/rmp_bank/rmp_bank_typical.lib \
      --liberty build/handoff/rmp_bank/rmp_bank_fast.lib

The LEF agrees with the layout. The three Liberty views agree with the database on every signal pin, the clock pin
and every arc, but they declare the supply pins as signal inputs, so the script exits with status 1::

    132 signal pins in the layout: 132 on M4 east
    VDD: power, 21 shapes on M6 in the layout, 21 in the LEF
    obstructions on M1, M2, M3, M4, M5, M6 and on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, which are not routing layers
    layout occupies M1, M2, M3, M4, M5, M6
    MISMATCH VDD: a signal pin (input) in the Liberty, a power pin in the database
    MISMATCH VSS: a signal pin (input) in the Liberty, a ground pin in the database
    clock pins clk in the Liberty, clk in the database
    scan_mode: no arc expected (inputs that reach no register)
    1 clock inputs, 1 inputs that reach no register, 115 inputs to registers, 15 outputs from registers
    read_views: 6 mismatches

.. list-table::
   :header-rows: 1

   * - compared
     - hand-off views of signoff 2
     - bad copies
   * - LEF size against the die
     - 124.848 x 114.480 um, equal
     - equal
   * - 132 signal pins, direction, layer, edge and shape
     - all equal, M4 east
     - ``lkp_hit`` on M5, 2 mismatches
   * - supply pins
     - 21 M6 straps on each net, equal
     - equal
   * - obstructed layers against occupied layers
     - M1 to M6 both, layout metal inside the obstruction
     - M6 obstruction removed, 2 mismatches
   * - Liberty pins and directions
     - 132 equal, ``VDD`` and ``VSS`` declared as inputs (2 mismatches a view)
     - ``lkp_hit`` an input, 1 more mismatch
   * - clock pin
     - ``clk`` in both
     - ``clock : true`` removed, 1 mismatch
   * - arcs of the port registers
     - 115 inputs with setup and hold to ``clk``, 15 outputs with a clock-to-output arc, ``scan_mode`` without arcs
     - setup arc of ``lkp_valid`` removed, 1 mismatch
   * - exit status
     - 1 (6 mismatches), and 0 with the LEF alone
     - 1 (9 mismatches)

The bad copies were edited from the hand-off files in a scratch folder, and every change was reported.

What the views of signoff 2 carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arcs of the three views, taking the larger of rise and fall and the smallest load for a delay:

.. list-table::
   :header-rows: 1

   * - view
     - setup
     - hold
     - clock to output
     - clock tree path, minimum and maximum
   * - slow
     - -57.3 to 1,000.7 ps
     - 52.4 to 161.6 ps
     - 310.4 to 426.1 ps
     - 158.8, 228.3 ps
   * - typical
     - -59.0 to 710.7 ps
     - 54.9 to 126.7 ps
     - 230.3 to 308.6 ps
     - 125.1, 177.3 ps
   * - fast
     - -59.2 to 582.7 ps
     - 60.5 to 107.2 ps
     - 185.2 to 245.9 ps
     - 106.9, 148.4 ps

The largest setup and hold times belong to ``scan_en``, which fans out to every scan flop. Without it the slow view
needs at most -6.6 ps of setup and 99.0 ps of hold. The ``area`` of each view is 7,523.3 um2, the area of the cells
and not the 14,292.6 um2 of the LEF. The area line has no semicolon, which OpenSTA accepts.

An OpenSTA session on the bank's database and extraction at SS, with the clock alone as in the view step, placed the
five SRAM clock pins at 163.6 to 174.7 ps and the 3,660 register clock pins at 201.9 to 228.3 ps (mean 216.5 ps). The
minimum clock tree path of the view is therefore set by the SRAM clocks. With a ``BUFx2_ASAP7_75t_L`` driver on
``clk``, as the sign-off constraints have it, the registers moved to 244.2 to 269.6 ps (mean 257.9 ps).

The top's wiring of signoff 2 was read against the banks' obstructions, placed and mirrored as in the top. On M1 to
M6 it meets an obstruction only where a wire ends on a bank pin on M4, and no signal wire crosses a bank on M7. Two
nets of ``u_tracker`` run on M2 and M3 in the free strip along the north edge of ``u_bank1``.

Not read in signoff 2
~~~~~~~~~~~~~~~~~~~~~

Signoff 2 wrote no LEF and no Liberty for the top, so the top's views were not read. To try the script on the top,
the commands of flow/top/views.tcl were run for the slow corner alone in a scratch session on the top's database and
extraction of signoff 2, and the trial views were read with the banks' slow view and the kit's register-file views
given as macro views (``--macro-liberty``). They agree with the database apart from the same supply pins::

    285 signal pins in the layout: 84 on M4 east, 39 on M4 west, 68 on M5 north, 94 on M5 south
    VDD: power, 49 shapes on M9 in the layout, 49 in the LEF
    clock pins clk, tck in the Liberty, clk, tck in the database
    2 clock inputs, 15 inputs that reach no register, 2 inputs to asynchronous resets, 147 inputs to registers,
      119 outputs from registers
    max_clock_tree_path, clk: 189.1 to 189.1 ps over 1 pins
    min_clock_tree_path, clk: 228.8 to 228.8 ps over 1 pins
    read_views: 2 mismatches

The 15 inputs without arcs are the unread request and snoop fields and ``scan_mode``. The timing model writes the
recovery and removal checks of ``rst_n`` and ``trst_n`` as setup and hold, and the script counts them alike. The
trial view's clock tree path does not describe the top. Its maximum, 189.1 ps, is the arrival at the banks' ``clk``
pins (183.9 to 189.1 ps in an OpenSTA session on the same database), while the top's own registers arrive at a mean
of 365.9 ps in that session, and its minimum exceeds its maximum.

The scan chain lists of signoff 2 were compared by name with that run's final netlists. All 4,420 flops and latches of
the top's list and all 3,660 flops of the bank's list are found there.

The GDS, netlists, SPEF and SDC were not read by the script. The hand-off SPEF of the bank has the same total wire
capacitance (35.69 pF) and resistance as the extraction that sign-off timed.

Open after signoff 2
~~~~~~~~~~~~~~~~~~~~

The supply pins of both levels' Liberty views must become ``pg_pin`` groups, or be left out, in the view step
(flow/bank/views.tcl, flow/top/views.tcl). The top's insertion delay for chip integration is taken from the sign-off
figures until its view gives a clock tree path that reaches its registers. (``make handoff`` now writes the supply
pins as ``pg_pin`` groups; the second point stands.)
