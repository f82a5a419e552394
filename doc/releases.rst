=======================
Knickpoint-RCU releases
=======================

Knickpoint-RCU is the FP32 reduction coalescing unit of a GPU L2 slice, built in ASAP7 as a top level ``rcu`` with four hardened ``rcu_bank`` partitions and 20 SRAMs. Release 1.0 is the design at 800 MHz. After its first full sign-off, opcode 1 became FP32 max in the banks, as an ECO on the signed-off bank. A faster grade of the same unit, with FP32 max in its RTL, closes at 900 MHz in the same outlines as release 1.1. Release 1.2 lays out the grade's top again with 30 groups of spare gates and makes one change of the register port on it in metal only. Release 1.3 lays out the grade's bank again with 16 groups of spare gates, and the top and its metal-only change again on that bank. Release 1.4 lays out every level again from one RTL with two parks for misses in full sets in each bank, and release 1.5 with three parks and probes that follow a park. Release 1.6 lays out the grade's top and its metal-only change again, so that the chain ends of ``u_bank3`` hold their partition budget through the top. Each release is built by one commit and one make target, and the two targets can still rebuild release 1.0 and the newest grade release from the same checkout.

.. list-table::
   :header-rows: 1

   * - Release
     - Clock
     - Levels
     - What changed
     - Built by
     - Sign-off verdicts
   * - 1.0
     - ``clk`` 1.25 ns (800 MHz), ``aclk`` 2.5 ns
     - ``rcu_bank`` and ``rcu``, and after the ECO ``rcu_bank-eco`` and ``rcu-eco``
     - The design at 800 MHz, with opcode 1 changed to FP32 max by an ECO on the signed-off bank
     - commit cd1a63e, ``make signoff``
     - **SIGNOFF PASS** at ``rcu_bank``, ``rcu`` and ``rcu_bank-eco``, **SIGNOFF OPEN** at ``rcu-eco`` on ``[frozen]`` alone
   * - 1.1
     - ``clk`` 1.111 ns (900 MHz), ``aclk`` 2.222 ns
     - ``rcu_bank_900`` and ``rcu_900``
     - Release 1.0's RTL with the FP32 max change, closed at 900 MHz in release 1.0's outlines, pins, corners and cycle latencies
     - commit 9d73cad, ``make signoff-900``
     - **SIGNOFF PASS** at both levels, also with ``--release``
   * - 1.2
     - as release 1.1
     - ``rcu_bank_900`` of release 1.1, ``rcu_900`` and ``rcu_900-metal``
     - The grade's top laid out again with 30 spare groups, and a write to a read-only counter answered SLVERR by a change in metal only
     - commit 8aa242f, ``make signoff-900``
     - **SIGNOFF PASS** at all three levels, also with ``--release``
   * - 1.3
     - as release 1.1
     - ``rcu_bank_900``, ``rcu_900`` and ``rcu_900-metal``
     - The grade's bank laid out again with 16 spare groups after an area recovery, the top and the metal-only change laid out again on it
     - commit 22d87eb, ``make signoff-900``
     - **SIGNOFF PASS** at all three levels, also with ``--release``
   * - 1.4
     - both clocks of release 1.0 and of the grade
     - ``rcu_bank``, ``rcu``, ``rcu_bank_900``, ``rcu_900`` and ``rcu_900-metal``
     - Every level laid out again from one RTL with FP32 max and two parks in each bank, the bank flow's output budget of 850 ps, ``scan_en`` timed in the ``shift`` mode
     - commit e4c0c15, ``make signoff`` and ``make signoff-900``
     - none, runs stopped short of their end and the release replaced by release 1.5
   * - 1.5
     - both clocks of release 1.0 and of the grade
     - ``rcu_bank``, ``rcu``, ``rcu_bank_900``, ``rcu_900`` and ``rcu_900-metal``
     - Every level laid out again with three parks in each bank and probes that follow a park, and the 800 MHz bank synthesized for least area
     - commit 11772f5, ``make signoff`` and ``make signoff-900``
     - **SIGNOFF PASS** at both banks (``rcu_bank`` also with ``--release``), **SIGNOFF OPEN** at the three tops on the workload's throughput goal alone; flat timing of the grade fails one output budget
   * - 1.6
     - both clocks of release 1.0 and of the grade
     - ``rcu_bank``, ``rcu`` and ``rcu_bank_900`` of release 1.5, ``rcu_900`` and ``rcu_900-metal``
     - The grade's top laid out again with its flow holding the top's share of the chain ends of ``u_bank3`` to 150 ps, and the metal-only change made again on it
     - commit 9872604, ``make signoff`` and ``make signoff-900``
     - as release 1.5 at the banks and the 800 MHz top; **SIGNOFF OPEN** at ``rcu_900`` and ``rcu_900-metal`` on the workload's throughput goal alone, and flat timing passes at both clocks

Only a **SIGNOFF PASS** verdict of the sign-off command is signed off. Commits between 8aa242f and the next release changed only run records and documents, apart from the open item of the global route in ``signoff/pending`` and the renewed runs/signoff.csv, and so do the commits after 22d87eb.

Targets and results
===================

Each column gives the measured results of one release, with release 1.0 before and after its ECO. The paragraph below the table names the run behind each column.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0, before the ECO
     - Release 1.0, after the ECO
     - Release 1.1, 900 MHz grade
     - Release 1.2, spare cells and metal-only change
     - Release 1.3, spare cells in the bank
   * - Core clock, setup with 5% OCV at SS
     - 1.25 ns; 1.111 ns for the grade
     - bank +61.2 ps, top +142.1 ps; flat +60.5 ps
     - bank +27.4 ps, top +142.1 ps; flat +26.7 ps
     - bank +19.2 ps, top +52.1 ps; flat +18.8 ps
     - bank +19.2 ps, top +56.9 ps, changed top +56.9 ps; flat +18.8 ps, changed +18.8 ps
     - bank +25.9 ps, top +58.6 ps, changed top +58.6 ps, flat +25.7 ps, changed the same
   * - Hold at SS and FF
     - 0 ps
     - bank +9.8 ps, top +1.75 ps; flat +12.0 ps slow, +1.8 ps fast
     - bank +9.8 ps, top +1.75 ps; flat +12.0 ps slow, +1.8 ps fast
     - bank +8.2 ps, top +8.9 ps (register port inputs +14.0 ps); flat +25.0 ps slow, +8.9 ps fast
     - bank +8.2 ps, top +8.5 ps on a register port input (release 1.1 +14.0 ps there), changed top +8.4 ps; flat +15.5 ps slow, +8.5 ps fast, changed +15.5 ps slow, +8.5 ps fast
     - bank +6.1 ps (an input against its budget), top +14.9 ps, register port inputs +17.7 ps, changed top +14.9 ps, flat +29.9 ps slow, +8.8 ps fast, changed the same
   * - Partition port budgets in flat timing
     - 0 ps margin or more
     - in +124.9 ps, out +11.0 ps
     - in +124.9 ps, out +10.9 ps
     - in +86.0 ps, out +24.4 ps (``scan_out`` at 790 ps), +66.3 ps (other outputs at 850 ps)
     - in +116.2 ps, out +11.5 ps (``scan_out`` at 790 ps), +143.0 ps (other outputs at 850 ps); changed top the same
     - in +87.3 ps, out +17.4 ps (``scan_out`` at 790 ps), +113.4 ps (other outputs at 850 ps), changed top the same
   * - Throughput, evenly spread workload
     - 51.2 GB/s or more; 57.605 GB/s for the grade
     - 51.2 GB/s
     - 51.2 GB/s
     - 57.61 GB/s
     - 57.61 GB/s at both tops
     - 57.61 GB/s at both tops
   * - Throughput, uniformly random banks
     - recorded, not held to 51.2 GB/s (the evenly spread workload holds it)
     - 51.2 GB/s
     - 51.2 GB/s
     - 57.61 GB/s
     - 57.61 GB/s at both tops
     - 57.61 GB/s at both tops
   * - Probe latency
     - 12 cycles or fewer
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles at both tops
     - 11 cycles at both tops
   * - Starting utilization of the bank
     - 54%
     - 53.8% (floorplan check)
     - unchanged placement, 367 cells added
     - 53.97% (floorplan check), after 17.0 um² recovered
     - release 1.1's bank, 53.97%
     - 53.840% (5,260.347 of 9,770.363 um²), 16 spare groups included
   * - Plain top channels
     - 12 um or less
     - 11.664 um
     - unchanged
     - 11.664 um
     - 11.664 um
     - 11.664 um
   * - SLVT share
     - 35% or less
     - bank 2.0%, top 1.3%
     - bank 2.1%, top 1.3%
     - bank 2.7%, top 2.4%
     - bank 2.7%, top 2.4%, changed top 2.4%
     - bank 2.3%, top 1.0%, changed top 1.0%
   * - Routing layers
     - bank M1 to M6, top M1 to M7, M8 and M9 power
     - bank M2 to M6, top M2 to M7, supply M1 to M9
     - unchanged
     - as release 1.0
     - as release 1.0
     - as release 1.0
   * - Die area
     - bank 11,798.2 um², top 69,150.3 um²
     - 11,798 and 69,150 um²
     - unchanged
     - 11,798 and 69,150 um²
     - 11,798 and 69,150 um²
     - 11,798 and 69,150 um²
   * - Cells, bank (synthesis)
     - about 26,700 (estimate)
     - 27,254
     - 27,515
     - 27,388
     - 27,388 (release 1.1's bank)
     - 26,679, 192 spare cells in the layout
   * - Cells, top (synthesis)
     - about 17,900 (estimate)
     - 17,883
     - unchanged
     - 17,857
     - 17,857, and 17,877 from the patched RTL; 360 spare cells in the layout
     - 17,857, and 17,877 from the patched RTL, 360 spare cells in the layout
   * - Static IR drop
     - 3% (1% bank, 2% top)
     - bank 0.53%, top 1.44% VDD and 1.41% VSS
     - bank 0.53%, top 1.44% VDD and 1.41% VSS
     - bank 0.57% VDD and 0.58% VSS, top 1.58% VDD and 1.55% VSS
     - bank 0.57% VDD and 0.58% VSS, top 1.58% VDD and 1.55% VSS, changed top the same
     - bank 0.57% VDD and 0.58% VSS, top 1.58% VDD and 1.55% VSS, changed top the same
   * - Power, workload at typical (estimate, SRAMs typical only)
     - none
     - bank 35.3 mW, unit 176.0 mW
     - bank 35.3 mW, unit 176.1 mW
     - bank 38.7 mW, unit 193.6 mW
     - bank 38.7 mW, unit 193.8 mW, changed 193.8 mW
     - bank 38.8 mW, unit 193.8 mW, changed 193.8 mW
   * - Coverage, lines and branches
     - 90%
     - 100% and 100% at both levels
     - 100% and 100% at both levels
     - 100% and 100% at both levels
     - 100% and 100% at every level
     - 100% and 100% at every level
   * - Mutants caught, all and control
     - 85% and 70%
     - bank 30/30, 19/20; top 30/30, 18/20
     - bank 30/30, 19/20; top 30/30, 18/20
     - bank 30/30, 19/20; top 30/30, 18/20
     - bank 30/30, 19/20; top 30/30, 18/20; changed top 30/30, 18/20
     - bank 30/30, 19/20, top 30/30, 18/20, changed top 30/30, 18/20
   * - ECO: cells added, nets rerouted
     - 400 and 900 (the run's 367 and 804 with about a tenth in hand)
     - n/a
     - 367 and 804
     - n/a
     - metal change: 0 cells added or moved, 4 nets rerouted (at most 4), one spare gate used
     - metal change: 0 cells added or moved, 4 nets rerouted (at most 4), one spare gate used
   * - ECO: assembly XOR
     - differences inside the bank outlines only
     - n/a
     - 23 layers differ, all inside the four banks
     - n/a
     - metal change: 8 layers differ (M2 to M5, V1 to V4), 114 shapes, all outside the bank outlines
     - metal change: 10 layers differ (M2 to M6, V1 to V5), 100 shapes, all outside the bank outlines
   * - Spare cells at the top
     - about 30 groups, about 1% of the placed cells
     - n/a
     - n/a
     - n/a
     - 30 groups of 11 gates and a tie (360 cells, 31.5 um²), 1.3% of 28,292 placed logic cells
     - top 30 groups (360 cells, 31.5 um², 1.3% of 27,586 placed logic cells), bank 16 groups (192 cells, 16.8 um²)
   * - Global routing before detailed routing
     - no overflow
     - top 29 tracks on 29 edges, bank 2 on 2 (runs r9)
     - unchanged top
     - top 32 tracks on 32 edges, bank 4 on 4
     - top 25 tracks on 25 edges, all with free tracks (open), bank as release 1.1
     - bank 1 track on 1 edge, top 33 tracks on 33 edges, all with free tracks (open)

Figures of release 1.3 are from run record Spare cells in the bank (make signoff-900 of commit 22d87eb). Figures of release 1.2 are from run record Spare cells and the metal-only change (make signoff-900 of commit 8aa242f). Figures of release 1.0 are from the sign-off command's runs and the own checks of run record Whole sign-off after the park (commit ef1a0d2, before the ECO) and run record Late change: FP32 max ECO (commit cd1a63e, after it), and the clean rebuild of commit 865382a gave the same figures. Figures of the grade are from run record 900 MHz grade (commit 9d73cad). DRC is judged by the sign-off command on its own sample of windows of each die, and passed on that sample at every level.

Three control mutants survive at each release, one in the bank (``a1_beat`` held at 1 in the load of ``out_opcode``) and two at the top (``bank_data`` and ``bank_opcode`` of bank 0 loaded without a send). Each changes a register that nothing reads until the matching valid is high, so no port shows it and no testbench run can catch it.

The testbench has two known weaknesses. With age drains enabled, a drain without cause passes if it comes late enough for the specification's bounds. The rows of the max table for a stored subnormal or a stored non-canonical NaN are checked only in the predictor, since no stored value can be either.

Every figure that involves the SRAMs rests on their typical-only models and is an estimate, as the Knickpoint-RCU integration notes state.

Release 1.0
===========

Release 1.0 is the 800 MHz design of commit cd1a63e, and ``make signoff`` still rebuilds and signs it off. Its levels are ``rcu_bank`` and ``rcu``, and after the ECO ``rcu_bank-eco`` and ``rcu-eco``.

``make signoff`` rebuilds both levels from a clean checkout to GDS, the bank first and then the top from the bank's views. It runs the sign-off command on each level and then the project's own checks, which are the floorplan and scan check on both final layouts, the SLVT share, flat timing across both levels, the four-state simulation on RTL and netlists, and the scan shift simulation. It then makes the bank's ECO (``make eco``), signs off ``rcu_bank-eco`` and ``rcu-eco``, builds the assembly GDS before and after the ECO with their XOR (``make flat-gds``), runs the own checks on the ECO'd assembly, and collects the hand-off views (``make handoff``). It runs outside CI. ``make signoff RECORD=--record`` also renews ``runs/signoff.csv``.

For release 1.0, ``make ci`` runs the reference model's and the check scripts' tests, the testbench with coverage and mutants through the sign-off command at both levels (``signoff run --only lock,design,bench,coverage,mutants``), the bank flow through placement, the equivalence proof of the placed bank against the RTL, ``signoff run --early`` at both levels, the floorplan and scan check on the placed bank, and the four-state simulation.

RTL freeze
----------

The RTL is frozen again at commit d7e27ca. The whole sign-off of commit 920d8f7 missed the workload throughput by one sample (51.18 against 51.2 GB/s). Its cause was a full-set miss that blocked its bank until its victim had drained, and d7e27ca parks such a miss so that requests to other lines pass it (run record Throughput at its cause). From there on an RTL change needs a reason from a report, a review or a failing test. The late change to FP32 max is not an RTL change of the frozen design. It is a patch that the ECO applies to a copy (``eco/rtl.patch``), and the 900 MHz grade is built from that copy. The grade needed no RTL change. The outlines derived in the Knickpoint-RCU specification, section Outline, stay frozen.

Sign-off
--------

``rcu_bank``, ``rcu`` and ``rcu_bank-eco`` give **SIGNOFF PASS**, also with ``--release``, and ``rcu-eco`` gives **SIGNOFF OPEN** on the refused ``[frozen]`` check alone (run records Whole sign-off after the park and Late change: FP32 max ECO). A release run allows no open item, so ``signoff run --release`` fails ``rcu-eco`` on the same check, while every other check of the top passes (run record Late change: FP32 max ECO). The ECO'd top is therefore not signed off by the command, and stands on its passing checks and the checksum stand-in (``signoff/pending``).

Flat timing across both levels, the floorplan and scan checks, the SLVT share, the four-state simulation and the scan shift through every chain pass on the signed-off layouts of release 1.0, and the ECO'd bank passes sign-off with the patched testbench and the ECO's goals. The assembly's XOR shows changes only inside the bank outlines. ``make handoff`` builds the hand-off views of both levels before and after the ECO, which are GDS, LEF, Liberty and SPEF for each corner, and netlist and SDC for each mode (Knickpoint-RCU integration notes, section Hand-off views). The Murphi models of the ordering rules pass, the message model with FP32 max among them (Murphi models of the bank).

Open items of release 1.0
-------------------------

- ``rcu-eco:frozen``. The sign-off command refuses a ``[frozen]`` check whose start database equals the final one, which is exactly the top after a bank-only ECO, and refused it again in the clean rebuild. The own checks of the ECO'd assembly compare the top's netlist, routed DEF and placed DEF with the signed-off run's by checksum instead.
- Release 1.0's top keeps +1.75 ps of hold at the fast corner on the register port's write data, and +1.8 ps in flat timing. Both pass, with little margin.
- Release 1.0's bank holds 232 RVT XOR2 and XNOR2 cells and 1,367 xp cells that its list of barred cells names, because the floorplan step sizes gates before it reads the list. Hold through them is timed alike in the flow and at sign-off, and sign-off passes with them (run record Release 1.0 rebuilt in one call). The grade sets the list first.

Release 1.1
===========

Release 1.1 is the 900 MHz grade of commit 9d73cad. It is release 1.0's RTL with the FP32 max change, closed with ``clk`` at 1.111 ns and ``aclk`` at 2.222 ns as the levels ``rcu_bank_900`` and ``rcu_900``, in release 1.0's outlines, pins, corners and cycle latencies (Knickpoint-RCU specification, section Speed grade of 900 MHz). Release 1.1's top without spares rebuilds from commit 9d73cad.

``make signoff-900`` does for the grade what ``make signoff`` does for release 1.0, in its own build folders. It builds both levels to GDS, runs the sign-off command on ``rcu_bank_900`` and ``rcu_900``, runs the own checks at the grade and collects the grade's hand-off views (``make handoff-900``). For the grade, ``make ci`` runs the testbench at 1.111 ns (``signoff run signoff/rcu_900.toml --only lock,design,bench``), the grade's bank through placement with its floorplan check and its equivalence proof against the patched RTL, and ``signoff run --early`` at both of the grade's levels.

``make signoff-900 RECORD=--record`` on a fresh clone of commit 9d73cad gave **SIGNOFF PASS** at ``rcu_bank_900`` and ``rcu_900``, and every own check at the grade passed, in 1 h 43 min (run record 900 MHz grade). ``signoff run --release`` then gave **SIGNOFF PASS** at both, with the ``record`` check against runs/signoff.csv passing.

The 900 MHz grade of both levels passes every check of the sign-off command in both modes at the slow, typical and fast corners, with two sectors moved in every cycle. Its own checks pass, which are floorplan and scan at both levels, the SLVT share, flat timing with the grade's budgets by pin group, the four-state simulation of the patched RTL and the grade's netlists, and the scan shift through every chain. ``make handoff-900`` builds its views (Knickpoint-RCU integration notes, section Speed grade of 900 MHz). The grade's top repairs hold to the bank's 10 ps margin, and the register port's inputs reach +14.0 ps of hold at the fast corner, against +1.75 ps in release 1.0. The grade's hold margins are 8.2 ps in the bank and 8.9 ps at the top.

Two own checks of release 1.0 are mended by commit 9d73cad. The chain trace of the scan shift stops on every failure, and the four-state simulation of another netlist no longer gives a synthesis rule a second recipe.

The testbench's clock runs at 1.112 ns for the grade, because its half period rounds to its time unit.

Release 1.2
===========

Release 1.2 is the grade's top laid out again with spare cells, and the register-port change made in metal only on it, of commit 8aa242f. ``rcu_900`` is now the top with 30 spare groups (360 cells, 31.5 um²), and ``rcu_900-metal`` is that layout after the change. A write to one of the four read-only counters is answered SLVERR instead of OKAY (Knickpoint-RCU interface specification, section Writes to the counters (release 1.2)). The bank ``rcu_bank_900`` is release 1.1's.

After the grade's hand-off views, ``make signoff-900`` makes the metal-only change on the signed-off top (``make metal-final``), runs the sign-off command on ``rcu_900-metal``, runs the own checks of the changed assembly (``make own-checks-metal``) and collects its hand-off views (``make handoff-metal``). For release 1.2, ``make ci`` runs the patched testbench on the patched RTL (``signoff run signoff/rcu_900-metal.toml --only lock,design,bench``), the patched model's tests, and the grade's bank to its views and the grade's top through placement with the spare check.

``make signoff-900 RECORD=--record`` on a fresh clone of commit 8aa242f gave **SIGNOFF PASS** at ``rcu_bank_900``, ``rcu_900`` and ``rcu_900-metal`` in one call of 2 h 30 min at ``JOBS=4``, beside release 1.0's ``make signoff`` (run record Spare cells and the metal-only change). Every own check passed. These are the spare check on the placed and final top, flat timing with the grade's budgets before and after the change, the equivalence of the changed top with the patched RTL, the four-state simulation of the changed netlist, the scan shift through every chain, and the XOR of the assembly GDS before and after the change. The XOR differs in 8 metal and via layers only and only outside the bank outlines. The change added and moved no cell, used one spare gate and rerouted four nets. ``signoff run --release`` then gave **SIGNOFF PASS** at all three levels, with ``record`` passing against runs/signoff.csv.

The grade's top carries 30 spare groups placed by query along the spine, held to the plan by the floorplan check, and passes every check of the sign-off command with them. The register-port change is made in metal only on its signed-off layout and passes sign-off as ``rcu_900-metal`` with the patched testbench, the patched RTL, an unchanged base, ports, pins, outline and clock tree, no cell added or moved and four nets rerouted. Its own checks and hand-off views (``make handoff-metal``) pass and are built. The locked testbench fails on the changed RTL in the ``axi`` run alone, one error for each counter, and the patched testbench passes on it.

Open items of release 1.2
-------------------------

- ``top-900-grt:overflow``. The grade's top with spares starts detailed routing with 25 tracks over the global router's adjusted capacity on 25 gcell edges, every one with free tracks, 17 of them at the mouth of the north channel. Three attempts brought it from 34 to 25, and the detailed router ends clean (``signoff/pending``, run record Spare cells and the metal-only change). Release 1.1's top had 32, and its bank, which release 1.2 keeps, 4.
- The bank has no spare cells. Its starting utilization is 2.4 um² under the 54% limit, and 20 groups would add 21.0 um² (Knickpoint-RCU design review, row 38). A change in the bank is made on all layers until about 19 um² more is recovered.
- The register port's inputs keep +8.5 ps of hold at the fast corner at the top with spares, against +14.0 ps in release 1.1. The top passes with it.

Release 1.3
===========

Release 1.3 is the grade's bank laid out again with 16 groups of spare cells, of commit 22d87eb, with the top and the register-port change of release 1.2 laid out again on it (Knickpoint-RCU specification, section Spare cells in the bank). The bank's pins and outline are release 1.1's, and its LEF pin and outline sections are the same. To make room, the grade's bank is synthesized with the longest search for area and its recovery by sizing stays within the slew and capacitance limits, so that it starts at 53.840% with its spares (Knickpoint-RCU specification, section Area budget of the grade's bank). The metal-only stage now tries the next nearest spare gate when the router moves other nets, and took the second nearest AND2.

For release 1.3, ``make ci`` adds the spare check on the grade's placed bank. ``make own-checks-900`` runs it on the placed and final bank.

``make signoff-900 RECORD=--record`` on a fresh clone of commit 22d87eb gave **SIGNOFF PASS** at ``rcu_bank_900``, ``rcu_900`` and ``rcu_900-metal`` in one call of 2 h 48 min at ``JOBS=4``, beside release 1.0's ``make signoff`` and a CI run (run record Spare cells in the bank). Every own check passed, the spare check of the bank and the top among them, and the XOR of the assembly GDS before and after the change differs on 10 metal and via layers only, outside the bank outlines. ``signoff run --release`` then gave **SIGNOFF PASS** at all three levels, with ``record`` passing against runs/signoff.csv. ``.ci/run`` on a clean clone of commit 22d87eb with an empty HOME passed in 17 min 20 s.

Open items of release 1.3
-------------------------

- ``bank-900-grt:overflow``. The bank starts detailed routing 1 track over on 1 gcell edge, at SRAM 2's pin column, with free tracks, after two attempts (release 1.1: 4 on 4). The detailed router ends clean.
- ``top-900-grt:overflow``. The top on the new bank starts detailed routing 33 tracks over on 33 edges (release 1.2: 25), every one with free tracks. The detailed router ends clean.
- The longest search in synthesis gave most of the recovered area, and it acts on the lanes' critical cones too. Their named paths keep or gain slack, and the bank's setup slack rose from +19.2 to +25.9 ps.
- The bank's hold slack at the fast corner is +6.1 ps, on an input against its budget (release 1.1: +8.2 ps), and +8.8 ps in flat timing.

Release 1.4
===========

Release 1.4 is every level laid out again from one RTL, of commit e4c0c15. The RTL holds the FP32 max change, so the 800 MHz levels ``rcu_bank`` and ``rcu`` need no ECO, and the ECO's patches, scripts and sign-off configurations stay in the tree outside the build and run at commit 77d09c8. Each bank holds two parks with follower lists in place of the single park (Knickpoint-RCU specification, section Lines, victims and age), its layout flow uses the sign-off output budget of 850 ps, and ``scan_en`` is timed in the ``shift`` mode of both levels. The grade's top takes the register-port change of release 1.2 in metal only again, on the new layout.

The testbench gains ``victim_rounds``, in which four banks miss in full sets within two cycles of every 64-cycle round, and the workload is measured over 20,000 cycles. ``victim_rounds`` takes all 12,800 west slots, against 12,500 with the single park. The workload misses two sectors per cycle on every one of twelve seeds with either design, 50.437 to 51.185 GB/s with the two parks, because bursts of drain reads and park lookups fill a bank's seven queue slots (run record Two parks for throughput).

The layouts of all four levels were built from fresh clones, and the sign-off command ran on them at once beside CI. The runs needed more memory than the machine held, three were ended by the kernel and the rest were stopped, so no level has a verdict yet. Every check that had run passed, the slack checks among them (run record Two parks for throughput, section Sign-off runs).

Open items of release 1.4
-------------------------

- ``rcu:goals``, ``rcu_900:goals`` and ``rcu_900-metal:goals``. The workload's throughput over 20,000 cycles, first attempt made.
- Whole sign-off runs of every level, one or two at a time, then flat timing, the own simulations, the metal-only change's sign-off and the hand-off views.
- ``bank-grt:overflow``, ``top-grt:overflow``, ``bank-900-grt:overflow`` and ``top-900-grt:overflow``.

Release 1.5
===========

Release 1.5 is every level laid out again from the RTL of commit 11772f5. Each bank holds three parks, and a probe of a parked line follows its park as the last entry of the park's follower list. While such a probe waits, no other drain item is created, so the items keep the acceptance order (Knickpoint-RCU specification, section Lines, victims and age). The bank with three parks placed 5.1 um² over its starting utilization, so the 800 MHz bank is now synthesized with the longest search for area, as the grade's bank is, and starts at 53.670%. The Murphi models hold the three parks and the probe followers.

The testbench gains ``third_miss_rounds`` and ``probe_rounds``, joined to run 5. On release 1.4 each took 12,300 of 12,800 west slots, and on release 1.5 each takes all of them. The workload still misses two sectors per cycle on every one of twelve seeds, 50.848 to 51.191 GB/s (mean 51.072), because a bank granted two or three line drains in a row spends 8 to 12 cycles of L on drain reads while both ports may send to it. Two forms of drain pacing lost more slots and were not kept, and a further queue slot does not fit the bank, so the miss is final for this outline (run record Three parks and probe followers).

Every level was signed off on its new layout, with flat timing, the own simulations and checks, and the hand-off views. Flat timing of the grade fails one output budget, and the tops miss their throughput goal. Figures:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 800 MHz
     - Grade
   * - Core clock, setup with 5% OCV at SS
     - 1.25 ns; 1.111 ns for the grade
     - bank +70.2 ps, top +119.2 ps, flat +69.8 ps
     - bank +40.2 ps, top +56.6 ps, changed top +56.6 ps, flat +51.2 ps
   * - Hold at SS and FF
     - 0 ps
     - bank +9.0 ps, top +4.9 ps, flat +19.7 ps slow, +4.9 ps fast
     - bank +9.0 ps, top +8.6 ps, changed top +8.6 ps, flat +27.6 ps slow, +8.6 ps fast
   * - Partition port budgets in flat timing
     - 0 ps margin or more
     - in +44.9 ps, out +20.6 ps
     - in +139.5 ps, out -27.3 ps at ``u_bank3/scan_out[3]`` against its 790 ps (open), every other output +44.3 ps or more
   * - ``shift`` setup at 10 ns, ``scan_en`` included
     - 0 ps margin or more
     - bank +2.665 ns, top +3.189 ns
     - bank +2.215 ns, top +2.690 ns, changed top +2.690 ns, flat +2.710 ns
   * - Throughput, workload seed 1
     - 51.2 GB/s; 57.605 GB/s for the grade
     - 51.0925 GB/s (open)
     - 57.4848 GB/s at both tops (open)
   * - ``victim_rounds``, ``third_miss_rounds``, ``probe_rounds``
     - every one of 12,800 west slots
     - 12,800 each
     - 12,800 each
   * - Starting utilization of the bank
     - 54%
     - 53.670%
     - 53.759%, 16 spare groups included
   * - SLVT share
     - 35% or less
     - bank 3.1%, top 1.5%
     - bank 4.3%, top 1.8%, changed top 1.8%
   * - Power, workload at typical (estimate, SRAMs typical only)
     - none
     - bank 36.3 mW, unit 181.8 mW
     - bank 40.0 mW, unit 200.7 mW, changed top 200.7 mW

Open items of release 1.5
-------------------------

- ``rcu:goals``, ``rcu_900:goals`` and ``rcu_900-metal:goals``. The workload's throughput over 20,000 cycles, final after three attempts.
- ``bank-grt:overflow``, ``top-grt:overflow``, ``bank-900-grt:overflow`` and ``top-900-grt:overflow``.
- ``rcu-eco:frozen``, tried again on a fresh build of commit 77d09c8 with the same refusal.
- ``top-900-flat:budget``. Flat timing of the grade fails the budget of ``u_bank3/scan_out[3]`` by 27.3 ps at the slow corner; closed in release 1.6.

Release 1.6
===========

Release 1.6 is release 1.5 with the grade's top ``rcu_900`` laid out again and the metal-only change ``rcu_900-metal`` made again on it, of commit 9872604. The RTL, the banks, the 800 MHz top and every sign-off constraint are those of release 1.5. The eight chain ends of ``u_bank3`` are the only bank pins that meet a die port with no register between, and flat timing of release 1.5's grade found five of them over the 790 ps that the bank leaves outside, ``scan_out[3]`` by 27.3 ps. The top's constraints time those paths with the bank's own clock-to-output, so nothing held the top's share to the budget, and release 1.5's layout took both more clock (its balance kept a pad stage ahead of each bank) and slower buffering. The grade top's flow now holds its wires and buffers from each of those bank pins to its die port to 150 ps (Knickpoint-RCU specification, section Partition port budgets at the grade). The same limit at 800 MHz, where those nets keep 82.5 ps or more, was tried and taken back, because the 800 MHz top laid out again with it broke the budget of ``u_bank2/out_valid`` by 34.3 ps (run record Chain ends through the top).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Grade, release 1.6
   * - Core clock, setup with 5% OCV at SS
     - 1.111 ns
     - top +46.1 ps, changed top +46.1 ps, flat +46.4 ps
   * - Hold at SS and FF
     - 0 ps
     - top +13.7 ps, changed top +13.7 ps, flat +25.3 ps slow, +9.0 ps fast
   * - Partition port budgets in flat timing
     - 0 ps margin or more
     - in +81.8 ps, out +61.1 ps (``u_bank2/out_valid``), ``scan_out`` +72.8 ps against its 790 ps, at both tops
   * - ``shift`` setup at 10 ns, ``scan_en`` included
     - 0 ps margin or more
     - top +2.595 ns, changed top +2.595 ns, flat +2.616 ns
   * - Throughput, workload seed 1
     - 57.605 GB/s
     - 57.4848 GB/s at both tops (open)
   * - SLVT share
     - 35% or less
     - top 1.3%, changed top 1.3%
   * - Static IR drop
     - 2% at the top
     - top 1.63%, changed top 1.63%
   * - Power, workload at typical (estimate, SRAMs typical only)
     - none
     - unit 200.5 mW, changed top 200.5 mW

The banks' and the 800 MHz top's figures are those of release 1.5.

Open items of release 1.6
-------------------------

- ``rcu:goals``, ``rcu_900:goals`` and ``rcu_900-metal:goals``, as in release 1.5.
- ``bank-grt:overflow``, ``top-grt:overflow``, ``bank-900-grt:overflow`` and ``top-900-grt:overflow`` (the grade's top now 25 tracks on 24 edges).
- ``rcu-eco:frozen``, tried again with the same refusal.
- The tops' flows hold no other bank pin to its partition budget. Flat timing proves those budgets on each layout, and the 800 MHz trial shows that a layout can move one by more than 50 ps.

Rebuilds
========

``make signoff`` and ``make signoff-900`` share no build folder apart from the patched RTL and testbench copies, so they can run side by side in one checkout once ``make eco-rtl eco-tb`` has made those, and each level of either leaves the other's databases as they are. Every rebuild below ran beside a run of the other target, so its wall time is that of a shared machine.

.. list-table::
   :header-rows: 1

   * - Call
     - Commit
     - Checkout
     - Wall time
     - Run record
   * - ``make signoff``
     - 865382a
     - fresh clone, ``JOBS=6``
     - 2 h 34 min
     - Release 1.0 rebuilt in one call
   * - ``make signoff``
     - 9d73cad
     - the clone of release 1.1's sign-off, ``JOBS=4``
     - 3 h 7 min
     - 900 MHz grade
   * - ``make signoff``
     - 8aa242f
     - second fresh clone, ``JOBS=4``
     - 2 h 56 min
     - Spare cells and the metal-only change
   * - ``make signoff-900``
     - faca448
     - fresh clone on the new machine, ``JOBS=4``
     - 2 h 2 min
     - Spare cells and the metal-only change, section Rebuilt on a new machine
   * - ``make signoff``
     - faca448
     - second fresh clone on the new machine, ``JOBS=4``
     - 2 h 27 min
     - Spare cells and the metal-only change, section Rebuilt on a new machine
   * - ``.ci/run``
     - faca448
     - third fresh clone, empty HOME
     - 11 min 39 s
     - Spare cells and the metal-only change, section Rebuilt on a new machine
   * - ``make signoff-900``
     - 22d87eb
     - fresh clone, ``JOBS=4``
     - 2 h 48 min
     - Spare cells in the bank
   * - ``make signoff``
     - 22d87eb
     - second fresh clone, ``JOBS=4``
     - 3 h 10 min
     - Spare cells in the bank, section Release 1.0 from the same commit
   * - ``.ci/run``
     - 22d87eb
     - third fresh clone, empty HOME
     - 17 min 20 s
     - none

Release 1.0 from a clean checkout
---------------------------------

Release 1.0 was rebuilt once from a clean checkout of commit 865382a in one call of ``make signoff``, which covers the layouts, both levels, the own checks, the ECO and its sign-off, the assembly GDS and XOR, and the hand-off views. It took 2 h 34 min at ``JOBS=6`` on 15 cores, with two sign-off runs of the grade beside it. ``rcu_bank``, ``rcu`` and ``rcu_bank-eco`` gave **SIGNOFF PASS** with the ``record`` check passing, and ``rcu-eco`` **SIGNOFF OPEN** on the refused ``[frozen]`` check alone. Every own check passed and 44 hand-off files were written (run record Release 1.0 rebuilt in one call). The ECO'd top is therefore still not signed off by the command, and stands on its 29 passing checks and the checksum stand-in (``signoff/pending``).

``make signoff`` in the same checkout as release 1.1's sign-off, with the locked files beside it, gave release 1.0's verdicts again in 3 h 7 min at ``JOBS=4``. ``rcu_bank``, ``rcu`` and ``rcu_bank-eco`` gave **SIGNOFF PASS** with ``lock`` and ``record`` passing, and ``rcu-eco`` **SIGNOFF OPEN** on ``[frozen]`` alone. Every own check passed with the mended chain traces, and 44 hand-off files were written (run record 900 MHz grade).

Release 1.2 changes the Makefile, the make includes that release 1.0's ``make signoff`` reads and its XOR script, which gained an option for release 1.2 and keeps its default judgement. ``make signoff`` therefore ran again on a second clone of commit 8aa242f, beside release 1.2's sign-off, in 2 h 56 min. ``rcu_bank``, ``rcu`` and ``rcu_bank-eco`` gave **SIGNOFF PASS** with ``lock`` and ``record`` passing, ``rcu-eco`` **SIGNOFF OPEN** on ``[frozen]`` alone, and every own check passed with release 1.0's figures (run record Spare cells and the metal-only change, section Release 1.0 from the same commit).

Release 1.3 changes the Makefile, the synthesis script and its make include, and the floorplan check's printout, all of which release 1.0's ``make signoff`` reads. ``make signoff`` therefore ran again on a second fresh clone of commit 22d87eb, beside release 1.3's sign-off, in 3 h 10 min, with release 1.0's verdicts, ``record`` passing at every level and every own check passing with release 1.0's figures (run record Spare cells in the bank, section Release 1.0 from the same commit).

On a new build machine
----------------------

After the build machine was replaced, ``make signoff-900`` and ``make signoff`` ran again side by side on fresh clones of commit faca448, which adds only documents and run records to commit 8aa242f. ``make signoff-900`` gave the same verdicts and left runs/signoff.csv unchanged in 2 h 2 min, and every own check gave the same figures. ``signoff run --release`` gave **SIGNOFF PASS** at the three levels again. ``make signoff`` gave release 1.0's verdicts and figures in 2 h 27 min, with ``rcu-eco`` still **SIGNOFF OPEN** on ``[frozen]`` alone (run record Spare cells and the metal-only change, section Rebuilt on a new machine). ``.ci/run`` on a clean clone of commit faca448 with an empty HOME passed in 11 min 39 s.

Repository folders
==================

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``, ``macros/``
     - RTL, one module per file, and behavioural models of the two SRAM macros
   * - ``tb/``
     - top-level testbench (twelve runs), four-state and scan shift benches
   * - ``eco/``
     - the late change to FP32 max as patches to the RTL and the testbench
   * - ``metal/``
     - release 1.2's register-port change as patches to the grade's RTL, testbench and Python model
   * - ``model/``
     - FP32 reference model, transaction model and their tests, Murphi models
   * - ``doc/``
     - specification, interface specification, integration notes, design review, models, releases
   * - ``constraints/``
     - SDC by level and mode (``func``, ``shift``), the flow's own SDC and the views' SDC, at 800 MHz and for the 900 MHz grade (``*_900_*``)
   * - ``flow/``
     - floorplan, pins, power grid, scan, clock tree, routing, ECO, view and hand-off scripts of each level, and the grade's variants (``rcu_bank_900``, ``rcu_900``), which run them with the grade's constraints, with the spare groups of the grade's top and the metal-only change (``rcu_900_metal``)
   * - ``designs/``
     - the sign-off command's descriptions of the bank, the ECO'd levels, the grade's levels and the changed grade top
   * - ``tools/``
     - everything that names the team's tools
   * - ``scripts/``
     - the project's own checks: floorplan and scan targets, spare groups, SLVT share, flat timing, assembly GDS and XOR
   * - ``signoff/``
     - sign-off configurations, the locked limits and the list of open items
   * - ``runs/``
     - run table, run records, sign-off figures and layout pictures of release 1.0 and of the grade
   * - ``tests/cases/``
     - test inputs that the project writes
