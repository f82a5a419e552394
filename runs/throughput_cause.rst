======================
Throughput at its cause
======================

The whole sign-off of commit 920d8f7 measured 51.18 GB/s in the ``workload`` run against the goal of 51.2 GB/s. The goal is two sectors in every cycle, so it allows no lost west slot in the 3,000-cycle window. The window of that run lost exactly two.

Trace of the two stall cycles
=============================

A monitor bound into the testbench for this study (not part of the project) printed, in every cycle of the window, the west readies, the ingress entries and their banks, the credits, each bank's queue count, pops, drain activity, age marks, full-set misses and drain-order FIFO count, and the drain requests and grants. The simulator ran the frozen RTL with the testbench of commit deaa690, ``+test=workload +seed=1``.

Both stall cycles (3928 and 3930, port ``req1``) have one cause, in bank 2:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event in bank 2
   * - 3909
     - An update misses in a full set, marks the oldest line and waits in L
   * - 3911 to 3915
     - The victim is granted at once, drains, and its entry is free
   * - 3916, 3917
     - The waiting update allocates, and one more request passes L
   * - 3918
     - A second update misses in the same set, marks the next oldest line and waits in L
   * - 3919
     - Bank 1's age drain, requested one cycle earlier, takes the grant
   * - 3923
     - Bank 2's grant, four cycles after bank 1's, as grants are four cycles apart
   * - 3924 to 3927
     - The victim's four drain reads take L
   * - 3927 to 3931
     - Bank 2's eight credits are spent, its queue holds eight entries, and all four entries of ``req1``'s buffer wait for bank 2

The chain is a full-set miss that blocks the whole bank until its victim has drained, twice within ten cycles, the second time with four more cycles of waiting behind another bank's age drain. Requests to bank 2 kept arriving at half a sector per cycle, so its queue and then a port buffer filled.

To see whether this seed is typical, the same monitor classified every stall cycle of the window in 40 seeds of the run (seeds 1 to 40, the workload as specified, only the seed changed). Of 3,501 stall cycles, 3,492 came from a full-set miss blocking its bank, 8 from drain reads and 1 from uneven spread.

Fix
===

Three options were weighed against these counts. Drain priority for victims would have removed the four cycles behind bank 1's age drain in seed 1, but not the seven cycles that every full-set miss blocks its bank, which caused nearly all stall cycles over the 40 seeds. Marking a victim ahead of the miss would have to guess from a later queue entry and would evict live lines for misses that never come (design review, row 6). Letting the blocked miss wait aside removes the block itself, so it was chosen.

A miss that finds its set full now leaves the input queue for a park while its victim drains, and requests to other line addresses pass it. A request to the parked line address, or a second full-set miss, waits in L as before. The ordering rule and the area are in the Knickpoint-RCU specification, sections Ingress and Lines, victims and age.

The first version held the parked request in a register of its own beside an eight-entry queue with eight credits. It raised the bank's utilization by the project's floorplan check from 53.3% to 55.4% at placement, over the starting utilization of 54% that the frozen outline holds. The queue was therefore cut to seven entries and seven credits, and the parked request's mask and data moved into an eighth storage slot, which the request holds with its credit until it leaves the park. That gave 54.1%, still over. The tag compare was then kept on the head's tag alone, since a parked miss cannot hit, so that only the set, sector, opcode and the tag written at allocation choose between head and park. That gave 53.8%. Seven credits give the same throughput as eight with the park (50.75 against 50.73 GB/s over the 40 seeds).

Results
=======

Figures from the simulator on the RTL before (920d8f7) and after the change, with the testbench of commit deaa690. Stall cycles are those inside the measured window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``throughput_gbps``, ``workload`` run (seed 1)
     - 51.18
     - 51.20
   * - west stall cycles in its window
     - 2
     - 0
   * - ``random_throughput_gbps``, ``random_banks`` run (seed 2)
     - 50.47
     - 51.20
   * - ``workload`` over seeds 1 to 40, mean GB/s
     - 50.45
     - 50.75
   * - seeds that reach 51.2 GB/s
     - 9 of 40
     - 13 of 40
   * - stall cycles in the 40 windows
     - 3,501
     - 2,113
   * - ``random_banks`` over seeds 1 to 20, mean GB/s
     - 50.67
     - 50.69
   * - bank, synthesized cells
     - 26,721
     - 27,258
   * - bank, utilization by the floorplan check at placement
     - 53.3%
     - 53.8%
   * - bank, setup and hold WNS of the routed layout (flow's figures)
     - +69.5 ps, +8.8 ps
     - +53.3 ps, +10.5 ps

After the change the 2,113 stall cycles of the 40 windows come from a second full-set miss while one is parked (1,071), a request to the parked line address (615) and the victims' drain reads (422), with 5 from uneven spread. These remain in the specification's section Throughput as stated costs. The worst setup path of the routed bank is still in an adder's second stage (``s1_shift`` to ``s2_sum``).

Not checked here
================

The 40-seed figures come from the simulator runs of this study only, outside CI and the sign-off command. The ``random_banks`` traffic, whose banks are chosen at random for every request, stays near 50.7 GB/s on average, because a bank that is chosen more often than one in four for a while fills its queue whatever the park does. The sign-off figures of the changed design are in run record Whole sign-off after the park.
