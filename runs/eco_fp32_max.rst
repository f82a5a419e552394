================================
Late change: FP32 max ECO
================================

Opcode 1 becomes FP32 max in the bank (Knickpoint-RCU specification, section Late change: FP32 max). The frozen RTL, testbench and scripts stay as they are, and ``make eco`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to copies, synthesizes the patched bank with the frozen script and constraints, and takes the new netlist into the signed-off routed bank (layout r9) as a scripted stage. Unchanged cells keep their places, new cells are placed and legalized in the free room, changed nets are routed incrementally, and setup and hold are repaired at the slow and fast corners before fill, GDS and the bank's views for every corner are written. The top keeps its netlist and layout and takes the changed bank's views and GDS. The figures below come from ``make layouts`` and then ``make signoff-eco RECORD=--record JOBS=6`` on a fresh clone of commit cd1a63e with an empty build folder. The layouts of both levels came out byte for byte as in the whole sign-off run of commit ef1a0d2 (the own checks' checksums of the top's files below compare them), since no input of the flow changed. ``make signoff-eco`` ran the ECO, the sign-off command on ``rcu_bank-eco``, the assembly GDS and its XOR, the sign-off command on ``rcu-eco`` and the own checks of the ECO'd assembly, and ended with exit 0, 70 minutes after the clone's first step, layouts included. The checksums of the top's files that the own checks compare were those that the whole sign-off run of commit ef1a0d2 wrote, copied into this clone's build folder.

What changed
============

.. list-table::
   :header-rows: 1

   * - Unit
     - Change in the patch
   * - ``rcu_bank_tags``
     - Opcode 1 is an update. Each way compares its line's opcode with the head's, and a hit of the other opcode marks the line and keeps the update at the head.
   * - ``rcu_bank_pipe``
     - ``a1_opcode`` also loads the line's opcode on updates, and each lane gets the max select and the first-write select.
   * - ``rcu_fp32_add``
     - In stage 1 a max registers the winner with a zero second operand, and a zero result keeps the winner's sign.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off bank
     - After the ECO
   * - cells (synthesis)
     - 27,254
     - 27,515
   * - cells added, removed, resized, moved (ECO stage)
     - n/a
     - 367, 89, 0, 0
   * - nets new and rerouted (ECO stage's count)
     - n/a
     - 297 and 478
   * - nets rerouted (sign-off's count, goal at most 900)
     - n/a
     - 804
   * - cells added (sign-off's count, goal at most 400)
     - n/a
     - 367
   * - cell area (sign-off)
     - 5,763.3 um²
     - 5,787.4 um²
   * - setup WNS, func slow (sign-off)
     - +61.2 ps
     - +27.4 ps
   * - hold WNS, worst corner (sign-off)
     - +9.8 ps
     - +9.8 ps
   * - power, workload at typical (sign-off)
     - 35.3 mW
     - 35.3 mW
   * - static IR drop (sign-off)
     - 0.53%
     - 0.53%
   * - utilization by the floorplan check at placement
     - 53.8%
     - unchanged, the check runs on the placed database before the ECO

The stage's own report of the routed result:

::

    [INFO FLW-0993] ECO: cells added 367, removed 89, resized 0, moved 0; nets new 297, rerouted 478.
    slow: setup WNS 14.3 ps, TNS 0.0 ps; hold WNS 32.5 ps, TNS 0.0 ps
    fast: setup WNS 282.7 ps, TNS 0.0 ps; hold WNS 10.5 ps, TNS 0.0 ps
    scan chains as signed off; clock list lines changed: 4

The worst setup path after the ECO runs from the A1 select copy of lane 4 into its adder's stage-1 exponent register, which is the max path of the plan. The stage's own estimate (+14.3 ps) is below sign-off's (+27.4 ps). The abstract's pins and outline are byte for byte those of the signed-off bank. The two ``a1_opcode`` flip-flops moved from one existing clock gate to another, because they now load on updates as well as on beats, and are listed under ``[frozen] except`` with the 89 removed cells.

Sign-off
========

::

    SIGNOFF PASS rcu_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rcu-eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself [open: tool: ...]

``[frozen]`` in the bank's configuration keeps ports, pins, pin order, outline, placement and clock tree against the signed-off DEF, and passed with 0 changes outside the listed exceptions. At the top the sign-off command stops the same check with "frozen.start is the final layout itself", because the top's final DEF is the signed-off one, byte for byte. It stands in ``signoff/pending`` as a tool item, and the own checks compare the top's synthesized netlist, routed DEF and placed DEF with the checksums that the signed-off run recorded. That comparison was seen to fail on a copy of the DEF with one instance moved.

The patched testbench runs the twelve runs of the frozen one, with ``opcodes`` retargeted and joined by ``opcode_change``, and ``fp_special`` joined by ``max_values``, which sends the 1,000 max vectors in every lane of every bank. On the frozen RTL, where opcode 1 is discarded, three of the twelve runs fail. The bank's mutants are 30 of 30 in all modules and 19 of 20 in control logic. The survivor holds ``a1_beat`` at 1 in the load of ``out_opcode``, which changes the bank's output only while ``out_valid`` is low.

``signoff run --release`` then ran on both levels in the same clone, each with its own output folder:

::

    SIGNOFF PASS rcu_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rcu-eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

A release run allows no open item, so the top's refused ``[frozen]`` check fails it. Every other check of the top passed.

Own checks on the ECO'd assembly
================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - the top's files against the signed-off run's checksums
     - ``rcu.v``, ``rcu.def`` and ``place.def`` all OK
   * - SLVT share
     - bank 2.1% of 33,158 cells, top 1.3% of 34,372 cells (at most 35%)
   * - flat timing, func slow
     - setup +26.74 ps, hold +11.97 ps, budget margins in +124.91 ps, out +10.93 ps
   * - flat timing, func fast
     - setup +361.42 ps, hold +1.78 ps
   * - flat timing, shift slow and fast
     - setup +4,341.83 and +4,631.14 ps, hold +11.97 and +1.78 ps
   * - four-state simulation, RTL and netlists
     - pass: 12 control outputs known for 48 cycles after reset
   * - scan shift, bank, top with stand-in banks, assembled
     - pass: 8, 9 and 9 chains

The scan shift traces the bank's chains on its final ECO'd DEF. The floorplan check that traces them also reports that DEF's utilization, 59.2% after the clock tree and repair, against the starting utilization of 54% that it judges at placement. That miss is expected on a final layout and is not a result of this run, whose placement is that of the signed-off bank.

The top after the ECO reads +142.1 ps of setup and +1.75 ps of hold in its sign-off run, as before, 176.1 mW (176.0 before) and 1.44% of static drop. Its mutants are 30 of 30 and 18 of 20, with the two survivors of run record Whole sign-off after the park.

Hand-off
========

``make handoff`` then collected 44 files in 35 s: GDS, LEF, Liberty and SPEF for each corner, netlist and SDC for each mode, for ``rcu_bank``, ``rcu_bank-eco``, ``rcu`` and ``rcu-eco``. The views before the ECO take their parasitics from the sign-off runs of the whole sign-off after the park, whose layouts are the same.

Assembly GDS
============

``make flat-gds`` rebuilt the assembly with the signed-off bank, which equals the top's own GDS on every layer, and with the changed bank. Their XOR differs on 23 layers, from the front-end layers to M6 and V5, and every difference lies inside the four bank outlines. Nothing differs on M7 to M9 or anywhere outside the banks. A copy with one M3 rectangle added in the spine failed the XOR ("7 differences lie outside every bank outline").
