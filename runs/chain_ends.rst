=============================
Chain ends through the top
=============================

Flat timing of release 1.5's grade failed one partition budget: at the slow corner of the ``func`` mode, the top's side of ``u_bank3/scan_out[3]`` took 817.29 ps of the 790 ps that the grade's bank leaves outside for ``scan_out`` (Knickpoint-RCU specification, section Partition port budgets at the grade). This record gives the cause, the mend in the grade top's flow, a trial of the same mend at 800 MHz that was not kept, and the sign-off of both grade tops on the new layout. The banks, the RTL and the sign-off constraints are unchanged. The decisive runs are on a clone of commit 7f170b2, whose layout and constraint files are those of commit 9872604.

Cause
=====

Flat timing counts an output's share from the mean clock arrival at the bank's registers: the top may take the budget, so the pin's required time must lie at least the period less the budget and the 40 ps setup uncertainty after that mean. For a chain end of ``u_bank3`` that share is the die port's 600 ps, the top's wires and buffers from the bank pin to the die port, and the clock between the bank's registers and the top's reference register, from which the port's 600 ps count. The eight chain ends of ``u_bank3`` are the only bank pins that reach a die port with no register between, at both tops. The die ports ``scan_out[0]`` to ``scan_out[7]`` lie on the south edge in the channel between ``u_bank2`` and ``u_bank3``, about 170 um of wire from the chain-end pins at the centre of the bank's pin edge.

The same flat-timing script, with probes of the required time at each chain-end pin and at its die port, read release 1.4's grade layouts (commit e4c0c15, whose flat timing had not been run) and release 1.5's (commit 11772f5), both with the sign-off command's extraction. Release 1.4's worst chain end kept +30.86 ps (``scan_out[4]``). Release 1.3's kept +17.4 ps by its own run record, whose layouts are no longer built.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ``func``
     - Release 1.4
     - Release 1.5
   * - Mean clock at ``u_bank3``'s registers, and at the top's registers
     - 511.98 ps, 568.00 ps (banks 56.0 ps early)
     - 587.77 ps, 603.53 ps (banks 15.8 ps early)
   * - Die port's required time, after the bank's mean
     - 492.34 ps
     - 453.16 ps
   * - Top's wires and buffers, bank pin to die port, ``scan_out[0]`` to ``[7]``
     - 153.7, 158.1, 163.6, 159.8, 180.5, 153.0, 154.2, 152.4 ps
     - 180.5, 180.3, 177.6, 199.5, 197.7, 151.5, 164.9, 168.9 ps
   * - Margin against 790 ps, ``scan_out[0]`` to ``[7]``
     - +57.7, +53.2, +47.7, +51.5, +30.9, +58.4, +57.2, +59.0 ps
     - -8.3, -8.1, -5.5, -27.3, -25.5, +20.6, +7.2, +3.3 ps

Five of the eight chain ends were over their budget in release 1.5, not one. Two things took the margin:

- The clock, 39.2 ps. The balance puts one BUFx4 stage ahead of each bank's clock pin to bring the banks' registers to the top's mean, and a later step takes such stages out again where the extracted layout made the branch late. Release 1.4's layout took the stage out of every bank (1 of 1 stages taken out), and release 1.5's kept it (0 of 1, 17.7 to 20.4 ps left at the worst corner). The banks' registers moved from 56.0 to 15.8 ps ahead of the top's mean, and the die port's required time moved 39.2 ps nearer the bank's mean.
- The top's wires and buffers, up to 19 ps more on the worst pin. In release 1.5, ``scan_out[3]`` ran through a BUFx5 that repair put at the bank pin for wire length, 71 um of wire west to the die port's own buffer at the channel mouth, 67 um from its port, two further buffers there (a BUFx2 and a BUFx12f from the setup repair after the tree), and 67 um of wire down the channel: 199.45 ps.

Neither was held by the flow. The top's constraints time these paths from the bank's clock pin through the bank's own clock-to-output, which is shorter than its 281 ps inside: the flow's final timing gave ``scan_out[3]`` +92.09 ps on the whole path while the budget was 27.29 ps over. So the margin of these nets followed the balance and the buffering of each layout, at +24.4, +11.5, +17.4, +30.9 and -27.3 ps in releases 1.1 to 1.5.

Mend
====

The grade top's flow constraints now hold the top's share alone, from each chain-end pin of ``u_bank3`` to its die port, to 150 ps: 790 ps less the port's 600 ps and 40 ps held for the clock between the two, which is the reference register's early arrival under the 5% derate and what the balance leaves between the banks' registers and the top's mean (commit 7f170b2). It is a ``set_max_delay -ignore_clock_latency`` from each bank pin to its die port. It cuts the flow's own timing of the whole path at the bank pin, and the bank's sign-off holds the bank's side. The sign-off constraints are unchanged, and flat timing stays as it was.

The grade top was laid out again from synthesis on release 1.5's grade bank, twice from the same scripts (the second after a comment change), with the same results. At the flow's final timing the eight nets take 81.3 to 99.9 ps of their 150 ps, through chains of SLVT inverters where the setup repairs rebuilt them. The ECO stage found a hold miss of -0.5 ps at the fast corner after its clock trim and repaired it, with 1,178 cells. Global routing ended 25 tracks over the adjusted capacity on 24 gcell edges (release 1.5: 44 on 42), every edge with free tracks, and the detailed router ended with no violation.

The 800 MHz top, tried and not kept
===================================

The 800 MHz top's chain ends take 145.0 to 187.2 ps of the top's wires and buffers in release 1.5's layout, but its 850 ps budget leaves them 82.5 to 124.7 ps, and no other of its bank pins meets a die port. The same limit at 800 MHz (850 ps less 600 and 40: 210 ps) was tried (commit 68685d3): the top laid out again gave the chain ends 99.2 to 121.9 ps at the flow's final timing, setup +82.6 ps and hold +4.6 ps fast. Its sign-off run had passed the 17 checks that had ended when it was stopped, ``slack`` among them with setup +80.9 ps slow and hold +5.2 ps fast, and flat timing of that layout on the sign-off command's extraction then failed another budget at the slow corner of the ``func`` mode:

.. code-block:: text

   flat timing func slow: setup WNS +69.78 TNS 0.00, hold WNS +19.25 TNS 0.00, budget margin in +117.05 out -34.34 ps, unannotated 0: FAIL

``u_bank2/out_valid`` took 884.34 ps of its 850 ps and ``u_bank0/out_valid`` 854.11 ps, while the chain ends kept +137.6 ps or more. Release 1.5's 800 MHz layout holds ``out_valid`` with +20.61 ps. The limit was taken back (commit 9872604), the sign-off run was stopped, and the 800 MHz top stays release 1.5's layout. The trial shows that the top's flow holds no bank pin to its budget except the grade's chain ends: a bank output into the drain unit, such as ``out_valid``, keeps its margin only through each layout's timing of the whole path.

Sign-off runs
=============

The clone's layouts were signed off with ``make signoff-top-900 RECORD=--record`` and ``make metal-final`` followed by ``make signoff-top-metal RECORD=--record``. The grade bank is release 1.5's build, copied into the clone with its sign-off folder; its layout and its **SIGNOFF PASS** of release 1.5 stand. The first ``rcu_900`` run ended **SIGNOFF FAIL** on ``power`` and ``ir``, because the compiler of their activity simulation was killed for want of memory while three top sign-off runs and a CI run shared the machine; every other check passed but the throughput goal. It was run again in full on a quieter machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - ``func`` setup, slow
     - ``func`` hold, fast and slow
     - ``shift`` setup, slow
     - Power, typical (estimate); static IR drop
   * - ``rcu_900``
     - **SIGNOFF OPEN** on ``goals`` alone (``bench_throughput_gbps`` 57.4848), 28 checks passed
     - +46.1 ps
     - +13.7 ps, +25.7 ps
     - +2.595 ns
     - 200.5 mW; 1.63%
   * - ``rcu_900-metal``
     - **SIGNOFF OPEN** on ``goals`` alone, 29 checks passed, ``[frozen]`` among them (0 cells added, removed, resized or moved; 4 nets rerouted)
     - +46.1 ps
     - +13.7 ps, +25.7 ps
     - +2.595 ns
     - 200.5 mW; 1.63%

.. code-block:: text

   SIGNOFF OPEN rcu_900 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN rcu_900-metal (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Both tops have 37,304 placed cells and 5,497.8 um² of cell area, and the detailed router and the sign-off command's DRC found no violation. The other directed runs give 57.6058 GB/s at both tops. ``signoff run --release`` was not run, because the throughput goal is open. The metal-only change took ``spare_g22_c08`` (an AND2, 11.0 um away) at its first try, added one net and rerouted three.

Own checks
==========

The steps of ``make own-checks-900`` and ``make own-checks-metal`` were run one by one on the clone, flat timing of ``rcu_900`` again after its second sign-off run, and every one passed:

- Floorplan checks on the placed bank (53.759%, spares included), the placed top and the changed top; spare checks on the placed and final bank (tag unit 34.86 um from a group, bound 35 um), the placed and final top and the changed top with ``spare_g22_c08`` used; SLVT 4.3% of the bank's 33,222 cells and 1.3% of each top's 37,304.
- The four-state simulation on the RTL and on the netlists of both tops, and the scan-shift simulation through the bank's eight chains, the top's nine with stand-in banks and the assembled chains of 4,710 and 4,693 flip-flops at both tops, as in release 1.5.
- The metal-only change proved equivalent to its patched RTL, the checksums of the signed-off top's files unchanged, and the XOR of the assembled GDS before and after the change: 59 differences on six layers (M2, M3, M4, V1, V2, V3), all outside the bank outlines.
- Flat timing of ``rcu_900`` and of ``rcu_900-metal`` with ``rcu_bank_900``, the same figures for both:

.. code-block:: text

   flat timing func slow: setup WNS +46.44 TNS 0.00, hold WNS +25.31 TNS 0.00, budget margin in +81.80 out +61.08 ps, unannotated 0: PASS
   flat timing func fast: setup WNS +242.56 TNS 0.00, hold WNS +9.00 TNS 0.00, budget margin in +438.86 out +100.66 ps, unannotated 0: PASS
   flat timing shift slow: setup WNS +2616.03 TNS 0.00, hold WNS +25.31 TNS 0.00, budget margin in +401.91 out +382.75 ps, unannotated 0: PASS
   flat timing shift fast: setup WNS +3822.13 TNS 0.00, hold WNS +9.00 TNS 0.00, budget margin in +856.54 out +410.66 ps, unannotated 0: PASS

The eight chain ends now take 83.9 to 103.4 ps from the bank pin to the die port, and keep +72.8 to +92.3 ps against 790 ps (``scan_out[2]`` the least), with the banks' registers 18.2 ps ahead of the top's mean. The least output margin is ``u_bank2/out_valid`` at +61.08 ps against 850 ps, and the least input margin ``u_bank3/in_data[39]`` at +81.80 ps. ``make handoff-900`` collected 22 files and ``make handoff-metal`` 11.

CI (``.ci/run`` on a clean clone of commit 9872604 with an empty HOME) passed in about 33 minutes. A first CI run beside three sign-off runs had failed when the compiler of one testbench was killed for want of memory.
