==========================
Two parks for throughput
==========================

Release 1.4 replaces the bank's single park by two parks with follower lists, lays out every level again from one RTL that holds FP32 max, gives the 800 MHz bank's flow the sign-off budget on its outputs, and times ``scan_en`` in the ``shift`` mode (Knickpoint-RCU specification, sections Throughput and Lines, victims and age). Trials ran on the simulator and on the banks through placement in a working tree. The decisive runs are the layouts and sign-off runs of commit e4c0c15 on fresh clones, listed at the end.

Cause
=====

With one park, a bank stopped taking requests in three places until its parked miss had its way: a request to the parked line address at the head of the in-order queue, a second miss in a full set, and an update to a line marked for age but not yet drained, which parks the same way. The way comes free only after the victim's grant and four drain reads, seven cycles for a lone bank and about 20 when the four banks mark together. At one request every two cycles the bank's seven credits and then a port buffer ran out. The new run ``victim_rounds`` shows it: four banks miss in full sets within two cycles of every 64-cycle round and their next requests update the new lines.

Fix
===

A full-set miss takes one of two parks and keeps its queue slot and credit there. It marks the oldest unmarked line of its set unless the set already holds more marked lines than pending parks, so each victim is still created in L in acceptance order. Later updates to the parked line with the park's opcode leave the main list for the park's four-entry follower list and go in the next slots after the park takes its way, ahead of the main head and with age marks held off. The queue keeps its requests in seven slots ordered by lists of slot numbers, so the park's eighth storage slot is gone. A probe or an update of the other opcode to a parked line still waits at the main head.

Three faults were found and mended before the layouts. The first equivalence proof of the placed bank ended undecided after 779 s, because reads by a slot number of 7, which only an unreachable state holds, passed the end of the seven slots and synthesis left them undefined. A slot number of 7 now reads slot 6, and the proof passes. A review of the mechanism found that a discard to a parked line held the whole bank (81 stall cycles in 2,612 of a directed run with one discard to each new line), so a discard now passes. Every ending drain armed every park, so parks of other sets spent L slots on lookups that found their set full. A park is now armed only by a drain in its own set or by the other park taking a way of its set.

Results
=======

Simulator figures, main testbench of commit e4c0c15 on the RTL before the change (the single park with FP32 max, commit f48eebd) and after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Single park
     - Two parks
   * - ``victim_rounds``, west slots taken of 12,800
     - 12,500 (50.00 GB/s), fails
     - 12,800 (51.20 GB/s)
   * - ``workload``, GB/s over the 20,000-cycle window (slots lost of 40,000), seeds 1 to 12
     - 51.0413 (124), 50.4730 (568), 50.7686 (337), 51.1949 (4), 51.0515 (116), 50.6995 (391), 51.0630 (107), 50.7482 (353), 50.8122 (303), 51.0323 (131), 50.7776 (330), 50.9082 (228)
     - 50.4371 (596), 50.7507 (351), 51.0106 (148), 51.1258 (58), 50.8723 (256), 51.0413 (124), 51.0029 (154), 51.1821 (14), 51.1462 (42), 50.8954 (238), 51.1808 (15), 51.1846 (12)
   * - ``workload``, lowest and mean of seeds 1 to 12
     - 50.473, 50.881 GB/s
     - 50.437, 50.986 GB/s
   * - ``workload`` seed 1 at 1.111 ns, against 57.605 GB/s
     - 57.4272 GB/s
     - 56.7474 GB/s
   * - ``random_banks``, GB/s over its 2,000-cycle window, seeds 1 to 5
     - 50.1376, 51.2000, 51.2000, 51.1616, 50.3680
     - 48.6400, 51.2000, 51.1872, 51.1616, 51.1488
   * - bank at 800 MHz, floorplan check at placement
     - 54.023% (over 54%)
     - 53.475% (5,224.670 um²)
   * - grade's bank, floorplan check at placement, spares included
     - 53.840% (release 1.3)
     - 53.150% (5,192.915 um²)
   * - bank, synthesized cells (800 MHz, grade)
     - 27,519, 26,683
     - 27,180, 26,433

The directed case is mended, but the workload is not. Over twelve seeds the two parks raise the mean by 0.1 GB/s and leave the lowest seed where it was, and no seed reaches 51.2 GB/s on either design. In seed 1 a monitor bound into the testbench for this study (not part of the project) classified the L stage of the bank whose credits had run out at each of the 464 stall cycles of the run. That bank's L was busy in every one of the 16 cycles before the stall, with one to three line drains of four reads each (456 of 464), and with one or two parks pending in 362. Under the workload's age threshold of 16 ticks about 3,300 lines drain in 22,000 cycles, mostly for age, so a bank's L spends bursts of 8 to 12 cycles on drain reads and park lookups while both ports may send to it. The queue's seven slots, two of them held by pending parks, do not cover such a burst. The longest episode of seed 1, around cycles 7,880 to 8,000, is a set of bank 1 shared by five or more live lines of the workload's pool, where updates keep missing in a full set, both parks stay taken for up to 9 cycles in a row and drain reads take L. The parks were one attempt at this miss. It stays open in ``signoff/pending`` with its best figure.

Constraints
===========

``constraints/rcu_bank_flow.sdc`` now sets the sign-off budget of 850 ps outside on every bank output, so the flow's repairs work to the same 360 ps inside the bank that sign-off and flat timing hold. In the ``shift`` mode ``scan_en`` is no longer held by case analysis at either level. The top keeps 5 ns on it, and the bank's ``scan_en`` and ``scan_in`` get 6.25 ns, because the top's buffer chains along the spine took 1.11 ns to the pins of ``u_bank0`` at the slow corner. The views of both levels leave ``scan_en`` free, so the top's ``shift`` mode times it into the banks.

Sign-off runs
=============

Fresh clones of commit e4c0c15 built the layouts with ``make layouts`` and ``make layouts-900``. The sign-off command then ran on all four levels at once (``make signoff-bank``, ``signoff-top``, ``signoff-bank-900`` and ``signoff-top-900`` with ``RECORD=--record``), beside a CI run. That was more than the machine's 47 GB held. The kernel ended the grade's bank run twice and the 800 MHz bank run once, and the second 800 MHz bank run and both top runs were stopped to let CI finish before the session's end. The metal-only change was made (``make metal-final``) but not signed off. No level of release 1.4 therefore has a verdict yet. The checks that had passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks passed
     - Not reached
   * - ``rcu_bank``
     - lock, design, placement, grid, size, structure, lvs, equiv, crossings, routing, parasitics, electrical, corners, slack, macros (first run), rtl (second run)
     - bench, coverage, mutants, gatesim, power, ir, drc and the rest
   * - ``rcu``
     - lock, design, size, placement, structure, grid, equiv, crossings, lvs, routing, parasitics, electrical, slack, corners, rtl, bench, coverage, power, macros, exceptions, constrained, clocks, sdc, ir, gatesim
     - mutants, drc, goals, record and the rest
   * - ``rcu_bank_900``
     - lock, design, placement, size, structure, lvs, grid, equiv, crossings, macros, electrical, parasitics, corners, slack, routing, bench, rtl, exceptions, constrained, clocks, sdc, power, coverage, ir
     - mutants, gatesim, drc and the rest
   * - ``rcu_900``
     - lock, design, size, placement, structure, grid, equiv, lvs, crossings, routing, electrical, parasitics, corners, slack, rtl, power, bench, coverage, macros
     - mutants, gatesim, drc, goals, record and the rest

Worst slack in the slack check's reports (``timing/MODE/CORNER/sta.tsv`` of each run):

.. list-table::
   :header-rows: 1

   * - Level
     - ``func`` setup, slow
     - ``func`` hold, slow and fast
     - ``shift`` setup, slow
   * - ``rcu_bank``
     - +85.3 ps
     - +29.6 ps, fast not kept
     - not kept
   * - ``rcu``
     - +125.1 ps
     - +20.1 ps, +3.9 ps
     - +2.236 ns
   * - ``rcu_bank_900``
     - +29.5 ps
     - +12.7 ps, +5.9 ps
     - +2.638 ns
   * - ``rcu_900``
     - +57.7 ps
     - +11.3 ps, +5.5 ps
     - +3.028 ns

The first ``rcu_bank`` run passed its slack check at both corners, but the second run emptied the folder, so only its slow ``func`` report remains. The ``shift`` setup now includes ``scan_en`` into every scan enable and clock-gate test enable. Global routing ended with 2 tracks over on 2 gcell edges in the 800 MHz bank, 30 on 30 in its top, 4 on 4 in the grade's bank (at SRAM 2's west edge) and 39 on 39 in the grade's top, every edge with free tracks. The metal-only change took the nearest AND2 (``spare_g22_c08``, 9.9 um away) at its first try and rerouted three nets beside its new one. Flat timing, the four-state and scan-shift simulations, and the hand-off views were not run on these layouts.
