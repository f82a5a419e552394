==============
Whole sign-off
==============

``make signoff RECORD=--record JOBS=6`` ran on a fresh clone of commit 920d8f7 with an empty build folder. It built the bank (layout r8 again, from unchanged inputs) and the top (layout r8) to GDS, ran the sign-off command whole on ``rcu_bank`` and then on ``rcu``, both modes at the slow, typical and fast corners, and then the project's own checks. It took 119 minutes on six job slots and ended with exit 0. The figures of both runs were written to ``runs/signoff.csv``.

::

    SIGNOFF PASS rcu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN rcu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_throughput_gbps: 51.18 (at least 51.2) [open: ...]

The top's only open item is the workload throughput of 51.18 GB/s against the goal of 51.2 GB/s. Its ``levels`` check passed on the bank's whole run of the same GDS and RTL, and its power and IR drop count each bank with the 35.2 mW of that run.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rcu_bank``
     - ``rcu``
   * - slack, setup (func, slow)
     - +69.4 ps
     - +81.8 ps
   * - slack, hold (worst corner)
     - +8.3 ps
     - +5.8 ps
   * - clocks, skew at the port registers
     - 19.7 ps (at most 62.5)
     - 14.8 ps (at most 62.5)
   * - power (workload, typical)
     - 35.2 mW
     - 175.6 mW, the banks included
   * - ir, static drop
     - 0.53% VDD and VSS (at most 1)
     - 1.44% VDD, 1.41% VSS (at most 2)
   * - drc
     - 0 judged markers, on 36 of 133 windows
     - 0 judged markers, on 145 of 722 windows
   * - lvs, routing, equiv, rtl, structure, crossings
     - pass
     - pass
   * - bench, gatesim
     - pass, 12 runs on RTL and netlist
     - pass, 12 runs on RTL and netlist
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all modules and control
     - 29 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - cells (synthesis)
     - 26,721
     - 17,891
   * - die area
     - 11,798.1 um²
     - 69,150.3 um²

The deck runs on a sample of windows drawn by the command, so DRC outside those windows was not checked in this run. Markers of rules that stock blocks also break are not judged, as the command's notes say (15,339 in 10 rules in the bank, 134,405 in 15 rules at the top).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, bank
     - pass: utilization 53.3% by the check's own count, eight chains of 998 flip-flops
   * - floorplan and scan, top
     - pass: channels 11.664 um, nine chains through the banks
   * - SLVT share
     - bank 2.3%, top 0.6% (at most 35%)
   * - flat timing, func slow
     - setup +73.51 ps, hold +23.17 ps, budget margins in +99.72 ps, out +51.55 ps
   * - flat timing, func fast
     - setup +334.77 ps, hold +5.75 ps
   * - flat timing, shift slow and fast
     - setup +4,185 and +4,586 ps, hold +23.17 and +5.75 ps
   * - four-state simulation, RTL and netlists
     - pass: 12 control outputs known for 48 cycles after reset
   * - scan shift, bank
     - pass: 8 chains of 998
   * - scan shift, top with stand-in banks
     - pass: 9 chains
   * - scan shift, assembled
     - pass: 4,750 flip-flops on chains 0 to 6, 4,745 on chain 7 (inverting), 69 on chain 8

Not covered by this run
=======================

The testbench of commit deaa690, which adds the age lower bound, the age sweep and saturation, and FP32 edge cases in every lane, came after the clone. With it, ``--only gatesim`` passes at both levels on the same layouts (build folders ``gatesim_bank_tb2`` and ``gatesim_rcu_tb2``), and bench, coverage and mutants pass as given in the run record First testbench runs, section Stronger tests. The whole runs above used the earlier testbench.
