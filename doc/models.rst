Linosa-RMP protocol models
==========================

Two Murphi models are checked with Rumur before the tracker and bank RTL. ``model/protocol.m`` holds the message
protocol of requests, early reads, cancels and snoop outcomes between the home agent, the tracker and the memory
controller. ``model/bank_pipeline.m`` holds one bank's lookup pipeline, pending-update buffer, update engine and
notice credits, cycle by cycle. ``make model`` generates each checker with two threads, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of five minutes. The target fails when Rumur is missing, a checker fails to
build, a property fails or a run is cut off.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
     - result
   * - protocol
     - 3 tracker entries, 3 ``txn_id`` values, 3 lines
     - 65,630
     - 2 s
     - no error, liveness proved
   * - bank pipeline
     - 2 sets, 2 regions of 2 lines, 2 buffer entries, 2 credits
     - 1,110,574
     - 122 s
     - no error
   * - bank pipeline, not in ``make model``
     - 2 sets, 2 regions of 1 line, 3 buffer entries, 3 credits
     - 78,105
     - 7 s
     - no error

Run times are for two threads on a shared machine. The checks were seen to fail on changed models: without the
``txn_id`` busy compare, without the compare against the snoop ingress register, without the cancel of a presented
read, without the B1 correction for the notice that entered at the B0/B1 edge, without the credit of a merge, with a
new read ahead of a pending write, and with the tracker as specified before the fixes under `Findings`_.

Protocol model
--------------

Contents
~~~~~~~~

The model is asynchronous. Every step below is one rule, and any step can wait for any number of others, so ``erd``
and ``erc`` can stall at every step and every order of events that the RTL can produce is included.

.. list-table::
   :header-rows: 1

   * - agent
     - steps
   * - home agent
     - issue a lookup that allocates, send merge or cancel for its entry, take the data of a merged read
   * - tracker
     - allocate, apply an outcome, skip an issue slot, payload read, payload data into the egress, observe the
       registered ``erd`` and ``erc`` handshakes, move the cancel queue head into the ``erc`` egress
   * - ``erd`` and ``erc`` egress
     - output register and staging register, transfer to the memory controller
   * - memory controller
     - accept a read, accept a cancel and drop the read with its ``txn_id``, return data for a read

Each entry holds its read state (free, queued, presented, accepted, dropped), outcome, cancel state (due, staged,
sent), line and ``txn_id``. Fields of a free entry, an empty register and an idle transaction are undefined. Every
transaction carries a generation bit that flips when its ``txn_id`` is reused, and the egress items and the memory
controller's reads carry it too. The checks compare generations only. They never steer the design's behaviour.

Checked properties
~~~~~~~~~~~~~~~~~~

* The memory controller never holds two reads with one ``txn_id``.
* A cancel matches a read at the memory controller, and that read is of the cancelled transaction's generation. A
  merged read and a newer read that reuses the ``txn_id`` are therefore never dropped.
* The home agent gets only the data of its own transaction. A merged read is held by the tracker, the snoop register
  or the memory controller until its data returns.
* No register, queue or handshake refers to a free entry.
* Every outcome names a live entry without an outcome, and every handshake finds its entry presented or its cancel
  sent.
* Early reads enter the egress in allocation order. Neither queue overflows.
* When every transaction has ended and every entry is free, the memory controller holds no read.
* From every reachable state, a state with every transaction ended and every entry free can be reached (Rumur
  liveness). This is the deadlock check.

Decisions
~~~~~~~~~

* Three entries, three ``txn_id`` values and three lines are used. With two entries no read ever queues, because the
  output and staging registers hold both, and a busy line or ``txn_id`` keeps a third entry from filling.
* Only lookups that allocate are modelled. A lookup answered busy, full or cached changes no state.
* The busy compare and the allocation are one step, and outcomes pass through a single snoop register that the
  compare sees. The pipeline forwarding between cycles 2 and 4 is left to the testbench.
* Allocation takes any free entry, which includes the lowest-numbered one.
* The tracker observes each handshake through a one-deep registered copy, so an outcome can be applied between a
  transfer and its observation.
* A merge ends the transaction when the read's data reaches the home agent. A cancel ends it when the outcome is sent.
* The memory controller returns data only for a read whose outcome was merge. A read that completes before its cancel
  arrives is the memory controller's concern and is left out.
* The tracker's own steps (payload read, payload data, slot skip) can be delayed. This covers more orders than the RTL
  allows.

Bank pipeline model
-------------------

Contents
~~~~~~~~

One rule is one clock cycle, with the lookup from the router, an arriving backlog head and its notice as free inputs.
The state holds the lookup input register (B0), the B1 result register with the registered buffer result and the
SRAM data, the notice input register, the notice that entered at the last edge, the buffer in age order, one way per
set, up to two updates with stage (C or W) and data, the top's credits, the credit return register, the backlog head,
and the withhold phase.

In every cycle the model does the following, all from the state at the start of the cycle:

1. B1 takes the notice entering in this cycle, then the notice that entered at the B0/B1 edge, then the registered
   buffer result, then the SRAM bit of a valid way, then 0.
2. B0 compares the buffer (a waiting hit over an active hit) and reads the table.
3. With no lookup in B0, the older update in W writes and retires, or else the oldest waiting entry whose set has no
   active entry is read (R), if fewer than two updates are in flight.
4. An update in C computes its word from the read data and the entry as it stands. An eviction for a region not in
   the table retires at the end of C.
5. The notice in the input register merges into the waiting entry of its region, or takes a new entry.
6. Credits: one for a merge and one for each retirement go to the return register. The top adds that register a cycle
   later and spends one credit for every notice it sends.
7. While the backlog head waits for a credit, lookups are withheld in every second cycle.

Checked properties
~~~~~~~~~~~~~~~~~~

* Every lookup's bit equals the value of the newest notice to its line that entered the buffer no later than its B1,
  or 0 when there is none.
* Credits, the notice in transit, occupied entries and returns in transit add up to the buffer size.
* A notice always finds a waiting entry or a free one. The return count fits in two bits.
* No two updates to one set are in flight, and no region has two waiting entries.
* With the port free, an update retires within three cycles. While the backlog head waits for a credit and the engine
  has work, the port is free at least once in three cycles. Together these two bounds are the deadlock check.
* A bitmap word is never read for an invalid way (its bits are undefined, and Rumur fails on reading them).

Decisions
~~~~~~~~~

* Each set holds its one region in one way, so regions are never replaced and the reference value of a line is simply
  its newest notice. Victim choice and the not-recently-filled bits are left out.
* A notice in the cycle of R still merges into the entry that is being read. C takes the entry's mask and value in C,
  so that notice is written.
* When the port is free, a pending write goes before a new read. With that order the set rule of the engine never
  acts in this model, because a second entry of a set can only wait behind an update that writes at the next free
  cycle.
* The buffer result is resolved in B0 (waiting over active) and registered. This is equivalent to resolving it in B1,
  because no entry turns active at an edge that ends a B0.
* Notices enter the buffer in the cycle after their input register captures them, and the notice entering in B1 is
  the one in the input register in that cycle.
* The 3-entry size is run with one line per region only, since two lines and three entries run past five minutes.

Left out
--------

Reset, MBIST, configuration writes, responses and their queue, the notice backlog's SRAM, tags (each set has one
region), and the ``hit`` bit of the response are in neither model. The protocol model does not model cycle timing, so
the four-cycle window in which a freed entry may still be seen busy is covered by the testbench.

Findings
--------

The protocol model found two faults in the tracker as specified. The model carries the fixes below, so
``make model`` passes. Each has a testbench case.

.. list-table::
   :header-rows: 1

   * - fault
     - failing case
     - fix in the model
   * - an issue slot of a dropped read looks live after its entry is reallocated
     - with ``erd`` stalled, a queued read is cancelled and its entry is taken by a later lookup. The stale slot then
       sends that lookup's read ahead of an older queued read, and repeated drops overflow the issue FIFO.
     - a dropped read keeps its entry, compared neither for line nor for ``txn_id``, until its slot reaches the head
       and is skipped
   * - the direct path does not see a payload read in flight
     - in the cycle after the oldest queued read's payload read, a new allocation finds no queued read and an empty
       staging register and goes straight to staging, where the payload data then lands
     - the direct path also waits while a payload read is in flight
