MBIST and scan shift on the joined final netlists
=================================================

Signoff 5 (release 1.1)
-----------------------

``make signoff`` of signoff 5 (runs/2026-12-21-signoff-5.rst, commit 8312f2a) ran both scripts on that run's final
netlists. The bank's netlist is that of signoff 4; the top's differs from it by the new clock balance and eight
cells of the ECO stage. Both results are line for line those of signoff 4 below, but for the netlist paths: MBIST
passed 5 of 5 runs, each in 21,870 cycles, the four faults read back as fail bits 5, 14, 20 and 21 alone, and the
shift run flushed all 16 chains in 2,422 cycles. runs/2026-12-21-scan-shift.txt now holds the shift report of
signoff 5.

Signoff 4 (release 1.0)
-----------------------

``make signoff`` of signoff 4 (runs/2026-12-21-signoff-4.rst, commit 1739717) ran both scripts on that run's final
netlists, the top's and the bank's ECO netlists, with the top's chain list of that run. The runs are the same as the
signoff 2 runs described below. The MBIST script's result::

    run                 stuck-at cell                                      cycles     status fail bits  result
    pass                none                                                21870 23'h000001      none  pass
    fakeram_256x128     u_bank1.u_tag.u_sram address 90 bit 101 at 1        21870 23'h000041         5  pass
    fakeram_256x64      u_bank2.u_bitmap3.u_sram address 200 bit 37 at 0    21870 23'h008001        14  pass
    fakeregfile_64x64   u_payload.u_macro address 43 bit 12 at 1            21870 23'h200001        20  pass
    fakeregfile_128x64  u_backlog_memory.u_macro address 97 bit 58 at 0     21870 23'h400001        21  pass

    mbist joined passed: 5 of 5 runs

with, from the testbench's log of the fault-free run::

    readies 261 cycles after rst_n
    idcode 15250001
    mbist cycles 21870
    mbist status 000001

and every one of the 22 macros registered with 10,752 reads (2,688 and 5,376 for the two register files) and no
fail. The shift run flushed all 16 chains (runs/2026-12-21-scan-shift.txt)::

    cycles: 2422
    scan shift passed: 16 of 16 chains

The runs that show the scripts failing (a wrong expected fail bit, a broken chain) were made on the netlists of
signoff 2 and are given below; they were not repeated on those of signoff 4.

Signoff 2
---------

Sign-off's gate-level simulation runs each level's final netlist with the other level as RTL. These runs join the
top's final netlist with four copies of the bank's final netlist, those of signoff 2
(runs/2026-12-21-signoff-2.rst), and simulate them with Verilator 5.046 and the kit's cell models, under all three
threshold-voltage names. The simulation has no cell delays. Only flop and latch outputs carry 10 ps, so that a flop
behind a clock buffer captures the old value, and the runs show the function of the netlists, not their timing.
Every make target below was given those netlists in ``SCAN_TOP_NETLIST`` and ``SCAN_BANK_NETLIST``, and the scan
shift also the top's chain list of that run in ``SCAN_CHAIN_LIST``.

MBIST
~~~~~

``make mbist-joined`` builds the joined netlists once and runs the full test five times from the same random start
(seed 1): once on fault-free macro models and once with a stuck-at cell in one instance of each macro type. The
stuck-at cell is set from plusargs by the testbench through the fault hook of the bench's macro models, so neither
the RTL nor the models were changed. The testbench holds the functional inputs low and follows the MBIST procedure
of the test-mode description. It releases ``rst_n`` and ``trst_n`` and waits for the readies, resets the TAP, reads
the IDCODE, scans 3'b001 into ``MBIST_CTRL``, polls ``done`` in ``MBIST_STATUS`` with one-bit scans and then scans
all 23 bits. The script checks the status word, the cycle count from the Update-DR to the capture that reads
``done``, and the read and write count of every macro model (42 reads per word, plus the 256 sweep writes of each
tag SRAM), so a macro left out of the test fails the run.

Lines from the testbench's log of the fault-free run::

    readies 261 cycles after rst_n
    idcode 15250001
    mbist_ctrl before start 000
    mbist cycles 21870
    mbist status 000001
    macro 0 registered 1 reads 10752 writes 11008 fail 0
    macro 1 registered 1 reads 10752 writes 10752 fail 0
    macro 20 registered 1 reads 2688 writes 2688 fail 0
    macro 21 registered 1 reads 5376 writes 5376 fail 0

The script's result::

    run                 stuck-at cell                                      cycles     status fail bits  result
    pass                none                                                21870 23'h000001      none  pass
    fakeram_256x128     u_bank1.u_tag.u_sram address 90 bit 101 at 1        21870 23'h000041         5  pass
    fakeram_256x64      u_bank2.u_bitmap3.u_sram address 200 bit 37 at 0    21870 23'h008001        14  pass
    fakeregfile_64x64   u_payload.u_macro address 43 bit 12 at 1            21870 23'h200001        20  pass
    fakeregfile_128x64  u_backlog_memory.u_macro address 97 bit 58 at 0     21870 23'h400001        21  pass

    mbist joined passed: 5 of 5 runs

All 22 macros are tested in parallel, and the test takes 21,870 ``clk`` cycles against the specification's limit of
25,000. That is the figure of the bench's full test without traffic (Linosa-RMP test modes, section Test time),
and it includes up to 120 cycles of the polling interval. Each run with a stuck-at cell reads back the fail bit of
its macro and no other.

To see the check fail, the run of the bitmap SRAM was repeated with a wrong expectation (fail bit 13 in place of
14)::

    make mbist-joined MBIST_JOINED_OPTIONS="--only fakeram_256x64 --expect-fail 13"

The script reported the miss and make stopped with an error::

    fakeram_256x64      u_bank2.u_bitmap3.u_sram address 200 bit 37 at 0    21870 23'h008001        14  fail
        MBIST_STATUS reads 23'h008001, expected 23'h004001
    mbist joined failed: 0 of 1 runs
    make: *** [flow/scan.mk:42: mbist-joined] Error 1

Scan shift
~~~~~~~~~~

``make scan-shift`` on the same netlists flushed all 16 chains::

    pattern: 0011 until every chain is full, then a single 1 on chain i in cycle 1195 + 2i
    cycles: 2422
        0   1191     1232          0     -1  pass
       15   1190     1233          0     -1  pass
    scan shift passed: 16 of 16 chains

With ``SCAN_SHIFT_BREAK_CHAIN=5`` the script ties the D input of ``scan_lockup_5`` low in a copy of the top's
netlist, which cuts chain 5 between its top segment and chain 1 of ``u_bank1``. The run failed on that chain alone,
and make stopped with an error::

    broken: chain 5, scan_lockup_5 D tied low
    chain length compared mismatches  first  result
        4   1190     1233          0     -1  pass
        5   1190     1233        635   1190  fail
        6   1190     1233          0     -1  pass
    scan shift failed: 15 of 16 chains
    make: *** [flow/scan.mk:36: scan-shift] Error 1

Not run
~~~~~~~

The runs used one random start (seed 1) and no cell delays or SDF. The MBIST test ran with no traffic and only with
``algorithm`` 0, and neither ``rst_n`` nor ``trst_n`` was pulsed during a test on the joined netlists. The stuck-at
cells act on the read data of one word of the model, one per macro type. The operation stream of each macro was
checked by its counts only, not word by word as in the bench's own run. Scan capture was not simulated, and only
chain 5 was broken.
