Murphi models of the bank
=========================

The ordering of updates, probes and drains in a bank is checked with explicit-state models in
``model/murphi/``. ``rcu_messages.m`` follows the messages between the bank's units and the drain unit,
one whole operation per step. ``rcu_bank_pipe.m`` follows the bank pipeline cycle by cycle. Both hold the
park of a full-set miss (Knickpoint-RCU specification, section Lines, victims and age). Both use the
smallest bank in which requests collide and pass a parked miss. Set 0 has two ways and three line
addresses, so a third address always finds it full. Set 1 has two ways and one address, so its requests
overtake a miss parked in set 0, and its drains must not free the parked miss. A third model,
``rcu_messages_max.m``, is the message model with the late change to FP32 max (section Message model
with FP32 max). ``make model`` runs all three through ``model/murphi/run.sh``, which translates each
model with rumur (Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16 -lpthread``, runs
it with four threads and a 300 s limit, and writes everything under ``build/model/`` (``MODEL_OUT``,
``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` change these). The script exits nonzero when a model reports an error, a deadlock or a cover property that is
not reached, or does not finish.

Message model
-------------

The message model holds the tag table of both sets (valid, marked, address, allocation rank and the
line's data), the queue head, the park (address, sequence number and free flag), the tag unit's
pending age mark, the drain-order queue, the drain grant, the drain reads, the staging FIFO and the east
port. Every rule is one message being taken by its receiver. The queue head, the parked miss and the age
mark each enter L by a rule of their own, so every order among them is explored. The east port takes a
beat whenever it likes, which covers every pattern of back-pressure.

Data is a set of sequence numbers. The n-th update accepted for an address carries number n, also while
it is parked, and a line records the numbers that it has absorbed. Marking and draining work on whole
lines, so the model keeps no sectors. The cut of a line is then the same in every sector by construction,
and the pipeline model shows that every drain read of a sector sees every update that was in L before the
mark.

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
   * - park
     - 1 miss
     - 1 miss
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
queue and wait, and so that a full-set miss can find the queue full with no marked line in its set.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - At most one valid, unmarked line per address. An update never lands in a marked line (assertion
       at the write).
   * - data
     - Each drained copy of an address carries the next contiguous run of its sequence numbers, so every
       accepted update leaves in exactly one copy and in acceptance order. A later update that passed a
       parked one of its address would break the run. When nothing is pending and no line is valid,
       every accepted update has left.
   * - probe data
     - When a probe's reply leaves, every update of its address accepted before the probe has left, in
       this reply or in an earlier drain.
   * - order
     - Every drain item carries its marking number, and the east port checks that items leave in that
       order. This covers probe-miss replies behind lines marked earlier, and a probe reply for an
       address behind an earlier drain of that address.
   * - park
     - While the park is full, no valid, unmarked line has its address, and its free flag is set when,
       and only when, its set has a free way. While the flag is clear, the set holds a marked line.
       These are the facts on which the bank's single free flip-flop and the lookup without a hit check
       rest.
   * - unexpected messages
     - A drain grant with no ungranted item, or an age mark for a line that is not valid and unmarked,
       stops the run with an error.
   * - deadlock
     - Stuttering detection: a state with pending work in which no rule changes the state is an error.
       An ``idle`` rule toggles a spare bit once all work is done, so the final state is not reported.

Pipeline model
--------------

The pipeline model steps the bank one clock cycle per rule. It holds the tag table (valid, marked,
address, rank, a lane valid bit per sector), the SRAM rows (row = entry and sector), the stages L, R,
A1, A2, A3, W and W1, the queue head, the park (address, sector and free flag), the drain-order queue,
and the request and grant registers between the bank and the drain unit (``drain_req`` register, drain
unit grant register, bank grant register, four-cycle grant spacing). Each cycle the rule chooses whether
a new request arrives at the queue head, whether the tag unit takes L for an age mark, and whether the
drain unit grants (when ``drain_req`` is high and the spacing allows). A grant that is held back stands
for a full staging FIFO or for other banks winning the arbitration.

L takes, in this order: a drain read (the bank grant register starts a line's reads, one sector per
cycle, or a probe-miss reply in one slot), an age mark, the parked miss once its free flag is set, the
queue head. An age mark may take any slot without a drain read while the drain-order queue has room,
which covers an urgent mark ahead of the parked miss or a waiting head as well as a mark in an idle slot.
The head stays in place while it waits, and it is looked up again in every slot that it gets. A head to
the parked line address gets no slot until the parked miss has left. The last drain read of a line of the
parked set sets the free flag at the end of its cycle, so the parked miss can take L from the next cycle
on. An update waits in L while an update to the same row is in R or A1. A1 takes the operand from the W
stage register (the A3 result register, distance three), else from W1 (distance four), else from the
SRAM. R samples the SRAM before W writes in the same cycle, so a read in the cycle of a write gets the
old row.

Data is the number of updates applied to a row. L gives every update and drain read the number of
updates that went through L before it for that row. A1 checks the operand of every update and the
value of every drain read against that number, so a lost, doubled or stale update stops the run where
it happens.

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
row without a stall. The address of set 1 is updated in sector 0 only, which halves the state space.
Set 1 never fills, and its rows add no hazard that set 0 lacks.

With two sectors the next grant reaches the bank no earlier than the second cycle after a victim's last
read, so drain reads never keep a parked miss from L in this model, only age marks do. In the design the
next line's first read can fall in the cycle after the last read. The same model was run once with four
sectors, which reaches this case (see Results).

The checks are the ones above: no update lost or applied twice (A1 result equals the number of updates
before it plus one), drain reads see every earlier update, no read of a row whose write has not reached
the SRAM, one unmarked line per address, the two park invariants, every accepted update drained when
the bank is empty, a drain grant only with an ungranted item, and stuttering deadlock detection with the
same ``idle`` rule. The pipeline model numbers updates per row in L, not per address at acceptance, so
the order of a parked update against later requests of its address rests on the message model.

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
     - An age mark never waits in L. It takes a slot only while the drain-order queue has room, and it
       may take any slot without a drain read, ahead of the parked miss and of a waiting head.
   * - waiting request
     - A request that cannot go on stays at the queue head, and drain reads, age marks and the parked
       miss pass it. A miss in a full set with no marked line marks the oldest line once, in its first
       lookup, unless the drain-order queue is full.
   * - park
     - A full-set miss parks if the park is empty and its set has a marked line or the drain-order queue
       has room, and in the second case it marks the oldest line in the same lookup. With the park full
       it stays at the head and marks its own victim if its set has none marked and the queue has room.
       With the park empty, no marked line and a full queue, it stays at the head without marking.
   * - requests to the parked line
     - A head whose line address equals the park's, in any sector, update or probe, is not looked up.
       It marks nothing and pushes no probe item until the parked miss has left.
   * - free flag
     - Set by the last drain read of a line of the parked set while the park is full, cleared when the
       parked miss is looked up. The parked miss is looked up with the hit check off and leaves the
       park whatever the lookup finds, as in the RTL. The park invariants show that it always finds a
       free way. A miss cannot park in the cycle of a last drain read, because both need L, so that
       case of the flag never arises.
   * - new requests
     - A new request reaches the head only in a cycle without a drain read, an age mark or a parked miss
       whose flag is set. A later arrival of the same request covers one that sat in the queue meanwhile.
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

Both models pass. Times are wall-clock with four threads on the project machine, with rumur 2025.02.02,
and varied by up to 13 s between runs with the machine's load (load average 8 to 10 on 15 cores).
Translation and compilation add about 8 s per model.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rcu_messages.m``
     - 14,276,023
     - 42,414,361
     - 65 s
     - no error, no deadlock
   * - ``rcu_bank_pipe.m``
     - 9,934,460
     - 31,974,502
     - 91 s
     - no error, no deadlock
   * - ``rcu_bank_pipe.m`` with four sectors
     - 94,262,557
     - 289,401,568
     - 1,041 s
     - no error, no deadlock

The counts include both values of ``cfg_age_enable``. With one set and three addresses, the models with
the park take 3,759,478 states (messages) and 3,437,083 states (pipeline). The second set multiplies
these by about four and six, and the restriction of set 1 to sector 0 halves the pipeline count again.
Without it the pipeline model takes 20,278,791 states and about 190 s, too close to the limit on a loaded
machine. The four-sector run is not part of ``make model``. It was made once by setting ``sector_count``
to 4. A cover property in a one-set copy of it (50,527,506 states, 373 s) showed that it reaches a parked
miss whose free flag is set while the reads of the next granted line hold L.

To show that each check can fail, copies of the models were run with one rule of the design changed.
Every copy below fails or passes as listed. The copies are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Result
   * - no forward from the A3 result register
     - pipeline
     - read of a row whose write has not reached the SRAM, at distance three
   * - no forward from W1
     - pipeline
     - the same at distance four (read and write of the row in one cycle)
   * - no stall in L
     - pipeline
     - the same at distance one
   * - stall only at distance one
     - pipeline
     - the same at distance two
   * - grant spacing two cycles
     - pipeline
     - grant without an item, because the grant reaches the bank while ``drain_req`` is stale
   * - grant spacing three cycles
     - pipeline
     - passes, so the request handshake alone has one cycle of margin
   * - bank grant register removed (first drain read two cycles after the mark)
     - pipeline
     - passes, so the drain read's distance from the last update has one cycle of margin
   * - waiting head ahead of drain reads
     - pipeline
     - deadlock, because a miss that waits for its victim's way keeps the victim from draining
   * - lane valid bits of a drain beat read in A1
     - pipeline
     - counterexample 3
   * - miss in a full set does not mark the oldest line
     - messages
     - parked set without a marked line (park invariant), and with the park invariants removed a
       deadlock with ``cfg_age_enable`` at 0
   * - hit check ignores the mark
     - messages
     - update written into a marked line
   * - probe-miss reply put ahead of earlier items
     - messages
     - drain item leaves out of marking order
   * - age mark taken without a re-check
     - messages
     - counterexample 1
   * - no hold for requests to the parked line
     - messages
     - a probe of the parked line replies without the parked update
   * - no hold for requests to the parked line
     - pipeline
     - passes, because an update to the parked line finds its set full and waits anyway, and this model
       checks no probe contents
   * - free flag set by the last drain read of a line in any set
     - both
     - the parked miss is looked up in a full set (park invariant). With the park invariants removed its
       update is lost (pipeline) or missing from a probe reply (messages).
   * - queue head looked up ahead of a parked miss whose flag is set
     - both
     - the head takes the free way and the parked miss finds its set full (park invariant)
   * - full-set miss parks with a full drain-order queue and no marked line
     - both
     - parked set without a marked line (park invariant), and with the park invariants removed a
       deadlock (messages)
   * - second full-set miss replaces the parked one
     - messages
     - a probe reply misses the lost update

The age mark ahead of a waiting head, a passing copy of the earlier models, is now part of both models.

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
   7     drain read of way 0 sector 1 in L, way 0 is free and the free flag set at the end of the cycle
   8     the parked miss C allocates way 0 and clears its lane valid bits
   9     the sector 1 read is in A1 and finds its lane valid bit clear
   ===== ==========================================================================

   The beat for sector 1 of A would leave with mask 0 and A's update would be lost. Test
   ``victim_reuse_last_sector``: fill one set with four lines whose sector 3 holds updates in every
   lane, then send a fifth address to the set with a sector-3 update right behind it and east ready.
   Expect the victim's sector-3 beat with mask 0xFF and its sums, and the fifth line's sector 3 holding
   only its own update when it drains.

The other failing copies in the table above that do not concern the park are faults that the RTL could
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

The park rows are faults of the same kind. The parked-miss sequences of the ``set_thrash`` run drive
their cases, with each request that must wait for the park placed right behind a full-set miss.

No counterexample was found in the interface description or in the park as resolved by the decisions
above.

What the models leave out
-------------------------

Both models leave out floating-point values (the testbench checks every result bit), opcodes and the
discard of a request with another opcode, mask bits other than the lane valid bit, reset, the ingress
and its credits, and the other three banks. The message model has no cycle timing, so the latencies,
the grant spacing and the pipeline hazards rest on the pipeline model. The pipeline model has no
staging FIFO or east port and checks no beat order, which rests on the message model. Neither model
checks the fixed latency from ``drain_grant`` to the first ``out_valid`` or the probe latency. The
bank's input queue is replaced by a single head that a new request may enter in any free cycle, which
keeps acceptance order but not the credit loop, so the credit that a parked request keeps and the
queue slot that holds its mask and data are not modelled either.

Set 1 has one address and never fills, so a second full-set miss in another set, which marks its own
victim while the park is full, is in both models but never reached. In the parked set itself a second
miss never marks, because that set holds a marked line until its flag is set (park invariant). The
``set_thrash`` run drives a fifth line into a second full set behind a parked miss. A second set that
fills needs two more addresses and two more updates, and the state space would not fit the time
limit.

Message model with FP32 max
---------------------------

``rcu_messages_max.m`` is the message model with the late change to FP32 max (interface specification,
section FP32 max (late change), and Knickpoint-RCU specification, section Late change: FP32 max). It
keeps the units, messages, bank and park of the message model, and every line also holds the opcode of
the update that opened it. An update of the line's opcode is applied to the line. An update of the
other opcode that hits the line marks it like a victim, with a drain item of its own cause, and stays at
the head. Its next lookup misses, and it then opens a line of its own opcode, parks without marking
when its set is full and the park is empty, or waits at the head while the park holds another miss. The
parked miss is looked up without a hit check as before, so the opcode compare acts only on a hit of the
queue head.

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
       opcode is at the head or in the park, its address has no open line, so its own line opens only
       after the old one is marked. One lookup creates at most one drain item, and an update that has
       changed the opcode creates no further item, so it never marks a victim.
   * - order
     - Drain items leave in marking order, so the change drain leaves ahead of every item that holds
       the changing update. The beats of a line leave in sector order with no other beat between them.
   * - probe data
     - A probe reply, hit or miss, leaves when exactly the updates of its address accepted before the
       probe have left. A probe between two updates of different opcodes therefore replies with the
       earlier line, and a probe after the change replies with the new line behind the change drain.
   * - ownership, park, deadlock
     - As in the message model: one open line per address, the two park invariants, every accepted
       update drained when nothing is pending, and stuttering deadlock detection with the ``idle``
       rule.
   * - reach
     - Cover properties, each an error when it is not reached: an update that changed the opcode in
       the park, such an update waiting at the head behind a parked miss, two opcode changes of one
       address drained, a probe reply between two opcodes, and a probe reply holding a line opened by
       an opcode change.

The model takes these readings, which the RTL must follow. An update of the other opcode that hits
while the drain-order queue is full waits at the head without marking, as a full-set miss does. After
the mark its next lookup is that of a miss, so a full set with the park empty parks it without marking
(the set holds the marked line), and a full park keeps it at the head as a second full-set miss. The
free flag of the parked set is set by the last drain read of any line of that set, the change drain
included.

``model/murphi/run.sh``, as ``make model`` runs it, was run with ``MODEL_THREADS=4`` on the working tree
after commit 35976b6, with rumur 2025.02.02. All three models passed. The times are wall-clock on the project machine at a load average
of 13 to 16 on 15 cores.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rcu_messages.m``
     - 14,276,023
     - 42,414,361
     - 52 s
     - no error, no deadlock
   * - ``rcu_messages_max.m``
     - 8,405,628
     - 23,986,145
     - 42 s
     - no error, no deadlock, every cover reached
   * - ``rcu_bank_pipe.m``
     - 9,934,460
     - 31,974,502
     - 65 s
     - no error, no deadlock

The same model with five updates, set once by ``update_budget``, took 75,632,347 states and 455 s and
passed with every cover reached. It does not fit the time limit and is not part of ``make model``.

Copies of the FP32 max model with one rule changed were run to show that its checks fail. The copies
are not kept in the repository. The first four stopped with the error and trace below within one
second, and the last after the whole state space.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - no opcode compare on a hit, so an update of the other opcode is applied to the open line
     - invariant "a line never mixes opcodes" after 77 states: update A with opcode 0 opens a line,
       update A with opcode 1 is written into it
   * - ``drain_opcode`` taken from the last update through L instead of from the line
     - "drained lane holds an update of the other opcode": update A with opcode 0, update A with
       opcode 1 marks A's line and opens its own, and the old line leaves with opcode 1
   * - the opcode-change drain item put at the front of the drain-order queue
     - "drain item left out of marking order": the change drain of A leaves ahead of a probe-miss
       reply for another address created before it
   * - the free flag not set by the last drain read of an opcode-change drain
     - invariant "parked set full until one of its lines drains". With the park invariants removed
       as well, a deadlock: A and B fill set 0, update A with opcode 1 marks A and parks, a probe of A
       waits behind the park, and A's line drains without freeing the parked miss.
   * - a cover property whose condition is never true
     - the cover is reported as not hit and the run fails

No counterexample to the interface description or the specification was found. The model leaves out
the discard of opcodes 2 and 3, which changes no line, and the mask bits, so the first write of a lane
that earlier updates masked off, and the max arithmetic, rest on the testbench.
