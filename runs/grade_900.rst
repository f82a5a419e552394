==============
900 MHz grade
==============

The 900 MHz grade lays out release 1.0's RTL with the FP32 max change at 1.111 ns as the levels ``rcu_bank_900`` and ``rcu_900`` (Knickpoint-RCU specification, section Speed grade of 900 MHz). ``make signoff-900 RECORD=--record JOBS=4`` ran once on a fresh clone of commit 9d73cad with an empty build folder and the locked files beside the clone. It built both levels to GDS, ran the sign-off command on ``rcu_bank_900`` and ``rcu_900`` in both modes at the slow, typical and fast corners, ran the own checks at the grade and collected the grade's hand-off views, and ended with exit 0 after 1 h 43 min. Release 1.0's clean run (run record Release 1.0 rebuilt in one call) and, from its sign-off of the bank on, the same checkout's ``make signoff`` ran beside it, so the wall time is that of a shared machine. A first run of the same scripts in a working tree gave the same layouts, byte for byte in their DEF files, and the same bank sign-off, which failed only its ``record`` check because runs/signoff.csv had no row for the grade yet.

Verdicts
========

::

    SIGNOFF PASS rcu_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rcu_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` had no row to compare and wrote the figures of both levels to runs/signoff.csv. Both levels are signed off. The release runs below then compared them.

First placement and the named paths
===================================

Synthesis at 1.111 ns gave 27,392 bank cells and 17,865 top cells by the synthesis report, against 27,519 for the ECO'd bank and 17,891 for the top at 800 MHz. The scaled slacks of the plan (about -78 ps for stage 1 to 2, -112 ps for the A1 max select into stage 1 and +3 ps for ``drain_ready`` into the drain prefetch register) did not appear. The synthesis at the grade's clock and the flow's own repair by sizing and by threshold voltage, chosen by slack, closed every named path, and SLVT cells stayed at 2.7% of the bank and 2.4% of the top. ``make bank-900-paths`` and ``make top-900-paths`` read the worst slack of each group at the slow corner (placement with ideal clocks, then the propagated tree, estimated wires up to global routing and extracted wires after detailed routing):

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Clock tree
     - Global route
     - Final layout
   * - operand select into stage 1
     - +70.6 ps
     - +41.4 ps
     - +14.9 ps
     - +38.9 ps
   * - stage 1 from the SRAM read data
     - +70.6 ps
     - +170.7 ps
     - +125.6 ps
     - +127.3 ps
   * - stage 1 from the A3 result (forwarding)
     - +134.8 ps
     - +89.8 ps
     - +74.4 ps
     - +83.8 ps
   * - stage 1 from the W1 copy (forwarding)
     - +163.8 ps
     - +96.0 ps
     - +92.6 ps
     - +102.3 ps
   * - stage 1 to 2
     - +3.5 ps
     - +24.8 ps
     - +12.3 ps
     - +21.5 ps
   * - stage 2 to 3 (A3 result)
     - +18.1 ps
     - +31.8 ps
     - +12.0 ps
     - +13.1 ps
   * - A3 result to the W1 copy
     - +785.5 ps
     - +747.6 ps
     - +748.1 ps
     - +758.4 ps
   * - A3 result to the SRAM write
     - +793.1 ps
     - +546.4 ps
     - +555.6 ps
     - +565.8 ps
   * - west inputs (top)
     - +176.3 ps
     - +43.5 ps
     - +44.3 ps
     - +53.6 ps
   * - ``drain_ready`` into the drain unit (top)
     - +50.2 ps
     - +42.5 ps
     - +45.7 ps
     - +62.1 ps

The whole bank's worst path at placement was the chain end ``scan_out[1]`` at -16.4 ps with ideal clocks. From the clock tree on it passes, and at sign-off every output of the bank keeps at least +57.2 ps (``out_data[173]``). At global routing the bank's worst setup slack was +12.0 ps and the top's +44.2 ps, 1.1% and 4.0% of the period, so detailed routing started within 5% of the period, with 4 tracks of overflow on 4 edges in the bank and 32 on 32 edges at the top.

The forwarding loop runs from the SRAM read and the two forwarded results (the A3 result register ``sum`` and the W1 copy ``w1_result``) into stage 1, then through stages 2 and 3 back to ``sum``. A useful-skew plan for it was made from the slacks of all three of its registers on the final layout. Clocking ``sum`` later would give stage 2 to 3 (+13.1 ps) time but take it from the forwarding paths out of ``sum`` (+83.8 ps) and from nothing else tight. Clocking stage 1 later would take it from stage 1 to 2 (+21.5 ps). Clocking ``w1_result`` has no effect on the tight paths. With every register of the loop positive and the tightest margin on stage 2 to 3, no skew was applied.

Area of the bank
================

At its first placement the grade's bank came to 54.1% (5,290.5 of 9,770.4 um² by the floorplan check), over the 54% of the specification. The area recovery after global placement (specification, section Area budget of the grade's bank) took 1,534 drive steps down in four rounds and put 13 back:

::

    [INFO FLW-0940] Area recovery in 4 rounds: 1534 drive steps down, 13 put back, 17.0 um2 saved; setup WNS -19.7 ps.
    utilization: 54.0% (5273.6 of 9770.4 um2)
    PASS: rcu_bank floorplan

The setup WNS in the first line is that of the chain end ``scan_out[1]`` with ideal clocks, which the recovery does not touch. Two trials of the placer's own power recovery (``repair_timing -recover_power``, with and without a setup margin of 111 ps) each took itself back with no area saved, by the repair's own report, and was not used. Not keeping the timing-driven placement's buffers reached 53.6% but left -93 ps at placement, so it was not taken.

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - Check
     - ``rcu_bank_900``
     - ``rcu_900``
   * - slack, setup (func, slow)
     - +19.2 ps, ``lanes[0].u_add.s2_sum[1]`` to ``sum[22]``
     - +52.1 ps, ``req0_addr[10]`` to ``u_ingress.entry_bank_q[10]``
   * - slack, hold (worst corner)
     - +8.2 ps (fast), ``in_mask[6]`` to ``in_mask_q[6]``
     - +8.9 ps (fast), ``u_drain.row_mask_q[381]`` to the scan input of ``row_mask_q[378]``
   * - register port inputs, hold (fast)
     - n/a
     - +14.0 ps, ``s_axi_wdata[2]`` to ``u_regs.write_data_q[2]`` (release 1.0: +1.75 ps)
   * - clocks, skew at the port registers (slow)
     - 24.1 ps (at most 55.6)
     - 14.8 ps on ``clk``, 4.0 ps on ``aclk``
   * - power (workload, typical)
     - 38.7 mW
     - 193.6 mW, the banks included
   * - ir, static drop
     - 0.57% VDD, 0.58% VSS (at most 1)
     - 1.58% VDD, 1.55% VSS (at most 2)
   * - drc, lvs, routing, equiv, rtl, structure, crossings
     - pass
     - pass
   * - bench and gatesim
     - pass, 12 runs on RTL and on both netlists
     - pass, 12 runs on RTL and on both netlists
   * - throughput, ``workload`` and ``random_banks``
     - 57.61 and 57.61 GB/s
     - 57.61 and 57.61 GB/s (goal at least 57.605)
   * - probe latency
     - 11 cycles
     - 11 cycles (at most 12)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all modules and control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - cells (synthesis, sign-off's count)
     - 27,388
     - 17,857
   * - cell area
     - 5,830.3 um²
     - 5,432.9 um²
   * - die area (goal)
     - 11,798 um² (at most 11,798.2)
     - 69,150 um² (at most 69,150.3)

The surviving control mutants are the three of release 1.0 (run record Whole sign-off after the park).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, bank
     - pass: utilization 54.0% (5,273.6 of 9,770.4 um²), 8 chains of 998
   * - floorplan and scan, top
     - pass: channels 11.664 um, 9 chains
   * - SLVT share
     - bank 2.7% of 33,608 cells, top 2.4% of 36,077 cells (at most 35%)
   * - flat timing, func slow
     - setup +18.83 ps, hold +25.03 ps, budget margins in +86.01 ps, out +24.44 ps
   * - flat timing, func fast
     - setup +249.66 ps, hold +8.88 ps
   * - flat timing, shift slow and fast
     - setup +4,400.86 and +4,660.58 ps, hold +25.03 and +8.88 ps
   * - four-state simulation, patched RTL and the grade's netlists
     - pass: 12 control outputs known for 48 cycles after reset
   * - scan shift, bank, top with stand-in banks, assembled
     - pass: 8 chains, 9 chains, 9 chains
   * - hand-off views
     - 22 files in build/handoff_900

Flat timing held each bank pin to the budget of its group. The tightest output is ``scan_out[7]`` of ``u_bank3``, whose top side takes 765.56 of its 790 ps (+24.44 ps), and the tightest of the other outputs is ``out_valid`` of ``u_bank2`` at 783.66 of 850 ps (+66.34 ps). The tightest input is ``in_mask[4]`` of ``u_bank1`` at 663.99 of 750 ps (+86.01 ps). The same flat run with the ``scan_out`` group held to 760 ps failed as it should:

::

    flat timing func slow: setup WNS +18.83 TNS 0.00, hold WNS +25.03 TNS 0.00, budget margin in +86.01 out -5.56 ps, unannotated 0: FAIL
      u_bank3/scan_out[7] over its budget by 5.56 ps

Release runs
============

``signoff run --release`` then ran on each level in the same clone, each with its own output folder and the build of the run above, side by side. Nothing may be open in a release run, and the figures are compared with runs/signoff.csv as the run above recorded it.

::

    SIGNOFF PASS rcu_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed 18 of 18 items at both levels, and ``lock`` compared the 12 locked files at both.

Release 1.0 from the same checkout
==================================

``make signoff JOBS=4`` ran in the same clone of commit 9d73cad, with the locked files beside it, from 13:53 to 17:01 (3 h 7 min, exit 0), beside the grade's run and its release runs. It rebuilt release 1.0 from its own sources and gave its verdicts:

::

    SIGNOFF PASS rcu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rcu_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rcu-eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed at all four levels, and every own check passed with release 1.0's figures (run record Release 1.0 rebuilt in one call): flat timing of the ECO'd assembly at +26.74 ps setup and +1.78 ps hold, the checksums of the top's files ``OK``, and the XOR with 23 layers different, none outside the bank outlines. The mended chain traces ran without an ignored error, no target got a second recipe, and 44 hand-off files were written.

Not covered by this run
=======================

DRC ran on the sign-off command's sample of windows, 36 of the bank's 133 and 145 of the top's 722, and passed there. Every figure that involves the SRAMs rests on their typical-only models and is an estimate. The grade's bank was not given a bench of its own beyond the top's, as at 800 MHz. The testbench's clock runs at 1.112 ns, because its half period rounds to the picosecond of its time unit, against the 1.111 ns that the constraints sign off. Its throughput counts sectors per cycle and is given at 1.111 ns.
