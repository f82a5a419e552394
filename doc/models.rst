Murphi models of the bank
=========================

The ordering of updates, probes and drains in a bank is checked with explicit-state models in
``model/murphi/``. ``rcu_messages.m`` follows the messages between the bank's units and the drain unit,
one whole operation per step. ``rcu_bank_pipe.m`` follows the bank pipeline cycle by cycle. A third
model, ``rcu_messages_max.m``, is the message model with the late change to FP32 max (section Message
model with FP32 max). All three hold the bank's L stage with two parks and their follower lists
(Knickpoint-RCU specification, section Lines, victims and age). A full-set miss takes a free park and
marks the oldest unmarked line of its set unless the set holds more marked lines than pending parks. A
later update of a parked line with the park's opcode leaves the main list for the park's follower list,
and the followers go right after their park has taken its way. A park is armed by every drain that ends
and by the other park taking its way, and a look that finds its set still full disarms it.

The models use the smallest bank in which requests collide. Set 0 has two ways and three line addresses,
so a third address always finds it full. Set 1 has two ways and one address, so its requests pass the
parks of set 0 and its drains arm them. Two parks collide in set 0 without another set or line. A miss
parks and marks the older line, then a miss of the marked line's address parks and marks the other line,
and both parks wait on set 0. The addresses are a scalarset, and the map from address to set is part of
the state, so that states which differ only by a renaming of addresses are explored once.

``make model`` runs all three through ``model/murphi/run.sh``, which translates each model with rumur
(Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16 -lpthread``, runs it with four
threads and a 300 s limit, and writes everything under ``build/model/`` (``MODEL_OUT``,
``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` change these). The script exits nonzero when a model reports
an error, a deadlock or a cover property that is not reached, or does not finish.

Message model
-------------

The message model holds the tag table of both sets (valid, marked, address, allocation rank and the
line's data), the main head, the two parks, the tag unit's pending age mark, the drain-order queue, the
drain grant, the drain reads, the staging FIFO and the east port. A park holds its pending and armed
bits, its line address, the parked request and a follower list of one request, and the model records
which of two pending parks is the older. Every rule is one message being taken by its receiver. A ready
park, the head of a follower list and the main head each enter L by a rule of their own, in the order
of the mechanism. A ready park goes first and the older of two ready parks before the younger. A
follower list whose park has taken its way goes next, list 0 before list 1, and the main head only when
neither is ready. The age mark enters L by its own rule at any time without a drain read, except while
a follower list is ready, so every order between it and the requests is explored. The east port takes a
beat whenever it likes, which covers every pattern of back-pressure.

Data is a set of sequence numbers. The n-th update accepted for an address carries number n, also while
it is parked or follows a park, and a line records the numbers that it has absorbed. Marking and
draining work on whole lines, so the model keeps no sectors. The cut of a line is then the same in every
sector by construction, and the pipeline model shows that every drain read of a sector sees every update
that was in L before the mark.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sets
     - 2
     - 8
   * - ways per set
     - 2
     - 4
   * - line addresses
     - 3 in set 0, 1 in set 1
     - any
   * - parks
     - 2
     - 2
   * - follower list of a park
     - 1 request
     - 4 requests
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

The two-entry drain-order queue is smaller than the design's so that a request in L can meet a full
queue and wait, and so that a full-set miss that must mark can find the queue full. With two updates per
address a park has at most one follower, so a list of one request is all that the model can fill.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - At most one valid, unmarked line per address. An update never lands in a marked line or in a line
       of another address (assertions at the write).
   * - data
     - Each drained copy of an address carries the next contiguous run of its sequence numbers, so every
       accepted update leaves in exactly one copy and in acceptance order. A later update that passed a
       parked update or a follower of its address would break the run. When nothing is pending and no
       line is valid, every accepted update has left.
   * - probe data
     - When a probe's reply leaves, every update of its address accepted before the probe has left, in
       this reply or in an earlier drain.
   * - order
     - Every drain item carries its marking number, and the east port checks that items leave in that
       order. This covers probe-miss replies behind lines marked earlier, and a probe reply for an
       address behind an earlier drain of that address.
   * - parks
     - Active parks hold different line addresses, and a pending park has no open line. The pending
       parks of a set never outnumber its marked lines and free ways together, so a park never needs a
       victim of its own, and a pending park whose set has a free way is armed. A line opened by the
       main head while a park of its set is pending, or by the younger park while the older is pending,
       stops the run.
   * - followers
     - A follower always finds its park's line open (error in the follower's rule, and an invariant for
       every ready follower list).
   * - unexpected messages
     - A drain grant with no ungranted item, or an age mark for a line that is not valid and unmarked,
       stops the run with an error.
   * - deadlock
     - Stuttering detection: a state with pending work in which no rule changes the state is an error.
       An ``idle`` rule toggles a spare bit once all work is done, so the final state is not reported.
   * - reach
     - Cover properties, each an error when it is not reached: two parks pending in one set, two ready
       parks, a follower of a pending park, and a probe waiting for a park of its line.

Pipeline model
--------------

The pipeline model steps the bank one clock cycle per rule. It holds the tag table (valid, marked,
address, opcode, rank, a lane valid bit per sector), the SRAM rows (row = entry and sector), the stages
L, R, A1, A2, A3, W and W1, the main head, the two parks, their follower lists, the drain-order queue,
and the request and grant registers between the bank and the drain unit (``drain_req`` register, drain
unit grant register, bank grant register, four-cycle grant spacing). A park holds its pending and armed
bits, line address, sector and opcode, and a follower list holds the sector of each follower, as in the
RTL. The model records which of two pending parks is the older. Each cycle the rule chooses whether a
new request arrives at the main head, whether the tag unit takes L for an age mark, and whether the
drain unit grants (when ``drain_req`` is high and the spacing allows). A grant that is held back stands
for a full staging FIFO or for other banks winning the arbitration.

L takes, in this order: a drain read (the bank grant register starts a line's reads, one sector per
cycle, or a probe-miss reply in one slot), an age mark, a ready park (the older of two first), the head
of a follower list whose park has taken its way (list 0 first), the main head. An age mark may take any
slot without a drain read while the drain-order queue has room and no follower list is ready, which
covers an urgent mark ahead of a ready park or a waiting head as well as a mark in an idle slot. The
main head stays in place while it waits, and it is looked up again in every slot that it gets. A main
head whose line address equals that of an active park follows the park when it is an update of the
park's opcode and the list has room, and otherwise waits without a lookup. The last drain read of a
line arms every pending park at the end of its cycle, and a park that takes its way arms the other.

An update waits in L while an update to the same row is in R or A1, and so does a follower. A1 takes the
operand from the W stage register (the A3 result register, distance three), else from W1 (distance
four), else from the SRAM. R samples the SRAM before W writes in the same cycle, so a read in the cycle
of a write gets the old row.

Data is the number of updates applied to a row. L gives every update and drain read the number of
updates that went through L before it for that row. A1 checks the operand of every update and the
value of every drain read against that number, so a lost, doubled or stale update stops the run where
it happens. The acceptance order of a row is checked in L. Every request in a park or a follower list
was accepted before the main head, so a main-head update that goes into R while an update of its row
waits in a park or a follower list has passed an earlier update. Parks and followers leave in their own
order, and the model checks that a follower finds its park's line open with the park's opcode. A
follower's opcode stays in its queue slot in the RTL, and the model keeps it beside the sector to check
that the line has it.

Drain items are created only by the main head and by age marks, and the main head is the oldest request
of the main list, so items are created in acceptance order as long as no park or follower needs one.
The invariant that the pending parks of a set never outnumber its marked lines and free ways shows that
none does.

The model starts either from an empty bank with three updates to come, or with set 0 full of two
settled lines and three updates to come. The two lines have one update each in sector 0 with opcode 0,
and one of them is the older. Two parks in one set need four updates from an
empty bank, and a full follower list or a miss that waits with both parks active needs a fifth. The
filled start reaches these cases with three. At most one update has opcode 1.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sets
     - 2
     - 8
   * - ways per set
     - 2
     - 4
   * - line addresses
     - 3 in set 0, 1 in set 1 (sector 0 only)
     - any
   * - sectors per line
     - 2
     - 4
   * - lanes
     - 1 (the lane valid bit of the row)
     - 8
   * - opcodes
     - 0 and 1, at most one update with 1
     - 0 to 3
   * - parks
     - 2
     - 2
   * - follower list of a park
     - 1 entry
     - 4 entries
   * - main list
     - the head only
     - 7 slots
   * - updates
     - 3 from an empty bank, or 3 after two settled lines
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
row without a stall. The address of set 1 is updated in sector 0 only, which halves the state space.
Set 1 never fills, and its rows add no hazard that set 0 lacks.

A follower list of one entry is full after one follower, so the model reaches a follower that waits at
the main head for room with the updates it has. The list is a FIFO of slot numbers in the RTL, and the
order of several followers of one park is not explored here.

With two sectors the next grant reaches the bank no earlier than the second cycle after a victim's last
read, so drain reads never keep a ready park from L in this model, only age marks do. In the design the
next line's first read can fall in the cycle after the last read. A four-sector run of the model of the
single park reached that case, and it has not been repeated with the two parks.

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - Property
     - Check
   * - data
     - No update lost or applied twice (A1 result equals the number of updates before it plus one), drain
       reads see every earlier update, no read of a row whose write has not reached the SRAM, and every
       accepted update drained when the bank is empty.
   * - row order
     - A main-head update never goes into R while an update of its row waits in a park or a follower
       list.
   * - ownership
     - At most one valid, unmarked line per address. An update never goes into a marked line or into a
       line of another opcode. Active parks hold different line addresses, and a pending park has no
       open line.
   * - followers
     - A follower always finds its park's line open with the park's opcode (error in L, and an invariant
       for every ready follower list).
   * - parks
     - The pending parks of a set never outnumber its marked lines and free ways together, and a pending
       park whose set has a free way is armed. A line opened by the main head while a park of its set is
       pending, or by the younger park while the older is pending, stops the run.
   * - drain grant
     - A drain grant only with an ungranted item.
   * - deadlock
     - Stuttering detection with the same ``idle`` rule as the message model.
   * - reach
     - Cover properties, each an error when it is not reached: two parks pending in one set, two ready
       parks, a ready follower list, a follower that waits at the main head for a full list, an update
       of the other opcode waiting for a park of its line, a probe waiting for a park, an update of the
       other opcode that has marked its line, and a full-set miss that waits with both parks active.

Decisions in the models
-----------------------

These points are not fixed by the interface description, and the models take the reading below. The
RTL must follow them.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - age mark in L
     - An age mark re-checks in L that its line is valid and unmarked. If not, it does nothing, and in
       the pipeline model, as in the RTL, it does not take the slot. See counterexamples 1 and 2. The
       RTL registers its candidates from the age count one cycle ahead and re-checks valid and unmarked
       in L, and a freed entry's new line can only become a candidate after its allocation, so the early
       drain of counterexample 2 cannot occur.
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
   * - age mark priority
     - An age mark never waits in L. It takes a slot only while the drain-order queue has room and no
       follower list is ready, and it may take any other slot without a drain read, ahead of a ready
       park and of a waiting head.
   * - waiting request
     - A request that cannot go on stays at the main head, and nothing behind it moves. Drain reads, age
       marks, ready parks and ready follower lists pass it.
   * - full-set miss
     - A full-set miss takes the lowest-numbered free park. It marks the oldest unmarked line of its set
       in the same lookup when the set holds no more marked lines than pending parks. With no free park,
       or when it must mark and the drain-order queue is full, it waits at the main head without
       marking.
   * - requests to an active park's line
     - A main head whose line address equals that of a pending park, or of a park whose follower list
       is not empty, is not looked up. An update of the park's opcode joins the list when it has room.
       A probe, an update of the other opcode or a follower facing a full list waits, marks nothing and
       pushes no probe item.
   * - arming
     - Every last drain read of a line arms every pending park at the end of its cycle, whatever its
       set, and a park that takes its way arms the other. A park is armed from the next cycle on. A
       ready park that finds its set full is disarmed and stays pending. A miss cannot park in the cycle
       of a last drain read, because both need L.
   * - followers
     - The followers of a park go in the L slots after the park has taken its way, ahead of the main
       head and with age marks held off. A follower that meets an update of its row in R or A1 waits a
       cycle. Once its list is empty the park is free again.
   * - new requests
     - A new request reaches the main head only in a cycle without a drain read, an age mark, a ready
       park or a ready follower list. A later arrival of the same request covers one that sat in the
       queue meanwhile.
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

``make model`` was run on the working tree after commit 708405a with rumur 2025.02.02. All three models
passed, with every cover property reached. The times are wall-clock on the project machine with four
threads at a load average of 15 to 17 on 15 cores. Translation and compilation add about 15 s per
model, and the whole target took 4 min 7 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rcu_messages.m``
     - 2,617,825
     - 7,831,053
     - 31 s
     - no error, no deadlock, every cover reached
   * - ``rcu_messages_max.m``
     - 1,768,829
     - 5,112,384
     - 26 s
     - no error, no deadlock, every cover reached
   * - ``rcu_bank_pipe.m``
     - 7,733,229
     - 23,366,823
     - 143 s
     - no error, no deadlock, every cover reached

The counts include both values of ``cfg_age_enable``. The scalarset of addresses saves about a factor
of five. Started from an empty bank with four updates, an earlier state of the pipeline model took
37,995,761 states with the addresses as plain numbers and 7,515,633 states as a scalarset.

Larger copies were run once outside ``make model``, each with one budget raised in the model. They do
not fit the time limit on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - States
     - Time
     - Result
   * - ``rcu_bank_pipe.m``
     - four updates from the empty bank (``update_budget``), four threads
     - 14,425,077
     - 253 s
     - no error, no deadlock, every cover reached
   * - ``rcu_messages.m``
     - five updates (``update_budget``), two threads
     - 12,193,741
     - 265 s
     - no error, no deadlock, every cover reached
   * - ``rcu_messages_max.m``
     - five updates (``update_budget``), two threads
     - 16,890,584
     - 469 s
     - no error, no deadlock, every cover reached

The two message models with five updates ran at the same time, so their times are not comparable with
the others.

To show that each check can fail, copies of the models were run with one rule of the design changed,
each with one thread. Every copy below fails or passes as listed. The copies are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Result
   * - no forward from the A3 result register
     - pipeline
     - read of a row whose write has not reached the SRAM
   * - no forward from W1
     - pipeline
     - the same
   * - no stall in L
     - pipeline
     - the same
   * - stall only at distance one
     - pipeline
     - the same
   * - grant spacing two cycles
     - pipeline
     - drain grant without an ungranted item
   * - grant spacing three cycles
     - pipeline
     - passes (8,465,016 states), so the request handshake alone has one cycle of margin
   * - bank grant register removed (first drain read two cycles after the mark)
     - pipeline
     - passes (6,015,966 states), so the drain read's distance from the last update has one cycle of
       margin
   * - main head ahead of drain reads
     - pipeline
     - deadlock. An update of the other opcode waits at the main head for a park of its line and takes
       L from the drain reads of the marked line on which that park counts.
   * - lane valid bits of a drain beat read in A1
     - pipeline
     - unwritten lane with updates (counterexample 3)
   * - hit check ignores the mark
     - messages
     - update applied to a line that is not open (assertion at the write)
   * - probe-miss reply put ahead of the item before it
     - messages
     - drain item leaves out of marking order
   * - age mark taken without a re-check
     - messages
     - a line already marked as a victim is marked again, and the second item's reads find the entry
       free (counterexample 1 with a victim in place of the probe)
   * - a full-set miss marks a victim only when its set has no marked line, as with the single park
     - both
     - the pending parks of the set outnumber its marked lines and free ways (invariant), after 205
       states (pipeline)
   * - a drain that ends does not arm the parks
     - pipeline
     - a pending park of a set with a free way is not armed (invariant)
   * - the younger of two ready parks first
     - pipeline
     - line opened ahead of an earlier miss of its set
   * - age marks not held off by ready followers
     - both
     - the followers' line is marked before they have gone (invariant "followers of an opened park
       have its line")
   * - main head looked up ahead of a ready follower list
     - pipeline
     - deadlock. A follower waiting at the main head for a full list takes every L slot, and the
       followers that would make room never get one.
   * - an update of the other opcode follows the park
     - pipeline
     - update applied to a line of the other opcode
   * - a probe of an active park's line looked up at once
     - messages
     - a probe reply leaves before an update accepted ahead of the probe

The last five rows and the arming row are faults that the RTL of the two parks could have. The
testbench's ``model_cases`` run has no case for them yet.

Counterexamples
---------------

Each counterexample is a test of the testbench's ``model_cases`` run. Set, way and sector numbers below
are those of the model, where the set has two ways. The tests use a full set of four ways. The traces
were found with the models of the single park, and the parked miss in them takes its way as a ready
park does now.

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
   4     C misses, the set is full, the oldest line (A, way 0) is marked, C parks
   5     grant, drain reads of way 0, way 0 becomes free
   6     the parked miss C allocates way 0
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
   3     update C misses, the set is full, A (way 0) is marked, C parks
   4     the drain unit grants
   5     bank grant register
   6     drain read of way 0 sector 0 in L
   7     drain read of way 0 sector 1 in L, way 0 is free and the park armed at the end of the cycle
   8     the parked miss C allocates way 0 and clears its lane valid bits
   9     the sector 1 read is in A1 and finds its lane valid bit clear
   ===== ==========================================================================

   The beat for sector 1 of A would leave with mask 0 and A's update would be lost. Test
   ``victim_reuse_last_sector``: fill one set with four lines whose sector 3 holds updates in every
   lane, then send a fifth address to the set with a sector-3 update right behind it and east ready.
   Expect the victim's sector-3 beat with mask 0xFF and its sums, and the fifth line's sector 3 holding
   only its own update when it drains.

The other failing copies in the table above that do not concern the parks are faults that the RTL could
have. Each becomes a test of the same run:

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

No counterexample was found in the mechanism of the two parks or in the decisions above.

What the models leave out
-------------------------

All three models leave out floating-point values (the testbench checks every result bit), the discard
of opcodes 2 and 3, mask bits other than the lane valid bit, reset, the ingress and its credits, and
the other three banks. A discard at the main head waits for an active park of its line as a probe does,
and otherwise only takes its L slot. The message models have no cycle timing, so the latencies, the
grant spacing and the pipeline hazards rest on the pipeline model. The pipeline model has no staging
FIFO or east port and checks no beat order or probe contents, which rest on the message models. No
model checks the fixed latency from ``drain_grant`` to the first ``out_valid`` or the probe latency.

The bank's main list is replaced by a single head that a new request may enter in any cycle in which it
would be looked up. This keeps acceptance order, because nothing behind a waiting head moves, but not
the slots and credits. A request keeps its slot and credit until it leaves L, so the slots bound the
requests held in the parks and follower lists together, which the models do not. Fewer free slots only
hold back arrivals, and nothing in L waits for an arrival.

The follower lists hold one request, against four in the design, so the order of several followers of
one park and a list that fills over several requests are not explored. Set 1 has one address and never
fills, so two parks in different sets, and a full-set miss in set 1 counted against its own set's
pending parks only, are not reached. A second set that fills needs two more addresses and two more
updates, and the state space would not fit the time limit. The pipeline model lets at most one update
carry opcode 1, so two opcode changes of one address rest on the FP32 max model. The four-sector run of
the pipeline model was not repeated.

Message model with FP32 max
---------------------------

``rcu_messages_max.m`` is the message model with the late change to FP32 max (interface specification,
section FP32 max (late change), and Knickpoint-RCU specification, section Late change: FP32 max). It
keeps the units, messages, bank and parks of the message model, and every line and every park also
holds the opcode of the update that opened it or parked. An update of the line's opcode is applied to
the line. An update of the other opcode that hits the line marks it like a victim, with a drain item of
its own cause, and stays at the main head. Its next lookup misses, and it then opens a line of its own
opcode or, in a full set, takes a free park without marking, because its set now holds a marked line
more than it has pending parks. With both parks active it waits at the main head. An update to an
active park's line follows the park only with the park's opcode, and with the other opcode it waits at
the main head until the park and its followers have gone. A park never finds a line of its address and
a follower has its park's opcode, so the opcode compare acts only on a hit of the main head.

Every update is accepted with opcode 0 or 1. Swapping the two opcodes of one address changes no
outcome, so the first update of an address always has opcode 0 and only the later ones choose. The
line's data is one lane whose value is the list of updates written to it, in the order of the writes,
each with the operation of its write: the first write of the line, add or max. The write takes its
operation from the line's opcode, as the pipeline takes ``a1_opcode`` from the line. Every lane of a
line takes the same updates in the same order, apart from lanes outside an update's mask, so one lane
stands for all. Each drain beat carries its sector number, the line's opcode and the lane, and the east
port checks every beat.

Drain items are numbered by the count of items still ahead of them, and the count is lowered when an
item leaves. States that differ only in how many items have already left are therefore one state, which
saves about a tenth of the states.

.. list-table:: Sizes that differ from the message model
   :header-rows: 1

   * - Item
     - Message model
     - With FP32 max
   * - opcodes
     - none
     - 0 and 1, chosen per update
   * - updates
     - 4, at most two per address
     - 4, at most three per address
   * - probes
     - 2
     - 1

Three updates of one address give two opcode changes in a row, and an update that changes the opcode
back. One probe is enough to fall between two opcodes or behind a change. The order of probe replies
among themselves rests on the message model.

.. list-table:: Properties of the FP32 max model
   :header-rows: 1

   * - Property
     - Check
   * - lane result
     - Every beat's lane holds the updates of its address that follow the last drained one, as a
       contiguous run in acceptance order. The first of them is the first write and every later one is
       folded by the operation of the beat's ``drain_opcode``. A line drain holds at least one update.
       The model keeps no sectors apart, so every beat of a line carries the same lane, and each beat
       is checked against the run that starts where the previous drain of its address ended.
   * - ``drain_opcode``
     - Every update in a beat has the beat's ``drain_opcode``, which is therefore the opcode of the
       update that opened the line. A probe-miss reply has opcode 0.
   * - one opcode per line
     - Invariant: every update written to a valid line, open or marked, has the line's opcode.
   * - opcode-change drain
     - The drain holds exactly the updates of the address accepted before the update that changed the
       opcode, and that update has the other opcode. Invariant: while an update that has changed the
       opcode is at the main head, its address has no open line, and a pending park has none either,
       so its own line opens only after the old one is marked. One lookup creates at most one drain item, and an update that has
       changed the opcode creates no further item, so it never marks a victim.
   * - order
     - Drain items leave in marking order, so the change drain leaves ahead of every item that holds
       the changing update. The beats of a line leave in sector order with no other beat between them.
   * - probe data
     - A probe reply, hit or miss, leaves when exactly the updates of its address accepted before the
       probe have left. A probe between two updates of different opcodes therefore replies with the
       earlier line, and a probe after the change replies with the new line behind the change drain.
   * - ownership, parks, followers, deadlock
     - As in the message model: one open line per address, the checks of the parks and their
       followers, every accepted update drained when nothing is pending, and stuttering deadlock
       detection with the ``idle`` rule. A ready follower list finds its park's line open with the
       park's opcode.
   * - reach
     - Cover properties, each an error when it is not reached: an update that changed the opcode in a
       park, such an update parked beside another parked miss, a follower of such a park, an update of
       the other opcode waiting for a park of its line, two opcode changes of one address drained, a
       probe reply between two opcodes, and a probe reply holding a line opened by an opcode change.

The model takes these readings, which the RTL must follow. An update of the other opcode that hits
while the drain-order queue is full waits at the main head without marking, as a full-set miss that
must mark does. After the mark its next lookup is that of a miss. Every last drain read of a line arms
the pending parks, the change drain included.

The figures of the model from ``make model``, and of a copy with five updates, are in section Results.

Copies of the FP32 max model with one rule changed were run to show that its checks fail. The copies
are not kept in the repository. The first four stopped with the error and trace below within three
seconds, and the last after the whole state space (1,768,829 states, 88 s with one thread).

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - no opcode compare on a hit, so an update of the other opcode is applied to the open line
     - invariant "a line never mixes opcodes" after 59 states: update A with opcode 0 opens a line,
       update A with opcode 1 is written into it
   * - ``drain_opcode`` taken from the last update through L instead of from the line
     - "drained lane holds an update of the other opcode": update A with opcode 0, update A with
       opcode 1 marks A's line and opens its own, and the old line leaves with opcode 1
   * - an opcode-change drain item put ahead of the item before it
     - "drained lane is not the fold of the next contiguous run of its address": A opens with opcode
       0, A with opcode 1 marks it and opens its own line, A with opcode 0 marks that line, and the
       second change drain leaves first
   * - an update of the other opcode follows the park
     - invariant "a line never mixes opcodes": A and B fill set 0, C with opcode 0 parks and marks A,
       C with opcode 1 follows, and once A has drained the park opens C and the follower is written
       into it
   * - a cover property whose condition is never true
     - the cover is reported as not hit and the run fails

No counterexample to the interface description or the specification was found. The model leaves out
the discard of opcodes 2 and 3, which changes no line, and the mask bits, so the first write of a lane
that earlier updates masked off, and the max arithmetic, rest on the testbench.
