Linosa-RMP specification
========================

Linosa-RMP predicts, for each read that reaches a home agent, whether any cache slice holds the line. A request
looks up its 4 KB region in one of four bank partitions and reads the region's 64-bit line bitmap. A clear bit
predicts that no cache holds the line, and the block then issues an early DRAM read toward the memory controller
while the snoop is still in flight. The snoop outcome later cancels that read or merges it into the demand read. Fill
and eviction notices from the cache slices set and clear bitmap bits.

The port-level behaviour is defined in the interface document (doc/interface.rst). This document describes the
implementation: hierarchy, pipeline, memories, clocking, test modes and floorplan.

Hierarchy
---------

The design has two levels. ``rmp_bank`` is hardened once and placed four times. ``linosa_rmp`` is the top.

.. list-table::
   :header-rows: 1

   * - module
     - level
     - function
   * - ``linosa_rmp``
     - top
     - ports, instances, reset and test-mode gating
   * - ``rmp_pkg``
     - both
     - widths, opcodes, encodings
   * - ``rmp_ingress``
     - top
     - two-entry skid buffer on ``req``, ``ntc`` and ``snp``
   * - ``rmp_egress``
     - top
     - output register with pre-staged items on ``rsp``, ``erd`` and ``erc``
   * - ``rmp_router``
     - top
     - bank decode, configuration decode, response-slot reservation, bank withholding
   * - ``rmp_config``
     - top
     - configuration registers
   * - ``rmp_rsp_queue``
     - top
     - in-order response queue with slots reserved at admission
   * - ``rmp_tracker``
     - top
     - cancel-or-merge tracker, early-read issue and cancel queue
   * - ``rmp_backlog``
     - top
     - 128-entry notice FIFO and per-bank credits
   * - ``rmp_tap``
     - top
     - IEEE 1149.1 TAP and its data registers
   * - ``rmp_mbist``
     - top
     - MBIST controller
   * - ``rmp_reset_sync``, ``rmp_sync``
     - both
     - reset synchronizer and two-flop synchronizer wrappers
   * - ``rmp_clock_gate``
     - both
     - wrapper around ``ICGx1_ASAP7_75t_L``
   * - ``rmp_collar_sp``, ``rmp_collar_tp``
     - both
     - MBIST collars for single-port and two-port macros
   * - ``rmp_sram_tag``, ``rmp_sram_bitmap``
     - bank
     - wrappers of ``fakeram_256x128`` and ``fakeram_256x64`` with their collars
   * - ``rmp_regfile_payload``, ``rmp_regfile_backlog``
     - top
     - wrappers of ``fakeregfile_64x64`` and ``fakeregfile_128x64`` with their collars
   * - ``rmp_bank``
     - bank
     - partition top: boundary registers and instances
   * - ``rmp_bank_lookup``
     - bank
     - lookup pipeline B0 and B1
   * - ``rmp_bank_pub``
     - bank
     - 16-entry pending-update buffer
   * - ``rmp_bank_engine``
     - bank
     - update engine, tag sweep and SRAM port arbitration

Parameters and encodings
------------------------

``TRACKER_DEPTH`` is a parameter of ``linosa_rmp`` (35, allowed 24 to 48). ``rmp_bank`` has no parameter that is
overridden. Widths: line 46 bits, tag 30, set 8, line index 6, ``txn_id`` 16, tracker entry 6.

A tag SRAM word holds four ways of 32 bits, way *w* in bits [32w + 31 : 32w]: bit 31 valid, bit 30
not-recently-filled, bits [29:0] tag. Bitmap SRAM *w* holds way *w* of every set, bit *i* for line index *i*.

Request pipeline
----------------

.. list-table::
   :header-rows: 1

   * - cycle
     - top
     - bank
   * - 0
     - request transfers into the ingress register
     -
   * - 1
     - router: decode, response-slot reservation, configuration write; drives the bank's lookup inputs
     - lookup input register captures at the end of the cycle
   * - 2
     - tracker compares line and ``txn_id`` against live entries and older requests
     - B0: SRAMs capture the set; pending-update buffer compare
   * - 3
     - compare results combined
     - B1: tag compare, bit select, forwarding; result register at the end of the cycle
   * - 4
     - tracker allocates; response written; configuration read
     -
   * - 5
     - early-read and response output registers load
     -
   * - 6
     - ``erd_valid`` and ``rsp_valid`` high
     -

The response queue slot is reserved in cycle 1, so the pipeline never stalls after the router. A configuration write
takes effect at the end of cycle 1, and each lookup carries ``erd_enable`` and ``erd_class`` from cycle 1 to the
tracker, so a write is ordered with lookups both ways. A configuration read returns its data from cycle 4, after every
older request has allocated.

Bank partition
--------------

Ports
~~~~~

Every functional input and output is registered inside the partition at its boundary. ``clk`` and the scan pins are
not.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - functional reset from the top, active low, synchronous; includes the MBIST hold
   * - ``bist_rst_n``
     - in
     - 1
     - reset of the collars, active low, synchronous; from ``rst_n`` of the top alone, and only while ``trst_n`` is
       low
   * - ``lkp_valid``, ``lkp_tag``, ``lkp_set``, ``lkp_index``
     - in
     - 1, 30, 8, 6
     - lookup, captured at the end of cycle 1
   * - ``lkp_result_valid``, ``lkp_hit``, ``lkp_cached``
     - out
     - 1
     - lookup result, from a register, valid in cycle 4 for a lookup driven in cycle 1
   * - ``ntc_valid``, ``ntc_fill``, ``ntc_tag``, ``ntc_set``, ``ntc_index``
     - in
     - 1, 1, 30, 8, 6
     - notice; ``ntc_fill`` is 1 for a fill and 0 for an eviction
   * - ``ntc_credit``
     - out
     - 2
     - notice credits returned in this cycle, 0 to 3
   * - ``init_done``
     - out
     - 1
     - the tag sweep after ``rst_n`` has ended
   * - ``bist_active``, ``bist_read``, ``bist_write``, ``bist_addr``, ``bist_background``, ``bist_invert``,
       ``bist_checkerboard``, ``bist_clear``
     - in
     - 1, 1, 1, 8, 3, 1, 1, 1
     - MBIST command, see `MBIST`_
   * - ``bist_fail``
     - out
     - 5
     - sticky fail bits: [0] tag SRAM, [1] to [4] bitmap SRAMs 0 to 3
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan; chains are stitched after placement, so the RTL ties ``scan_out`` low

Lookup pipeline
~~~~~~~~~~~~~~~

In B0 the set index goes from the input register through the port mux and the collar mux to all five SRAMs. In the
same cycle the lookup's set and tag are compared with the 16 buffer entries, each entry's mask and value bits are
selected by the line index, and per-entry hit and value bits are registered.

In B1 the read data is compared with the tag in four ways, and each way's bitmap bit is selected by the line index in
parallel. The registered buffer result is then corrected for the notice that entered or merged at the B0/B1 edge and
for the notice entering in B1, newest first. The newest match overrides the SRAM bit. The result register at the end
of B1 drives the partition outputs.

Pending-update buffer
~~~~~~~~~~~~~~~~~~~~~

Each of the 16 entries holds ``{set, tag, mask[63:0], value[63:0], state}``, with state free, waiting or active. A
notice merges into the waiting entry of its region, or otherwise takes a free entry as a new waiting entry. A region
has at most one waiting entry and one active entry, and the waiting one is always the newer, so forwarding picks a
waiting hit over an active hit and needs no age order.

Credits return through ``ntc_credit``: one at once for a merge, and one when an entry retires. A merge and up to two
retirements can fall in one cycle, so the count is two bits wide. At the top the bank's credits, the notices in
transit, the occupied entries and the credits in transit always add up to 16.

Update engine
~~~~~~~~~~~~~

The engine takes the oldest waiting entry whose set differs from the set of any active entry, marks it active and
reads the five SRAMs in a free port cycle (R). In the next cycle (C) it compares the tags and computes the new tag word
and bitmap: on a hit the hit way's bitmap becomes ``(old & ~mask) | (value & mask)``; on a miss with at least one fill
it replaces the victim way with ``value & mask``; on a miss with evictions alone nothing is written. The write (W)
happens in a later free port cycle. The entry retires at the end of W, or at the end of C when nothing is written.

A second entry can be read while the first is in C, so two updates, to different sets, can be in flight. Lookups
always win the port. The engine is idle while the bank is in reset or the sweep is running.

An entry retires at the end of its write cycle. No lookup can be in B0 in that cycle, so a lookup that read the old
data is in B1 at most, and it still sees the entry through its registered buffer result.

Tag sweep
~~~~~~~~~

After the bank's ``rst_n`` is released, the engine writes 0 to tag words 0 to 255, one per cycle, and then raises
``init_done``. Bitmap words are never read for an invalid way, so they are not cleared.

Top
---

Router and credits
~~~~~~~~~~~~~~~~~~

The router admits the request at the head of the ingress buffer when a response slot is free (for ``LOOKUP`` and
``CFG_READ``) and its bank is not withheld. Requests to a bank are withheld in every second cycle while the backlog
head waits for that bank's credit, but not in the cycle after each send, so under lookups in every cycle the update
engine gets about one port cycle in three. An update takes two, so such a bank drains about one notice in six cycles
(Linosa-RMP interface, section Prediction).

Tracker
~~~~~~~

Each entry keeps its state, line and ``txn_id`` in flops, and the early-read payload ``{class, txn_id, line}`` in one
word of the payload SRAM, written at allocation. The entry index is the SRAM address.

An allocation goes straight to the erd egress staging registers when no older read is queued, no payload read is in
flight and a staging slot is free, and the read is then presented. Otherwise the read is queued. The issue queue
keeps queued entries in allocation order and closes up on every pop and every drop, so a dropped read leaves no slot
behind that a later allocation of the same entry could be mistaken for. The oldest queued entry is read from the
payload SRAM when a staging slot is free, and its state becomes presented in the cycle of that read. If the word
then finds both staging slots taken, it is read again once one frees.

The protocol model found both rules. A queue that only skipped the slots of dropped reads let a reallocated entry
issue ahead of older reads, and overflowed when ``erd`` stalled while reads were dropped and entries reallocated. A
direct issue in the cycle after a payload read overtook the read in flight.

Outcomes are registered and applied one cycle after they leave the ingress register. A cancel queue holds the
indices of entries whose cancel is due, and ``erc_data`` is read from the entry's ``txn_id`` flops. The handshake of
each egress channel is registered before the tracker uses it.

Busy compare
~~~~~~~~~~~~

In cycle 2 the request's line is compared with every live entry and with the two older requests in cycles 3 and 4,
and its ``txn_id`` with every entry that has a cancel owed or queued and with the outcome in the snoop ingress
register. In cycle 4 a match with an older request counts only if that request allocated.

Notice backlog
~~~~~~~~~~~~~~

The backlog is a 128-entry FIFO in ``fakeregfile_128x64`` with a prefetched head register. Its head goes to the bank
that it addresses when that bank has a credit, one notice per cycle, and ``ntc_ready`` falls when the FIFO is full.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - everything except the TAP
   * - ``tck``
     - 20 ns, asynchronous to ``clk``
     - TAP and its data registers

``rst_n`` is synchronized by ``rmp_reset_sync``, two flops that clear asynchronously. Its output gates every ready
and egress valid, so they fall at once. It is registered once more in each partition and in the top's functional
logic and used as a synchronous reset. The functional reset of the ``clk`` domain also includes the MBIST hold. TAP
flops reset asynchronously from ``trst_n`` and are not scanned.

In the bank the clock tree has a register tree and one branch behind each of the 18 clock gates. The SRAM clock
pins are taken off the net before the tree is built and then given a buffer each, fed from the register tree's
trunk above its leaves (``clk_regs``). The macros are therefore clocked about one buffer stage ahead of the
registers, which covers the 50 ps hold of their inputs (runs/2026-12-20-bank-sram-clocks.rst).

The top's registers lie in bands around the bank array: the tracker's east band, the column and row channels
between the banks, and the south, north and west edges. Its tree is built in two parts (flow/top/clock_bands.tcl
and flow/top/clock_balance.tcl). A trunk of placed buffers runs from the ``clk`` port up the column channel to the
centre of the array and from there along the channels; each band has a tap buffer at its centre that drives a net
of its own, and each row of banks a buffer between its two clock pins. The tree builder then builds one tree on each
band's net, inside the band. After the tree, the register files hang on the east band's tap, one buffer each, ahead of
its registers, and then the bands and the banks are balanced: a band counts from the mean arrival of its registers,
and a bank's registers from its clock pin plus the mean clock arrival of the bank's registers from that pin, which
the bank's view step writes beside each view (``rmp_bank_<corner>_insertion.txt``). Every arrival is taken at SS
midway between early and late, as the port budgets count it, and each early group gets a chain of buffers ahead of
its tap. The view's clock tree paths are not used: their minimum is the bank's SRAM clock pins, a stage ahead of
the registers. The SDC is read again at both levels once the tree is built, so that
the port budgets count from the mean clock arrival at the registers. The tree step balances on placement parasitics,
and routing makes the top's long clock wires faster than estimated, so the top's ECO stage trims the groups again on
the routed top's extraction: it sizes the buffers that each band or bank row has to itself, its tap or row buffer and
its delay buffers, toward the mean clock arrival over the registers of both levels, and reads the constraints again
after the trim and after each extraction. On signoff 5's routed top the trim took the registers' latency spread at SS
from 121.6 to 96.4 ps (runs/2026-12-22-repair-trials.rst).

Scan chains are stitched after global placement. Each bank has four chains of 915 flops, ordered by place with the
flops of each clock gate kept together. The top has 16 chains, each through a top segment of 275 or 276 flops, a
lockup latch (``scan_lockup_<i>``, open while ``clk`` is low) and one bank chain. The test-mode description gives
the chains, pins and procedures.

MBIST
-----

The controller runs March C- on eight data backgrounds and then the checkerboard, word-oriented, on every macro at
once.

.. list-table::
   :header-rows: 1

   * - element
     - operations
   * - 1
     - any order: write background
   * - 2
     - up: read background, write inverse
   * - 3
     - up: read inverse, write background
   * - 4
     - down: read background, write inverse
   * - 5
     - down: read inverse, write background
   * - 6
     - any order: read background
   * - checkerboard
     - up: write pattern; up: read pattern; up: write inverse; up: read inverse

Bit *j* of the word for background *k* is 0 for *k* = 0 and bit *k* − 1 of *j* for *k* = 1 to 7. The checkerboard
pattern's bit *j* at address *a* is ``j[0] ^ a[0]``. ``bist_invert`` inverts the word.

The command ``{bist_active, bist_read, bist_write, bist_addr, bist_background, bist_invert, bist_checkerboard,
bist_clear}`` leaves the controller from a register and reaches every collar through one more register, the bank's
boundary register or a matching one at the top. A collar ignores commands whose address is beyond its macro's depth.
It drives the macro while ``bist_active`` is high, keeps the expected word of a read for one cycle, compares the read
data with it and sets its sticky fail bit on a mismatch. ``bist_clear`` clears the fail bits at start. ``rst_n`` ends
a running test, but while ``trst_n`` is high it clears neither ``done`` nor the collars' fail bits and command
registers, since the TAP loads its copy of the result through a ``tck`` synchronizer up to three ``tck`` edges after
``done`` rises. Their reset, ``bist_rst_n``, is the top's synchronized ``rst_n`` held high by ``trst_n`` through the
two-flop synchronizer ``u_trst_sync``, so with ``trst_n`` low, as at power-up, ``rst_n`` clears them.

Each operation takes one cycle over addresses 0 to 255. March C- (DFT Design: MBIST Algorithm Test, section 2) takes
10N operations a background, 2,560 cycles, and eight backgrounds take 20,480. The checkerboard adds 4N = 1,024. The
start bit passes two synchronizer flops and the edge detector, and the first command leaves about 4 cycles after the
Update-DR. After the last operation ``bist_active`` stays high for three cycles so that the last read is compared,
and the banks' tag sweeps write their first word exactly 6 cycles after the last test operation. ``done`` rises one
cycle after all four sweeps have ended, about 262 cycles after the hold falls. The whole test takes about 21,780
cycles from the Update-DR, against the specification's limit of 25,000.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - case analysis
     - what is timed
   * - ``func``
     - 1.0 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0, collars' copies of the MBIST active register at 0
     - functional paths and ports
   * - ``mbist``
     - 1.0 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - controller, collars and SRAM paths, with the paths from the collars' copies of the MBIST active register to
       the macro pins, and the functional paths
   * - ``shift``
     - 10 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - scan chains and lockup latches

``tck`` is defined in every mode. Each mode has its own SDC for each level (flow/constraints/). Uncertainty is 30 ps
for setup and 8 ps for hold on both clocks. Derates are 5% early and late on cells and nets and 10% on the SRAM
macros, which have a typical view only. Paths between ``clk`` and ``tck`` and from the two asynchronous resets are
bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``.

Timing budgets
--------------

A mesh port has 650 ps outside, so 350 ps remain inside. Taking off 30 ps of uncertainty, 5% derate on the rest and
up to 30 ps of port-register skew leaves about 275 ps for a port buffer, the wire to the register and its setup.
Ingress data and valid therefore go straight into flops, and readies come from flops. The egress readies drive only
the hold mux of their output register.

The partition's ports are budgeted from the top's paths. Its inputs come from the router's cycle-1 logic, which
leaves the ingress register, decodes the bank and crosses the channel, so the partition allows 600 ps outside and
registers each input at once. Its lookup result feeds the tracker's cycle-4 decision at the top, so the partition
drives it from a register with 750 ps outside. Its other outputs are registered with 600 ps outside.

The partition's minimum input delays come from the earliest change that the top can make at each pin, counted, as
every port budget, from the reference register nearest the bank registers' mean clock arrival. Every input but
``scan_in`` leaves a top register (the ingress register through the router, the MBIST controller, the reset
registers) and fans out to the four banks. Its earliest change is the launching register's clock arrival, less how
far that runs ahead of the bank's registers, plus its clock-to-output (26.8 ps for SDFHx1 at FF at the lightest load,
5% less with the early derate) and the wire and buffers to the bank pin. In signoff 5 at FF the earliest, from
``u_req_ingress/head_data`` to ``ntc_tag``, reached a bank pin 21.4 ps after the bank registers' mean: launched
48 ps ahead of it, with about 28 ps of clock-to-output and 41 ps through the fanout
(runs/2026-12-22-repair-trials.rst). The minimum is 10 ps, which leaves 11 ps for a new layout, and the sign-off
configuration's port entry allows it (``input_ns = [0.01, 0.6]``, and 0.1% of the shift clock). ``scan_in`` keeps
0 ps, although the top's lockup latches change it only after the falling edge: its hold buffers are also its port
buffer. The top's sign-off times each bank pin against the bank's view and the flat timing times the whole path, so
both check these budgets. The top's own ports keep a minimum of 0 ps: their drivers are outside the design.

Alone, the top's constraints count its port budgets from the mean clock arrival of the top's registers; the flat
timing counts them from the mean of both levels, which the banks' registers hold later (377.2 against 399.9 ps at SS
in signoff 8, runs/2026-12-22-signoff-8.rst). An input path therefore has less setup slack flat than at the top's
sign-off. The top's ECO stage repairs setup once more with the clk budgets counted from a top register at its estimate
of the mean of both levels plus 5 ps, the gap between that estimate and the flat run's in signoff 8, and then reads
the top's own constraints again (flow/common/eco.tcl, ``ECO_FLAT_OFFSET``).

In B1 the SRAM read takes about 240 ps at SS with the 10% derate, which leaves about 700 ps for the four-way tag
compare, the bit select, the forwarding correction and the result register. The 16-entry region compare and the 64:1
selects stay in B0, where the SRAM address path is short.

Timing exceptions
~~~~~~~~~~~~~~~~~

The bank's constraints contain no timing exception in any mode. The top's contain five in each mode, all of them on
the crossings between ``clk`` and ``tck`` or on the two reset ports, and each mode's five cover the same endpoints.
The table gives the line of each exception in the ``func``, ``mbist`` and ``shift`` SDC and the endpoints that it
covers, counted with its own ``-from`` and ``-to`` points while the exceptions are held back, unconstrained paths
included. No exception covers a clock-gate enable, a macro or partition pin or an output port.

.. list-table::
   :header-rows: 1

   * - exception
     - lines
     - endpoints
     - reason
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]``
     - 73, 64, 47
     - 23 register data pins (``u_tap/status_copy[22:1]`` and the first flop of ``u_tap/u_done_sync``)
     - The clocks are asynchronous and every crossing passes a synchronizer or is qualified by a synchronized flag,
       so the crossing is bounded to 1 ns with no hold check.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]``
     - 74, 65, 48
     - 3 register data pins (``u_mbist/algorithm[1:0]`` and the first flop of ``u_mbist/u_start_sync``)
     - as above
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]``
     - 75, 66, 49
     - 23 register data pins, as for the first line
     - as above
   * - ``set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]``
     - 76, 67, 50
     - 3 register data pins, as for the second line
     - as above
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n trst_n}]``
     - 80, 71, 54
     - 90 pins: the asynchronous resets of the two flops of ``u_reset_sync`` and of 87 flops of ``u_tap``, and the
       data pin of the first flop of ``u_trst_sync``
     - Both resets assert asynchronously and are bounded to one ``clk`` period. ``rst_n`` is released through a
       synchronizer. ``trst_n`` reaches the TAP's flops directly and is released while ``tck`` is held low
       (Linosa-RMP test modes, section Test access port).

The top has 15 exceptions over its three modes, which cover 142 endpoints in each mode and 426 in all. Sign-off
counts the ``set_case_analysis`` commands among its exceptions as well, 8 at the top and 7 in the bank, with no
excepted endpoints. The next table gives each constant, its lines in the ``func``, ``mbist`` and ``shift`` SDC of its
level (a dash where the mode has none) and its reason.

.. list-table::
   :header-rows: 1

   * - constant
     - level, lines
     - reason
   * - ``scan_en`` = 0 in ``func`` and ``mbist``, 1 in ``shift``
     - top 14, 11, 11; bank 23, 20, 20
     - The tester holds ``scan_en`` still within a mode and changes it only while ``clk`` is stopped (Linosa-RMP
       integration, section Port timing), so it is not timed as a transition.
   * - ``scan_mode`` = 0 in ``func`` and ``mbist``, 1 in ``shift``
     - top 16, 13, 13; bank 24, 21, 21
     - as for ``scan_en``
   * - payload collar's copy of the MBIST active register (``u_payload/active_q``) at 0, in ``func``
     - top 21, –, –
     - The copy changes only when a test starts or ends, so in functional use it stays at 0 and the collar passes the
       functional ports through. The path into the copy stays timed.
   * - backlog collar's copy (``u_backlog_memory/active_q``) at 0, in ``func``
     - top 24, –, –
     - as for the payload collar's copy
   * - bank's boundary register ``command_active``, which captures ``bist_active``, at 0, in ``func``
     - bank 30, –, –
     - as for the payload collar's copy; the path from the ``bist_active`` pin into the register stays timed

The constants on the copies are written on the register's output as mapped, which is an inverted output (QN), so
the SDC sets the value that holds the copy at 0. In ``mbist`` no constant is set on the controller's register, the
bank's ``bist_active`` pin or any copy: a copy rises at the same edge as the first write of a test, so the paths from
each copy through its collars' selects to the macros' enables, addresses and write data are timed at 1.0 GHz there,
beside the functional paths into the macros. The paths into the copies are timed in ``func`` and ``mbist``. Sign-off's
figures are therefore 23 exceptions and 426 excepted endpoints at the top, and 7 and 0 in the bank, as signoff 12
counted them (runs/2026-12-23-signoff-12.rst).

The figures come from the final databases of the signoff 2 layout (runs/2026-12-21-signoff-2.rst), for the bank the
one before its ECO. ``scripts/exception_endpoints.tcl`` read them at the slow corner in every mode of both levels. The
script stops with an error when an exception line cannot be parsed. The data pin of ``u_trst_sync``, added since, is
counted from the early runs of commit 361c81a, whose total rose by one endpoint in each mode; the script has not been
run on a layout of that commit.

Size
----

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - first synthesis
   * - bank cells
     - 22,000
     - 19,985
   * - top cells, ``TRACKER_DEPTH`` 35
     - 17,000
     - 25,370
   * - all levels
     - 105,000
     - 105,310

The tracker costs about 455 cells an entry, and ``TRACKER_DEPTH`` is 35, the depth that brings the whole design
nearest to 105,000 cells at the first synthesis. The figures come from the ORFS synthesis of each level
(runs/2026-12-20-cell-count.rst).

The signoff 9 layout of release 1.2 (runs/2026-12-22-signoff-9.rst) has 107,574 placed cells, 2.5% over the plan
and inside the 10% band that the design check holds it to. The table counts them by class on the final database of
each level, with the bank taken four times in the whole design, and gives the whole design of release 1.1 (signoff 5,
runs/2026-12-21-signoff-5.rst) beside it. Cells that remain from synthesis are found by name in the synthesized
netlist, and the flow's cells by the names that its steps give them. The classes add up to the cell count of the
design check, which leaves out physical-only cells (taps, fillers and decaps), macros and partitions. The last three
rows compare the layout with the synthesized netlist. Nearly all of the removed cells are synthesis buffers, and a
resized cell has another drive strength or threshold voltage. ``scripts/cell_classes.py`` (``make check-cells``)
produced the figures.

.. list-table::
   :header-rows: 1

   * - class
     - bank
     - top
     - all levels
     - all levels, release 1.1
   * - flops and clock gates
     - 3,678
     - 4,495
     - 19,207
     - 19,207
   * - logic
     - 14,360
     - 18,493
     - 75,933
     - 75,933
   * - clock tree
     - 673
     - 604
     - 3,296
     - 3,330
   * - hold buffers
     - 333
     - 605
     - 1,937
     - 5,974
   * - setup repair
     - 0
     - 14
     - 14
     - 11
   * - slew and load repair
     - 1,101
     - 1,754
     - 6,158
     - 6,146
   * - port buffers
     - 122
     - 253
     - 741
     - 741
   * - scan port buffers
     - 4
     - 16
     - 32
     - 32
   * - lockup latches
     - 0
     - 16
     - 16
     - 16
   * - ties
     - 0
     - 240
     - 240
     - 240
   * - placed cells
     - 20,271
     - 26,490
     - 107,574
     - 111,630
   * - synthesized standard cells
     - 19,980
     - 25,319
     - 105,239
     - 105,239
   * - removed since synthesis
     - 1,942
     - 2,331
     - 10,099
     - 10,099
   * - resized since synthesis
     - 3,790
     - 4,677
     - 19,837
     - 19,833

Hold buffers were most of the growth in release 1.1, and most of them served scan hops. A direct hop between two
flops has about 26 to 30 ps of clock-to-output, against 8 ps of hold uncertainty, about 6 ps of hold time and the
repair margin, which in release 1.1 was 20 ps at the top, set for the long nets into the banks, and 12 ps in the bank.
Release 1.2 sets each level's margin from the measured error of the placement estimate against the extraction of
signoff 5 at 99% of the endpoints of each kind: 6 ps in the bank and 8 ps at the top (runs/2026-12-22-repair-trials.rst,
section Hold estimate error by kind of endpoint). The nets into the banks, where the estimate read up to 36 ps high,
are left to the ECO stages, which repair hold against the extraction, the bank's to 8 ps and the top's to 5 ps. The
top's ECO stage has a second round (flow/common/eco_round.tcl), which repairs slew and hold once more against the
extraction of the first round's route, to the same margins, and routes only the nets that it changes. The
top's scan-hop buffers fell from 2,850 to 241 and the bank's from 171 to 66. At the bank boundary the minimum input
budgets are now 10 ps (section Timing budgets), where release 1.1 had 0 ps against boundary registers clocked 21 to
24 ps after the registers' mean, which needed 45 to 55 ps of delay at each input; the boundary's buffers fell from 403
to 263 in each bank.

Each hold buffer is followed forward, through further hold buffers and any logic, to the pins that it serves. A
scan hop ends at a flop's scan input or at a lockup latch, and a functional endpoint is any other register input.
At the bank boundary a chain starts at an input port or ends at an output port of the bank, and at the top it
starts or ends at a bank pin. A chain that starts or ends at a port of the top is counted under top ports. A buffer
whose endpoints fall in two groups is counted once in the last row but one, and its endpoints are counted in their
own groups.

.. list-table::
   :header-rows: 1

   * - hold group
     - bank buffers
     - bank endpoints
     - top buffers
     - top endpoints
     - all levels, buffers
     - all levels, release 1.1
   * - scan hop
     - 66
     - 64
     - 241
     - 219
     - 505
     - 3,534
   * - SRAM or register file input
     - 4
     - 5
     - 0
     - 0
     - 16
     - 184
   * - bank boundary
     - 263
     - 110
     - 0
     - 0
     - 1,052
     - 1,612
   * - top ports
     - 0
     - 0
     - 324
     - 362
     - 324
     - 413
   * - functional
     - 0
     - 0
     - 40
     - 25
     - 40
     - 196
   * - more than one group
     - 0
     -
     - 0
     -
     - 0
     - 35
   * - all
     - 333
     - 179
     - 605
     - 606
     - 1,937
     - 5,974

Floorplan
---------

Utilization is the flow's core utilization at the floorplan: the synthesized area of the standard cells, with the
growth that the scan flops bring, plus the macros, over the core area. The bank outline is derived from that area at
54% and came out at 124.9 x 114.5 um. Placement, the clock tree and timing repair add cells, so the routed
utilization that sign-off reports (placed cells and macros over the core, fillers left out) is higher. The README
gives both figures. The five SRAMs stand in three columns on the west side: bitmaps 2 and 3, bitmaps 0 and
1, then the tag SRAM beside the logic. Each column is mirrored so that its M4 pins, all on the macro's left edge,
face east, with a pin-access gap beside it. All signal pins are on the east edge, grouped from south to north as
lookup, MBIST, clock, reset, scan and notice. The pin order is written by the floorplan generator to
flow/bank/pin_order.txt.

At the top the four banks form a 2 x 2 array with channels of at most 10 um (9.99 um between the columns and 9.74 um
between the rows, where the macro placer's grid allows no wider channel under the limit): ``u_bank0`` south-west R0, ``u_bank1`` south-east
MY, ``u_bank2`` north-west R0 and ``u_bank3`` north-east MY, so every bank's pin edge faces the centre channel. The
die is 306.5 x 265.1 um. The south band holds the request ingress, router, configuration and response egress beside
the mesh pins. The east column holds the tracker, the payload SRAM at the middle of the array and the early-read
port. The north band holds the notice and snoop ingress, with the backlog SRAM at its east end. The west strip holds
the TAP, the MBIST controller and the scan pins. The reset synchronizer is left to the placer near the centre,
because its output gates every ready and valid on three edges.

Power
-----

A bank has M1 and M2 rails and M5 and M6 straps, with its VDD and VSS pins on M6, and routes signals on M1 to M6.
Its M5 pairs are 2.7 um apart and its M6 pairs 5.4 um. The top routes signals on M1 to M7, joins the banks' M6 pins
with M7 pairs every 2.7 um, and carries power on M8 and M9 from bumps on a 50 um pitch, VDD and VSS alternating in a
checkerboard. M8 and M9 are a mesh of 2-um straps, VDD and VSS alternating 3.125 um apart, so that every bump sits
alike on eight pairs of each. Each bump is fed at seven points along each of its two M9 straps under its 16 um pad.
The grid was chosen on drop probes of the floorplan (runs/2026-12-21-top-grid-probe.rst). The static drop limit is 3% per rail at 1.25 times
the workload's power, which is 2.4% at the workload's own power, shared as 2.0% for the top and 0.4% for a bank.
