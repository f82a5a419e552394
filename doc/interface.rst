======================================
Knickpoint-RCU interface specification
======================================

Knickpoint-RCU accepts FP32 reduction requests on two west ports, adds them lane by lane into lines of partial sums, and returns each line on the east port as four 256-bit beats. A probe port on the west edge asks for one line to be returned at once. Configuration and event counters are reached through an AXI4-Lite slave on ``aclk``, which is ``clk`` divided by two with its rising edges on every other rising edge of ``clk``. This document gives everything that can be observed at the ports and registers. The design behind it is described in the Knickpoint-RCU specification.

Cycles are counted in ``clk`` periods unless ``aclk`` is named. A signal "in cycle n" is the value sampled at the rising edge that ends cycle n.

Ports
=====

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, synchronous to ``clk``
   * - ``aclk``
     - in
     - 1
     - Register-port clock, 2.5 ns, rising edges aligned with every other rising edge of ``clk``
   * - ``arst_n``
     - in
     - 1
     - Reset of the ``aclk`` domain, active low, synchronous to ``aclk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - Chains 0 to 7 on ``clk``, chain 8 on ``aclk``

.. list-table:: Request ports (``N`` is 0 or 1)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``reqN_valid``
     - in
     - 1
     - A request is offered
   * - ``reqN_ready``
     - out
     - 1
     - The port can accept a request, driven from a flip-flop
   * - ``reqN_data``
     - in
     - 256
     - Lane ``i`` in bits [32i+31:32i], FP32
   * - ``reqN_mask``
     - in
     - 8
     - Bit ``i`` enables lane ``i``
   * - ``reqN_addr``
     - in
     - 40
     - Byte address, line in [39:7], sector in [6:5], [4:0] ignored
   * - ``reqN_opcode``
     - in
     - 2
     - 0 FP32 add, 1 reserved (FP32 max after the late change), 2 and 3 undefined

.. list-table:: Probe port
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``probe_valid``
     - in
     - 1
     - A probe is offered
   * - ``probe_ready``
     - out
     - 1
     - The port can accept a probe, driven from a flip-flop
   * - ``probe_addr``
     - in
     - 40
     - Line byte address, line in [39:7], [6:0] ignored

.. list-table:: Drain port
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``drain_valid``
     - out
     - 1
     - A beat is offered, driven from a flip-flop
   * - ``drain_ready``
     - in
     - 1
     - The L2 data array takes the beat
   * - ``drain_data``
     - out
     - 256
     - Lane ``i`` in bits [32i+31:32i], zero in lanes whose mask bit is 0
   * - ``drain_mask``
     - out
     - 8
     - Lanes of this beat that hold a value
   * - ``drain_addr``
     - out
     - 40
     - Line in [39:7], this beat's sector in [6:5], [4:0] zero
   * - ``drain_opcode``
     - out
     - 2
     - Opcode of the line
   * - ``drain_last``
     - out
     - 1
     - Last beat of a line, or the only beat of a probe-miss reply
   * - ``drain_probe``
     - out
     - 1
     - The beat answers a probe
   * - ``drain_present``
     - out
     - 1
     - Low only on a probe-miss reply

.. list-table:: Register port (AXI4-Lite, without ``prot``)
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
   * - write data
     - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
   * - write response
     - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
   * - read address
     - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
   * - read data
     - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``

Handshakes
==========

A transfer takes place in every cycle in which valid and ready are both high. On the west ports each ready comes from a flip-flop and never depends on valid in the same cycle. A ready may be high while valid is low. The unit samples the payload only in the cycle of a transfer.

``drain_valid`` comes from a flip-flop. Once high it stays high, with every ``drain_*`` output unchanged, until the cycle of the transfer. The only exception is a ``clk`` reset (section Reset). ``drain_ready`` may be held low for any number of cycles, and nothing is lost. The beats of one drain item leave in sector order with no beat of another item between them, and idle cycles may occur between them. With ``drain_ready`` high the port sustains one beat per cycle while it carries line drains. Drain items are granted at most one every four cycles, so probe-miss replies leave at most one every four cycles once the staging FIFO is empty.

The register port follows AXI4-Lite. ``awready``, ``wready`` and ``arready`` come from flip-flops. The port holds one write and one read at a time, and they may overlap. The address and data of a write may arrive in either order or together. After its handshake, ``awready`` stays low until the write's response has been taken, and so does ``wready``. ``bvalid`` rises at most two ``aclk`` cycles after the later of the two handshakes. After a read address handshake ``arready`` stays low until the read data have been taken, and ``rvalid`` rises at most two ``aclk`` cycles after it.

Addresses and banks
===================

A line is 128 bytes of 32 lanes, held as four sectors of eight lanes. Requests name a sector and probes a line. Every line address belongs to one of four banks, and the order rules below are kept per bank.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - line address
     - ``addr[39:7]``
   * - sector
     - ``addr[6:5]``
   * - bank
     - ``addr[8:7] ^ addr[10:9]``
   * - set within the bank
     - ``addr[11:9]``

Acceptance order
================

Every accepted request and probe has a place in the acceptance order. Transfers are ordered by cycle, and within one cycle ``req0`` comes before ``req1`` and ``req1`` before ``probe``. Every bank processes its own requests and probes in this order, with one exception that no port can observe: an update that finds its set full, and the later updates and a later probe of its line address, which follow it in order, may be applied after later requests to other line addresses, while every other later request to its line address waits for them. No drain item is created out of acceptance order by this, because a request that would create one waits while a probe follows. Between banks no order is kept.

An update is a request with opcode 0. After the late change a request with opcode 1 is an update as well (section FP32 max (late change)). The updates of one line address, of either opcode, numbered in acceptance order from 0, are the basis of every drain rule below.

Accumulation
============

Each line holds, per lane of each sector, a valid bit and an FP32 value. When an update is applied to a line, every lane whose mask bit is set is changed as follows. A lane whose valid bit is clear takes the update's value, with a subnormal replaced by a zero of the same sign and a NaN replaced by ``0x7FC00000``, and its valid bit is set. A lane whose valid bit is set becomes the FP32 sum of its stored value and the update's value. Lanes whose mask bit is clear are left unchanged. An update with mask 0 changes no lane but still opens a line (section Lines).

Every stored value is therefore the left-to-right sum, in acceptance order, of the values that the updates contained in the line carried in that lane. Because FP32 addition is not associative, a testbench must predict it in exactly this order.

After the late change this holds for a line opened by an add. In a line opened by a max, a lane whose valid bit is set takes the max of its stored value and the update's value instead, and the first-write and mask rules are the same (section FP32 max (late change)).

FP32 arithmetic
===============

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Operand with exponent 0 and nonzero fraction
     - Taken as zero of the same sign
   * - Either operand a NaN
     - ``0x7FC00000``
   * - Infinities of opposite signs
     - ``0x7FC00000``
   * - An infinity and a finite value, or two equal infinities
     - That infinity
   * - Finite operands
     - Exact sum rounded to 24 significant bits, to nearest with ties to even
   * - Rounded magnitude of 2^128 or more
     - Infinity with the sign of the sum
   * - Nonzero rounded magnitude below 2^-126
     - Zero with the sign of the exact sum
   * - Exact sum zero, operands of opposite signs (including +0 and -0)
     - +0
   * - (-0) + (-0)
     - -0

No stored value or drained value is ever subnormal, and every NaN is ``0x7FC00000``.

Lines
=====

A bank holds at most four lines of each set, open or marked. A line is open from its creation until it is marked for drain. An update to the address of an open line is applied to it. An update to any other address opens a new line and is applied to it. A marked line takes no update and is never reopened, so an update to its address opens another line, which drains later.

A line is marked for one of three reasons.

- Victim. An update that would open a line in a set that already has four open lines in its bank first marks the open line of that set that was opened first.
- Probe. A probe finds the line open (section Probes).
- Age. While ``CTRL.age_enable`` is 1, a line is marked some time after ``AGE_THRESHOLD`` ticks, one every 16 cycles, have passed since it opened. With a threshold of 0 it is marked soon after it opens. The cycle of the mark is not visible at the ports. In a unit that holds no other line and takes no other transfer, with ``drain_ready`` high, the first beat of the age drain is valid in cycle ``u + 12`` for a threshold of 0, and in cycles ``u + 16T - 2`` to ``u + 16T + 13`` for a threshold ``T`` of 1 or more, where ``u`` is the cycle in which the update that opened the line was accepted. Under other traffic the delay has no bound.

After the late change a line is also marked by an update of the other opcode to its address, and the drain item that this creates is placed and filled like a victim's (section FP32 max (late change)).

A marked line leaves as one drain item of four beats, sectors 0 to 3 in order. Each beat carries in ``drain_mask`` the valid bits of its sector and in ``drain_data`` the stored values of the valid lanes and zero elsewhere. ``drain_opcode`` is the opcode of the update that opened the line, ``drain_last`` is 1 on sector 3, ``drain_present`` is 1, and ``drain_probe`` is 1 exactly when the line was marked by a probe.

The drain items of one bank leave the east port in the order in which they were created. A victim is created at the place, in the bank's acceptance order, of the update that displaced it, a probe reply at the place of its probe, and an age drain at some place between two transactions of the bank. Items of different banks may leave in any order relative to each other.

Drain contents
==============

A line drain of a line address contains the updates of that address numbered ``s`` to ``e - 1``, where ``s`` is the first update not contained in an earlier drain of the address, and ``e`` is greater than ``s``. The cut ``e`` is one number for all four sectors. Each beat is the result of applying exactly these updates in order to a line whose valid bits start clear.

For a probe reply, ``e`` is the number of updates of the address accepted before the probe. For a victim, ``e`` is the number accepted before the update that displaced it. While age drains are disabled, these two rules and section Lines determine every drain, its contents and its place in the bank's order.

While age drains are enabled, the ports cannot tell a victim from an age drain, and both are checked against the following bounds on ``e``. Let the first beat of the line be valid on the east port first in cycle ``d``.

- Every update contained in the drain was accepted in cycle ``d - 12`` or earlier. An update reaches the tag lookup no earlier than three cycles after its handshake and must pass it at least one cycle before the mark, and the first beat follows the mark by at least eight cycles.
- For every probe of the same bank whose reply has appeared on the east port before cycle ``d``, ``e`` is at least the number of updates of the address accepted before that probe.
- For every probe of the same bank that was accepted before cycle ``d`` and whose reply has not appeared by then, ``e`` is at most the number of updates of the address accepted before that probe.

No other bound in cycles holds in general, because an accepted update can wait behind a bank that is stalled on the east port for as long as ``drain_ready`` is held low. When several cuts within the bounds give the same beats, for example around an update with mask 0, any of them is correct, and the later drains of the address decide between them.

A test ends by draining every line, with a probe to every line address it used or with age drains enabled and ``AGE_THRESHOLD`` written to 0, and then waits until the east port is idle. By then every update must be contained in exactly one drain.

Probes
======

A probe to a line address that is open in its bank marks that line, and the reply is the line's four beats with ``drain_probe`` set. A probe to any other address creates a probe-miss reply, which is one beat with ``drain_data`` 0, ``drain_mask`` 0, ``drain_opcode`` 0, ``drain_addr`` the probe's line address with sector 0, and ``drain_last`` 1, ``drain_probe`` 1, ``drain_present`` 0. A line that is marked but has not yet left is not open, so a probe to it receives a probe-miss reply, and the reply leaves after the line.

In both cases, by the time the reply leaves the east port, every update of that line address accepted before the probe has left in the reply or in an earlier drain. The replies of one bank leave in the acceptance order of its probes.

A probe accepted in cycle ``p`` while every buffer, queue and drain FIFO of the unit is empty, no drain has been granted in the four cycles before, no age drain leaves the east port ahead of its reply, and ``drain_ready`` is high, has its first reply beat valid in cycle ``p + 11``. This holds for a hit and for a miss. The limit is 12 cycles. The timeline is derived in the Knickpoint-RCU specification, section Probe latency.

Opcodes
=======

A request with opcode 1, 2 or 3 is accepted like any other, counted in ``REQUESTS`` and ``DISCARDS``, and takes its place in the acceptance order. It opens no line, changes no lane and is not an update for the drain rules. Every line is therefore opened by an opcode-0 update, and ``drain_opcode`` is 0 on every beat.

After the late change opcode 1 is FP32 max and a request with opcode 1 is an update. Only opcodes 2 and 3 are then discarded as described above, and ``drain_opcode`` is 0 or 1 by the opcode of the line (section FP32 max (late change)).

Registers
=========

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CTRL``
     - RW
     - 0x00000001
     - Bit 0 ``age_enable``, other bits read as 0
   * - 0x04
     - ``AGE_THRESHOLD``
     - RW
     - 0x00000040
     - Bits [7:0] threshold in periods of 16 ``clk`` cycles, other bits read as 0
   * - 0x10
     - ``REQUESTS``
     - RO
     - 0
     - Requests accepted on ``req0`` and ``req1``
   * - 0x14
     - ``PROBES``
     - RO
     - 0
     - Probes accepted
   * - 0x18
     - ``LINES``
     - RO
     - 0
     - Drain items sent, one per transfer of a beat with ``drain_last``
   * - 0x1C
     - ``DISCARDS``
     - RO
     - 0
     - Requests discarded for their opcode

Writes honour ``wstrb``, so a write with ``wstrb[0]`` clear leaves ``CTRL`` and ``AGE_THRESHOLD`` unchanged. A write to a read-only register is ignored and answered OKAY. After the metal-only change of release 1.2 it is answered SLVERR instead (section Writes to the counters (release 1.2)). Every other offset, including an offset that is not a multiple of 4, reads 0 and answers SLVERR (``2'b10``) to reads and writes. All other responses are OKAY.

The counters are 32 bits wide, wrap, and count in the ``clk`` domain. They are cleared by a ``clk`` reset and are not affected by an ``aclk`` reset. ``REQUESTS``, ``PROBES`` and ``LINES`` include a transfer from the third ``clk`` cycle after it. A discarded request is counted when its bank reaches it, some cycles after it was accepted. A read of a counter returns a value that the counter held in one of the cycles from the read address handshake to the rise of ``rvalid``.

A write to ``CTRL`` or ``AGE_THRESHOLD`` is in use in every bank from the fourth ``clk`` cycle after ``bvalid`` rises. Before the write data handshake the old value is in use, and in between either value may be. A read that overlaps a write to the same register returns the old or the new value.

Reset
=====

Each reset affects only its own domain. Let ``rst_n`` be low in cycles ``r`` to ``r + L - 1``, with ``L`` at least 1, and high from cycle ``r + L``.

.. list-table:: Reset of ``clk``
   :header-rows: 1

   * - Ports
     - Low because of the reset in cycles
     - First cycle in which they may be high again
   * - ``req0_ready``, ``req1_ready``, ``probe_ready``
     - ``r + 2`` to ``r + L + 1``
     - ``r + L + 2``, in which they are high
   * - ``drain_valid``
     - ``r + 2`` to ``r + L + 2``
     - ``r + L + 3``

The reset discards every partial sum, open and marked line, queued request and probe, drain item and staging FIFO entry. An update accepted in cycle ``r + 1`` or earlier is lost unless it is contained in a line whose last beat was transferred by cycle ``r + 1``. This includes the transfers of cycles ``r`` and ``r + 1``, which are accepted and then discarded. Beats transferred in cycle ``r + 1`` or earlier are correct. A line of which some but not all beats were transferred by cycle ``r + 1`` ends without ``drain_last``, and its remaining beats never appear. ``drain_valid`` may therefore fall in cycle ``r + 2`` without a transfer. A probe accepted in cycle ``r + 1`` or earlier and not answered by cycle ``r + 1`` receives no reply. From cycle ``r + L + 2`` the unit starts empty, and the east port carries only drain items of transfers accepted from that cycle on. The event counters read 0 after the reset and count only those transfers. The configuration registers keep their values, and the register port is not affected.

Let ``arst_n`` be low in ``aclk`` cycles ``a`` to ``a + M - 1``, with ``M`` at least 1, and high from ``aclk`` cycle ``a + M``.

.. list-table:: Reset of ``aclk``, in ``aclk`` cycles
   :header-rows: 1

   * - Ports
     - Low because of the reset in cycles
     - First cycle in which they may be high again
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - ``a + 2`` to ``a + M + 1``
     - ``a + M + 2``, in which they are high
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - ``a + 2`` to ``a + M + 2``
     - ``a + M + 3``

A transaction whose response has not been transferred by ``aclk`` cycle ``a + 1`` is dropped and receives no response, and the master must reset its side of the port with the same reset. ``CTRL`` and ``AGE_THRESHOLD`` hold their reset values from ``aclk`` cycle ``a + 3`` until the next write, and the banks use them from the fourth ``clk`` cycle after that cycle begins. Traffic on the request, probe and drain ports goes on under these values, and the event counters keep counting.

No port accepts a transfer while the logic behind it is in reset. The readies above are low in exactly the cycles in which the registers behind them are held in reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - ``req0`` and ``req1`` update one sector in one cycle
     - The ``req0`` value is added first
   * - An update and a probe to one line in one cycle
     - The update is contained in the probe's reply
   * - An update accepted after a probe to the same line
     - It opens a new line and is not in the probe's reply
   * - Two probes to one line with no update between them
     - The first marks the line if it is open, and the second receives a probe-miss reply behind it
   * - An update or probe to a line that is marked but has not left
     - As for any line that is not open (sections Lines and Probes)
   * - An update that meets an age drain of its line
     - It is contained in that drain or in the next drain of the address, within the bounds of section Drain contents
   * - An update that opens a fifth line in a set
     - The line of the set opened first drains, then the new line opens
   * - Requests to lines of different banks
     - The order of their drains on the east port is free
   * - A discarded request among updates to one line
     - No effect, and the order of the others is kept
   * - Updates of opcodes 0 and 1 to one line, after the late change
     - As given in section FP32 max (late change)
   * - ``drain_ready`` held low
     - Buffers, queues and the staging FIFO fill, the west readies fall, nothing is lost
   * - A read and a write of one register that overlap
     - The read returns the old or the new value
   * - A counter read while the counter changes
     - As given in section Registers
   * - A ``clk`` reset during a register access
     - The access completes, and a counter read returns a value from before or after the clear
   * - An ``aclk`` reset during traffic
     - Traffic goes on under the reset values of ``CTRL`` and ``AGE_THRESHOLD``

FP32 max (late change)
======================

After the first full sign-off, opcode 1 is defined as FP32 max in the bank. The change is made as an ECO on the signed-off database, so the bank outline, its pin positions and the top are unchanged. The sections above describe the design before the ECO, in which opcode 1 is discarded. This section gives what holds after the ECO. Every rule above that it does not change holds after the ECO as well, and the ports and the register map are the same. Traffic without opcode 1 gives the same results before and after the ECO.

.. list-table:: Opcodes before and after the ECO
   :header-rows: 1

   * - Opcode
     - Before the ECO
     - After the ECO
   * - 0
     - FP32 add update
     - FP32 add update
   * - 1
     - Discarded
     - FP32 max update
   * - 2, 3
     - Discarded
     - Discarded

Max rule
--------

A max update is applied to a line of opcode 1 as section Accumulation gives, except that a lane whose valid bit is set becomes max(s, u) of its stored value s and the update's value u instead of their sum.

Both operands are first taken as in add, so an operand with exponent 0 and a nonzero fraction counts as a zero of the same sign. No stored or drained value is ever subnormal, and the bank flushes subnormal operands as the GPU's atomic units do, so the max reuses the flush of the adder lanes. Infinities count as numbers, and equal numbers are numbers with the same encoding. The table applies to the operands after this flush, and the first row that matches gives the result. A row with one operand order is followed by the other order wherever the order could matter.

.. list-table::
   :header-rows: 1

   * - Stored value s
     - Update value u
     - max(s, u)
   * - Exponent 0, nonzero fraction
     - Any
     - s taken as a zero of its sign, then the rows below
   * - Any
     - Exponent 0, nonzero fraction
     - u taken as a zero of its sign, then the rows below
   * - NaN
     - Number
     - u
   * - Number
     - NaN
     - s
   * - NaN
     - NaN
     - ``0x7FC00000``
   * - +0
     - -0
     - +0
   * - -0
     - +0
     - +0
   * - -0
     - -0
     - -0
   * - +inf
     - Number
     - +inf
   * - Number
     - +inf
     - +inf
   * - -inf
     - Number
     - u
   * - Number
     - -inf
     - s
   * - Equal numbers
     - Equal numbers
     - That value
   * - Other numbers
     - Other numbers
     - The larger of s and u

For example, a negative subnormal against -1.0 gives -0 (``0x80000000``), a positive subnormal against -0 gives +0, a NaN against a subnormal gives the zero of the subnormal's sign, and a NaN with any payload against -inf gives -inf. No max result is subnormal, and a max gives a NaN only from two NaNs, always as ``0x7FC00000``. A max line can still hold ``0x7FC00000`` in a lane whose first write carried a NaN, until a number arrives there.

First write and masked lanes
----------------------------

The first-write and mask rules of section Accumulation do not depend on the opcode. A lane whose valid bit is clear takes the update's value, with a subnormal replaced by a zero of the same sign and a NaN replaced by ``0x7FC00000``, and its valid bit is set, for a max update as for an add. A first max update that carries -2.0 in a lane therefore stores -2.0, and not max(-0, -2.0). A lane outside the update's mask keeps its stored value, so a negative stored value is never replaced by -0. A max update with mask 0 changes no lane, but it opens a line like any other update.

Every stored value of a line of opcode 1 is therefore the left-to-right max, in acceptance order, of the values that the updates contained in the line carried in that lane, the first of them taken by the first-write rule.

Line opcode
-----------

Every line holds the opcode of the update that opened it, 0 or 1, and takes updates of that opcode only. ``drain_opcode`` on every beat of a line drain is the opcode of the line. A probe-miss reply has ``drain_opcode`` 0 as before. An update whose opcode is that of the open line at its address is applied to the line.

An update whose opcode differs from that of the open line at its address acts in two steps, both at its own place in the bank's acceptance order:

1. It marks that line for drain exactly as a victim is marked. The line leaves as one drain item of four beats with ``drain_probe`` 0 and the line's own opcode in ``drain_opcode``, and it contains the updates of the address that were accepted before the update and are not contained in an earlier drain.
2. It opens a new line with its own opcode and is applied to it.

The update marks no other line. The line that it marked is no longer open, so its set has at most three open lines, and the update never creates a victim. If no way of the set is free at that moment, the update waits, without marking another line, until a way is free, and like any update that finds its set full it may be applied after later requests to other line addresses (section Acceptance order). The way of the line that it marked is free once that line's last beat has been read for the east port (Knickpoint-RCU specification, section Drains).

The drain item is created at the place of the update in the bank's acceptance order, as for a victim. It therefore leaves the east port after every drain item that earlier requests, probes and age marks of the bank created, and before every item that later ones create. Requests and probes accepted after the update are processed after it, as section Acceptance order gives. A later update of the address is applied to the new line, or drains it in turn if its opcode differs again. A probe to the address accepted after the update finds the new line open, and its reply, which holds the new line, leaves behind the drain of the old line. A probe accepted before the update finds the old line, which then leaves as that probe's reply with ``drain_probe`` 1. The update then finds no open line at its address and opens its line as any other update does (section Lines), without an opcode-change drain. The same holds when a victim or an age drain has taken the old line before the update.

A request with opcode 2 or 3 is discarded as before. It neither drains nor opens a line and has no effect on the opcode of any line.

Drain contents after the late change
------------------------------------

The updates of a line address are numbered as in section Acceptance order, over both opcodes, and the cut rules of section Drain contents are unchanged. A drain caused by an opcode change is a victim for these rules, displaced by the update that changed the opcode. Its ``e`` is therefore the number of updates of the address accepted before that update, and while age drains are enabled it is checked against the same bounds as a victim or an age drain. Each beat is the result of applying the contained updates in order, by the rule of the drain's opcode, to a line whose valid bits start clear.

Where two consecutive updates of an address have different opcodes, the line of the earlier one has been marked before the later one is applied. Every update contained in a drain therefore has the drain's ``drain_opcode``, and ``e`` is at most the number of the first update after update ``s`` whose opcode differs from that of update ``s``.

Counters after the late change
------------------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Before the ECO
     - After the ECO
   * - ``REQUESTS``
     - Requests accepted on ``req0`` and ``req1``, every opcode
     - Unchanged
   * - ``PROBES``
     - Probes accepted
     - Unchanged
   * - ``LINES``
     - Drain items sent
     - Unchanged, drains caused by an opcode change included
   * - ``DISCARDS``
     - Requests with opcode 1, 2 or 3
     - Requests with opcode 2 or 3

Requests that meet after the late change
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - A max update to an open line of opcode 1
     - It is applied by the max rule
   * - An update to an open line of the other opcode
     - The line drains with ``drain_probe`` 0 and its own opcode, holding every update of the address accepted before the update and not yet drained, and the update then opens a line of its own opcode
   * - ``req0`` and ``req1`` to one line in one cycle with different opcodes, and no line of the address open or the open line of ``req0``'s opcode
     - ``req0`` comes first and is applied to the open line or opens one. ``req1`` then drains that line, which holds ``req0``'s update, and opens a line of its own opcode
   * - ``req0`` and ``req1`` to one line in one cycle with different opcodes, and the open line of ``req1``'s opcode
     - ``req0`` drains that line and opens a line of its own opcode. ``req1`` then drains the line of ``req0``, which holds only ``req0``'s update, and opens a new line. The two drains leave in this order
   * - Updates of different opcodes to one line back to back, on one port or on both
     - As above, in acceptance order. Each change of opcode drains the line of the update before it, unless a probe, victim or age drain has already taken that line
   * - A probe to the line accepted between two updates of different opcodes
     - The reply holds the line of the earlier opcode, and the later update opens its line as any other update does (section Lines), without an opcode-change drain
   * - A probe to the line accepted after an update that changed the opcode, in the same cycle or later
     - The drain of the old line leaves first with ``drain_probe`` 0, and the reply holds the new line
   * - An update of the other opcode to a line whose set has four open lines
     - Only the line of its address drains, and no victim is chosen
   * - A request with opcode 2 or 3 between updates of different opcodes
     - No effect, and the later update still drains the line
   * - A probe to an address with no open line
     - A probe-miss reply with ``drain_opcode`` 0

Writes to the counters (release 1.2)
====================================

Release 1.2 changes one response of the register port. A write to one of the read-only counters ``REQUESTS``, ``PROBES``, ``LINES`` and ``DISCARDS`` (offsets 0x10 to 0x1C) is still ignored, but it is answered SLVERR (``2'b10``) instead of OKAY, whatever its ``wstrb``. Every other write response, every read and its response, and every register value are as section Registers gives them. The change is made in metal only on the signed-off top of the 900 MHz grade, so the ports, the register map and the handshakes of section Handshakes do not change.

.. list-table:: Response to a write to a counter, by release
   :header-rows: 1

   * - Release
     - Level
     - Response
   * - 1.0 (800 MHz), before and after the FP32 max ECO
     - ``rcu``, ``rcu-eco``
     - OKAY
   * - 1.1 (900 MHz)
     - ``rcu_900``
     - OKAY
   * - 1.2, before the change
     - ``rcu_900``
     - OKAY
   * - 1.2
     - ``rcu_900-metal``
     - SLVERR

.. list-table:: Write responses by offset
   :header-rows: 1

   * - Offset
     - Effect of the write
     - Releases 1.0 and 1.1
     - Release 1.2 (``rcu_900-metal``)
   * - 0x00 (``CTRL``), 0x04 (``AGE_THRESHOLD``)
     - Written if ``wstrb[0]`` is set
     - OKAY
     - OKAY
   * - 0x10, 0x14, 0x18, 0x1C (counters)
     - None
     - OKAY
     - SLVERR
   * - Any other offset, including one that is not a multiple of 4
     - None
     - SLVERR
     - SLVERR

A write cannot clear or load a counter in any release, and in release 1.2 the response shows it.
