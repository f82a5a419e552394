Murphi models of the bank
=========================

The ordering of updates, probes and drains in a bank is checked with two explicit-state models in
``model/murphi/``. ``rcu_messages.m`` follows the messages between the bank's units and the drain unit,
one whole operation per step. ``rcu_bank_pipe.m`` follows the bank pipeline cycle by cycle. Both use the
smallest bank in which requests collide: one set of two ways and three line addresses, so a third
address always finds the set full. ``make model`` runs both through ``model/murphi/run.sh``, which
translates each model with rumur (Debian package ``rumur``), compiles the verifier with
``cc -O2 -mcx16 -lpthread``, runs it with four threads and a 300 s limit, and writes everything under
``build/model/``. The script exits nonzero when a model reports an error or a deadlock, or does not
finish.

Message model
-------------

The message model holds the tag table of one set (valid, marked, address, allocation rank and the
line's data), the operation in L, the tag unit's pending age mark, the drain-order queue, the drain
grant, the drain reads, the staging FIFO and the east port. Every rule is one message being taken by
its receiver. The east port takes a beat whenever it likes, which covers every pattern of
back-pressure.

Data is a set of sequence numbers. The n-th update accepted for an address carries number n, and a
line records the numbers that it has absorbed. Marking and draining work on whole lines, so the model
keeps no sectors. The cut of a line is then the same in every sector by construction, and the pipeline
model shows that every drain read of a sector sees every update that was in L before the mark.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - ways in the set
     - 2
     - 4
   * - line addresses
     - 3
     - any
   * - updates, at most two per address
     - 4
     - unbounded
   * - probes
     - 2
     - unbounded
   * - drain-order queue
     - 2 items
     - 8 or more
   * - staging FIFO
     - 2 line slots
     - 16 line slots
   * - beats per line
     - 2
     - 4
   * - ``cfg_age_enable``
     - both values, fixed per run
     - quasi-static

The two-entry drain-order queue is smaller than the design's so that an operation in L can meet a full
queue and wait.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - At most one valid, unmarked line per address in the set. An update never lands in a marked line
       (assertion at the write).
   * - data
     - Each drained copy of an address carries the next contiguous run of its sequence numbers, so every
       accepted update leaves in exactly one copy and in acceptance order. When nothing is pending and
       no line is valid, every accepted update has left.
   * - probe data
     - When a probe's reply leaves, every update of its address accepted before the probe has left, in
       this reply or in an earlier drain.
   * - order
     - Every drain item carries its marking number, and the east port checks that items leave in that
       order. This covers probe-miss replies behind lines marked earlier, and a probe reply for an
       address behind an earlier drain of that address.
   * - unexpected messages
     - A drain grant with no ungranted item, or an age mark for a line that is not valid and unmarked,
       stops the run with an error.
   * - deadlock
     - Stuttering detection: a state with pending work in which no rule changes the state is an error.
       An ``idle`` rule toggles a spare bit once all work is done, so the final state is not reported.

Pipeline model
--------------

The pipeline model steps the bank one clock cycle per rule. It holds the tag table (valid, marked,
address, rank, a lane valid bit per sector), the SRAM rows (row = way and sector), the stages L, R, A1,
A2, A3, W and W1, the operation waiting in L, the drain-order queue, and the request and grant
registers between the bank and the drain unit (``drain_req`` register, drain unit grant register, bank
grant register, four-cycle grant spacing). Each cycle the rule chooses what the queue head or the tag
unit offers to L and whether the drain unit grants (when ``drain_req`` is high and the spacing allows).
A grant that is held back stands for a full staging FIFO or for other banks winning the arbitration.

L takes, in this order: a drain read (the bank grant register starts a line's reads, one sector per
cycle, or a probe-miss reply in one slot), the operation waiting in L, an age mark, the queue head. An
update waits in L while an update to the same row is in R or A1. A1 takes the operand from the W stage
register (the A3 result register, distance three), else from W1 (distance four), else from the SRAM.
R samples the SRAM before W writes in the same cycle, so a read in the cycle of a write gets the old
row.

Data is the number of updates applied to a row. L gives every update and drain read the number of
updates that went through L before it for that row. A1 checks the operand of every update and the
value of every drain read against that number, so a lost, doubled or stale update stops the run where
it happens.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - ways in the set
     - 2
     - 4
   * - line addresses
     - 3
     - any
   * - sectors per line
     - 2
     - 4
   * - lanes
     - 1 (the lane valid bit of the row)
     - 8
   * - updates
     - 4
     - unbounded
   * - probes
     - 1
     - unbounded
   * - drain-order queue
     - 2 items
     - 8 or more
   * - grant spacing
     - 4 cycles
     - 4 cycles

Two sectors are enough for the hazards. The first drain read of a line is the one closest to the line's
last update, and the reads of later sectors come one cycle later each, so they are farther from every
update. Updates to two different sectors of one line cover the case of L passing an update to another
row without a stall. The same model was run once with four sectors (see Results).

The checks are the ones above: no update lost or applied twice (A1 result equals the number of updates
before it plus one), drain reads see every earlier update, no read of a row whose write has not reached
the SRAM, one unmarked line per address, every accepted update drained when the bank is empty, a drain
grant only with an ungranted item, and stuttering deadlock detection with the same ``idle`` rule.

Decisions in the models
-----------------------

These points are not fixed by the interface description, and the models take the reading below. The
RTL must follow them.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - age mark in L
     - An age mark re-checks in L that its line is valid and unmarked. If not, it does nothing and its
       L slot is lost. See counterexamples 1 and 2. The RTL registers its candidates from the age count
       one cycle ahead and re-checks valid and unmarked in L, and a freed entry's new line can only
       become a candidate after its allocation, so the early drain of counterexample 2 cannot occur.
   * - drain beat fields
     - A drain read takes its sector's lane valid bits, and the line's tag and opcode, before the entry
       can be reused, and carries them down the pipeline. The entry can be allocated again in the cycle
       after the last drain read. See counterexample 3. The RTL reads them in R, one cycle after L, and a
       new line clears its valid bits only when its own first update passes R, one cycle later still.
   * - distances
     - The stall and the forwarding compare pipeline stages (R and A1 for the stall, W and W1 for the
       forward). For an operation that waited in L, the distance counts from the cycle in which it
       left L.
   * - what is compared
     - Only updates are matched by the stall and the forward. Drain reads and probe-miss replies never
       write, and a drain read never waits.
   * - waiting operation
     - At most one operation waits in L. Drain reads pass it; it is retried in every cycle without a
       drain read. A miss in a full set with no marked line marks the oldest line once, in the same
       cycle as its first lookup, unless the drain-order queue is full.
   * - drain-order queue
     - An item stays in the queue until its last drain read has left L. ``drain_req`` is high while an
       item is neither granted nor being read.
   * - age threshold
     - The age count is not modelled. Any valid, unmarked line may pass its threshold in any cycle,
       which covers every threshold and tick phase.
   * - east side
     - The message model holds the staging FIFO and the east port. The pipeline model replaces them with
       a free choice of the drain unit to grant or not.

Results
-------

Both models pass. Times are wall-clock with four threads on the project machine, with rumur 2025.02.02, and
varied by up to 6 s between runs with the machine's load. Compilation adds about 10 s per model.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rcu_messages.m``
     - 4,397,275
     - 11,463,198
     - 15 s
     - no error, no deadlock
   * - ``rcu_bank_pipe.m``
     - 2,895,847
     - 8,365,810
     - 16 s
     - no error, no deadlock
   * - ``rcu_bank_pipe.m`` with four sectors
     - 40,921,026
     - 117,094,648
     - 292 s
     - no error, no deadlock

The counts include both values of ``cfg_age_enable``. The four-sector run is not part of ``make model``,
because it takes close to the five-minute limit. It was made once by setting ``sector_count`` to 4.

To show that each check can fail, copies of the models were run with one rule of the design changed.
Every copy below fails or passes as listed. The copies are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Result
   * - no forward from the A3 result register
     - pipeline
     - stale read of a row at distance three
   * - no forward from W1
     - pipeline
     - stale read of a row at distance four (read and write of the row in one cycle)
   * - no stall in L
     - pipeline
     - stale read at distance one
   * - stall only at distance one
     - pipeline
     - stale read at distance two
   * - grant spacing two cycles
     - pipeline
     - grant reaches the bank while ``drain_req`` is stale: grant without an item
   * - grant spacing three cycles
     - pipeline
     - passes, so the request handshake alone has one cycle of margin
   * - bank grant register removed (first drain read two cycles after the mark)
     - pipeline
     - passes, so the drain read's distance from the last update has one cycle of margin
   * - waiting operation ahead of drain reads
     - pipeline
     - deadlock: a miss waiting for its victim's way holds L, so the victim's drain reads never run
   * - age mark ahead of the waiting operation
     - pipeline
     - passes, so the bank designer may take this order
   * - lane valid bits of a drain beat read in A1
     - pipeline
     - counterexample 3
   * - miss in a full set does not mark the oldest line
     - messages
     - deadlock with ``cfg_age_enable`` at 0
   * - hit check ignores the mark
     - messages
     - update written into a marked line
   * - probe-miss reply put ahead of earlier items
     - messages
     - drain item leaves out of marking order
   * - age mark taken without a re-check
     - messages
     - counterexamples 1 and 2

Counterexamples
---------------

Each counterexample is a test of the testbench's ``model_cases`` run. Set, way and sector numbers below
are those of the model, where the set has two ways. The tests use a full set of four ways.

1. Age mark for a line that a probe has just marked (message model, age mark without a re-check).

   ===== ==========================================================================
   step  event
   ===== ==========================================================================
   1     update A (number 0) enters L and allocates way 0
   2     probe A enters L
   3     the tag unit raises an age mark for way 0, which is still unmarked
   4     the probe hits way 0 and marks it
   5     the age mark enters L and finds way 0 marked
   ===== ==========================================================================

   Without the re-check the age mark would create a second drain item for way 0, whose reads would
   find the entry free or allocated to another line. Test ``age_mark_probe_race``: age enabled,
   threshold 1; update line A, then send probes to A so that their L cycles fall on each of the seven
   cycles around the tick at which A's age count reaches the threshold (the tick phase is fixed by
   reset). Each trial expects exactly one drain of A, four beats with ``drain_probe`` at 1 and all of
   A's updates, and no further beats.

2. Age mark that reaches a line allocated after it was raised (message model, age mark that re-checks
   only valid and unmarked).

   ===== ==========================================================================
   step  event
   ===== ==========================================================================
   1     updates A and B allocate ways 0 and 1
   2     update C enters L
   3     the tag unit raises an age mark for way 0, which is still unmarked
   4     C misses, the set is full, the oldest line (A, way 0) is marked, C waits
   5     grant, drain reads of way 0, way 0 becomes free
   6     C allocates way 0
   7     the age mark enters L and marks line C, whose age count is 0
   ===== ==========================================================================

   The data stays correct, but line C drains before its threshold. The re-check of the age count in L
   rejects it. The model has no age count, so its own re-check covers only valid and unmarked, and it
   lets this case pass as a legal early drain. Test ``age_mark_victim_race``: age enabled, threshold 1; fill one set with four lines,
   then send a fifth address to that set so that its lookup falls on the cycles around the tick at which
   the oldest line reaches the threshold. Expect the oldest line drained once, and the fifth line not
   drained until its own age count reaches the threshold (or a probe asks for it).

3. Drain beat mask read after the entry is allocated again (pipeline model, lane valid bits read in
   A1 instead of being carried from L).

   ===== ==========================================================================
   cycle event
   ===== ==========================================================================
   1     update A sector 1 allocates way 0
   2     update B sector 0 allocates way 1
   3     update C misses, the set is full, A (way 0) is marked, C waits in L
   4     the drain unit grants
   5     bank grant register
   6     drain read of way 0 sector 0 in L
   7     drain read of way 0 sector 1 in L, way 0 is free at the end of the cycle
   8     C allocates way 0 and clears its lane valid bits
   9     the sector 1 read is in A1 and finds its lane valid bit clear
   ===== ==========================================================================

   The beat for sector 1 of A would leave with mask 0 and A's update would be lost. Test
   ``victim_reuse_last_sector``: fill one set with four lines whose sector 3 holds updates in every
   lane, then send a fifth address to the set with a sector-3 update right behind it and east ready.
   Expect the victim's sector-3 beat with mask 0xFF and its sums, and the fifth line's sector 3 holding
   only its own update when it drains.

The other failing copies in the table above are faults that the RTL could have. Each becomes a test of
the same run:

.. list-table::
   :header-rows: 1

   * - Test
     - Traffic
     - Expected
   * - ``dependent_distance``
     - Updates to one sector at distances 1, 2, 3, 4 and 5 cycles (by queue order and the bypass), all
       lanes, with values whose sums round differently in another order
     - Drained sums equal the in-order sums. Distances 1 and 2 cost the stall.
   * - ``drain_after_update``
     - An update to sector 0 of a line, a probe to the line in the next cycle, east ready
     - The probe's sector-0 beat holds the update (first drain read at its shortest distance)
   * - ``grant_back_to_back``
     - Two banks each with two marked lines and an empty staging FIFO
     - Eight lines leave in marking order per bank with no extra beat and no lost beat
   * - ``set_full_cycling``
     - Five addresses of one set updated in turn with age disabled
     - Every update drains exactly once, in order, and traffic never stops
   * - ``probe_behind_drain``
     - Line A marked (set full) and held in the drain-order queue with east stalled, then update A, then
       probe A, then east ready
     - The drain of the first copy of A leaves before the probe's reply, which holds the later update
   * - ``probe_miss_order``
     - Two lines marked with east stalled, then a probe to an address with no line, then east ready
     - The probe-miss beat leaves after both lines

No counterexample was found in the interface description as resolved by the decisions above.

What the models leave out
-------------------------

Both models leave out floating-point values (the testbench checks every result bit), opcodes and the
discard of a request with another opcode, mask bits other than the lane valid bit, reset, the ingress
and its credits, and the other three banks. The message model has no cycle timing, so the latencies,
the grant spacing and the pipeline hazards rest on the pipeline model. The pipeline model has no
staging FIFO or east port and checks no beat order, which rests on the message model. Neither model
checks the fixed latency from ``drain_grant`` to the first ``out_valid`` or the probe latency. The
bank's four-entry input queue is replaced by an operation that L may take in any cycle, which keeps
acceptance order but not the credit loop.
