Murphi models of the bank
=========================

The ordering of updates, probes and drains in a bank is checked with explicit-state models in
``model/murphi/``. ``rcu_messages.m`` follows the messages between the bank's units and the drain unit,
one whole operation per step. ``rcu_bank_pipe.m`` follows the bank pipeline cycle by cycle. A third
model, ``rcu_messages_max.m``, is the message model with the late change to FP32 max (section Message
model with FP32 max). All three hold the bank's L stage with three parks and their follower lists
(Knickpoint-RCU specification, section Lines, victims and age). A full-set miss takes a free park and
marks the oldest unmarked line of its set unless the set holds more marked lines than pending parks. A
later update of a parked line with the park's opcode leaves the main list for the park's follower list.
A probe of a parked line follows the park as well while no other probe waits in a list, and it closes
the list, so nothing more joins that list until the probe has gone. While a probe waits in a list, no
other request creates a drain item and no age mark is made. This is called the fence below. The
followers go right after their park has taken its way, and a probe follower is then looked up as a
probe at the main head would be. A park is armed by a drain that ends in its own set and by another
park taking a way of its set, and a look that finds its set still full disarms it. Of several ready
parks the oldest goes first.

The models use the smallest bank in which three parks can be pending. Set 0 has two ways and three line
addresses, and set 1 has one way and two line addresses, so both sets fill. Every pending park counts on
one marked line of its set, so set 0 holds at most two pending parks and set 1 one, and three pending
parks need three drain items in the drain-order queue at once. The addresses are a scalarset, and the map
from address to set is part of the state, so that states which differ only by a renaming of addresses are
explored once.

Each model starts either from an empty bank or from a full bank, in which every way holds a settled line
with one update and set 0 has an older and a younger line. Three parks need three updates from the full
bank and six from the empty one, so the third park is reached from the full bank only. With age marks and
three updates from the full bank the message and pipeline models did not fit the time limit. The message
models therefore explore the full bank without age marks, and the pipeline model gives it two updates
when age marks are enabled.

``make model`` runs all three through ``model/murphi/run.sh``, which translates each model with rumur
(Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16 -lpthread``, runs it with four
threads and a 300 s limit, and writes everything under ``build/model/`` (``MODEL_OUT``,
``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` change these). The script exits nonzero when a model reports
an error, a deadlock or a cover property that is not reached, or does not finish.

Message model
-------------

The message model holds the tag table of both sets (valid, marked, address, allocation rank, the line's
data and the place of its latest update), the main head, the three parks, the tag unit's pending age
mark, the drain-order queue, the drain grant, the drain reads, the staging FIFO and the east port. A park
holds its pending and armed bits, its rank among the pending parks, its line address, the parked request
and a follower list of two requests, each an update or a probe. Every rule is one message being taken by
its receiver. A ready park, the head of a follower list and the main head each enter L by a rule of their
own, in the order of the mechanism. The oldest ready park goes first. A follower list whose park has
taken its way goes next, in the order of the list numbers, and the main head only when no park or list is
ready. A probe at the head of its list waits while the drain-order queue is full. The age mark enters L
by its own rule at any time without a drain read, except while a follower list is ready or the fence is
up, so every order between it and the requests is explored. The east port takes a beat whenever it likes,
which covers every pattern of back-pressure.

Data is a set of sequence numbers. The n-th update accepted for an address carries number n, also while
it is parked or follows a park, and a line records the numbers that it has absorbed. Marking and
draining work on whole lines, so the model keeps no sectors. The cut of a line is then the same in every
sector by construction, and the pipeline model shows that every drain read of a sector sees every update
that was in L before the mark.

Every request has a place in the acceptance order. A drain item created by a request stands at the place
of that request, and an age item stands right after the latest update in its line. The model checks in L
that every new item stands after the item created before it, and the east port checks that items leave in
the order in which they were created. The main head comes after everything in the bank, so only a probe
that waits in a follower list can fall behind an item that is already created. The model therefore keeps
the places of these probes exactly and every other place only as the number of such probes ahead of it,
which adds about one percent to the state space.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sets
     - 2
     - 8
   * - ways per set
     - 2 in set 0, 1 in set 1
     - 4
   * - line addresses
     - 3 in set 0, 2 in set 1
     - any
   * - parks
     - 3
     - 3
   * - follower list of a park
     - 2 requests
     - 4 requests
   * - updates, at most two per address
     - 4 from the empty bank, 3 from the full bank
     - unbounded
   * - probes
     - 2
     - unbounded
   * - drain-order queue
     - 3 items
     - 8 or more
   * - staging FIFO
     - 2 line slots
     - 16 line slots
   * - beats per line
     - 2
     - 4
   * - ``cfg_age_enable``
     - both values from the empty bank, 0 from the full bank, fixed per run
     - quasi-static

The three-item drain-order queue is the smallest that holds the victims of three pending parks, and it is
smaller than the design's so that a request in L can meet a full queue and wait. A probe follower never
meets a full queue, in the models or in the design. No item is created while it waits, and its park takes
its way only after a drain of its set has ended, which has taken an item out of the queue. With two
updates per address a list holds one update and a probe, which is the smallest list in which a probe
closes a list that still has room.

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
     - When a probe's reply leaves, exactly the updates of its address accepted before the probe have
       left, in this reply or in an earlier drain.
   * - item order
     - Every drain item is created in L in the acceptance order of the request that creates it, with age
       items between two requests, and items leave the east port in the order of creation. This covers
       probe-miss replies behind lines marked earlier, a probe reply for an address behind an earlier
       drain of that address, and a probe follower's reply against every item created while it waited.
   * - parks
     - Active parks hold different line addresses, and a pending park has no open line. The pending
       parks of a set never outnumber its marked lines and free ways together, so a park never needs a
       victim of its own, and a pending park whose set has a free way is armed. A line opened by the
       main head while a park of its set is pending, or by a park while an older park of its set is
       pending, stops the run.
   * - followers
     - A follower update always finds its park's line open (error in the follower's rule, and an
       invariant for every ready follower list). A probe is always the last request of its list, and at
       most one probe waits in the lists.
   * - unexpected messages
     - A drain grant with no ungranted item, or an age mark for a line that is not valid and unmarked,
       stops the run with an error.
   * - deadlock
     - Stuttering detection: a state with pending work in which no rule changes the state is an error.
       An ``idle`` rule toggles a spare bit once all work is done, so the final state is not reported.
   * - reach
     - Cover properties, each an error when it is not reached: two parks pending in one set, three parks
       pending, two ready parks, a follower of a pending park, a probe that waits for a park of its line,
       a probe that follows a pending park, a probe that follows an update follower, a probe follower at
       the head of its ready list, an update that waits at the main head for a closed list, a probe that
       waits at the main head for the fence, and a full-set miss that must mark and waits for the fence.

Pipeline model
--------------

The pipeline model steps the bank one clock cycle per rule. It holds the tag table (valid, marked,
address, opcode, rank, a lane valid bit per sector), the SRAM rows (row = entry and sector), the stages
L, R, A1, A2, A3, W and W1, the main head, the three parks, their follower lists, the drain-order queue,
and the request and grant registers between the bank and the drain unit (``drain_req`` register, drain
unit grant register, bank grant register, four-cycle grant spacing). A park holds its pending and armed
bits, line address, sector and opcode, and a follower list holds the kind and sector of each follower, as
in the RTL. The order of the parks is held in the three older-than bits of the RTL, and the model keeps
the rank of every pending park beside them to check the bits. Each cycle the rule chooses whether a new
request arrives at the main head, whether the tag unit takes L for an age mark, and whether the drain
unit grants (when ``drain_req`` is high and the spacing allows). A grant that is held back stands for a
full staging FIFO or for other banks winning the arbitration.

L takes, in this order: a drain read (the bank grant register starts a line's reads, one sector per
cycle, or a probe-miss reply in one slot), an age mark, a ready park (the oldest by the older-than bits),
the head of a follower list whose park has taken its way (lowest list number first), the main head. An
age mark may take any slot without a drain read while the drain-order queue has room, no follower list is
ready and the fence is down, which covers an urgent mark ahead of a ready park or a waiting head as well
as a mark in an idle slot. The main head stays in place while it waits, and it is looked up again in
every slot that it gets. A main head whose line address equals that of an active park follows the park
when it is an update of the park's opcode, or a probe while the fence is down, and the list has room and
is not closed. Otherwise it waits without a lookup. The last drain read of a line arms the pending parks
of its set at the end of its cycle, and a park that takes its way arms the other pending parks of its
set.

An update waits in L while an update to the same row is in R or A1, and so does a follower. A1 takes the
operand from the W stage register (the A3 result register, distance three), else from W1 (distance four),
else from the SRAM. R samples the SRAM before W writes in the same cycle, so a read in the cycle of a
write gets the old row. A probe follower at the head of its ready list marks its park's line, or creates
a probe-miss reply, and waits while the drain-order queue is full.

Data is the number of updates applied to a row. L gives every update and drain read the number of
updates that went through L before it for that row. A1 checks the operand of every update and the
value of every drain read against that number, so a lost, doubled or stale update stops the run where
it happens. The acceptance order of a row is checked in L. Every request in a park or a follower list
was accepted before the main head, so a main-head update that goes into R while an update of its row
waits in a park or a follower list has passed an earlier update. Parks and followers leave in their own
order, and the model checks that a follower finds its park's line open with the park's opcode. A
follower's opcode stays in its queue slot in the RTL, and the model keeps it beside the sector to check
that the line has it.

The pipeline model checks neither the order of drain items nor probe contents, which rest on the message
models.

The model starts either from an empty bank with three updates to come or from the full bank, with three
updates to come without age marks and two with them. The settled lines have one update each in sector 0
with opcode 0. At most one update has opcode 1.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sets
     - 2
     - 8
   * - ways per set
     - 2 in set 0, 1 in set 1
     - 4
   * - line addresses
     - 3 in set 0, 2 in set 1 (sector 0 only)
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
     - 3
     - 3
   * - follower list of a park
     - 2 entries
     - 4 entries
   * - main list
     - the head only
     - 7 slots
   * - updates
     - 3 from the empty bank, 3 from the full bank without age marks and 2 with them
     - unbounded
   * - probes
     - 1
     - unbounded
   * - drain-order queue
     - 3 items
     - 8 or more
   * - grant spacing
     - 4 cycles
     - 4 cycles
   * - ``cfg_age_enable``
     - both values, fixed per run
     - quasi-static

Two sectors are enough for the hazards. The first drain read of a line is the one closest to the line's
last update, and the reads of later sectors come one cycle later each, so they are farther from every
update. Updates to two different sectors of one line cover the case of L passing an update to another row
without a stall. The addresses of set 1 are updated in sector 0 only, which halves the state space. Their
rows add no hazard that set 0 lacks.

Three updates fill a list of two entries only from the full bank, where a miss parks and two updates of
its line follow, and no update is then left to wait for room. A follower that waits at the main head for
a full list is therefore reached as a probe only, here and in the FP32 max model.

With two sectors the next grant reaches the bank no earlier than the second cycle after a victim's last
read, so drain reads never keep a ready park from L in this model, only age marks do. In the design the
next line's first read can fall in the cycle after the last read. A four-sector run of the model of the
single park reached that case, and it has not been repeated since.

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
     - A follower update always finds its park's line open with the park's opcode (error in L, and an
       invariant for every ready follower list). A probe is always the last entry of its list, and at
       most one probe waits in the lists.
   * - parks
     - The pending parks of a set never outnumber its marked lines and free ways together, and a pending
       park whose set has a free way is armed. A line opened by the main head while a park of its set is
       pending, or by a park while an older park of its set is pending, stops the run, so the
       older-than bits are checked against the ranks.
   * - drain grant
     - A drain grant only with an ungranted item.
   * - deadlock
     - Stuttering detection with the same ``idle`` rule as the message model.
   * - reach
     - Cover properties, each an error when it is not reached: two parks pending in one set, three parks
       pending, two ready parks, two ready parks of which the older has the higher number, a ready
       follower list, an update of the other opcode waiting for a park of its line, an update of the
       other opcode that has marked its line, a probe that waits for a park of its line, a probe that
       follows a pending park, a probe that follows an update follower, a probe at the head of its ready
       list, a probe that waits at the main head for a full list, an update that waits at the main head
       for a closed list, and a full-set miss that must mark and waits for the fence.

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
     - An age mark never waits in L. It takes a slot only while the drain-order queue has room, no
       follower list is ready and the fence is down, and it may take any other slot without a drain
       read, ahead of a ready park and of a waiting head.
   * - waiting request
     - A request that cannot go on stays at the main head, and nothing behind it moves. Drain reads, age
       marks, ready parks and ready follower lists pass it.
   * - full-set miss
     - A full-set miss takes the lowest-numbered free park. It marks the oldest unmarked line of its set
       in the same lookup when the set holds no more marked lines than pending parks. With no free park,
       or when it must mark and the drain-order queue is full or the fence is up, it waits at the main
       head without marking. A full-set miss that needs no victim parks also while the fence is up.
   * - full set without an unmarked line
     - The design has four ways and three parks, and a full-set miss must mark only while its set holds
       no more marked lines than pending parks, at most two, so it always finds an unmarked line. The
       sets of the models have fewer ways than there are parks, and a full-set miss that must mark may
       find every line of its set marked. It then waits at the main head as a miss without a free park
       does. This case exists in the models only.
   * - requests to an active park's line
     - A main head whose line address equals that of a pending park, or of a park whose follower list
       is not empty, is not looked up. An update of the park's opcode joins the list when the list has
       room and is not closed. A probe joins it on the same terms while the fence is down, and closes it.
       An update of the other opcode, a request to a closed list, a follower facing a full list and a
       probe while the fence is up wait, mark nothing and push no probe item. A discard passes, because
       it changes no line.
   * - fence
     - While a probe waits in a follower list, no other drain item is created. A probe, an update of
       the other opcode that would mark its line and a full-set miss that must mark wait at the main
       head, and no age mark is made. Updates that hit or allocate, discards, parks without a victim and
       followers go on.
   * - park order
     - Of several ready parks the oldest goes first. The RTL and the pipeline model keep three
       older-than bits (park 0 before 1, 0 before 2, 1 before 2), and a park that is taken becomes the
       youngest. The message models keep a rank among the pending parks instead.
   * - arming
     - The last drain read of a line arms the pending parks of its set at the end of its cycle, and a
       park that takes its way arms the other pending parks of its set. A park is armed from the next
       cycle on. A ready park that finds its set full is disarmed and stays pending. A miss cannot park
       in the cycle of a last drain read, because both need L.
   * - followers
     - The followers of a park go in the L slots after the park has taken its way, ahead of the main
       head and with age marks held off. A follower update that meets an update of its row in R or A1
       waits a cycle. A probe follower is looked up as a probe at the main head is, marking the line or
       creating a probe-miss reply, and waits while the drain-order queue is full. Once the probe has
       gone the list is open again, and once the list is empty the park is free again.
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

``make model`` was run on the working tree after commit b9da4b6 with rumur 2025.02.02. All three models
passed, with every cover property reached. The times are wall-clock on the project machine with four
threads at a load average of 7 to 12 on 15 cores. Translation and compilation add about 20 s per model,
and the whole target took 5 min 49 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rcu_messages.m``
     - 7,970,770
     - 23,269,092
     - 136 s
     - no error, no deadlock, every cover reached
   * - ``rcu_messages_max.m``
     - 3,861,126
     - 10,527,348
     - 68 s
     - no error, no deadlock, every cover reached
   * - ``rcu_bank_pipe.m``
     - 4,191,712
     - 12,151,887
     - 86 s
     - no error, no deadlock, every cover reached

The counts include both values of ``cfg_age_enable``. The models of the two parks, run the same way on
the same day at a load average of 9 to 18, gave the counts below.

.. list-table::
   :header-rows: 1

   * - Model
     - Two parks
     - Three parks and probe followers
   * - ``rcu_messages.m``
     - 2,617,825 states, 27 s
     - 7,970,770 states, 136 s
   * - ``rcu_messages_max.m``
     - 1,768,829 states, 24 s
     - 3,861,126 states, 68 s
   * - ``rcu_bank_pipe.m``
     - 7,733,229 states, 140 s
     - 4,191,712 states, 86 s

The pipeline model is smaller than before because its full bank has no age marks with three updates.
Copies with age marks and three updates from the full bank did not finish. The message model, from the
full bank alone, was stopped after 507 s with 8.4 million states explored and 1.8 million queued, and the
pipeline model after 900 s with 12.3 million explored and 3.3 million queued, each on one thread. A copy
of the pipeline model with four updates from the full bank, without age marks, was stopped after 655 s
with 10.6 million explored and 2.5 million queued. These copies had the drain-order queue and follower
lists of the models above, except that the message model copy had a queue of two items.

To show that each check can fail, copies of the models were run with one rule of the design changed, each
with one thread. The copies are not kept in the repository. The copies in the first table were run on the
models above.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Result
   * - the fence does not hold back a victim, so a full-set miss marks one while a probe follower waits
     - messages, FP32 max
     - drain item created out of acceptance order, after 120,899 states (messages). A miss parks and
       marks the older line, a probe of its line follows, a miss of the marked line's address marks
       the other line, and the probe's reply is created after that victim.
   * - the same
     - pipeline
     - passes (4,176,904 states), because the pipeline model checks no item order
   * - a probe does not close its list
     - messages, FP32 max
     - invariant "a probe is the last follower of its list" after 2,056 states (messages). With that
       invariant removed, invariant "followers of an opened park have its line" after 120,900 states:
       an update joins behind the probe, the probe marks the new line, and the update is left without
       a line.
   * - a probe follower looked up before its park has taken its way
     - messages, FP32 max
     - probe reply left before an update accepted ahead of the probe, after 467,801 states (messages).
       The probe misses, and its one-beat reply leaves while the parked update has not drained.
   * - the same
     - pipeline
     - passes (4,200,462 states), because the pipeline model checks no probe contents
   * - age marks not held off by the fence
     - messages
     - drain item created out of acceptance order. A probe follows a park in set 1, a later update opens
       a line in set 0, and an age mark of that line is created before the probe's reply.
   * - a probe at the main head looked up while the fence is up
     - messages
     - drain item created out of acceptance order
   * - an update of the other opcode marks its line while the fence is up
     - FP32 max
     - drain item created out of acceptance order
   * - the younger of two ready parks first (older-than bits read the wrong way)
     - pipeline
     - line opened ahead of an earlier miss of its set
   * - a park taken into park 2 leaves the bit "1 before 2" unchanged
     - pipeline
     - line opened ahead of an earlier miss of its set. A probe marks a line of set 0, a miss in set 1
       takes park 0, a miss of the probed address takes park 1 without a victim, a third miss takes park
       2, and park 2 opens its line first.
   * - a drain that ends arms no park
     - pipeline
     - a pending park of a set with a free way is not armed (invariant)
   * - a park that takes its way arms no other park
     - both
     - passes with the state counts of the models (7,970,770 and 4,191,712), so this arming never
       changes a state (see below)
   * - age marks not held off by ready followers
     - both
     - the followers' line is marked before they have gone (invariant "followers of an opened park have
       its line")
   * - a full-set miss marks a victim only when its set has no marked line, as with the single park
     - both
     - the pending parks of the set outnumber its marked lines and free ways (invariant), after 227
       states (pipeline)

A park that takes its way arms the other pending parks of its set. The last drain read that freed the way
has already armed every pending park of that set, and a park is disarmed only by a look that finds its
set full, which the oldest ready park of the set makes first. The arming by another park therefore finds
every such park armed, and the models hold it only because the RTL builds it.

The copies below were run on the models of the two parks and have not been repeated on the models above.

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
   * - main head looked up ahead of a ready follower list
     - pipeline
     - deadlock. A follower waiting at the main head for a full list takes every L slot, and the
       followers that would make room never get one.
   * - an update of the other opcode follows the park
     - pipeline
     - update applied to a line of the other opcode

The fence rows and the rows of the older-than bits are faults that the RTL of the three parks could have.
The testbench's ``model_cases`` run has no case for them yet.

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

No counterexample was found in the mechanism of the three parks and their probe followers, or in the
decisions above.

What the models leave out
-------------------------

All three models leave out floating-point values (the testbench checks every result bit), the discard of
opcodes 2 and 3, mask bits other than the lane valid bit, reset, the ingress and its credits, and the
other three banks. A discard passes an active park of its line and otherwise only takes its L slot. The
message models have no cycle timing, so the latencies, the grant spacing and the pipeline hazards rest on
the pipeline model. The pipeline model has no staging FIFO or east port and checks no beat order, item
order or probe contents, which rest on the message models. No model checks the fixed latency from
``drain_grant`` to the first ``out_valid`` or the probe latency.

The bank's main list is replaced by a single head that a new request may enter in any cycle in which it
would be looked up. This keeps acceptance order, because nothing behind a waiting head moves, but not the
slots and credits. A request keeps its slot and credit until it leaves L, so the seven slots bound the
requests held in the parks and follower lists together, which the models do not. Fewer free slots only
hold back arrivals, and nothing in L waits for an arrival.

The follower lists hold two requests, against four in the design. No model makes an update wait for room
in a full list, only a probe, and the order of three or four followers of one park is not explored. The
sets are smaller than the design's, so three pending parks are always two in set 0 and one in set 1, and
three ready parks of one set are not reached. Park 2 is taken only while parks 0 and 1 are pending, and
the updates are then used up, so park 2 is never older than another pending park of its set. The
older-than bits are checked for parks 0 and 1 in both orders and for park 2 as the younger only, and a
fault in the bits that order park 2 ahead of a later park 0 or 1 would pass. For the same reason a
full-set miss that waits because every park is active needs a fourth miss, and no model reaches it,
although the models of the two parks did. A full-set miss that finds every line of its set marked waits
in the models, which the design never meets (section Decisions in the models). The full bank, the only
start that reaches three parks, is explored without age marks in the message models and with two updates
only in the pipeline model, so an age mark among three pending parks is not reached. The pipeline model
lets at most one update carry opcode 1, so two opcode changes of one address rest on the FP32 max model.
The four-sector run of the pipeline model was not repeated.

Message model with FP32 max
---------------------------

``rcu_messages_max.m`` is the message model with the late change to FP32 max (interface specification,
section FP32 max (late change), and Knickpoint-RCU specification, section Late change: FP32 max). It
keeps the units, messages, bank and parks of the message model, and every line and every park also holds
the opcode of the update that opened it or parked. An update of the line's opcode is applied to the line.
An update of the other opcode that hits the line marks it like a victim, with a drain item of its own
cause, and stays at the main head. Its next lookup misses, and it then opens a line of its own opcode or,
in a full set, takes a free park without marking, because its set now holds a marked line more than it
has pending parks. With every park active it waits at the main head. An update to an active park's line
follows the park only with the park's opcode, and with the other opcode it waits at the main head until
the park and its followers have gone. A probe follows the park whatever the park's opcode. A park never
finds a line of its address and a follower update has its park's opcode, so the opcode compare acts only
on a hit of the main head.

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
     - 4 from the empty bank, 3 from the full bank, at most two per address
     - 4 from the empty bank, 3 from the full bank, at most three per address
   * - probes
     - 2
     - 1

Three updates of one address give two opcode changes in a row, and an update that changes the opcode
back. From the full bank they also fill a follower list with two updates, and the probe then waits for
room. One probe is enough to fall between two opcodes or behind a change. The order of probe replies
among themselves and a probe that waits for the fence rest on the message model.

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
       so its own line opens only after the old one is marked. One lookup creates at most one drain
       item, and an update that has changed the opcode creates no further item, so it never marks a
       victim.
   * - order
     - Drain items are created in acceptance order and leave in the order of creation, as in the
       message model, so the change drain leaves ahead of every item that holds the changing update.
       The beats of a line leave in sector order with no other beat between them.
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
       probe reply between two opcodes, a probe reply holding a line opened by an opcode change, three
       parks pending, a probe that follows a park that changed the opcode, a probe follower at the head
       of its ready list, a probe that waits at the main head for a full list, and an update of the
       other opcode that waits for the fence before it marks its line.

The model takes these readings, which the RTL must follow. An update of the other opcode that hits while
the drain-order queue is full or the fence is up waits at the main head without marking, as a full-set
miss that must mark does. After the mark its next lookup is that of a miss. Every last drain read of a
line arms the pending parks of its set, the change drain included.

The figures of the model from ``make model`` are in section Results, together with the copies of the
three-park model that change the fence and the probe followers.

Copies of the FP32 max model of the two parks with one rule changed were run to show that its checks
fail. The copies are not kept in the repository, and they have not been repeated on the three-park model.
The first four stopped with the error and trace below within three seconds, and the last after the whole
state space (1,768,829 states, 88 s with one thread).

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
