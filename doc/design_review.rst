=============================
Knickpoint-RCU design review
=============================

The plan of Knickpoint-RCU was reviewed before any design work, from the requirements and the plan alone, by working concrete cases through it step by step. Rows 1 to 11 come from the design review and rows 12 to 16 from a second review of the plan. Rows 17 to 19 are the cases worked through the three changes made for throughput after the first testbench runs. Rows 20 to 25 come from a review of those three changes and of the parked miss, made from the requirements and the changed specification alone. It found no fault in the ingress's choice of entries, the credits or the pacing beyond row 24, and none in the ordering of the park. Rows 26 to 32 come from a review of the late change to FP32 max, made from the requirements and the changed specification alone, and rows 33 and 34 from the Murphi message model of that change. Rows 35 to 37 come from a review of the 900 MHz speed grade, made from the requirements and the grade's plan alone, which recomputed the scaled slacks of about -78, -112 and +3 ps and found the port budgets, the SRAM timing, hold, the SLVT room, the IR-drop share, the probe cycles and the divided clock sound. Rows 38 and 39 come from a review of the plan's section on the spare cells and the metal-only change of release 1.2, and rows 40 to 42 from a review of its section on the spare cells in the bank of release 1.3. Rows 43 to 47 come from a review of the two parks of release 1.4, made from the interface specification, the mechanism and its RTL, with about 2,200 simulations of the reviewer's own beside the project's runs, and from the Murphi models, which pass with the two parks. Rows 48 to 50 are directed cases worked through the two parks after release 1.4, with the workload's age drains at their reset values and at the workload's threshold. Every fix is part of the Knickpoint-RCU specification and interface specification. The last column names the test, model or run that covers each fix and its result. Testbench results are those of the whole sign-off runs of both levels on commit ef1a0d2, in which every testbench run passes on the RTL and on the final netlists (run record Whole sign-off after the park), unless another run is named. Results of the late change come from its ECO's sign-off runs (run record Late change: FP32 max ECO).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An update U to sector 0 of line X is in L in cycle m while X passes its age threshold. The tag unit marked X outside L, so U still hit X, the grant reached the bank at m+2 and the drain read was in A1 at m+4 while U's sum was still being registered. The beat left without U, and U was written into a freed way.
     - high
     - A line is marked only by an operation in L, and the age mark enters L like a probe. The first drain read then enters L at least three cycles after the mark and four after the line's last update. A waiting request repeats its lookup.
     - ``age_hot`` and ``hazards``, see the run record First testbench runs. The pipeline Murphi model passes (Murphi models of the bank, section Results).
   * - 2
     - With in-order two-entry port buffers and registered ready, two ports that choose one bank in the same cycle lose a slot for good. Uniformly hashed traffic collides in one cycle of four, which caps the unit at 1.75 sectors per cycle (44.8 GB/s).
     - high
     - Four-entry port buffers, and a bank bus may take either of the two oldest entries of each port while keeping acceptance order per bank.
     - In the first runs ``workload`` measured 47.74 GB/s and ``random_banks`` 43.40 GB/s against 51.2 GB/s. With the changes of rows 13 and 17 to 19 they measure 51.18 and 50.47 GB/s, and the workload figure stays an open item 0.02 GB/s short (run record First testbench runs).
   * - 3
     - Choosing ``LANES`` by the cell estimate can give 4 to 7 lanes. Below 8 a sector takes two cycles, the banks take exactly two sectors per cycle, and each drain costs four slots, so throughput falls below 51.2 GB/s.
     - high
     - ``LANES`` is 8, and any other value stops elaboration. The first synthesis count is recorded and corrects the planned size.
     - First synthesis gave 24,604 bank cells against 27,000 with ``LANES`` at 8 (run record Synthesis: first cell count). ``workload``, see the run record First testbench runs.
   * - 4
     - The top and the banks left reset on different edges. After ``rst_n`` low for one cycle, a credit registered before the reset raised a freshly reset counter to five for a four-entry queue, a beat in a bank output register entered an empty FIFO, and the readies stayed high for a cycle while the logic behind them was in reset.
     - high
     - Readies reset from the once-registered copy, and all other logic of both levels from the twice-registered copy, the bank registering the top's first copy at its pin. A transfer in the first reset cycle is discarded, and a line cut off by reset ends without ``drain_last``.
     - ``resets`` passes, with one-cycle and long resets of each clock in mid-traffic (run record First testbench runs).
   * - 5
     - The top had nine scan chains but eight port pairs, and the ``aclk`` chain had no port.
     - high
     - ``scan_in`` and ``scan_out`` are 9 bits wide, and chain 8 holds the ``aclk`` flip-flops.
     - The floorplan check traces 8 chains in the placed bank and 9 in the placed top. The scan shift simulation pushes 256 bits through every chain of the placed bank, of the placed top with stand-in banks and of the assembled top with the placed banks, and passes (``make scan-shift``).
   * - 6
     - Marking the oldest line when the last free way was allocated left three usable ways. Four lines updated in turn in one set then missed on every update, and the east port held the unit to 0.25 updates per cycle.
     - medium
     - A line is marked only when a miss finds its set full with none marked, and the miss waits for the way.
     - ``set_thrash``, see the run record First testbench runs.
   * - 7
     - Victims chosen by age in 16-cycle units could tie, so the line drained depended on grant and ``drain_ready`` timing that the ports do not show, and where an age drain split a line's updates depended on the tick phase.
     - medium
     - Exact allocation order per set picks the victim, and reset fixes the tick phase. The testbench checks each age drain by the contiguous-run rule.
     - ``random_banks`` and ``workload``, see the run record First testbench runs. The message-level Murphi model passes (Murphi models of the bank, section Results).
   * - 8
     - Under the later FP32 max, a lane with its valid bit clear gives max(-0, -2.0) = -0, and a masked-off lane passed through the operation with -0 as operand turns a negative stored value into -0. The change also needs the opcode carried from L to A3.
     - medium
     - An unwritten lane takes the request's value and a masked-off lane keeps its value, neither depending on the opcode. The change's sites are planned with spare cells.
     - ``opcodes``, see the run record First testbench runs. The change's own testbench runs and sign-off are planned.
   * - 9
     - A 40 um spine has too few M4 and M6 tracks, after the router's adjustment and the straps, for the 1,300 nets that cross its middle, so several hundred nets would run 150 to 300 um on M2 through the spine's cells.
     - medium
     - The spine is sized so that M4 and M6 alone carry the crossing nets, and its final height of 54 um was set from global routing of the top with the real bank views.
     - At 54 um global routing stays within the router's reserve on every edge, and detailed routing is clean (run record Top spine and clock balance).
   * - 10
     - The stated outline could not hold its own parts. 160 + 12 + 160 um exceeds 330 um, and a 63 um bank is not a whole number of 0.27 um rows.
     - medium
     - The outline is derived from its parts on the placement grid and locked at RTL freeze.
     - The floorplan check passes on the placed bank and the placed top.
   * - 11
     - An SRAM clock set 100 ps early at the slow corner is only about 50 ps early at the fast corner, which leaves a few picoseconds of hold at the SRAM inputs, less than flat timing can lose against block timing.
     - medium
     - The offset is specified as at least 70 ps at the fast corner, with delay cells as the fallback.
     - SRAM clock leads as given in the Knickpoint-RCU specification, section Clock trees. Hold is +8.3 ps in the bank's whole sign-off run and +5.8 ps in the top's, and flat timing across both levels gives +5.75 ps at the fast corner (run record Whole sign-off).
   * - 12
     - A probe to a line already marked for drain finds no open line, and its not-present reply could leave before the marked line's data.
     - high
     - A probe-miss reply is a drain item placed in the bank's drain order behind every marked line, and that order is kept to the east port.
     - ``probe``, see the run record First testbench runs. The message-level Murphi model passes (Murphi models of the bank, section Results).
   * - 13
     - A miss in a full set blocks its bank until the victim's entry is free. With all four banks missing on full sets at once, the grants are serial, the last bank resumes 19 cycles after its miss, and the port buffers fill.
     - medium
     - Blocking was first kept and the stall absorbed by eight-entry bank queues, any buffered entry free to leave for its bank, and paced age marks (rows 17 to 19), which left the ``workload`` run two stall cycles short of 51.2 GB/s. The miss now waits in a park while requests to other lines pass it, with a seven-entry queue whose eighth slot holds the parked request (rows 20 to 25).
     - ``model_cases`` (four banks missing on full sets while both ports stream) passes. ``workload`` measures 51.20 GB/s with no stall cycle, against 51.18 before (run record Throughput at its cause).
   * - 14
     - A rule that each drained sector equals the sum of some contiguous run of its updates would accept a lost or a duplicated update, because the run was not tied to the previous drain, to the other sectors or to time.
     - high
     - The run starts at the first update not yet drained, has one cut for all four sectors, is bounded in acceptance cycles and by the probes of its bank, and every update must be drained exactly once by the end of a test.
     - ``age_hot`` and the drain check of every run, see the run record First testbench runs.
   * - 15
     - With ``rst_n`` low for one cycle, ``drain_valid`` reset from the first copy was low for one cycle only, while the east output register could still load a beat of the discarded state in that cycle and send it in the next. ``bvalid`` and ``rvalid`` had the same fault in ``aclk``.
     - high
     - ``drain_valid`` is held low while either copy of ``rst_n`` is low, and ``bvalid`` and ``rvalid`` likewise in ``aclk``.
     - ``resets`` passes, with one-cycle and long resets of each clock in mid-traffic (run record First testbench runs).
   * - 16
     - The top-level IR-drop analysis left out the banks' current, although the top grid carries it to the bank supply pins.
     - medium
     - The top analysis applies each bank's total power from its own run, including its 8 mW of SRAM, at that bank's supply pins.
     - Sign-off applies each bank's power from its own run at the bank's supply pins. With it the top first read 3.00%, at the middles of the banks, where the analysis feeds a bank's current in. The grid was then built around those points, and the top reads 1.44% on VDD and 1.40% on VSS against its 2% (run record Top scan gate and power grid).
   * - 17
     - With any buffered entry free to leave, an entry of ``req1`` for bank 2 could pass an older entry of ``req0`` for bank 2 that waits behind entries for a busy bank.
     - high
     - An entry leaves only when no older buffered entry of any port waits for its bank, compared by acceptance order over all buffered entries, so the order per bank is unchanged.
     - The drain check of every run, which predicts each FP32 result bit from the acceptance order, passes in all twelve runs (run record First testbench runs).
   * - 18
     - With eight credits a credit counter of three bits wraps, and a one-cycle reset between a send and its credit return could leave the counter one high.
     - high
     - The counters are four bits wide and reset to the number of credits (eight, seven since the park), and queue and counters leave reset on the same edge as before.
     - ``resets`` (one-cycle and long core resets in mid-traffic) passes.
   * - 19
     - Paced age marks could starve a bank under continuous requests, so that its lines never age out and its sets fill.
     - medium
     - After 48 cycles without a mark a bank issues its next age mark in any L slot, and a bank whose queue has been empty for 16 cycles marks in every free slot.
     - ``age_hot`` (threshold 1 on a hot line under continuous updates) passes.
   * - 20
     - A new line whose updates arrive in consecutive slots of its bank: the first update misses in a full set and parks, the second reaches the head two cycles later and, being to the parked line, waits in L until the victim has drained, so the bank is blocked for about seven cycles after all. At 8 updates per line and closely spaced, a model of the bank gave 1.94 sectors per cycle.
     - medium
     - None in this design. A side queue for requests to the parked line would remove the block but needs about 1,200 flip-flops, which the frozen outline at the starting utilization of 54% cannot hold. The cost is stated in the Knickpoint-RCU specification, section Throughput.
     - Over 40 seeds of the ``workload`` run such requests caused 615 of 2,113 stall cycles, and seed 1, the run that sign-off measures, has none (run record Throughput at its cause).
   * - 21
     - The victim wait was stated as at most 19 cycles. With another bank's item granted in the cycle in which all four banks mark a victim, the last bank's entry is free only 22 cycles after its mark, and with older items in its drain-order FIFO there is no bound.
     - medium
     - The specification gives 22 cycles for that case and states that there is no bound otherwise.
     - ``set_thrash`` prints the longest stall with four banks missing at once, and no check compares it with a bound.
   * - 22
     - The flip-flop that records a free way in the parked set had no stated set and clear conditions. Set again by a later drain in the old parked set, it would let the next parked miss take a way that does not exist.
     - low
     - The flip-flop is set only while the park is full, by the last drain read of a line of the parked set, and cleared when the parked miss leaves. The RTL was already built so, with one more term for a miss that parks in the cycle of a last drain read, which cannot happen because drain reads take L first, so synthesis removes it.
     - ``set_thrash`` parks in every bank with second misses in the same and another set, and ``resets`` resets the core 0 to 11 cycles after a miss parks; both pass (commit f583456). Both Murphi models hold the flip-flop as the RTL builds it and check that it is set exactly when the parked set has a free way (Murphi models of the bank, section Results).
   * - 23
     - The cycle in which a new line's lane valid bits are written was unstated. A parked miss allocates the entry of a victim whose last drain read is still in R, and a clear one cycle later would wipe bits that the parked update had set.
     - low
     - The specification states that the bits are written in the R cycle of the allocating update, which clears the other sectors' bits and sets its own sector's bits to its mask in one write.
     - ``set_thrash`` updates the parked line again in the next slots after it allocates, and ``hazards`` passes.
   * - 24
     - A threshold of 0 was said to mark every line at its first free L slot, which the pacing of age marks contradicts under steady requests.
     - low
     - The specification states that the line becomes a candidate at allocation and the pacing decides when it is marked.
     - ``age_hot`` (threshold 0 and 1 under continuous updates) passes.
   * - 25
     - Updates to other rows were said to enter every cycle, which fails behind a dependent update that waits at the head of the queue.
     - low
     - The specification states the limit. The banks' twofold headroom absorbs it under even spread.
     - ``hazards`` passes, and the ``workload`` run meets 51.2 GB/s.
   * - 26
     - The change's text let the opcode compare act on every lookup, the parked miss's second lookup included. That lookup has no hit check, so the text gave no outcome for a compare there.
     - high
     - The opcode compare acts only on a hit of the queue head, and a lookup from the park has no hit. The specification states it in the tag unit's row of section Late change: FP32 max, and the ECO's RTL gates the hit with the park's pick.
     - ``opcode_change`` parks misses of both opcodes beside changes of their address, and the Murphi message model with FP32 max checks that an update that changed the opcode creates no second item (Murphi models of the bank, section Message model with FP32 max). Both pass on the ECO's RTL.
   * - 27
     - A max passes its winner through stages 2 and 3 as a sum with a zero second operand. By the rule of add, a -0 winner plus +0 gives +0, so a max whose winner is -0 would have drained +0.
     - medium
     - In stage 1 a max registers the winner with a zero second operand, and the sign of a zero result is the winner's sign. The interface specification gives the zero rows of the max table in both orders.
     - ``max_values`` sends the 1,000 max vectors, ±0 in both orders among them, in every lane of every bank, and compares each against the table and against a second max computed from real values.
   * - 28
     - The plan took the opcode registers of the lines, the park and stage A1 as present in the signed-off netlist. Before the change every line holds opcode 0, so synthesis could have removed them as constant, and the ECO would then have needed new flip-flops in the frozen clock tree and scan chains.
     - medium
     - Synthesis keeps every register of the RTL, and the specification states that the patch adds no flip-flop. The ECO stage checks that the scan chains are those of the signed-off layout and lists every clock sink that changed its gate.
     - The ECO stage: scan chains identical, two clock sinks (the ``a1_opcode`` flip-flops) on another existing gate, and the bank ECO's sign-off with ``[frozen]`` placement (run record Late change: FP32 max ECO).
   * - 29
     - The verification plan for the change left the existing tests as they were: ``opcodes`` expected opcode 1 to be discarded, the age check would have taken an opcode-change drain for an early age drain, and the FP32 cross-check compared values, so it could not see a wrong zero sign or NaN.
     - medium
     - The ECO's testbench patch retargets ``opcodes``, counts an opcode change as the cause of a drain in the age check, predicts max from the interface table and compares it bit for bit with a second max, and adds ``opcode_change`` and ``max_values``.
     - The patched testbench passes all twelve runs on the ECO's RTL, and three of them fail on the frozen RTL, where opcode 1 is discarded.
   * - 30
     - The plan did not say what the ECO must pass before it is accepted.
     - medium
     - The specification lists the steps: sign-off of both levels with the patched testbench and a ``[frozen]`` table, flat timing across both levels with the partition budgets, and the flat GDS before and after with an XOR confined to the bank outlines.
     - The ECO's sign-off runs, flat timing and XOR (run record Late change: FP32 max ECO).
   * - 31
     - The change's text did not say what a probe to the address of a parked update of the other opcode does.
     - low
     - The specification states that a probe to the parked line address waits in L until the parked miss has taken its way, like any request to that address.
     - ``opcode_change`` sends probes before, with and after a change, parked misses among them, and passes.
   * - 32
     - Several sentences of the change's sections named opcode 1 a reserved code, or gave the discard pulse for codes 1 to 3.
     - low
     - Corrected in both specifications.
     - None needed, text only.
   * - 33
     - An opcode change that hits a line while the drain-order FIFO is full had no stated outcome.
     - low
     - The specification states that the update waits in L without marking, as every operation that would create a drain item does.
     - The Murphi message model with FP32 max holds this rule and passes, and ``opcode_change`` fills the FIFO with the east port stalled before a change and passes.
   * - 34
     - Whether the drain of a line marked by an opcode change frees a way for a miss parked in the same set was unstated.
     - low
     - The specification states that such a line frees its way like any drained line, so its last drain read records the free way for the parked miss.
     - The Murphi message model with FP32 max passes, and its seeded fault without that rule gave a deadlock (Murphi models of the bank, section Message model with FP32 max).
   * - 35
     - The bank cannot start at 54% once FP32 max is in its RTL. The frozen bank placed 5,258.0 of 9,770.4 um² (53.8%), which leaves 18.0 um² to 54%. The max logic adds about 21.5 um², which gives 54.04%, and synthesis at 1.111 ns can only add to it.
     - medium
     - The area budget of the Knickpoint-RCU specification, section Area budget of the grade's bank, recovers area outside the lanes' critical cones before detailed placement.
     - The floorplan check on the grade's placed bank reads 53.97% (5,273.6 of 9,770.4 um²) after 17.0 um² recovered (run record 900 MHz grade).
   * - 36
     - No single output budget across the bank boundary closes at 1.111 ns. Release 1.0's flat timing gave the top's side of the outputs up to 839 ps and the bank's side of ``scan_out[1]`` about 275 ps, and the two share 1,071 ps. With 850 ps outside, ``scan_out[1]`` fails inside the bank by 54 ps, and with 275 ps inside, flat timing's budget test fails by 43 ps.
     - medium
     - The outputs are budgeted by pin group, with 850 ps outside for ``drain_req`` and ``out_*`` and 790 ps for ``scan_out`` (Knickpoint-RCU specification, section Partition port budgets at the grade).
     - The bank is signed off at 1.111 ns with these budgets, and flat timing across both levels at 1.111 ns checks the budget margins (run record 900 MHz grade).
   * - 37
     - A throughput goal of 57.6 GB/s accepts one lost sector. With 5,999 sectors in the window of 3,000 cycles the testbench prints 57.60, which met that goal, while release 1.0's goal rejected the same case.
     - low
     - The locked goal is 57.605 GB/s, so only two sectors in every cycle (printed 57.61) meet it.
     - The ``workload`` run at the grade measures 57.61 GB/s, with ``random_banks`` at 57.61 GB/s and a probe latency of 11 cycles, in the grade's testbench run through the sign-off command (run record 900 MHz grade).
   * - 38
     - Spare cells in the bank take its starting utilization over 54%. The grade's bank starts at 5,273.6 of 9,770.4 um² (53.97%), 2.4 um² under the limit. Twenty groups of 1.05 um² add 21.0 um² and give 54.19%. Inserting them after the measured placement would only hide planned content from the figure.
     - medium
     - The bank has no spare cells in release 1.2. Bank spares, when they are planned, count in the starting utilization, after about 19 um² more has been recovered outside the lanes' critical cones. Until then a change in the bank is made on all layers (Knickpoint-RCU specification, section Spare cells in the bank).
     - The floorplan check on the grade's bank, which is unchanged from release 1.1, reads 53.97% (5,273.6 of 9,770.4 um²) in the run record 900 MHz grade.
   * - 39
     - A bank laid out again breaks the rest of the plan. With the bank rebuilt, the views of release 1.1 would not match its GDS, so the sign-off command's levels check fails, and an XOR between assemblies with different bank layouts shows base-layer differences inside every bank outline.
     - medium
     - The bank stays the layout of release 1.1, built by the same scripts, and both sides of the XOR use the same bank GDS (Knickpoint-RCU specification, section Spare cells and the metal-only change).
     - The levels check of ``rcu_900`` and ``rcu_900-metal``, and the XOR of the assembly GDS before and after the change (run record Spare cells and the metal-only change).
   * - 40
     - A gate of no overflow at the bank's global route has no fix in the plan. Both builds of the bank's outline ended over the adjusted capacity (2 tracks on 2 edges at 800 MHz, 4 on 4 at the grade), with free tracks on every edge, and the router stops its rip-up rounds once no edge is short of real tracks. The top's three attempts left 18 to 35 edges, and 16 fixed groups make the bank no easier.
     - medium
     - The bank aims at no overflow, with global placement aimed at 90% of the capacity as the first lever. After at most three attempts, any edge still over the adjusted capacity must have free tracks, the detailed router must end with no violation, and the figure and its map are recorded and listed open.
     - The bank's global route ends 1 track over on 1 edge, at the pin column of SRAM 2, with free tracks, after two attempts, and its detailed route ends with no violation (run record Spare cells in the bank). Open item ``bank-900-grt:overflow`` in ``signoff/pending``.
   * - 41
     - Rows of spare groups below the SRAMs miss the lanes. The SRAMs stand flush with the north edge from y = 30.1 to 63.7 um and the lanes lie west of each SRAM's pin column, so a stage-1 register at y = 55 um is 27 um from the highest row that fits below the SRAMs, about 39 um with half the pitch in x.
     - low
     - The north row runs beside the SRAMs at y = 47 um, two groups west of each SRAM's pin column, and the south row at y = 14 um (Knickpoint-RCU specification, section Spare cells in the bank).
     - The spare check on the placed and final bank, with the largest distance from each lane's stage-1 registers, the tag unit and the drain logic to the nearest group (at most 32.00 um, bound 35 um), in ``make own-checks-900`` and, on the placed bank, in CI.
   * - 42
     - The least recovery can still fail the utilization check. 54% of 9,770.4 um² is 5,276.016 um². The printed 5,273.6 can be 5,273.64, and with 16.796 um² of spares and 14.4 recovered the bank starts at 54.0002%, which the check rejects. The baseline also moves once the spares change the placement.
     - low
     - At least 15.5 um² is recovered, so that the bank starts at 5,274.9 um² (53.99%) or less, read unrounded from the floorplan check's log, which now prints the figure to three decimals.
     - The floorplan check on the grade's placed bank reads 53.840% (5,260.347 of 9,770.363 um²), spares included, 30.0 um² recovered (Knickpoint-RCU specification, section Area budget of the grade's bank).
   * - 43
     - A full-set miss blocks its bank for as long as its victim waits for a grant. In the directed case of run ``victim_rounds`` (four banks miss within two cycles every 64 cycles, and the next request of each bank updates the new line), the single park holds that update at the head, bank 0 takes nothing for about 20 cycles, and 12,418 of 12,800 west slots are taken.
     - high
     - Two parks, each with a follower list for later updates of its line, and a full-set miss that marks its own victim unless its set holds a marked line more than it has pending parks (Knickpoint-RCU specification, section Lines, victims and age).
     - ``victim_rounds`` takes every west slot on the mended RTL and fails on the single park, and ``workload`` is measured over a window of 20,000 cycles (run record Two parks for throughput). The three Murphi models pass with the two parks.
   * - 44
     - A slot number of 7 in the queue's lists, which only an unreachable state holds, read past the end of the seven slots. Synthesis left such reads undefined, and the equivalence proof of the placed bank against the RTL ended undecided after 779 s.
     - medium
     - A slot number of 7 reads slot 6, so every read has a value.
     - ``make bank-equiv`` and ``make bank-900-equiv`` prove the placed banks equal to the RTL in CI.
   * - 45
     - A discard (opcode 2 or 3) to a parked line address waited at the main head like a probe, so in the directed case with one discard to the new line in each period the bank took nothing for 16 cycles and both readies fell, 81 stall cycles in 2,612.
     - low
     - A discard changes no line, so it passes a parked line address. A probe or an update of the other opcode to that address still waits for the park.
     - The reviewer's directed run with the fix gives no stall cycle. No run of the project's testbench sends a discard to a parked line.
   * - 46
     - Every drain that ended armed every pending park, so a park of another set spent an L slot on a lookup that found its set still full, and with age drains at their reset values L has little room.
     - low
     - A park is armed by a drain that ends in its own set and by the other park taking a way of its set.
     - ``workload`` over a window of 20,000 cycles (run record Two parks for throughput). The pipeline Murphi model checks that a park whose set has a free way is armed.
   * - 47
     - The acceptance-order rule let only a full-set update pass later requests to other line addresses, but its followers do too. No port can observe it.
     - low
     - The interface specification's section Acceptance order names the followers.
     - Text only.
   * - 48
     - A third full-set miss in a bank waits at the main head while both parks are in use. With three misses in three full sets of each bank in every 64-cycle round and both ports busy, the third miss of banks 2 and 3 waits 10 and 11 cycles for a park, the seven slots fill, and 12,300 of 12,800 west slots are taken.
     - high
     - Three parks, each with its follower list (Knickpoint-RCU specification, section Lines, victims and age). The bank with three parks places at 53.670% after synthesis searches for least area, as at the grade.
     - ``third_miss_rounds`` takes all 12,800 west slots at seeds 5 to 8 and fails on the two parks (run record Three parks and probe followers).
   * - 49
     - A probe to a parked line address waits at the main head for the park's whole wait, and the requests behind it, which are to other lines, wait with it. With one new line per bank and round and a probe of it with the miss, 12,300 of 12,800 west slots are taken.
     - high
     - The probe follows the park as the last entry of its list. Until it has gone, a request that would create a drain item waits at the main head and no age mark is made, so drain items keep the acceptance order.
     - ``probe_rounds`` takes all 12,800 west slots at seeds 5 to 8 and fails on the two parks. The Murphi models hold the probe followers (Murphi models of the bank).
   * - 50
     - Drain reads take L first, and a bank whose drain-order FIFO holds two or three lines while the other banks hold none is granted them back to back. L then serves no request for 8 to 12 cycles while the bank receives one request every two cycles, and the seven slots, some held by parks, fill. The workload over 20,000 cycles loses 7 to 275 west slots at seeds 1 to 12.
     - high
     - None kept. A bank that withheld its drain request for three cycles after each line while requests waited, or while fewer than three slots were free, lost more slots on average, because its parks then waited longer for their victims. A queue slot more needs about 300 flip-flops, which the bank's 54% starting utilization cannot hold.
     - ``workload`` at seeds 1 to 12 (run record Three parks and probe followers). The miss stays open.
