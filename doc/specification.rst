============================
Knickpoint-RCU specification
============================

Knickpoint-RCU is the FP32 reduction coalescing unit of a GPU L2 slice. Reductions from the shader crossbar are merged here before they reach the L2 data array. Requests enter on the west edge and are steered by a hash of the line address to one of four identical banks, where they are added into partial sums held in SRAM. A line leaves on the east edge as four 256-bit beats when its set fills, when it ages out, or when a probe asks for it. The unit is built in ASAP7 for 800 MHz as a top level with four hardened bank partitions, about 117,000 synthesized cells and 20 SRAMs in all.

Everything visible at the ports and registers is specified in the Knickpoint-RCU interface specification. This document describes how the design meets it.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Sign-off configuration
   * - top
     - ``rcu``
     - one
     - about 17,900 of its own
     - ``signoff/rcu.toml``
   * - bank partition
     - ``rcu_bank``
     - ``u_bank0`` to ``u_bank3``
     - about 28,000 each
     - ``signoff/rcu_bank.toml``

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Module
     - Function
   * - top
     - ingress
     - ``rcu_ingress``
     - Port buffers of ``req0``, ``req1`` and ``probe``, bank hash, per-bank order, credit counters
   * - top
     - drain
     - ``rcu_drain``
     - Drain arbiter, staging FIFO with its empty-FIFO bypass, east output register
   * - top
     - registers
     - ``rcu_regs``
     - AXI4-Lite slave, configuration registers, event counters
   * - top
     - staging memory
     - ``rcu_sram_64x64``
     - Wrapper of ``fakeregfile_64x64``, four instances
   * - bank
     - input queue
     - ``rcu_bank_queue``
     - Seven slots of request or probe, the main list and the two follower lists, credit return
   * - bank
     - tags
     - ``rcu_bank_tags``
     - 32 entries with tag, state, opcode, age, allocation rank and lane valid bits in flip-flops, allocation, victim choice, age marks, drain order
   * - bank
     - pipeline
     - ``rcu_bank_pipe``
     - Hazard check, SRAM read, operand select, adder lanes, write back, drain reads
   * - bank
     - adder lane
     - ``rcu_fp32_add``
     - Three-stage FP32 adder, eight instances
   * - bank
     - partial-sum memory
     - ``rcu_sram_128x64``
     - Wrapper of ``fakeregfile_128x64``, four instances

The bank has one parameter, ``LANES``, the number of adder lanes, and only 8 is built. Any other value stops elaboration, because the bank then instantiates ``rcu_bank_lanes_must_be_8``, a module that does not exist. With 4 lanes a sector would take two cycles, and the four banks would take exactly the two sectors per cycle that the ports deliver, so every drain read or uneven spread would push throughput below its limit. Four lanes therefore remain possible only for a slower derivative, which would need a different pipeline with half-row sequencing and other hazard distances. That pipeline is not built. 5 to 7 lanes are not used because a sector holds 8 lanes.

The planned cell counts were first 13,000 for the top and 27,000 for the bank. They were corrected to the figures above from synthesis. The first synthesis gave 24,604 cells for the bank and 17,852 for the top's own logic (run record Synthesis: first cell count). The top is larger than planned mainly because of the ingress's four bank-bus multiplexers, which take about 5,000 cells. The bank grew to 26,721 cells with its eight-entry input queue (run record Whole sign-off) and to 27,258 with the park register (run record Throughput at its cause).

The sign-off configuration of each level caps its synthesized cell count at twice the first estimate, 54,000 for the bank and 26,000 for the top. The cap only guards against runaway growth, because synthesis settings alone can move a count by about half. The planned sizes are the figures in the table, and the synthesis record compares each level with them.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns
     - Everything except the register port
   * - ``aclk``
     - 2.5 ns
     - AXI4-Lite slave and configuration registers

``aclk`` is ``clk`` divided by two outside the unit, with its rising edges aligned to every other rising edge of ``clk``. The SDC declares it as a generated clock on the ``aclk`` port with ``clk`` as master, so paths between the domains are timed as ordinary synchronous paths and no synchronizer is needed. The event counters live in the ``clk`` domain and are read through the ``aclk`` read-data register, and the configuration registers drive the banks' ``cfg_*`` pins, which are captured by ``clk``. Both are timed single-cycle paths of ``clk``.

Every flip-flop has a synchronous reset or none, because the ASAP7 scan flip-flops have no asynchronous reset. ``rst_n`` is registered at the west edge into ``rst_q1`` and once more into ``rst_q2``. ``rst_q1`` resets the three west ready flip-flops, ``rst_q2`` resets all other top logic, and ``drain_valid`` is held low while either copy is low. Each bank's ``rst_n`` pin receives ``rst_q1`` and registers it once at the pin, so every register of both levels enters and leaves reset on the same edge as ``rst_q2``. ``arst_n`` is treated the same way in the ``aclk`` domain with ``arst_q1`` and ``arst_q2``, where ``arst_q1`` resets ``awready``, ``wready`` and ``arready``, and ``bvalid`` and ``rvalid`` are held low while either copy is low. The resulting cycles at the ports are given in the interface specification, section Reset.

No clock gate is instantiated in the RTL. Registers are written with enables, and synthesis infers ``ICGx1_ASAP7_75t_R`` gates whose test enable is tied to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Constraints
   * - ``func``
     - ``clk`` 1.25 ns, ``aclk`` 2.5 ns
     - ``scan_en`` = 0
     - ``constraints/rcu_func.sdc``, ``constraints/rcu_bank_func.sdc``
   * - ``shift``
     - every clock 10 ns
     - none, so that ``scan_en`` itself is timed
     - ``constraints/rcu_shift.sdc``, ``constraints/rcu_bank_shift.sdc``

Setup is closed at the slow corner (SS, 0.63 V, 100 C) with OCV, and hold at the slow and fast corners, with 40 ps of setup and 10 ps of hold uncertainty. Placement and repair use one SDC with ``scan_en`` left free, so that the shift paths also receive hold repair. ``scan_en`` switches only between shift and capture, with the clock at the shift period, so the flow SDC holds its setup false at the functional period, and the ``shift`` mode of sign-off times its tree to every scan flip-flop and clock gate at 10 ns.

Top level
=========

Ingress
-------

Each request port has a four-entry buffer and the probe port a two-entry buffer. Each ready comes from a flip-flop and is high when the buffer will have a free entry in the next cycle, because the west budget leaves about 600 ps inside the unit. The ingress computes the bank of every buffered entry and drives one bus per bank, which carries one request or probe per cycle. It sends on a bank bus only against a credit. A bank has seven credits, one per entry of its input queue, which are spent when an entry is put on the bus and returned by the bank's ``credit_return`` pulse. A request keeps its slot and its credit until it leaves L, so a parked miss and the updates that follow it keep theirs while they wait (section Lines, victims and age).

A bank bus may take any buffered entry of either request port or of the probe buffer, but only an entry that is the oldest buffered entry for that bank in acceptance order (by cycle, and within a cycle ``req0``, ``req1``, ``probe``). A port whose oldest entries wait for a busy bank therefore keeps sending to the others, and one port can send several entries in one cycle to different banks. The plan first allowed only the two oldest entries of each port; with that window the first workload run lost slots whenever both of a port's oldest entries waited for one bank, so the window was widened to the whole buffer (run record First testbench runs). With strictly in-order buffers two ports that choose one bank in the same cycle lose a slot that is never recovered, which limits uniformly hashed traffic to 1.75 sectors per cycle. The per-bank order is the acceptance order on which every FP32 result depends.

Drain unit
----------

A bank holding a drain item raises ``drain_req``. The drain unit grants the requesting banks round-robin, one grant at a time, each a one-cycle pulse from a flip-flop, and only while the staging FIFO has a free line slot. Grants are at least four cycles apart, so the beats of successive grants never meet at the FIFO write port. The granted bank emits its oldest drain item with a fixed latency of four cycles from the grant at its pin to ``out_valid``. One flip-flop stage in each direction separates the drain unit from each bank.

The staging FIFO holds 16 line slots as 64 beat rows of 256 bits across four ``fakeregfile_64x64`` macros, where macro ``k`` holds lanes ``2k`` and ``2k+1``. The address, opcode, per-beat masks, probe and present flags and beat count of each slot are held in flip-flops. When the FIFO is empty and the east output register is empty or being emptied, a beat passes straight into the east output register. The east port sustains one beat per cycle while it carries line drains. Each grant sends one drain item, so probe-miss replies leave at most one every four cycles once the staging FIFO is empty.

Register block
--------------

The AXI4-Lite slave serves one write and one read at a time, which may overlap. The configuration registers drive ``cfg_age_enable`` and ``cfg_age_threshold`` of every bank. The event counters count in the ``clk`` domain from strobes of the ingress, the drain unit and the banks' ``evt_discard`` pins. The register map is given in the interface specification, section Registers.

Throughput
----------

Each request port carries one 32-byte sector per cycle, so the unit takes 2 x 32 B x 800 MHz = 51.2 GB/s when both ports are busy. A bank with 8 lanes takes one sector per cycle, so the four banks offer twice the port rate and absorb uneven spread, drain reads and dependent-update waits.

The east port carries one beat per cycle and a line is four beats, so the unit drains at most one line every four cycles. Sustained intake of two sectors per cycle therefore requires traffic whose line reuse fits the east port, with an average of at least 2 x 4 = 8 updates per drained line. With less reuse the east port sets the rate whatever the banks do.

A miss that finds its set full needs its victim's entry. For a lone bank the entry is free seven cycles after the mark (section Probe latency gives the timeline). Grants are four cycles apart, so when all four banks mark a victim in the same cycle just after another item has been granted, the last bank's entry is free 22 cycles after its mark, and with older items in a bank's drain-order FIFO or a full staging FIFO there is no bound. Meanwhile the bank still receives one request every two cycles. The miss therefore waits in a park, and the later updates and a probe of its line in the park's follower list, while every other request goes on through L (section Lines, victims and age). A bank holds three parks, so two more full-set misses, or updates to lines that wait for their age drains, also wait aside.

The remaining waits at the main head are a fourth full-set miss while three parks are in use, an update of the other opcode to a parked line address, a fifth follower of one park, a request to a line whose list a probe has closed, and a miss that must mark a victim while the drain-order FIFO is full. While a probe waits in a follower list, a request that would create a drain item also waits at the main head. Every line drain also takes four L slots for its drain reads, and the seven queue slots, of which pending parks and their followers hold up to seven, must cover the L slots that drain reads take in a row. With the workload's age threshold of 16 ticks, lines drain often, and a bank whose L serves two or three drains in a row while both ports send to it can still run out of slots (run record Three parks and probe followers).

Probe latency
-------------

A probe that hits, with no contention, counted from the cycle of its west handshake:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - West handshake, the probe buffer captures the probe
   * - 1
     - Ingress selects the entry, hash, bank bus register
   * - 2
     - Bank input register at the bank pin
   * - 3
     - L: tag lookup, line marked, ``drain_req`` register
   * - 4
     - Drain unit arbitrates, grant register
   * - 5
     - Bank grant register at the bank pin
   * - 6
     - L: drain read of sector 0
   * - 7
     - R: SRAM samples the read address
   * - 8
     - A1: read data, forwarding select, bank output register
   * - 9
     - Drain unit input register
   * - 10
     - Bypass into the east output register
   * - 11
     - ``drain_valid`` high with the first beat

The latency is 11 cycles against a limit of 12. A probe that misses creates a one-beat drain item at the same L step, and the item takes the same path without an SRAM read, so its latency is also 11 cycles.

Bank partition
==============

Ports
-----

Every bank output comes from a flip-flop, and every input other than ``clk`` and the scan ports enters a flip-flop at the pin (the bank input register), so the partition budgets are register to pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - The top's ``rst_q1``, registered once more at the pin
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Eight chains, ``scan_out`` tied low in the RTL until stitching
   * - ``in_valid``
     - in
     - 1
     - One transfer per cycle, only against a credit
   * - ``in_probe``
     - in
     - 1
     - The transfer is a probe, and data, mask and opcode are ignored
   * - ``in_opcode``
     - in
     - 2
     - Request opcode
   * - ``in_addr``
     - in
     - 35
     - Address bits [39:5], line and sector
   * - ``in_mask``
     - in
     - 8
     - Lane mask
   * - ``in_data``
     - in
     - 256
     - Lane ``i`` in bits [32i+31:32i]
   * - ``credit_return``
     - out
     - 1
     - One-cycle pulse per queue entry freed
   * - ``drain_req``
     - out
     - 1
     - High while the bank holds a drain item not yet granted
   * - ``drain_grant``
     - in
     - 1
     - One-cycle pulse from the drain unit
   * - ``out_valid``
     - out
     - 1
     - One beat per cycle, without back-pressure
   * - ``out_data``
     - out
     - 256
     - Lanes whose mask bit is 0 are zero
   * - ``out_mask``
     - out
     - 8
     - Lane valid bits of the beat's sector
   * - ``out_addr``
     - out
     - 35
     - Address bits [39:5] of the beat
   * - ``out_opcode``, ``out_last``, ``out_probe``, ``out_present``
     - out
     - 2, 1, 1, 1
     - As ``drain_opcode``, ``drain_last``, ``drain_probe``, ``drain_present``
   * - ``cfg_age_enable``, ``cfg_age_threshold``
     - in
     - 1, 8
     - Quasi-static configuration from the register block
   * - ``evt_discard``
     - out
     - 1
     - One-cycle pulse per request discarded for its opcode

Address mapping
---------------

.. list-table::
   :header-rows: 1

   * - Field
     - Definition
   * - bank
     - ``addr[8:7] ^ addr[10:9]``
   * - set
     - ``addr[11:9]``, 8 sets of 4 ways
   * - tag
     - ``{addr[39:12], addr[8:7]}``, 30 bits
   * - entry
     - ``set * 4 + way``, 5 bits
   * - SRAM row
     - ``{entry, sector}``, 7 bits, 128 rows

The tag keeps the line address bits that the set does not, so the bank rebuilds ``addr[39:7]`` from set and tag without knowing its own number. SRAM ``k`` of a bank holds lanes ``2k`` (bits [31:0]) and ``2k+1`` (bits [63:32]) of every row.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L
     - Tag lookup, allocation, marking, hazard check, row address registered
   * - R
     - SRAM samples the read address
   * - A1
     - SRAM data, operand select, adder stage 1
   * - A2
     - Adder stage 2
   * - A3
     - Adder stage 3, result registered
   * - W
     - SRAM samples write address, data and lane mask
   * - W1
     - Result held for one more cycle for forwarding

An update to a row that entered L ``d`` cycles earlier meets that update's result as follows. At ``d`` = 3 the A3 result register holds it, and at ``d`` = 4 the W1 register holds it, since the SRAM read in R coincides with the write and returns the old data. From ``d`` = 5 on the SRAM holds it. At ``d`` = 1 or 2 the result does not yet exist, so the later update waits in L and repeats its lookup every cycle. A dependent update can therefore enter every third cycle, and updates to other rows every cycle as long as no dependent update waits ahead of them in the queue, since a waiting update holds the head.

L is given first to a drain beat, then to an age mark, then to a park that may have a free way, then to the followers of a park that has taken its way, and last to the main head of the input queue. The bank grant register supplies the first beat of a granted item, which is the drain read of sector 0 or a probe-miss reply, and the drain register supplies the reads of sectors 1 to 3 in the following cycles. A request that must wait at the main head repeats its lookup whenever L is free, so an age mark also goes ahead of it. The Murphi models show that this order is safe (Murphi models of the bank, section Results). A waiting request must never go ahead of drain reads, because a miss that waits for its victim's way would then keep the victim from draining. A request whose opcode is not 0 passes L in its turn, changes nothing and pulses ``evt_discard``; after the late change this holds for opcodes 2 and 3 only (section Late change: FP32 max). An input queue entry that arrives in the bank input register while the queue is empty and L is free enters L in the next cycle.

A lane whose valid bit is clear takes the request's value by the first-write rule, and a lane outside the request's mask keeps its stored value. Neither rule depends on the opcode. The FP32 rules themselves are given in the interface specification, section FP32 arithmetic.

Lines, victims and age
----------------------

A line is marked for drain only by an operation in L, which is one of a miss that finds its set full, a probe that hits, or an age mark, and after the late change also an update that hits a line of the other opcode. A marked line takes no further updates and is invisible to the hit check, so a later update to the same address allocates a new way.

A miss takes the lowest-numbered free way of its set. A miss that finds every way valid leaves the main list for one of the bank's three parks and waits there until a way of its set is free. Each pending park of a set counts on one marked line of that set, so the miss first marks the oldest unmarked line of its set as its victim, unless the set already holds more marked lines than pending parks. It waits at the main head instead while all three parks are in use, or while it must mark and the drain-order FIFO is full. A park holds the address, opcode and slot number of its miss in the tag unit. The age of a line within its set is its exact allocation order, held as a 2-bit rank per way, so the victim never ties.

A later update to the line address of a park, with the park's opcode, follows the park. It leaves the main list for the park's follower list, which holds four slot numbers. A probe to that address follows the park as well and closes its list, unless another probe already waits in a follower list of the bank. An update of the other opcode to that address, a fifth follower, a request to a closed list and a probe while another probe waits stay at the main head, while a discard, which changes no line, passes. A park stays in use until its miss has taken a way and its followers have left. Every other request goes on, so each line still takes its updates in acceptance order.

A probe in a follower list creates its drain item only when its turn in L comes, so while it waits no other drain item is created. A probe, a full-set miss that must mark a victim and an update that would mark a line of the other opcode wait at the main head, and no age mark is made. Updates that hit or allocate a line, discards and parked misses that need no victim go on. Every victim and probe reply is therefore still created in L in acceptance order, and no drain can tell the difference.

A pending park is looked up in place of the main head once a drain has ended in its set, or another park has taken a way of its set, since its last lookup, and of several ready parks the oldest goes first, so the lines of a set open in acceptance order. Once a park has taken its way, its followers are looked up in the next free slots, ahead of the main head, the lists of parks 0, 1 and 2 in that order. Each update hits the new line, or waits a cycle for a hazard, and a probe hits it and marks it as a probe at the main head does, or waits while the drain-order FIFO is full. No age mark is made while such followers wait, so the new line stays open for them.

A tick counter of 4 bits, whose phase is fixed by reset, makes a tick every 16 cycles. Each valid line has an 8-bit age count, cleared at allocation, incremented on each tick and saturating at 255. When ``cfg_age_enable`` is 1, the tag unit registers in every cycle, as age candidates, the valid lines whose count is at least ``cfg_age_threshold``. It offers an age mark for one of them only while the drain-order FIFO has room. The mark takes an L slot like a probe, and in L it checks again that its line is valid and unmarked. A line that a probe or a full-set miss has marked in the meantime is therefore not marked twice, and a mark never reaches a line allocated after its candidate was registered, because a freed entry stays invalid for at least one cycle. The check answers counterexamples 1 and 2 of the Murphi models of the bank. A threshold of 0 makes every line a candidate from its allocation on, and the pacing below decides when it is marked.

Age marks are paced so that lines which pass their threshold on one tick do not take L and the drain unit in one burst. While requests arrive, a bank issues an age mark at most once in 16 cycles and only in a slot that the queue leaves free, or in any slot once 48 cycles have passed since its previous mark, so that a busy bank still ages its lines out. Once its queue has been empty for 16 cycles, a bank issues a mark in every free slot. The pacing moves when a line drains, never what it contains.

Because the mark happens in L, a line's last update has left L at least one cycle before the mark, and the first drain read enters L at least three cycles after it. Every drain read is therefore at least four cycles behind the last update of its row and takes the result from W1 or from the SRAM without waiting.

Drains
------

Marking a line, or a probe miss, creates a drain item at the tail of the bank's drain-order FIFO, which holds 8 items. An operation in L that would create an item while that FIFO is full waits in L. After ``drain_grant`` the bank emits its oldest item. A line leaves as four drain reads of sectors 0 to 3 in consecutive cycles with ``out_last`` on sector 3, and a probe-miss reply as a single beat without a read. A drain read is a pipeline operation without add and write, so it sees every earlier update through the same forwarding. The entry becomes free once its last drain read has left L. Each drain read takes its sector's lane valid bits and the line's tag and opcode in R, before a new line can overwrite them. A new line can be allocated to the entry while the last drain read is in R, but its tag and opcode are written at the end of that cycle, and its lane valid bits are written one cycle later, in the R cycle of the allocating update, which clears the bits of the other sectors and sets its own sector's bits to its mask in one write. This answers counterexample 3 of the Murphi models of the bank.

Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Contents
   * - partial sums
     - ``fakeregfile_128x64``
     - 4 per bank, 16 in all
     - 8.36 x 33.6
     - 32 lines of 4 sectors
   * - drain staging
     - ``fakeregfile_64x64``
     - 4 at the top
     - 8.36 x 28.0
     - 16 lines of 4 beats

Both macros are 1R1W with 218 ps from clock to output and 50 ps of setup and hold, characterized at a typical corner only, so sign-off applies a 10% derate to them and every timing figure that involves them is an estimate. A read of the row being written returns the old data, and no path depends on reading a row in the cycle it is written.

The macro clock pins are fed from an early branch of the clock tree, at least 70 ps ahead of the flip-flops at the fast corner, which was planned as about 140 ps at the slow corner. This covers the derated hold of 55 ps at the macro inputs without delay cells. A flip-flop to SRAM path then keeps the period less the slow-corner lead, the derated setup of 55 ps and the 40 ps uncertainty, less the launching clock-to-output. In the bank, whose lead is the larger (section Clock trees), that is 1,250 - 191 - 55 - 40 = 964 ps. The read data reach A1 earlier by the same lead. Delay cells at the macro inputs remain the fallback if the lead cannot be held.

For the IR-drop analysis each ``fakeregfile_128x64`` is taken at 2.0 mW and each ``fakeregfile_64x64`` at 1.2 mW. These are estimates from the abstract models.

Floorplan
=========

Outline
-------

The banks stand in two rows with a horizontal spine of top logic between them. The north banks are placed R0 and the south banks are mirrored about the x axis, so every bank's signal pins face the spine. ``u_bank0`` is placed north-west, ``u_bank1`` north-east, ``u_bank2`` south-west and ``u_bank3`` south-east. The outline is derived from its parts on the ASAP7 placement grid of 0.054 um sites and 0.27 um rows.

.. list-table::
   :header-rows: 1

   * - Part
     - Grid
     - Size (um)
   * - bank width
     - 3,400 sites
     - 183.600
   * - channel between banks
     - 216 sites
     - 11.664
   * - outline width, 2 banks and 1 channel
     - 7,016 sites
     - 378.864
   * - bank height
     - 238 rows
     - 64.260
   * - spine height
     - 200 rows
     - 54.000
   * - outline height, 2 banks and the spine
     - 676 rows
     - 182.520

The outline is therefore 378.864 by 182.52 um, 2.08 times as wide as tall. The bank outline of 183.6 by 64.26 um follows from its starting utilization (section Bank interior).

The outlines were frozen with the RTL and are the bound on each level's die area.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Die area (um²)
   * - ``rcu_bank``
     - 183.600 (3,400 sites)
     - 64.260 (238 rows)
     - 11,798.136
   * - ``rcu``
     - 378.864 (2 banks and a 216-site channel)
     - 182.520 (2 banks and a 200-row spine)
     - 69,150.257 The bank width follows from its utilization (section Bank interior). The channels are plain and within the 12 um limit. Each is a multiple of 0.432 um, the common grid of the 0.054 um site and the 0.048 um M5 pitch of the bank pins, so the pins of the east banks lie on their tracks. The spine has an even number of rows, so that the north banks start on a row of the same orientation and rail order as their own first row, and the mirrored south banks match by symmetry.

The spine was planned at 186 rows (50.22 um) from the track count of section Spine width. With the real bank views, global routing of the top at about 50 um left 114 to 133 tracks over the adjusted capacity, in bands along both bank pin edges. At 54 um the overflow fell to 52 to 61 tracks, all within the router's 25% reserve of each edge, and detailed routing ended without a violation (run record Top spine and clock balance).

The ingress sits at the west end of the spine beside the request pins, and the drain unit with its four SRAMs at the east end beside the drain pins. The register block sits at the centre of the spine and is fed from the AXI pins on the north edge through the channel between the north banks. The channel between the south banks carries the scan ports.

Spine width
-----------

Top-level signal routing uses M1 to M7, and the banks use M1 to M6. M7 runs north and south and M8 and M9 carry power, so no top wire can cross a bank from west to east, and every horizontal net of the top runs in the spine on M2, M4 or M6. The table counts the nets that cross the spine's middle.

.. list-table::
   :header-rows: 1

   * - Nets crossing the middle of the spine
     - Count
   * - Bank bus and ``credit_return`` of ``u_bank1`` and ``u_bank3`` (2 x 304)
     - 608
   * - Beat bus, ``drain_req`` and ``drain_grant`` of ``u_bank0`` and ``u_bank2`` (2 x 307)
     - 614
   * - Configuration, ``evt_discard``, counter strobes, bank reset
     - about 20
   * - Scan chains and ``scan_en``
     - about 25
   * - Total, planned as
     - 1,300

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks in 54 um
     - Use
   * - M2
     - 7 per row
     - 1,400
     - Left to the spine's own cells
   * - M4
     - 0.048
     - 1,125
     - Crossing nets
   * - M6
     - 0.064
     - 843, of which the four strap pairs take about 48
     - Crossing nets

The spine is sized so that M4 and M6 carry the crossing nets alone and M2 serves the pin access and local nets of the spine's cells. In 54 um these two layers give 1,125 + 795 = 1,920 tracks, and the router's capacity adjustment of 0.25 leaves 1,440 for the 1,300 crossing nets. The smallest even row count that meets this is 182 rows, with 1,306 tracks, which set the planned 186 rows. A spine of 40 um would offer about 1,056 tracks and push several hundred nets onto M2 through the spine's cells.

The middle cut does not limit the spine as built. In the trial placement of the top 1,280 to 1,300 nets crossed the middle, as counted above, and global routing at 50 um filled 65% of the adjusted M4 tracks and 51% of the adjusted M6 tracks there. The measured crowding sits in bands along the two bank pin edges, where each bank's 640 signal pins fan out into the spine, and it set the final height (section Outline).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - ``req0_*``, ``req1_*``, ``probe_*``, ``clk``, ``rst_n``
     - 660
     - Spine section
   * - east
     - ``drain_*``
     - 311
     - Spine section, beside the drain unit
   * - north
     - ``s_axi_*``, ``aclk``, ``arst_n``
     - 100
     - Channel between the north banks, M5 and M7
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - Channel between the south banks

Bank interior
-------------

Each bank's four SRAMs stand on its edge away from the spine, one per lane pair, each beside its two adder lanes. The data pins of a lane pair lie on the spine edge below its SRAM, and the address and control pins lie at the middle of that edge beside the tag logic. The SRAMs carry a halo of 2 um. Each SRAM's left edge lies 0.378 um past a multiple of 0.432 um, so that an M5 track but no M3 track crosses its column of M4 pins, the placement at which detailed routing reached every pin without a violation (run record Bank SRAM pin access). The loop from SRAM read through the adder lanes and forwarding back to the write runs beside the macros, and it must close with SLVT cells limited to 35% of the cells, as at every level.

Utilization is counted as sign-off counts it: the area of the standard cells after the scan swap, the tap cells and the macros, over the core area. The starting utilization is 54%. The core lies two rows and ten sites inside the outline, so a bank of 238 rows and 3,400 sites has a core of 182.52 x 63.18 = 11,532 um². The synthesized bank with its scan flip-flops, taps and SRAMs takes 6,227 um² of it at the floorplan, which is 54.0%. The 224 rows (60.48 um) first planned gave 57.8% for the first RTL, so the bank was first made 14 rows taller (run record Bank outline and clock tree). The eight-entry input queue and the changes for throughput then raised the content to 60.1% of that core, and the bank was widened from 3,056 to 3,400 sites at the same height, which also keeps the top outline about twice as wide as tall. The flow inserts no spare cells. The late opcode change is made as an ECO on the signed-off bank, and its new cells in the tag unit's L logic and the adder lanes' first stage are placed in the room that the starting utilization of 54% leaves free, by incremental placement and legalization, and are then routed incrementally (section Late change: FP32 max).

Clock trees
-----------

Each level builds its own ``clk`` tree. In the bank a root buffer beside the ``clk`` pin feeds a branch buffer beside each SRAM as well as the register tree. The SRAM clock pins lead the mean of the bank's registers by 77 to 81 ps at the fast corner and by 188 to 191 ps at the slow corner. The fast-corner minimum of 70 ps (section Memories) sets the lead, so at the slow corner it exceeds the planned 140 ps, and setup into the first adder stage still passes. Hold is repaired in the bank with a margin of 10 ps, which covers the 4 to 6 ps that timing across both levels can lose against the bank's own timing (run record Bank outline and clock tree). Flat timing found no such loss inside the banks (run record Flat timing).

The top delivers ``clk`` to each bank's clock pin earlier than to its own registers by the bank's insertion delay, which the bank's timing view gives as 318 ps at the slow corner and 167 ps at the fast corner. The bank branches leave the root first, and trunk stages lengthen the top's register tree to match, so that the bank registers sit within 15 ps of the top's registers at both corners. The four staging SRAMs hang on an early branch of their own and lead the top's registers by 144 to 146 ps at the slow corner and 77 to 79 ps at the fast corner. The ``aclk`` tree is balanced to within 16 ps of the ``clk`` tree. These figures are from the final top layout (run record Top spine and clock balance).

Power grid and IR drop
----------------------

The top grid is M7, M8 and M9 over the whole die, joined to the banks' power pins, which are M6 straps, and to M1 to M6 straps and rails in the spine and channels. The static IR-drop limit of 3% per rail is divided between the levels because their drops add. A bank may drop 1% from its M6 pins to its cells, and the top 2% from its M9 pins to the bank pins and to its own cells.

The top-level analysis includes the four banks as current sources at their supply pins. Each bank is represented by its total power from its own run, which includes its 8 mW of SRAM. Each staging SRAM draws its Liberty power at the workload's activity plus the 1.2 mW of the power budget, 5.6 mW in all. The activity for both levels comes from the ``workload`` testbench run.

The analysis feeds a macro's current into each of its supply pin shapes at the macro's middle, so the top grid is built around those points.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Reason
   * - M5 over each staging SRAM
     - 0.12 um, every 1.08 um
     - A spine strap every 5.4 um met one strap an SRAM, and its 8 mA passed through one via a rail
   * - M7
     - 0.544 um pairs, every 10.848 um
     - 10.848 um is 1/18 of the 195.264 um between the bank middles, so one pair stands astride the middle of every bank
   * - M8
     - 1.6 um pairs, every 5.4 um
     - Joins the M7 straps within 2.7 um of any point
   * - M9
     - 0.544 um pairs over the M7 straps
     - Supply pins of the unit

The resulting drops are given in the run record Whole sign-off.

Partition port budgets
----------------------

Each bank input is captured by a flip-flop at the pin and each output leaves one, so a path between the levels has all of its logic on the top side and a wire and at most a buffer on the bank side. The budgets are set from the placed top. For every bank input pin the top-side delay is the launch clock latency relative to the bank's clock pin, plus clock-to-output of the top register, plus the wire and buffer delay to the pin. It is measured at the slow corner with OCV on a placement of the top, and the largest value over the four instances is taken, because one hardened bank serves all four positions. The bank's input delay is that figure plus a margin of 50 ps and 10% of the figure, to cover the change from placement estimates to routed parasitics. Bank outputs are treated the same way, from the pin to the capturing top register including its setup. Minimum delays for hold are the smallest top-side delay over the four instances at the fast corner, less the same margin and not below zero. The sum of both sides is proven by flat timing across both levels on extracted parasitics.

The first figures come from the trial placement of the top, which used the top's netlist and constraints with the bank as an abstract drawn to its outline and pin plan. It was timed at the slow corner with ideal clocks and wires estimated from global routing. Distances are Manhattan, from the top register to the farthest pin of the group, and the delays are the worst arrival at any ``in_*`` pin and the worst delay from any ``out_*`` pin to the capturing register's D input.

.. list-table::
   :header-rows: 1

   * - Instance
     - ``in_*``, farthest pin (um)
     - ``in_*``, worst arrival (ps)
     - ``out_*``, farthest register (um)
     - ``out_*``, worst pin to D (ps)
   * - ``u_bank0``
     - 56
     - 218
     - 291
     - 459
   * - ``u_bank1``
     - 223
     - 395
     - 114
     - 295
   * - ``u_bank2``
     - 60
     - 213
     - 269
     - 456
   * - ``u_bank3``
     - 234
     - 359
     - 94
     - 318

By the rule above these give 484 ps for inputs and 555 ps for outputs, and the bank was first signed off with 750 ps outside it in each direction. Ideal clocks leave out the clock latency terms, however, so the budgets are taken from flat timing of the routed levels instead (run record Flat timing). There an input uses its latest arrival at the bank's first cells less the mean clock arrival at the bank's registers, and an output uses the period, less the setup uncertainty, less its required time at the bank's last cell after that mean. The wire across the bank edge is charged to the top in both directions.

.. list-table::
   :header-rows: 1

   * - Instance
     - Worst input, slow corner
     - Worst output, slow corner
   * - ``u_bank0``
     - 523.0 ps, ``scan_in[7]``
     - 795.9 ps, ``drain_req``
   * - ``u_bank1``
     - 647.3 ps, ``in_mask[6]``
     - 706.3 ps, ``drain_req``
   * - ``u_bank2``
     - 649.5 ps, ``scan_in[7]``
     - 796.8 ps, ``out_valid``
   * - ``u_bank3``
     - 627.0 ps, ``in_opcode[0]``
     - 776.7 ps, ``scan_out[4]``

The slowest outputs are ``drain_req`` and ``out_valid`` of the west banks, whose top paths run through the drain unit's arbitration and staging logic. Because these figures come from extracted parasitics, the budgets take them without the placement margin. The top is given 750 ps of every input and 850 ps of every output, which leaves it at least 100 ps on the inputs and 53 ps on the outputs. The bank's slowest output had 185 ps of slack in its own sign-off at 750 ps, so 85 ps remain at 850 ps. The minimum delays are 0.

In the ``shift`` mode the top is given 5 ns of every input and 5.5 ns of every output at the 10 ns shift period, except ``scan_en`` and ``scan_in``, whose buffer chains along the spine took up to 1.11 ns to the pins of ``u_bank0`` at the slow corner, and which get 6.25 ns. The extra 500 ps on outputs covers the top's wire from the last bank of each chain to the unit's ``scan_out`` port, which took ``scan_out[4]`` of ``u_bank3`` 102 to 177 ps past a 5 ns budget. The bank's timing views carry its clock insertion delay, so the top's clock tree balances its own registers against the bank's port registers (section Clock trees), and sign-off checks the skew between them.

Scan
====

Each bank has eight chains, stitched by location in its own flow. Top chain ``k``, for ``k`` from 0 to 7, runs through the top's ``clk`` flip-flops and then through chain ``k`` of ``u_bank0``, ``u_bank1``, ``u_bank2`` and ``u_bank3`` in turn. The ``aclk`` flip-flops form chain 8 with ports of their own, so no chain mixes clocks. Shift runs at 100 MHz.

Each chain enters ``u_bank0`` through an AND gate with ``scan_en``, which the RTL already holds (``scan_in[k] & scan_en``). The bank's chain inputs are therefore low in functional operation both in the RTL and after stitching, where the chain's last top flip-flop drives the gate in place of the ``scan_in`` port. Equivalence of the stitched top with its RTL then holds at ``u_bank0``'s inputs with ``scan_en`` low. The chain lengths below are those that the floorplan check traces in the placed design of each level.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flip-flops
     - Flip-flops per bank
     - Total
   * - 0 to 6, each
     - 758
     - 998
     - 4,750
   * - 7
     - 753
     - 998
     - 4,745
   * - 8
     - 69
     - none
     - 69

Verification plan
=================

The specification and the Python reference model come before the RTL. The model computes the FP32 addition bit for bit on integers and predicts every drain beat from the accepted transactions in acceptance order. With age drains disabled it predicts every drain of a bank and their order exactly. With age drains enabled it checks each drain by the contiguous-run rule of the interface specification, section Drain contents. Its FP32 adder is compared with an exact rational sum rounded independently and, where numpy is present, with float32 arithmetic under the flush rules. It also generates the adder vectors in ``tests/cases/fp32_add_vectors.hex``, which hold one pair and its sum per line and can be applied either to one adder lane or as a first write of the first value followed by an add of the second.

For the late change (interface specification, section FP32 max (late change)) the model has an option, off by default, under which opcode 1 is FP32 max with its line opcode and the drain on an opcode change. Without the option it models the frozen design. Its max is compared with a comparison of the flushed operands as Python floats, and it generates the max vectors in ``tests/cases/fp32_max_vectors.hex`` in the format of the adder vectors, from the edge cases of the max table and from random operands that include subnormals, NaNs with payloads, infinities and signed zeros.

The ordering of updates, drains and probes is model-checked in Murphi before the bank RTL is written, at the smallest size at which requests collide. One model works at the level of messages, and the other follows the bank pipeline cycle by cycle with all its tables and only the stalls and bypasses given in this document.

The self-checking top-level testbench is written from the interface specification by someone other than the RTL's author. Its runs are listed below, and every run ends by draining every line and checking that no accepted update is left over and none is drained twice. In every run, a drain that no probe and no victim choice explains must start no earlier than 16 times the age threshold, less 4 cycles, after the update that opened its line.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
   * - ``workload``
     - Sustained traffic on both ports spread evenly across the banks (within every eight requests of a port each bank receives two, in shuffled order, and no sector repeats in one bank within three cycles), with a working set whose lines take at least 8 updates each on average and drain as they normally would. Prints ``FIGURE throughput_gbps``, measured over 20,000 cycles after the first 1,200, and ``FIGURE probe_latency_cycles`` from probes into the otherwise idle unit. Its activity feeds the power and IR-drop analysis.
   * - ``random_banks``
     - The traffic of ``workload`` with the bank of each request drawn uniformly at random. Its throughput figure is recorded and not held to 51.2 GB/s, because the evenly spread ``workload`` run holds the requirement's figure
   * - ``probe``
     - Probe hits and misses, probes to lines already marked by a victim or age mark, probe replies behind marked lines, two probes to one line, probes and updates in the same cycle
   * - ``hazards``
     - Dependent updates to one sector at distances 1 to 6 in L, both ports on one sector in one cycle, drain reads close behind updates
   * - ``set_thrash``
     - Four and five lines cycling in one set, and all four banks missing on full sets in the same cycle, with the recovery time printed. With ``victim_rounds``, 100 rounds of 64 cycles in which both ports send in every cycle, each bank receives one request every two cycles, the four banks miss in full sets within two cycles of each round and their next requests update the new lines, and every one of the 12,800 west slots must be taken
   * - ``third_miss_rounds``
     - Run with ``set_thrash``. The traffic of ``victim_rounds``, except that the first three requests of each bank in a round open lines in three different full sets of the bank and no request of the round updates those lines. The third miss of a bank thus arrives while its first two misses are still parked. Every one of the 12,800 west slots must be taken
   * - ``probe_rounds``
     - Run with ``set_thrash``. The traffic of ``victim_rounds``, except that bank ``b`` opens its new line at its first request from cycle ``b`` of the round, a probe of that line is offered in the cycle of the miss or the next, and the other requests update older lines. One request of the bank from cycle 48 on opens a line in that set again, because the probe has drained the new line. Each probe reply must contain the miss's update, and every one of the 12,800 west slots must be taken
   * - ``age_hot``
     - Age threshold 0 and 1 with a hot line under continuous updates, checked by the contiguous-run rule
   * - ``backpressure``
     - ``drain_ready`` held low and toggled at random, staging FIFO full, port buffers and bank queues full
   * - ``opcodes``
     - Opcodes 1, 2 and 3 mixed with adds, discard counts, first-write and masked-lane rules independent of the opcode, mask 0
   * - ``axi``
     - Every register, ``wstrb``, read-only and unmapped offsets, address before data and data before address, a read overlapping a write, configuration changes under traffic, idle lines at age thresholds 2 and 5 over every phase of the age tick, and the age count of every entry left to saturate under threshold 255
   * - ``resets``
     - Each reset alone in mid-traffic with pulses of one cycle and of many, both together, and an access in the first cycle after each reset ends
   * - ``fp_special``
     - Zeros of both signs, subnormals, infinities, NaNs, overflow, results below the normal range and rounding ties, accumulated through several updates of one lane, and 512 such operand pairs as a first write and one add in every lane of every bank
   * - ``model_cases``
     - The generated adder vectors, each applied as a first write and one add in a lane and drained by a probe

Sign-off runs the testbench on the RTL and on the netlists of both levels, with coverage and mutants. The project's own scripts add a scan shift simulation through every chain of the bank, of the top with stand-in banks and of the assembled design, a four-state simulation in which no control output is unknown after reset, flat timing across both levels, and a check of the placed design against the floorplan and scan targets of this document.

Late change: FP32 max
=====================

After the first full sign-off, opcode 1 becomes FP32 max in the bank. Its rules are given in the interface specification, section FP32 max (late change). Release 1.0 made the change as an ECO on the signed-off bank database, so the bank outline, its pins and the top stayed as they were, with the change as a patch to a copy of the RTL (``eco/rtl.patch``). From release 1.4 the RTL holds the change, and every level is laid out from it. The ECO's patches, scripts and sign-off configurations stay in the tree outside the build and run at commit 77d09c8.

Changes by unit
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``rcu_bank_tags``
     - Opcodes 0 and 1 are updates and only 2 and 3 are discarded. Each way of the looked-up set compares its line's opcode with the head's, beside the tag compare. A hit stays a valid, unmarked tag match whatever the opcode, and a park or follower has the opcode of its line, so the opcode compare acts only on a hit of the main head. An update that hits a line of the other opcode marks that line and creates its drain item, like a victim, and stays at the head, so it misses in the next lookup and opens its own line, or parks without marking another line because its set now holds one marked line more than it has pending parks. While the drain-order FIFO is full, the update waits in L without marking, as every operation that would create an item does. The line that it marked frees its way like any drained line, so that line's last drain read also arms the parks.
   * - ``rcu_bank_pipe``
     - The ``a1_opcode`` register also loads the line's opcode for updates, and each lane's adder gets the max select and, for a lane without a valid bit, the instruction to take the update's value.
   * - ``rcu_fp32_add``
     - In stage 1, a max operation selects the winning operand by the existing magnitude compare, the signs and the NaN flags, and registers it as the larger operand with a zero second operand and no subtraction. The sign of a zero result is registered as the winner's sign, so a -0 winner stays -0. Stages 2 and 3 then add zero, which is exact. A lane without a valid bit makes the update's value the winner, which gives the first-write rule.

The top, the ports and the register map do not change, because the banks' ``evt_discard`` pins already carry the discards and code 1 simply stops raising them.

Size, registers and placement
-----------------------------

Synthesis of the patched bank gives 27,519 cells against 27,258 for the frozen bank, 261 more, and 21.5 um² more cell area, which is 0.2% of the core. The patch adds no flip-flop. It changes the next-state logic of the stage-1 registers of the eight adder lanes, of ``a1_opcode``, and of the tag unit's marking, drain-order FIFO, allocation and discard registers. Scan chains and every flip-flop's place therefore stay as signed off. The clock tree stays as well, except that the two ``a1_opcode`` flip-flops now load on every update as well as on beats, so they move from their clock gate to an existing gate of that wider enable. The new gates sit in the fan-in of those registers, beside each lane's stage-1 register along the SRAMs and beside the tag unit's L logic. The bank is signed off at 53.8% utilization by the floorplan check, so the free room around them takes the new cells. The flow inserts no spare cells.

Timing
------

The max path is the A1 path of the adder: the operand from the SRAM or the forwarding registers, the stage-1 magnitude compare, the max select and the stage-1 registers. It adds three or four gates after the compare that the adder already has. In the signed-off layout the stage-1 registers have 113 ps of setup slack at the slow corner by the flow's estimate, against about 60 ps for those gates. The opcode-change compare runs beside the tag compare and joins it in the final AND of each way, so the L path gains one gate. A2 and A3 are unchanged.

Layout steps
------------

The ECO stage starts from the signed-off routed bank. The patched RTL is synthesized with the frozen bank's script and constraints, the changed registers' fan-in cones are brought into the database, the cells that still serve keep their places, and new cells are placed and legalized near their logic. The changed nets are then routed incrementally, setup and hold are repaired at the slow and fast corners, and fill, GDS and the bank's views for every corner are written. The top keeps its netlist and layout and takes the changed bank's views.

The changed design is signed off like the frozen one. Each level has its own sign-off configuration with the same limits, a ``[frozen]`` table against the signed-off database and the ECO's own goals, and runs the patched testbench. Flat timing then runs across both levels on the changed bank's extracted parasitics, in every mode at the slow and fast corners, and must still meet the partition port budgets of section Partition port budgets. The flat GDS of the assembly is built before and after the ECO, and an XOR of the two must show differences only inside the four bank outlines.

Speed grade of 900 MHz
======================

A faster speed grade of the unit runs ``clk`` at 1.111 ns (900 MHz) and ``aclk`` at 2.222 ns. ``aclk`` is still ``clk`` divided by two outside the unit, and the two clocks are timed as one synchronous system. The grade is signed off as two separate levels, each with a sign-off configuration and locked limits, while the modules keep their names. Its RTL is that of release 1.0 with the FP32 max change, taken from the ECO's patched copy of the RTL, so release 1.0 still builds from its sources. The flow variant of each level runs release 1.0's hooks with the grade's constraints in a separate build folder, and release 1.0's flow and databases are left untouched.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off configuration
     - Build folder
     - ``func`` constraints
   * - ``rcu_bank_900``
     - ``rcu_bank``
     - ``signoff/rcu_bank_900.toml``
     - ``build/rcu_bank_900``
     - ``constraints/rcu_bank_900_func.sdc``
   * - ``rcu_900``
     - ``rcu``
     - ``signoff/rcu_900.toml``
     - ``build/rcu_900``
     - ``constraints/rcu_900_func.sdc``

The cycle latencies, the outlines and die areas, the pin sides and pin plan, the macro places, the SRAMs and the scan chains are those of release 1.0. So are the modes, with ``shift`` at 100 MHz under release 1.0's shift constraints, the slow, typical and fast corners, OCV of 5% with 10% on the SRAMs' typical-only view, and the uncertainty of 40 ps for setup and 10 ps for hold. The routing layers and the IR-drop split of 1% in the bank and 2% at the top do not change either. The starting utilization of the bank stays 54%, SLVT cells are at most 35% of the cells at every level, and the plain channels are at most 12 um wide.

The port budgets of the unit stay in ns, because they are wire delays to the crossbar, the data array and the register master.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the unit
   * - ``req0_*``, ``req1_*``, ``probe_*``, ``rst_n``, ``arst_n``
     - ``clk`` (``aclk`` for ``arst_n``)
     - 600 ps of 1,111 ps
   * - ``drain_*``
     - ``clk``
     - 450 ps of 1,111 ps
   * - ``s_axi_*``
     - ``aclk``
     - 1.1 ns of 2.222 ns

Throughput and probe latency at the grade
-----------------------------------------

Two sectors of 32 bytes per 1.111 ns cycle give 57.606 GB/s. The locked goal of the ``workload`` run is 57.605 GB/s, so a single lost sector in the measured window fails it. The testbench prints the figure with four decimals, so that one lost slot in 20,000 cycles shows at both clock periods. The first beat of a probe must leave within 12 cycles. The latency in cycles is that of release 1.0, which measures 11 cycles.

Partition port budgets at the grade
-----------------------------------

In release 1.0's flat timing the top's side of the bank outputs took at most 839 ps, on ``drain_req`` and the output data of the west banks, whose paths run through the drain unit's arbitration and staging logic. The bank's side of ``scan_out[1]`` took about 275 ps, because each chain ends at a flip-flop in its strip of the bank while all ``scan_out`` pins lie at the centre of the pin edge. At 1.111 ns the two sides share 1,071 ps, the period less the setup uncertainty of 40 ps, and no single output budget serves every pin. With 850 ps outside the bank, ``scan_out[1]`` fails inside it by about 54 ps. With 275 ps inside, the top's side of the drain outputs fails by about 43 ps. The outputs are therefore budgeted by pin group. Inputs keep 750 ps outside, which leaves the bank 321 ps from the pin to the bank input register at the pin. The minimum delays stay 0.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Outside the bank
     - Inside the bank
   * - ``drain_req``, ``out_*``, ``credit_return``, ``evt_discard`` (all outputs except ``scan_out``)
     - 850 ps
     - 221 ps
   * - ``scan_out``
     - 790 ps
     - 281 ps
   * - inputs
     - 750 ps
     - 321 ps

The bank's ``func`` constraints and its sign-off configuration state these budgets. Flat timing across both levels at 1.111 ns proves them on the grade's routed levels, with the ``scan_out`` group held to its 790 ps, and measures the top's side of each group at the slow corner as follows (run record Chain ends through the top).

.. list-table::
   :header-rows: 1

   * - Pin group
     - Worst pin
     - Top's side
     - Margin
   * - ``scan_out``
     - ``scan_out[2]`` of ``u_bank3``
     - 717.3 ps
     - +72.8 ps
   * - other outputs
     - ``out_valid`` of ``u_bank2``
     - 788.9 ps
     - +61.1 ps
   * - inputs
     - ``in_data[39]`` of ``u_bank3``
     - 668.2 ps
     - +81.8 ps

The chain ends of ``u_bank3`` run through the top alone to the die ports ``scan_out[0]`` to ``scan_out[7]``, which lie on the south edge in the channel between ``u_bank2`` and ``u_bank3``, and those of the other banks run to the next bank's chain input. They are the only bank pins that meet a die port with no register between. The top's side of such a chain end is the die port's 600 ps, the top's wires and buffers from the bank pin to the die port, and the clock between the bank's registers and the top's reference register, which the port's 600 ps count from. The top's own timing of these paths counts the bank's own clock-to-output, which is shorter than the bank's 281 ps inside, so it leaves them slack that the budget does not give. The grade top's flow therefore holds its wires and buffers from the bank pin to the die port to 150 ps: 790 ps less the port's 600 ps and 40 ps held for the clock, namely the reference register's early arrival under the 5% derate and what the balance leaves between the banks' registers and the top's mean. They take 84 to 103 ps. The 800 MHz top's flow has no such limit: its 850 ps leave the same nets 82.5 ps or more (run record Chain ends through the top). The ``shift`` mode keeps 5 ns of each input (6.25 ns of ``scan_en`` and ``scan_in``) and 5.5 ns of each output outside the bank. Placing the last flip-flop of each chain beside its ``scan_out`` pin was the alternative, and it was not taken.

Area budget of the grade's bank
-------------------------------

The frozen bank started at 53.8%, with 5,258.0 of the 9,770.4 um² of free core that the floorplan check counts. With the FP32 max logic and synthesis at 1.111 ns, the grade's bank came to 54.1% (5,290.5 um²) at its first placement. Two steps bring it back within 54%:

#. The list of barred cells (``DONT_USE_CELLS``) is set before the gate sizing of the floorplan step, because that sizing runs before any stage reads the list. In release 1.0's bank the sizing put in 382 barred RVT XOR2 and XNOR2 cells and 2,308 xp cells, of which 232 and 1,367 stayed to the final layout. This step does not change the area by itself.
#. After global placement and the electrical repair, each logic gate whose worst setup slack exceeds 15% of the period is taken one drive strength down. Flip-flops, clock gates and ties are excluded. The step is repeated in rounds, at most four, and stops when no gate qualifies. A gate whose slack then falls under 10% of the period takes its cell back. The paths of the lanes' critical cones keep less than 15% and are not touched.

The first run took 1,534 drive steps down in four rounds, put 13 back and saved 17.0 um². The bank therefore starts at 53.97% (5,273.6 of 9,770.4 um²), which the floorplan check passes (run record 900 MHz grade).

Release 1.3 adds 16 groups of spare cells (16.8 um², section Spare cells in the bank), which count in the starting utilization. 54% of the free core is 5,276.0 um², so the bank with its spares must start at 5,274.9 um² (53.99%) or less, and at least 15.5 um² had to be recovered first. Release 1.1's recovery also left 3,632 slew violations at placement, which the later repairs mended with area that the starting figure did not show. Three steps give the release 1.3 figure:

#. The grade's bank is synthesized with the longest search for area at 1.111 ns. The netlist has 26,683 cells and 5,608.5 um² by the synthesis report, against 27,392 cells and 5,636.8 um² before, and its worst setup slack at placement rises from -19.7 to +5.4 ps. The search acts on the whole bank, so this step is not confined to the logic outside the lanes' critical cones. The lanes' named paths keep their slack or gain it (table below).
#. The recovery by sizing of release 1.1 runs as before, and a gate also takes its cell back when its net then breaks a slew or capacitance limit. The step must end with no more slew or capacitance violations than the electrical repair left, so that the starting figure holds after the later repairs. It took 1,532 drive steps down, put 303 back and saved 18.0 um², with no violation before or after.
#. Global placement aims the routes at 90% of the adjusted capacity, as at the top.

The floorplan check on the placed bank then reads 53.840% (5,260.347 of 9,770.363 um²), spares included. Without the spares the bank's cells take 5,243.5 um², 30.0 um² less than release 1.1's 5,273.6 um². Cell area is attributed to a unit by the registers, SRAM pins or outputs that a gate feeds (``make bank-900-area``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (um²)
     - Release 1.3 (um²)
     - Change (um²)
   * - Adder lanes
     - 1,303.61
     - 1,263.54
     - -40.07
   * - Pipeline, SRAMs' inputs included
     - 1,008.56
     - 1,021.42
     - +12.86
   * - Tag unit
     - 1,486.88
     - 1,485.22
     - -1.67
   * - Input queue
     - 967.62
     - 968.07
     - +0.45
   * - Bank registers outside the units
     - 138.16
     - 137.99
     - -0.17
   * - Output ports
     - 41.00
     - 36.51
     - -4.49
   * - Clock gates, scan enable tree and ties
     - 327.73
     - 330.80
     - +3.07
   * - Spare cells
     - 0
     - 16.80
     - +16.80
   * - Bank
     - 5,273.56
     - 5,260.34
     - -13.22

By cell kind, the largest savings are in ``OA332`` (-131.2 um²), ``AO332`` (-51.3 um²), ``AO32`` (-21.1 um²), ``INV`` (-17.3 um²), ``AND2`` (-16.4 um²) and ``AND3`` (-13.8 um²). The new netlist uses more ``OA222`` (+163.6 um²), ``AO222`` (+15.9 um²) and ``AO33`` (+15.2 um²) in their place. Flip-flops, clock gates and SRAMs are unchanged. The setup and hold slack of the bank at 1.111 ns before and after are given in the run record Spare cells in the bank.

Timing closure at the grade
---------------------------

The named paths were read from the first placement: adder stage 1 to stage 2, the A1 operand select and max select into stage 1, the loop of SRAM read, add, forwarding and write, the west inputs, and ``drain_ready`` into the drain prefetch register. Synthesis at 1.111 ns and the flow's repair by sizing and by threshold voltage, chosen by slack, closed them with SLVT cells at about 3% of each level. Neither useful skew nor an RTL change was needed. The slacks and cell shares are given in the run record 900 MHz grade.

The grade's top repairs hold to a margin of 10 ps, that of the bank's flow. Release 1.0's top repaired hold to 5 ps and kept +1.75 ps on the register port's write data at the fast corner.

Spare cells and the metal-only change
=====================================

Release 1.2 lays out the grade's top ``rcu_900`` again with spare cells and signs it off. It then makes one change to the register port in metal only, on that signed-off routed top, and the result is the level ``rcu_900-metal``. The new layout keeps the constraints, outline, pins, macro places, scan chains and clock plan of release 1.1. The bank ``rcu_bank_900`` stays the layout of release 1.1, built by the same scripts, and its views and GDS serve both tops. Release 1.0 at 800 MHz and its FP32 max change are not touched.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Layout
     - Sign-off configuration
   * - ``rcu_bank_900``
     - ``rcu_bank``
     - That of release 1.1, without spare cells, in release 1.2. Laid out again with 16 groups of spare cells in release 1.3
     - ``signoff/rcu_bank_900.toml``
   * - ``rcu_900``
     - ``rcu``
     - Laid out again with 30 groups of spare cells
     - ``signoff/rcu_900.toml``
   * - ``rcu_900-metal``
     - ``rcu``
     - ``rcu_900`` with the register-port change in metal
     - ``signoff/rcu_900-metal.toml``

Spare cell groups
-----------------

A group is eleven RVT gates and a tie cell, abutted in one row. The gates are combinational, and the ``TIELOx1`` drives all 23 of their inputs. The outputs are left open. A group takes 72 sites (3.888 um) of one row, which is 1.05 um².

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Width (um)
     - Inputs tied low
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 0.216
     - 2
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.324
     - 4
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.324
     - 4
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.540
     - 4
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.540
     - 4
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     - 0.324
     - 2
   * - ``OR2x2_ASAP7_75t_R``
     - 1
     - 0.324
     - 2
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.270
     - 1
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.162
     - none
   * - Group
     - 12
     - 3.888
     - 23

The gates of group ``nn`` (``00`` to ``29`` at the top, ``00`` to ``15`` in the bank) are named ``spare_g<nn>_c00`` to ``spare_g<nn>_c10`` in the order of the table, its tie cell ``spare_g<nn>_tie`` and the tie's net ``spare_g<nn>_lo``. A hook at the end of the floorplan stage of each level inserts the groups once the macros, taps and power grid are in place, before any other cell is placed. Every cell of a group is placed FIXED and marked don't-touch, so that gate sizing, buffering and timing repair leave it alone. The groups hold no flip-flop and no clock pin, so the scan chains keep the lengths of section Scan and the clock trees are built as in release 1.1.

Places of the groups
--------------------

The top holds 30 groups, which are 330 spare gates and 30 ties (360 cells, 31.5 um²). That is 1.3% of the top's 28,292 placed logic cells, taps and fill left out (run record Spare cells and the metal-only change). The groups stand in two rows along the spine, 15 in each, at a quarter and at three quarters of the spine's height. These rows lie 50 and 150 rows (13.5 and 40.5 um) above the spine's south edge, so every point of the spine is within 13.5 um in y of one of them. Each row is divided into 15 columns of about 25.3 um (378.864 / 15 = 25.26 um) with one group to a column, so every point of the spine is within about 13 um in x of a group in each row, and within 18 um at the east end of the south row, which is shifted (below). Away from the staging SRAMs, a gate anywhere in the spine therefore has a group within about 26 um of Manhattan wire.

The columns of a row are one pitch apart, and each row is shifted so that one column meets the unit that it serves. The units of section Outline each get a group close by:

- The register block at the centre of the spine has the north-row group under the north channel, where the AXI pins come in. The channel lies at the centre of the die, so the north row needs no shift.
- The drain unit has a south-row group in the 19 um gap between its two SRAM pairs. The gap's centre lies 7.6 um west of the nearest column, so the south row is shifted by that much, and its first group stands 5.3 um from the west edge.
- The ingress has the groups of the first two columns of both rows, at the west end beside the request pins.

A group that would overlap a macro, its halo, a tap or another group is moved to the nearest free sites of its row or of the rows beside it. The hook finds every place by query from the floorplan: the spine from the banks, the register block's group from the middle of the north channel and the drain unit's gap from the staging SRAMs. The floorplan check holds the placed and the final top to these rules: 30 groups of the cells above, fixed, tied, no output on a net, the groups of a row at most 30 um apart and at most 30 um from the spine's ends, and a group inside the register block, the ingress and the drain unit.

What a metal-only change can use
--------------------------------

A change made in metal only can use the following:

- the gates of the groups, rewired to the nets of the change,
- a constant 0 from a group's tie,
- a constant 1 from one of a group's two inverters, whose input then stays tied low.

It cannot add a flip-flop, because a flip-flop outside the scan chains would break full scan and its clock pin would change the clock tree. It cannot add a clock or a clock gate either, or take more constants of 1 than the groups' inverters give. A change that needs new state is therefore not made in metal in this layout, but on all layers.

Spare cells in the bank
-----------------------

Release 1.2 left the bank without spare cells, because its starting utilization left 2.4 um² of room under 54%. The datapath and every functional change so far lie in the bank, so release 1.3 lays ``rcu_bank_900`` out again with 16 groups of the top's kind (192 cells, 16.8 um²), in release 1.1's outline, pins, macro places, scan chains, clock plan and constraints. The room comes from the area recovery of section Area budget of the grade's bank. The top ``rcu_900`` is laid out again on the new bank's views, with its 30 groups at the places of release 1.2, and the register-port change is made again on it as ``rcu_900-metal``.

The groups stand in two rows of eight:

- The north row runs beside the SRAMs at y = 47 um. Each SRAM has two groups west of its pin column, centred 5 and 16 um west of the SRAM's west edge, where the lanes' stage-1 registers and the FP32 max gates of its lane pair can sit. Groups ``00`` to ``07`` are these, two for each SRAM from west to east.
- The south row runs through the logic below the SRAMs at y = 14 um, under the tag unit and the drain logic. Its groups ``08`` to ``15`` are centred one pitch of 22.8 um apart (the core width over eight), so its end groups stand 11.4 um from the core's edges.

A group that would overlap a macro, its halo, a tap or another group is moved to the nearest free sites, as at the top. The hook finds the SRAMs, their west edges and the core by query. The spare groups count in the starting utilization that the floorplan check measures at placement, which is 53.840% (5,260.347 of 9,770.363 um²).

The spare check holds the placed and the final bank to these rules: 16 groups of the cells of section Spare cell groups, fixed, abutting, tied and with no output on a net, each within 2 um of its row, the north groups west of their SRAM's pin column and within 3 um in x of their planned centres, the south groups at most 25 um apart and at most 25 um from the core's ends, and every register of the units below at most 35 um of Manhattan distance from the centre of the nearest group. A gate placed near such a register can therefore reach a spare gate with about one and a half group pitches of wire. The distances on the placed bank are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Largest distance (um)
     - Nearest group to the farthest register
     - Mean distance (um)
   * - Lane 0, stage 1
     - 67
     - 15.90
     - 01
     - 12.55
   * - Lane 1, stage 1
     - 67
     - 20.49
     - 08
     - 13.31
   * - Lane 2, stage 1
     - 67
     - 15.31
     - 10
     - 10.77
   * - Lane 3, stage 1
     - 67
     - 20.87
     - 10
     - 12.68
   * - Lane 4, stage 1
     - 67
     - 23.03
     - 07
     - 18.79
   * - Lane 5, stage 1
     - 67
     - 11.47
     - 07
     - 6.01
   * - Lane 6, stage 1
     - 67
     - 24.76
     - 15
     - 18.31
   * - Lane 7, stage 1
     - 67
     - 21.90
     - 15
     - 17.12
   * - Tag unit
     - 2,858
     - 32.00
     - 03
     - 14.01
   * - Drain logic (drain beat register)
     - 305
     - 24.00
     - 13
     - 16.13

The placer put the stage-1 registers of lanes 3, 4, 5 and 7 east of their SRAM and those of lanes 1 and 6 below it, not west of its pin column as the plan assumed. The group nearest to the farthest of them is then a south-row group (lanes 1, 3, 6 and 7) or a north-row group of the next SRAM (lanes 4 and 5), and every distance stays within the bound. A change in the bank can use the same gates, constants and limits as one at the top (section What a metal-only change can use).

Register-port change
--------------------

A write to one of the four read-only counters is still ignored, but is now answered SLVERR instead of OKAY. Every other response, every read and every register value stay as they are. The rules are given in the interface specification, section Writes to the counters (release 1.2).

In ``rcu_regs`` the write error ``write_error_q`` loads the complement of the write decode ``write_mapped`` when a write commits. The decode covered all six registers, and now covers ``CTRL`` and ``AGE_THRESHOLD`` alone. The two configuration registers lie at 0x00 and 0x04 and the counters at 0x10 to 0x1C, so the new decode is the old one with bit 4 of the write address clear. The change is therefore about one gate in front of the error flip-flop, which takes the old decode and ``write_address_q[4]``, on an ``aclk`` path of 2.222 ns. That path keeps 1,705 ps of setup slack at the slow corner after the change, by the flow's extraction (run record Spare cells and the metal-only change).

As for FP32 max, the change is a patch (``metal/rtl.patch``) to a copy of the grade's RTL, and the testbench and the Python reference model are patched beside it to expect SLVERR. The sources of release 1.0 and of the grade are left as they are.

Metal-only ECO stage
--------------------

The change is made by a scripted stage on the signed-off routed database of ``rcu_900``:

#. The registers whose next state differs between the signed-off netlist and the netlist synthesized from the patched RTL are found by simulation (``write_error_q`` alone). For each, a spare gate is sought in front of one pin of its fan-in cone that gives the patched next state for every value of the cone's inputs, on a pin whose fan-out reaches no other register. Here that is an AND of the old decode's net and the inverted output of ``write_address_q[4]``, in front of the decode's pin of the error logic.
#. The stage takes the nearest free spare gate of that kind, found by query in the database. If the router then moves any other net to make way, the stage starts again from the signed-off database with that gate left out, up to four times, and fails if no gate routes alone.
#. It takes the gate's inputs off its group's tie net and connects them to the two nets, and connects the gate's output, on a new net, to the pin that the old decode drove.
#. A gate that loses its loads stays in place with its inputs connected, so that the nets feeding it keep their routes.
#. Only the changed nets are routed. Fill, placement and every base layer are left as they are, and the database, DEF, netlist, extracted parasitics and GDS of ``rcu_900-metal`` are written. The flow extracts with the kit's one set of rules for every corner, and the hand-off takes each corner's SPEF from the sign-off run, as for the other levels.

Four nets change their connections:

- the old decode's net, which gives up the pin of the error logic and takes one input of the spare gate,
- the net of ``write_address_q[4]``, which takes the other input,
- the spare gate's output net, which is new and runs to the pin that the gate now drives,
- the group's tie net ``spare_g<nn>_lo``, which gives up the used gate's inputs.

Only these four lose their wires and are routed again, around the wires that are already there. The bound on nets rerouted is therefore four. A neighbour that the router moved to make way would count as a fifth net and fail the bound, and a change that needs more room is then made on all layers instead.

Sign-off of the change
----------------------

``rcu_900-metal`` is signed off against the same limits as ``rcu_900``, with the patched testbench, and its final netlist is proved equal to the patched RTL. Its ``[frozen]`` table compares the final layout with the signed-off layout of ``rcu_900`` and keeps the base layers, ports, pins, outline and clock tree. Its goals are no cell added, no cell moved and at most four nets rerouted. The levels check of each top requires a passing sign-off run of the bank on the bank GDS and RTL that the top uses. One bank run serves ``rcu_900`` and ``rcu_900-metal``, since both use the same bank (release 1.1's in release 1.2, the bank with spares in release 1.3).

The project's own checks then run on the changed assembly. Flat timing across both levels uses the grade's bank and partition budgets (section Partition port budgets at the grade). The flat GDS of the assembly is built before and after the change, both times with the same bank GDS (in release 1.3 that of the bank with spares), and an XOR of the two must show differences only on metal and via layers and only outside the four bank outlines.
