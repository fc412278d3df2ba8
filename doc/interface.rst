Linosa-RMP interface
====================

This document defines what is seen at the ports and in the configuration registers of ``linosa_rmp``. It is the
reference for verification. Cycle numbers count rising edges of ``clk``. A signal is high or valid at an edge when
that edge samples it so. A transfer happens at a rising edge where ``valid`` and ``ready`` are both high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - 1.0 GHz functional clock (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - functional reset, active low, asynchronous assertion
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - request handshake
   * - ``req_data``
     - in
     - 72
     - request, see `Requests`_
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - response handshake
   * - ``rsp_data``
     - out
     - 16
     - response, see `Responses`_
   * - ``ntc_valid``, ``ntc_ready``
     - in, out
     - 1
     - notice handshake
   * - ``ntc_data``
     - in
     - 48
     - fill or eviction notice, see `Notices`_
   * - ``snp_valid``, ``snp_ready``
     - in, out
     - 1
     - snoop outcome handshake
   * - ``snp_data``
     - in
     - 16
     - snoop outcome, see `Snoop outcomes`_
   * - ``erd_valid``, ``erd_ready``
     - out, in
     - 1
     - early-read handshake
   * - ``erd_data``
     - out
     - 64
     - early read, see `Early reads and cancels`_
   * - ``erc_valid``, ``erc_ready``
     - out, in
     - 1
     - early-read cancel handshake
   * - ``erc_data``
     - out
     - 16
     - ``txn_id`` of the cancelled early read
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - IEEE 1149.1 test access port, 50 MHz, asynchronous to ``clk``
   * - ``tdo``
     - out
     - 1
     - test data out, changes on the falling edge of ``tck``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable and scan test mode; both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chain inputs and outputs

Every ingress channel (``req``, ``ntc``, ``snp``) takes ``valid`` and ``data`` straight into flops, and its ``ready``
comes from a flop. Every egress channel (``rsp``, ``erd``, ``erc``) drives ``valid`` and ``data`` from an output
register. An egress channel holds ``valid`` and ``data`` unchanged while ``ready`` is low, never drops ``valid`` without
a transfer, and can transfer in every cycle, with the one gap on ``erd`` given in `Early reads and cancels`_. Each
item is transferred exactly once, whatever the pattern of ``ready``.

Addresses
---------

Every channel carries a line address, physical address bits [51:6], as 46 bits.

.. list-table::
   :header-rows: 1

   * - field
     - line bits
     - address bits
     - use
   * - line index
     - [5:0]
     - [11:6]
     - bit of the region bitmap
   * - bank
     - [7:6]
     - [13:12]
     - selects ``u_bank0`` to ``u_bank3``
   * - set
     - [15:8]
     - [21:14]
     - one of 256 sets
   * - tag
     - [45:16]
     - [51:22]
     - region tag, 30 bits

A region is 4 KB, the 64 lines that share bank, set and tag.

Requests
--------

``req_data`` is ``{opcode[3:0], source[5:0], txn_id[15:0], line[45:0]}``, with ``opcode`` in bits [71:68].

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - response
     - meaning
   * - 4'h1
     - ``LOOKUP``
     - one
     - predict whether a cache holds ``line``, and issue an early read for a predicted miss
   * - 4'h4
     - ``CFG_WRITE``
     - none
     - write register ``line[7:0]`` with ``line[22:8]``
   * - 4'h5
     - ``CFG_READ``
     - one
     - read register ``line[7:0]``
   * - others
     - reserved
     - none
     - accepted and discarded; sets ``STATUS.bad_opcode``

``txn_id`` is the home agent's transaction identifier. It is unique among the home agent's live transactions. A
``txn_id`` can be reused as soon as the transaction that held it has ended. For a transaction whose early read was
cancelled, that is from the cycle in which its cancel outcome is transferred on ``snp``, so a request reusing the
``txn_id`` may transfer in the same cycle as the outcome. ``source`` is not interpreted. A configuration request uses
only ``line[22:0]``.

Responses
---------

Responses return in request order, one for each ``LOOKUP`` and one for each ``CFG_READ``.

.. list-table:: Lookup response
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [15]
     - kind
     - 0
   * - [14]
     - ``miss``
     - 1 when no cache is predicted to hold the line
   * - [13]
     - ``hit``
     - 1 when the region was found in the region table (see `Prediction`_)
   * - [12]
     - ``issued``
     - 1 when an early read was issued for this request
   * - [11:10]
     - ``reason``
     - why no early read was issued: 0 issued or line predicted cached, 1 busy, 2 tracker full, 3 early reads disabled
   * - [9:6]
     - reserved
     - 0
   * - [5:0]
     - ``entry``
     - tracker entry of the early read when ``issued`` is 1, else 0

A configuration read response is ``{1'b1, data[14:0]}``.

Prediction
----------

Each bank keeps a region table of 256 sets and 4 ways. A way holds a region tag and the region's 64-bit line bitmap,
in which a set bit means that a fill was seen for the line and no eviction after it. A lookup's bit is taken, in this
order of priority, from:

1. the newest notice to the line that has reached the bank and is not yet written to the table;
2. the table, when the region is in it;
3. a clear bit otherwise.

``miss`` is the inverse of that bit. A region that is not in the table therefore predicts a miss for every line, just
as the clear bits of a newly entered region do, and a lookup after reset or after the region was replaced issues an
early read. ``hit`` is 1 when the lookup found the region's tag in the table as read, without the notices still in
flight. The update engine writes the table only in port cycles that no lookup takes. At a bank that no lookup reaches,
the update of a notice is written within 80 cycles of the notice leaving the backlog. At most 15 updates wait ahead of
it in the 16-entry pending-update buffer, each takes at most three cycles to be read, checked and written, and beside
each of them at most one newer update of another set, of two cycles, can go first. A lookup accepted after that
reflects the update in ``hit``. While lookups take every cycle of a bank whose backlog head is not waiting, the write may wait
without bound, and ``miss`` stays right through forwarding meanwhile.

Notices to one line take effect in the order in which they were accepted. A notice that merges into a region's
waiting update can take effect ahead of older notices to other regions of the same set, so the way that a new region
replaces can differ from strict acceptance order. A lookup reads its bank in the cycle after
it leaves the ingress buffer. It therefore never reflects a notice accepted after its response first shows on
``rsp``, and it can reflect notices accepted after its own transfer while it waits in the ingress buffer for a
response slot or for its bank. Once a lookup reflects a notice, every later lookup to that bank reflects it too. A
notice accepted 1,000 or more cycles before a lookup is accepted, with ``ntc_ready`` high throughout that time, is
always reflected. The slowest drain is that of a full backlog aimed at one bank that lookups take in every cycle. The
bank's port is then free only in the cycles in which requests to it are withheld, which happens in every second cycle
while the backlog head waits for that bank's credit but not in the cycle after each send, so the update engine gets
about one port cycle in three. An update takes two port cycles, a read and a write, so each notice takes about six
cycles, and the 128 notices of the backlog and the 16 of the bank's pending-update buffer ahead of a new notice take
about 890 cycles. Between these bounds the order of a notice and a lookup to the same line is free.

When a fill meets a region that is not in the table, the region replaces a way of its set: the first invalid way,
otherwise the first way whose not-recently-filled bit is set, otherwise way 0. The new region's bitmap holds only the
bits of the fills in that update. A fill followed by an eviction of the same line still enters the region, with that
line's bit clear. An eviction for a region that is not in the table is discarded. The not-recently-filled
bit of a way is cleared when a fill updates that way, and the bits of all other valid ways of the set are set when
that would leave no bit set. An update counts as a fill, both for entering the table and for that bit, when any of
its notices was a fill, even if a later eviction of the same line cleared the line's bit.

Early reads and cancels
-----------------------

A ``LOOKUP`` whose ``miss`` is 1 asks for an early read when ``CTRL.erd_enable`` is 1. It allocates a tracker entry
when all of the following hold:

- no live tracker entry holds the same line;
- no older request still in the pipeline holds the same line and allocated an entry;
- no live entry with a cancel owed or not yet accepted on ``erc`` carries the same ``txn_id``;
- a tracker entry is free.

The lookup then takes the lowest-numbered free entry. Otherwise no early read is issued, and the response gives
``reason`` 1 (busy, for the first three) or 2 (full), busy when both apply. A full tracker never stalls requests.
The tracker has ``TRACKER_DEPTH`` entries, 35 in this design. An entry that frees, or a line or ``txn_id`` that
stops being busy, within the four cycles before the request reaches the tracker may or may not be seen as such by
that request.

An early read is ``erd_data = {class[1:0], txn_id[15:0], line[45:0]}``, where ``class`` is ``CTRL.erd_class`` as it
was when the request was accepted. Early reads leave in allocation order. Without contention the early read of a
request transferred at edge *t* is valid from edge *t* + 6, which is the ``early_read_cycles`` figure of 6 against the
limit of 7. When ``erd_ready`` rises after it has been low with reads queued, three reads transfer back to back,
then one cycle passes without a transfer, and from then on one read transfers in every cycle while reads remain
queued, because a queued read is first read from the payload SRAM. A cancel is ``erc_data = txn_id`` of an early read
that has been transferred on ``erd``.

Snoop outcomes
--------------

``snp_data`` is ``{op[1:0], 8'b0, entry[5:0]}``, with ``op`` 2'b01 for merge and 2'b10 for cancel. The home agent sends
exactly one outcome for each issued early read, naming the entry given in the lookup's response, and only after it has
received that response.

An entry's early read is *queued* from allocation, *presented* from the cycle in which it is selected for the egress
registers or its payload read, and *accepted* once it has transferred on ``erd``.

.. list-table::
   :header-rows: 1

   * - outcome
     - read queued
     - read presented
     - read accepted
   * - merge
     - read goes out; entry frees when it is accepted
     - entry frees when the read is accepted
     - entry frees
   * - cancel
     - read is dropped and never appears; entry frees
     - read goes out, then one cancel; entry frees when the cancel is accepted
     - one cancel; entry frees when the cancel is accepted

An outcome with another ``op``, or one that names a free entry or an entry that already has its outcome, is discarded
and sets ``STATUS.bad_outcome``. Outcomes are accepted at one per cycle. Cancels leave in the order in which they
became due. A cancel becomes due at the later of two edges: the second edge after its cancel outcome's transfer on
``snp``, at which the outcome takes effect, and the edge after the one at which its read transfers on ``erd``. Of two
cancels that become due at the same edge, the one due at its read's transfer leaves first.

Notices
-------

``ntc_data`` is ``{kind[1:0], line[45:0]}``, with ``kind`` 2'b01 for a fill and 2'b10 for an eviction. A notice of
another kind is accepted and discarded, and sets ``STATUS.bad_notice``. Notices are accepted at one per cycle while
the 128-entry notice backlog has room. Each update reads and writes the bank's single-port SRAMs, so a bank
completes at most one update in two cycles, and about one in six cycles while lookups take every cycle of it.
Notices aimed at one bank are taken at that bank's rate once the backlog is full. The block takes one request and one
notice in every cycle while lookups and notices are both spread over the banks: 1,000 of each in 1,000 cycles. With a
lookup in every cycle, and every lookup and every notice aimed at one bank, requests fall to about 670 in 1,000 cycles
and notices to about one in six cycles. Other mixes of addresses are taken at rates between these.

Configuration registers
-----------------------

Registers are 15 bits wide. A write applies to every request accepted after it and to none accepted before it. A read
returns the value after every older request has taken effect. Unmapped addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 8'h00
     - ``CTRL``
     - read, write
     - 15'h0001
     - [0] ``erd_enable``; [2:1] ``erd_class``; others read 0
   * - 8'h01
     - ``STATUS``
     - read; a write clears the sticky bits
     - 0
     - [5:0] live tracker entries; [6] ``bad_outcome``; [7] ``bad_notice``; [8] ``bad_opcode``
   * - 8'h02
     - ``LOOKUPS``
     - read; a write clears
     - 0
     - number of ``LOOKUP`` requests, modulo 2\ :sup:`15`
   * - 8'h03
     - ``EARLY_READS``
     - read; a write clears
     - 0
     - number of early reads issued, modulo 2\ :sup:`15`
   * - 8'h04
     - ``CANCELS``
     - read; a write clears
     - 0
     - number of cancels transferred on ``erc``, modulo 2\ :sup:`15`
   * - 8'h0f
     - ``ID``
     - read
     - 15'h5250
     - block identifier

``STATUS`` [5:0], ``CANCELS`` and the sticky bits ``bad_outcome`` and ``bad_notice`` follow events that are not
ordered with requests. A read reads the registers in its cycle 4, three cycles after its own transfer when it does not
wait in the ingress buffer. An event transferred at edge *e* is therefore reflected by every read transferred at or
after the edge below. A read transferred earlier reflects it only when it has waited in the ingress buffer long
enough.

.. list-table::
   :header-rows: 1

   * - event, transferred at edge *e*
     - registers
     - reflected by every read transferred from edge
   * - early read on ``erd`` or cancel on ``erc``
     - ``STATUS`` [5:0], ``CANCELS``
     - *e* − 2
   * - snoop outcome that frees an entry
     - ``STATUS`` [5:0]
     - *e* − 1
   * - snoop outcome that is discarded
     - ``STATUS.bad_outcome``
     - *e*
   * - notice of another kind, with the backlog not full
     - ``STATUS.bad_notice``
     - *e* − 2

Reset
-----

``rst_n`` asserts asynchronously. Every ``ready`` and every egress ``valid`` falls at once, so no transfer completes at
any edge while ``rst_n`` is low, including the first edge after it falls. After ``rst_n`` rises, each bank clears the
valid bits of its 256 tag words, and ``req_ready``, ``ntc_ready`` and ``snp_ready`` rise when that is done, at the
261st rising edge of ``clk`` after the one that samples ``rst_n`` high (two synchronizer stages, the functional reset
register, the bank's input register, 256 sweep writes and the ready register), so within the 270 cycles that
integration allows. Outstanding early reads, cancels, notices and responses are discarded. A transfer offered in the first cycle
in which ``ready`` is high is accepted.

``trst_n`` resets the TAP alone and does not touch functional traffic or a running MBIST test. While it is low,
``rst_n`` also clears the result of the last MBIST test.

Ordering summary
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two lookups to one line in consecutive cycles, both predicted misses
     - the first allocates, the second answers busy
   * - lookup and notice to one line
     - see `Prediction`_: notices to a line in acceptance order, free within the window stated there
   * - outcome and the early-read handshake of its entry
     - by the entry's state in the cycle the outcome is taken; a cancel in the transfer cycle of the read gives one
       cancel
   * - lookup and a cancel for the same ``txn_id`` still owed or queued
     - lookup answers busy and issues no early read
   * - lookup with a full tracker
     - answers full; the pipeline does not stall
   * - ``erd_ready`` low
     - reads queue in the tracker; lookups go on; a full tracker answers full
   * - no notice credit for a bank
     - the backlog head waits; requests to that bank are withheld in every second cycle of the wait, about one cycle
       in three; ``ntc_ready`` falls when the backlog is full
   * - ``rsp_ready`` low
     - responses queue; ``req_ready`` falls when no response slot is free
   * - reset or MBIST start in mid-traffic
     - every ready and egress valid falls; all queued work is discarded
   * - configuration write and lookup
     - in request order

Test access port
----------------

The TAP follows IEEE 1149.1 in its controller states, the instruction register's capture value (4'b0001), the
``IDCODE`` and ``BYPASS`` registers and ``tdo`` changing on the falling edge of ``tck``. The block has no boundary-scan
register and therefore no ``SAMPLE/PRELOAD`` or ``EXTEST`` instruction, and 4'b0000 selects ``BYPASS``. After
Test-Logic-Reset the instruction is ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 4'b0010
     - 32 bits, 32'h1525_0001
   * - ``MBIST_CTRL``
     - 4'b1000
     - 3 bits: [0] ``start``, [2:1] ``algorithm``
   * - ``MBIST_STATUS``
     - 4'b1001
     - 23 bits, read only: [0] ``done``, [22:1] ``fail[21:0]``
   * - ``BYPASS``
     - 4'b1111 and every other code
     - 1 bit

Data registers shift least significant bit first. ``MBIST_CTRL`` captures its current value. ``algorithm`` selects
March C- followed by the checkerboard (0 and 3), March C- alone (1) or the checkerboard alone (2).

A test starts when ``start`` changes from 0 to 1 at Update-DR. To run again, write 0 and then 1. ``rst_n`` does not
restart a test when ``start`` was left at 1, and a 0-to-1 of ``start`` while a test runs is ignored. A test is a
functional reset of the ``clk`` domain outside the MBIST controller, collars and status: readies and valids fall at
start, all queued work is discarded, and the test ends with the tag sweep. ``done`` rises at the end, within 25,000
``clk`` cycles of the Update-DR, and readies rise with it. A test ends only at ``done`` or at ``rst_n``.

``MBIST_STATUS`` captures a copy that is loaded when ``done`` rises and cleared by a new start or ``trst_n``. ``fail``
bit *n* is set when macro *n* returned a wrong word. While ``trst_n`` is high, ``rst_n`` leaves ``done`` and the fail
bits of a test that has ended as they are, so the copy shows the result whatever ``rst_n`` does after ``done`` has
risen.

.. list-table::
   :header-rows: 1

   * - fail bits
     - macro
   * - 5b, 5b + 1 to 5b + 4
     - bank *b* tag SRAM, bitmap SRAMs 0 to 3
   * - 20
     - tracker payload SRAM
   * - 21
     - notice backlog SRAM
