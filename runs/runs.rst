====
Runs
====

Each row is one run of the layout flow. Setup WNS is at the slow corner and hold WNS at the fast one. Runs g1 of the bank and the top are the 900 MHz grade at 1.111 ns, whose slack counts against that period, and runs s1 to s4 of the top and m1 and m2 of the changed top are release 1.2's layouts at the same period; s1 to s3 ran on scripts that changed before their commit, which holds the change that each run led to, and m1 is the first ECO run, whose spare gate kept one input on its tie. Runs p1 are release 1.4's layouts of every level from one RTL, with slack from their sign-off runs, which were stopped before their end. Runs q1 are release 1.5's layouts of every level, with three parks in each bank, and their slack comes from their whole sign-off runs. Run u1 of the grade's top is release 1.6's layout, whose flow holds the chain ends of ``u_bank3`` to the budget, on release 1.5's grade bank, and run u1 of the 800 MHz top is the same limit tried at 800 MHz on release 1.5's bank, whose sign-off run was stopped after its slack check and whose flat timing failed a budget, so it was not kept. Runs c1 and c2 of the bank, t1 of the top and n1 and n2 of the changed top are release 1.3's, at the same period; c2 ran from a floorplan hook outside the repository and was not kept, and n1 is the metal stage's first try, which the stage made again with another spare gate. Bank r8 and top r6 are the layouts of the RTL changed for throughput, with the bank widened to 3,400 sites; their figures are the flow's own on extracted wires until the sign-off runs give theirs. Placement figures use ideal clocks; later stages use the propagated tree, estimated wires up to global routing and extracted wires after detailed routing. Overflow counts global-routing tracks over the capacity left after the 0.25 layer adjustment. DRC is the detailed router's count. Area is standard-cell area without fill and taps. Commit is the first commit that holds the run's scripts; runs r1 to r6 of the bank and r1 to r4 of the top were made on scripts committed with the run that followed them. A record of each run that decided something is listed below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - bank r0
     - ``rcu_bank``
     - ec319ea
     - placement
     - +83.6
     - 0
     - -10.5 (before repair)
     - n/a
     - n/a
     - 5,044 (synthesis)
     - 26,562
   * - bank r1
     - ``rcu_bank``
     - b515e86
     - placement
     - +110.1
     - 0
     - -6.1 (before repair)
     - n/a
     - n/a
     - 5,767 (with macros)
     - 26,524
   * - bank r2
     - ``rcu_bank``
     - b515e86
     - clock tree
     - +30.2
     - 0
     - +20.0
     - n/a
     - n/a
     - n/a
     - 31,992
   * - bank r3
     - ``rcu_bank``
     - b515e86
     - detailed route
     - +28.6 (global route)
     - 0
     - +10.1
     - 0
     - 488
     - n/a
     - 29,750
   * - bank r4
     - ``rcu_bank``
     - b515e86
     - detailed route
     - +89.7 (global route)
     - 0
     - +10.3
     - 0
     - 1,308
     - n/a
     - n/a
   * - bank r5
     - ``rcu_bank``
     - b515e86
     - ECO
     - +55.8
     - 0
     - +9.4
     - 0
     - 3
     - n/a
     - n/a
   * - bank r6
     - ``rcu_bank``
     - b515e86
     - final
     - +60.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 5,010
     - 29,491
   * - bank r7
     - ``rcu_bank``
     - ed3175a
     - final
     - +60.3 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - 5,010
     - 29,491
   * - bank r8
     - ``rcu_bank``
     - 33b6c47
     - final
     - +69.5
     - 0
     - +8.8
     - 0
     - 0
     - 6,912 (with macros)
     - n/a
   * - top trial
     - ``rcu``
     - 459d721
     - placement
     - +145.6
     - 0
     - n/a
     - 25 edges, one track each
     - n/a
     - n/a
     - 17,852 (synthesis)
   * - top r1
     - ``rcu``
     - 1780d07
     - global route
     - +76.6
     - 0
     - +7.7
     - 133 on 124 edges
     - n/a
     - 5,255
     - 33,829
   * - top r2
     - ``rcu``
     - 1780d07
     - global route
     - +100.6
     - 0
     - +8.5
     - 114 on 110 edges
     - n/a
     - 5,367
     - 34,921
   * - top r3
     - ``rcu``
     - 1780d07
     - global route
     - +113.5
     - 0
     - +9.6
     - 117 on 113 edges
     - n/a
     - 5,303
     - 34,112
   * - top r4
     - ``rcu``
     - 1780d07
     - final
     - +142.5
     - 0
     - +6.4
     - 52 on 51 edges
     - 0
     - 5,221
     - 32,556
   * - top r5
     - ``rcu``
     - 1780d07
     - final
     - +119.9 (sign-off)
     - 0
     - +0.2 (sign-off, slow)
     - 61 on 60 edges
     - 0
     - 5,238
     - 33,038
   * - top r6
     - ``rcu``
     - 33b6c47
     - final
     - +163.1
     - 0
     - +2.5 (slow)
     - 30 on 30 edges
     - 0
     - 5,349
     - 33,869
   * - top r7
     - ``rcu``
     - 8409126
     - final
     - +158.6
     - 0
     - +1.4 (fast)
     - n/a
     - 0
     - 5,384
     - 34,968
   * - top r8
     - ``rcu``
     - 920d8f7
     - final
     - +81.6
     - 0
     - +5.9 (fast)
     - 34 on 34 edges
     - 0
     - 5,315
     - 34,491
   * - bank r9
     - ``rcu_bank``
     - d7e27ca
     - final
     - +61.2 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 2 on 2 edges
     - 0
     - 5,763
     - 32,880
   * - top r9
     - ``rcu``
     - d7e27ca
     - final
     - +142.1 (sign-off)
     - 0
     - +1.75 (sign-off)
     - 29 on 29 edges
     - 0
     - 5,308
     - 34,372
   * - bank e1
     - ``rcu_bank-eco``
     - cd1a63e
     - ECO on bank r9
     - +27.4 (sign-off)
     - 0
     - +9.8 (sign-off)
     - n/a
     - 0
     - 5,787
     - 33,158
   * - bank g1
     - ``rcu_bank_900``
     - 9d73cad
     - final
     - +19.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 4 on 4 edges
     - 0
     - 5,830
     - 33,608
   * - top g1
     - ``rcu_900``
     - 9d73cad
     - final
     - +52.1 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 32 on 32 edges
     - 0
     - 5,433
     - 36,077

   * - top s1
     - ``rcu_900``
     - 18e8a9f
     - global route
     - n/a
     - n/a
     - n/a
     - stopped, SRAM lead 134.7 ps
     - n/a
     - n/a
     - n/a
   * - top s2
     - ``rcu_900``
     - 42a7af0
     - global route
     - n/a
     - 0
     - n/a
     - 34 on 34 edges
     - n/a
     - n/a
     - n/a
   * - top s3
     - ``rcu_900``
     - 65430a3
     - global route
     - +47.1
     - 0
     - n/a
     - 26 on 26 edges
     - n/a
     - n/a
     - n/a
   * - top s4
     - ``rcu_900``
     - 8aa242f
     - global route
     - +58.0
     - 0
     - +10.2
     - 25 on 25 edges
     - n/a
     - n/a
     - n/a
   * - top s4
     - ``rcu_900``
     - 8aa242f
     - final
     - +56.9 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 25 on 25 edges
     - 0
     - 5,477
     - 36,275
   * - metal m1
     - ``rcu_900-metal``
     - 4ab3265
     - ECO
     - n/a
     - n/a
     - n/a
     - 4 nets rerouted
     - 0
     - 5,477
     - 36,275
   * - metal m2
     - ``rcu_900-metal``
     - 8aa242f
     - final
     - +56.9 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 4 nets rerouted
     - 0
     - 5,477
     - 36,275
   * - bank c1
     - ``rcu_bank_900``
     - 779bead
     - placement
     - +5.4
     - 0
     - n/a
     - n/a
     - n/a
     - 5,260 (53.840%)
     - n/a
   * - bank c1
     - ``rcu_bank_900``
     - 779bead
     - global route
     - +12.5
     - 0
     - +10.2
     - 1 on 1 edge
     - n/a
     - n/a
     - n/a
   * - bank c2
     - ``rcu_bank_900``
     - none (trial)
     - global route
     - +12.6
     - 0
     - +10.0
     - 7 on 7 edges
     - n/a
     - n/a
     - n/a
   * - bank c1
     - ``rcu_bank_900``
     - 22d87eb
     - final
     - +25.9 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 1 on 1 edge
     - 0
     - 5,839
     - 33,092
   * - top t1
     - ``rcu_900``
     - 22d87eb
     - global route
     - +27.2
     - 0
     - +10.5
     - 33 on 33 edges
     - n/a
     - n/a
     - n/a
   * - top t1
     - ``rcu_900``
     - 22d87eb
     - final
     - +58.6 (sign-off)
     - 0
     - +14.9 (sign-off)
     - 33 on 33 edges
     - 0
     - 5,464
     - 36,724
   * - metal n1
     - ``rcu_900-metal``
     - 22d87eb
     - ECO, first try
     - n/a
     - n/a
     - n/a
     - 5 nets rerouted, 2 of them moved
     - 0
     - 5,464
     - 36,724
   * - metal n2
     - ``rcu_900-metal``
     - 22d87eb
     - final
     - +58.6 (sign-off)
     - 0
     - +14.9 (sign-off)
     - 4 nets rerouted (sign-off)
     - 0
     - 5,464
     - 36,724
   * - bank p1
     - ``rcu_bank``
     - e4c0c15
     - final
     - +85.3 (sign-off)
     - 0
     - +29.6 slow (sign-off)
     - 2 on 2
     - n/a
     - n/a
     - n/a
   * - top p1
     - ``rcu``
     - e4c0c15
     - final
     - +125.1 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 30 on 30
     - n/a
     - n/a
     - n/a
   * - bank p1 at 1.111 ns
     - ``rcu_bank_900``
     - e4c0c15
     - final
     - +29.5 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 4 on 4
     - n/a
     - n/a
     - n/a
   * - top p1 at 1.111 ns
     - ``rcu_900``
     - e4c0c15
     - final
     - +57.7 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 39 on 39
     - n/a
     - n/a
     - n/a
   * - bank q1
     - ``rcu_bank``
     - 11772f5
     - final
     - +70.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 2 on 2
     - 0
     - 5,753.8 (sign-off)
     - 26,522 (synthesis)
   * - top q1
     - ``rcu``
     - 11772f5
     - final
     - +119.2 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 27 on 27
     - 0
     - 5,375.7 (sign-off)
     - 17,883 (synthesis)
   * - bank q1 at 1.111 ns
     - ``rcu_bank_900``
     - 11772f5
     - final
     - +40.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 5 on 5
     - 0
     - 5,812.5 (sign-off)
     - 26,687 (synthesis)
   * - top q1 at 1.111 ns
     - ``rcu_900``
     - 11772f5
     - final
     - +56.6 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 44 on 42
     - 0
     - 5,506.5 (sign-off)
     - 17,857 (synthesis)
   * - top u1 at 1.111 ns
     - ``rcu_900``
     - 7f170b2
     - final
     - +46.1 (sign-off)
     - 0
     - +13.7 (sign-off)
     - 25 on 24
     - 0
     - 5,497.8 (sign-off)
     - 17,857 (synthesis)
   * - top u1
     - ``rcu``
     - 68685d3
     - final
     - +80.9 (sign-off, stopped)
     - 0
     - +5.2 (sign-off, stopped)
     - 39 on 39
     - 0
     - 5,321 (flow)
     - 17,883 (synthesis)

Records
=======

- Synthesis: first cell count
- Bank outline and clock tree
- Bank SRAM pin access
- Bank sign-off
- Top spine and clock balance
- Top sign-off
- First testbench runs
- Flat timing
- Top scan gate and power grid
- Whole sign-off
- Throughput at its cause
- Whole sign-off after the park
- Late change: FP32 max ECO
- Release 1.0 rebuilt in one call
- 900 MHz grade
- Spare cells and the metal-only change
- Spare cells in the bank
- Two parks for throughput
- Three parks and probe followers
- Chain ends through the top
