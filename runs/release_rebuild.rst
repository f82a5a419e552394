===============================
Release 1.0 rebuilt in one call
===============================

``make signoff JOBS=6`` ran once on a fresh clone of commit 865382a, the commit of release 1.0's README, with an empty build folder and without the locked files beside the clone, so the ``lock`` check had nothing to compare (N/A). It built both levels to GDS, ran the sign-off command on ``rcu_bank`` and ``rcu`` in both modes at the slow, typical and fast corners, ran the own checks, made the bank's ECO, signed off ``rcu_bank-eco``, built the assembly GDS before and after the ECO with their XOR, signed off ``rcu-eco``, ran the own checks of the ECO'd assembly and collected the hand-off views. The machine has 15 cores. Two sign-off runs of the 900 MHz grade ran beside it for most of the time (run record 900 MHz grade), so its wall time is longer than the call needs alone.

The call started at 12:48:41 and ended at 15:22:55 with exit 0, 2 h 34 min after it started. The README of release 1.0 had listed this run as not yet done, and it is now done.

Verdicts
========

::

    SIGNOFF PASS rcu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rcu_bank-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rcu-eco (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults

These are release 1.0's verdicts. The ``record`` check passed at all four levels against runs/signoff.csv as release 1.0 committed it (``0 figures are not in runs/signoff.csv``, ``0 recorded figures were not measured``, every figure within its bar). ``rcu-eco`` stays open on its ``[frozen]`` check alone, which the command refuses again with ``run error frozen.start is the final layout itself``, because the top after a bank-only ECO is the signed-off top. Its checksum stand-in passed (below), and the item stays in signoff/pending as a tool row.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Wall time
   * - layouts of both levels, bank views
     - 12:52:54
     - 4 min
   * - sign-off of ``rcu_bank``
     - 13:16:25
     - 24 min
   * - sign-off of ``rcu``
     - 14:03:12
     - 47 min
   * - own checks
     - 14:04:33
     - 1 min
   * - ECO of the bank, its views
     - 14:05:26
     - 1 min
   * - sign-off of ``rcu_bank-eco``
     - 14:28:06
     - 23 min
   * - assembly GDS before and after, XOR
     - 14:43:28
     - 15 min
   * - sign-off of ``rcu-eco``
     - 15:21:22
     - 38 min
   * - own checks of the ECO'd assembly, hand-off views
     - 15:22:55
     - 2 min

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, bank and top
     - pass: utilization 53.8% (5,258.0 of 9,770.4 um²), 8 chains of 998 in the bank, 9 chains at the top
   * - SLVT share
     - bank 2.0% of 32,880 cells, top 1.3% of 34,372 cells
   * - flat timing, func slow and fast
     - setup +60.47 and +361.42 ps, hold +11.97 and +1.78 ps, budget margins in +124.87 ps, out +11.01 ps
   * - four-state simulation, RTL and netlists
     - pass
   * - scan shift, bank, top with stand-in banks, assembled
     - pass: 8, 9 and 9 chains
   * - ECO'd assembly: the top's netlist, routed and placed DEF against the signed-off run
     - all three ``OK`` by checksum
   * - ECO'd assembly: SLVT share
     - bank 2.1% of 33,158 cells, top 1.3%
   * - ECO'd assembly: flat timing, func slow and fast
     - setup +26.74 and +361.42 ps, hold +11.97 and +1.78 ps, budget margins in +124.91 ps, out +10.93 ps
   * - ECO'd assembly: four-state simulation and scan shift
     - pass, with the chain trace's failure ignored (below)
   * - assembly GDS
     - before the ECO equal to the top's own GDS (0 layers differ); after it 23 layers differ, none outside the bank outlines
   * - hand-off views
     - 44 files in build/handoff

Every figure equals release 1.0's (README, run records Whole sign-off after the park and Late change: FP32 max ECO).

Mends
=====

An earlier run of this commit had shown three faults in the own checks, which this run repeated and later commits mend. None of them changes a layout or a sign-off input of release 1.0.

- The chain trace of the ECO'd bank in ``make scan-shift`` ran the floorplan check on the final DEF, which also judges utilization (59.2% against the starting 54%), and ignored its exit status. The check now takes ``--no-utilization-limit``, which leaves out that judgement alone, and both chain traces stop the target on any failure. A chain that the check finds broken in a copy of the ECO'd bank's final DEF (the driver of ``scan_out[3]`` removed) now stops the target with ``MISS: chain 3: net scan_chain_3_tail has no single driver``, where it had passed as ``Error 1 (ignored)``.
- ``make xcheck-netlist`` in the ECO's own checks was given the ECO's netlist as ``BANK_NETLIST``, which made the bank's synthesis rule a second recipe for ``build/eco/synth/rcu_bank.v`` (``warning: overriding recipe``). The target now takes ``XCHECK_BANK_NETLIST`` and ``XCHECK_TOP_NETLIST``, and dry runs of ``own-checks-eco`` print no such warning.
- The XOR2 and XNOR2 warnings of the timing repair, below.

XOR2 and XNOR2 arcs at the fast corner
--------------------------------------

The bank's flow prints 22 warnings of the timer of its placer and router, one for each RVT ``XOR2x1``, ``XOR2x2``, ``XNOR2x1`` and ``XNOR2x2`` of the fast library that a stage loads (four at the floorplan and at global placement, two at each later stage), each saying that a group of timing arcs from A to Y of the fast view has no partner in the linked cell and is passed by (Team tools, section XOR2 and XNOR2 arcs at the fast corner).

The slow view of these cells times A to Y by two conditional groups, positive unate with B low and negative unate with B high. The fast view has the same two groups and a third, unconditional non-unate one between them. Every stage of the flow loads the slow and the fast corner in one session and links the slow view, so the third group has no partner and is left out, and the fast corner is timed by the two conditional groups with the fast view's delays. The sign-off command reads one corner a session, so its fast corner links the fast view alone and times all three groups. The timer's edges of the XOR2x2 cell ``_28084_`` of the released bank, read in a flow session and in a session with the fast corner alone, are:

.. list-table::
   :header-rows: 1

   * - A to Y at the fast corner
     - Flow session, both corners
     - Fast corner alone
   * - rise to fall, B high
     - 22.05 to 22.76 ps
     - 22.05 to 22.76 ps, and 22.85 to 23.92 ps by the third group
   * - fall to rise, B high
     - 26.73 to 27.84 ps
     - the same, and the same by the third group
   * - rise to rise, B low
     - 18.36 to 19.29 ps
     - the same, and 26.77 to 27.83 ps by the third group
   * - fall to fall, B low
     - 22.80 to 23.94 ps
     - the same, and the same by the third group

The third group never gives the least delay, so every step of the flow that repairs or reports hold (floorplan, placement, clock tree, global route, the ECO stage and the final report) and the sign-off command's hold analyses at the fast corner (``slack``, ``corners`` and the flat timing of the own checks, which also reads one corner a session) time hold through these cells alike. Hold on those paths therefore does not rest on the sign-off run alone.

The same reading showed that these cells are barred (``DONT_USE_CELLS``) but in the layout: the stock floorplan step sizes gates before any stage reads the list, and in the released bank it put in 382 of them and 2,308 xp cells, of which 232 and 1,367 stayed to the final layout (cell counts of ``1_synth``, ``2_1_floorplan`` and ``6_final``). They are timed as above and sign-off passes with them. Release 1.0 keeps its layout, and the 900 MHz grade sets the list before the floorplan's sizing.

Not covered by this run
=======================

The run had no locked files beside it, so ``lock`` was not judged. The scan shift of the ECO'd bank still ignored the chain trace's exit status (``make[3]: [tools/sim.mk:54: build/sim_eco/rcu_bank_chains.txt] Error 1 (ignored)``), since this commit predates the mend. Its traced chains were complete, and the mended trace passes on the same DEF. ``make signoff`` on the release 1.1 commit, with the mends, ran in the same checkout as the grade (run record 900 MHz grade).
