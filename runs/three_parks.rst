==================================
Three parks and probe followers
==================================

Release 1.5 gives each bank a third park and lets a probe of a parked line follow its park, lays out every level again, and signs each off (Knickpoint-RCU specification, sections Throughput and Lines, victims and age). Trials ran on the simulator in a working tree. The decisive runs are the layouts and sign-off runs of commit 11772f5 on fresh clones, listed at the end.

Cause
=====

Two directed runs, both failing on release 1.4, show the two waits that remained at the main head. In ``third_miss_rounds`` each bank opens three new lines in three full sets in every 64-cycle round while both ports send in every cycle. The third miss found both parks taken and waited at the main head until a park had its way, which needs that park's victim to be granted and drained while the twelve victims of the four banks are granted four cycles apart. The bank took nothing meanwhile, its seven slots filled and the readies fell in 5 cycles of every round. In ``probe_rounds`` one new line per bank and round is probed with its miss. The probe's reply must hold the update, so the probe waited at the main head for the park, and the requests behind it, which were to other lines, waited with it. Each run took 12,300 of 12,800 west slots at seeds 5 to 8.

Fix
===

Each bank holds three parks, each with its four-entry follower list, and of several ready parks the oldest is looked up first. A probe to a parked line address now follows the park as the last entry of its list, unless another probe already waits in a list. It is looked up after the park has taken its way and the earlier followers have gone, and creates its drain item then. Until it has gone, no other drain item is created: a probe, a full-set miss that must mark a victim and an update that would mark a line of the other opcode wait at the main head, and no age mark is made. Updates that hit or allocate, discards and parks that need no victim go on, so every drain item is still created in acceptance order and no port can tell the difference. Park numbers of 3, which no reachable state selects, read park 2, so that every read of the park state has a value, as the slot numbers do.

The bank with three parks placed at 54.052% against its starting utilization of 54%, 5.1 um² over. The 800 MHz bank is now synthesized with the longest search for area, as the grade's bank has been since release 1.3, and places at 53.670%.

Results
=======

Simulator figures, main testbench of commit 11772f5 on the RTL of release 1.4 (two parks) and on the changed RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two parks
     - Three parks, probe followers
   * - ``third_miss_rounds``, west slots taken of 12,800, seeds 5 to 8
     - 12,300 each (49.20 GB/s), fails
     - 12,800 each (51.20 GB/s)
   * - ``probe_rounds``, west slots taken of 12,800, seeds 5 to 8
     - 12,300 each (49.20 GB/s), fails
     - 12,800 each (51.20 GB/s)
   * - ``victim_rounds``, seed 5
     - 12,800
     - 12,800
   * - ``workload``, GB/s over the 20,000-cycle window (slots lost of 40,000), seeds 1 to 12
     - 50.4371 (596), 50.7507 (351), 51.0106 (148), 51.1258 (58), 50.8723 (256), 51.0413 (124), 51.0029 (154), 51.1821 (14), 51.1462 (42), 50.8954 (238), 51.1808 (15), 51.1846 (12)
     - 51.0925 (84), 50.9978 (158), 50.8480 (275), 50.9376 (205), 51.1821 (14), 51.0362 (128), 51.1539 (36), 51.1910 (7), 51.1590 (32), 51.0541 (114), 51.0221 (139), 51.1846 (12)
   * - ``workload``, lowest and mean of seeds 1 to 12
     - 50.437, 50.986 GB/s
     - 50.848, 51.072 GB/s
   * - ``workload`` seed 1 at 1.111 ns, against 57.605 GB/s
     - 56.7474 GB/s
     - 57.4848 GB/s
   * - ``random_banks``, GB/s over its 2,000-cycle window, seeds 1 to 5
     - 48.6400, 51.2000, 51.1872, 51.1616, 51.1488
     - 48.7808, 51.2000, 51.1872, 51.1616, 51.1488
   * - bank at 800 MHz, floorplan check at placement
     - 53.475%
     - 53.670% (5,243.784 um²)
   * - grade's bank, floorplan check at placement, spares included
     - 53.150%
     - 53.759% (5,252.401 um²)

Every run of the main testbench passes on the changed RTL. A counter bound into the testbench for this study (not part of the project) saw the new paths taken in the twelve runs as they stood before the two new tests: probes followed parks in 9 of the 12 runs (56 in all) and a third park was taken in 7 (279 in all), with the drain checker of the exact runs on.

The two directed cases are mended. The workload is not: no seed reaches 51.2 GB/s, though the mean rises by 0.09 GB/s and the lowest seed by 0.41 GB/s. The same monitor classified the L stage of the bank whose credits had run out at each stall cycle of seeds 1 to 3 (78, 139 and 224 stall cycles). In the 16 cycles before a stall, that L spent on average 8.4 to 9.2 cycles on drain reads, 1.4 to 1.8 on park lookups that took their way, about 1 on new parks and only 2.0 to 2.9 on requests from the main head. Between 35 and 53 of those stalls came with no park pending at all. A bank whose drain-order FIFO holds two or three lines while the other banks hold none is granted them back to back, so its L serves no request for 8 to 12 cycles while it receives one request every two cycles. The credits return two cycles after a request leaves L, so seven slots do not cover such a run.

Two forms of drain pacing were then tried on the simulator and not kept. A bank that held its drain request low during its drain reads and for three cycles after them, while requests waited, took 39,355 to 39,959 sectors at seeds 1 to 12 (mean 39,737, against 39,900 without pacing). A bank that held it low while fewer than three of its slots were free, for at most eight cycles in a row, took 39,639 to 39,999 (mean 39,842), better on some seeds and worse on others. Both delay the victims that pending parks wait for, so the parks hold their slots longer. A further queue slot needs about 300 flip-flops, which the bank's 54% starting utilization cannot hold, so the miss stays open in ``signoff/pending`` with its best figure.

Sign-off runs
=============

Fresh clones of commit 11772f5 built the layouts with ``make layouts`` and ``make layouts-900``, and ran ``make signoff`` and ``make signoff-900`` with ``RECORD=--record``, two sign-off runs at a time. The first ``rcu_900`` run was stopped at 3,962 s, with every check up to ``gatesim`` passed, when its parent make was stopped so that the metal-only change could be signed off beside it. It was run again in full, beside the sign-off of ``rcu_900-metal``, and the own checks and hand-off views of the grade followed by hand in the order of ``make signoff-900``. ``signoff run --release`` ran on ``rcu_bank``. It was not run on the tops, whose throughput goal is open, which the release bars do not allow.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - ``func`` setup, slow
     - ``func`` hold, fast and slow
     - ``shift`` setup, slow
     - Power, typical (estimate)
   * - ``rcu_bank``
     - **SIGNOFF PASS**, 28 checks, also with ``--release``
     - +70.2 ps
     - +9.0 ps, +26.8 ps
     - +2.665 ns
     - 36.3 mW
   * - ``rcu``
     - **SIGNOFF OPEN** on ``goals`` alone (``bench_throughput_gbps`` 51.0925), 28 checks passed
     - +119.2 ps
     - +4.9 ps, +18.9 ps
     - +3.189 ns
     - 181.8 mW
   * - ``rcu_bank_900``
     - **SIGNOFF PASS**, 28 checks
     - +40.2 ps
     - +9.0 ps, +27.6 ps
     - +2.215 ns
     - 40.0 mW
   * - ``rcu_900``
     - **SIGNOFF OPEN** on ``goals`` alone (``bench_throughput_gbps`` 57.4848), 28 checks passed
     - +56.6 ps
     - +8.6 ps, +29.9 ps
     - +2.690 ns
     - 200.7 mW
   * - ``rcu_900-metal``
     - **SIGNOFF OPEN** on ``goals`` alone, 29 checks passed, ``[frozen]`` among them
     - +56.6 ps
     - +8.6 ps, +29.9 ps
     - +2.690 ns
     - 200.7 mW

The verdict lines, in the order ``rcu_bank``, ``rcu``, ``rcu_bank`` with ``--release``, ``rcu_bank_900``, ``rcu_900`` and ``rcu_900-metal``:

.. code-block:: text

   SIGNOFF PASS rcu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rcu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rcu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcu_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rcu_900 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rcu_900-metal (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record


Own checks on the 800 MHz levels (``make own-checks``): the floorplan checks pass on the placed bank (53.670%) and top; SLVT is 3.1% of the bank's 32,509 cells and 1.5% of the top's 34,975; flat timing passes at both corners of both modes (``func`` slow: setup +69.78 ps, hold +19.73 ps, budget margins in +44.87 ps and out +20.61 ps; ``func`` fast: hold +4.86 ps; ``shift`` slow: setup +3,209.20 ps, with the bank's 6.25 ns on ``scan_en`` and ``scan_in``); the four-state simulation passes on the RTL and on the netlists; and the scan-shift simulation passes through the bank's eight chains (988 flip-flops, 985 in chain 7), the top's nine with stand-in banks and the assembled chains of 4,710 and 4,693 flip-flops. ``make handoff`` collected 22 files, with each corner's timing view of a level written in a run of its own.

Own checks at the grade (``make own-checks-900`` and ``make own-checks-metal``): the floorplan checks pass on the placed bank (53.759%, spares included) and top, and the spare checks on the placed and final bank and top, where the tag unit's farthest register lies 34.86 um from a group (bound 35 um). SLVT is 4.3% of the bank's 33,222 cells and 1.8% of the top's 36,609, the same in the changed top. Flat timing passes at the fast corner and in the ``shift`` mode (setup +2,710.41 ps slow, hold +8.62 ps fast), but fails at the slow corner of the ``func`` mode on one budget, for ``rcu_900`` and ``rcu_900-metal`` alike:

.. code-block:: text

   flat timing func slow: setup WNS +51.16 TNS 0.00, hold WNS +27.63 TNS 0.00, budget margin in +139.50 out -27.29 ps, unannotated 0: FAIL
     u_bank3/scan_out[3] over its budget by 27.29 ps

The grade top's path from that bank pin to the die port ``scan_out[3]``, with the port's 600 ps outside, takes 817.29 ps of the 790 ps that the bank leaves outside for ``scan_out``, while the bank uses 253.71 ps of its inside, so the path meets the clock. Every other output holds its budget with 44.33 ps or more (``u_bank2/out_valid``). Release 1.3's top held it with 17.4 ps to spare. The top was not changed for it in this release. An ECO stage on the grade top's routed database that shortens that net, and the sign-off of both grade tops again, remain (``top-900-flat:budget`` in ``signoff/pending``). The flat-timing failure stopped both make targets, so their later steps were run one by one on the same builds: the four-state simulation passes on the RTL and on both netlists, the scan-shift simulation passes through the same chain lengths as at 800 MHz for both tops, the metal-only change is proved equivalent to its patched RTL, and the XOR of the assembled GDS before and after it finds 47 differences on 4 layers (M2, M3, V1, V2), all outside the bank outlines. ``make handoff-900`` collected 22 files and ``make handoff-metal`` 11.

Global routing ended with 2 tracks over the adjusted capacity on 2 gcell edges in the 800 MHz bank, 27 on 27 in its top, 5 on 5 in the grade's bank and 44 on 42 in the grade's top, every edge with free tracks, and the detailed router ended with no violation at every level. The metal-only change took ``spare_g22_c08`` (an AND2, 11.4 um away) at its first try, rerouted three nets and added one.
