===============================
Whole sign-off after the park
===============================

``make signoff RECORD=--record JOBS=6`` ran on a fresh clone of commit ef1a0d2 with an empty build folder. It built the bank (layout r9) and the top (layout r9) from the RTL of commit d7e27ca, which parks a miss whose set is full (run record Throughput at its cause), ran the sign-off command whole on ``rcu_bank`` and on ``rcu``, both modes at the slow, typical and fast corners, with the testbench of commit f583456, and then the project's own checks. It ended with exit 0 after 49 minutes on six job slots, and wrote the figures of both runs to ``runs/signoff.csv``.

::

    SIGNOFF PASS rcu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off. The workload throughput, the only open item of the whole sign-off on commit 920d8f7, is met at 51.2 GB/s, and the pending row for it was removed.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rcu_bank``
     - ``rcu``
   * - slack, setup (func, slow)
     - +61.2 ps, ``lanes[5].u_add.s1_shift[0]`` to ``s2_sum[18]``
     - +142.1 ps, ``drain_ready`` to ``u_drain.prefetch_data_q[230]``
   * - slack, hold (worst corner)
     - +9.8 ps (fast), a scan input inside ``u_queue``
     - +1.75 ps (fast), ``s_axi_wdata[0]`` to ``u_regs.write_data_q[0]``
   * - clocks, skew at the port registers (slow)
     - 14.3 ps (at most 62.5)
     - 17.1 ps on ``clk``, 2.4 ps on ``aclk``
   * - power (workload, typical)
     - 35.3 mW
     - 176.0 mW, the banks included
   * - ir, static drop
     - 0.53% VDD and VSS (at most 1)
     - 1.44% VDD, 1.41% VSS (at most 2)
   * - drc
     - pass on the command's sample of windows
     - pass on the command's sample of windows
   * - lvs, routing, equiv, rtl, structure, crossings
     - pass
     - pass
   * - bench, gatesim
     - pass, 12 runs on RTL and on both netlists
     - pass, 12 runs on RTL and on both netlists
   * - throughput, ``workload`` and ``random_banks``
     - 51.2 and 51.2 GB/s
     - 51.2 and 51.2 GB/s
   * - probe latency
     - 11 cycles
     - 11 cycles
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all modules and control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - cells (synthesis)
     - 27,254
     - 17,883
   * - die area (goal)
     - 11,798 um² (at most 11,798.2)
     - 69,150 um² (at most 69,150.3)

The bank's surviving control mutant holds ``a1_beat`` at 1 in the load of ``out_opcode``, which changes the bank's output only while ``out_valid`` is low, when no unit reads it. It is the survivor of run record First testbench runs.

DRC is judged by the sign-off command on its own sample of windows of each die, and both levels passed on that sample.

Release runs
============

``signoff run --release`` then ran on each level in the same clone, with its own output folder and the build of the run above. Nothing may be open in a release run, and the figures are compared with ``runs/signoff.csv`` as the run above recorded it.

::

    SIGNOFF PASS rcu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, bank
     - pass: utilization 53.8% (5,258.0 of 9,770.4 um²) by the check's own count at placement
   * - floorplan and scan, top
     - pass: channels 11.664 um
   * - SLVT share
     - bank 2.0% of 32,880 cells, top 1.3% of 34,372 cells (at most 35%)
   * - flat timing, func slow
     - setup +60.47 ps, hold +11.97 ps, budget margins in +124.87 ps, out +11.01 ps
   * - flat timing, func fast
     - setup +361.42 ps, hold +1.78 ps
   * - flat timing, shift slow and fast
     - setup +4,341.83 and +4,631.14 ps, hold +11.97 and +1.78 ps
   * - four-state simulation, RTL and netlists
     - pass: 12 control outputs known for 48 cycles after reset
   * - scan shift, bank
     - pass: 8 chains of 998
   * - scan shift, top with stand-in banks
     - pass: 9 chains
   * - scan shift, assembled
     - pass: 4,750 flip-flops on chains 0 to 6, 4,745 on chain 7 (inverting), 69 on chain 8

Burn-down
=========

A first clone of commit 35976b6 gave the bank SIGNOFF PASS and the top SIGNOFF FAIL on two items, and nothing else failed, the own checks included:

::

    FAIL  mutants      4 of 5 items passed, 2303 s
            fail keep/rcu_bank*: the design has 0 instances of this module
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/bench_throughput_gbps: nothing fails under the pending row rcu:goals:bench_throughput_gbps: remove the row

The command takes a module's exact name in ``[[mutants.keep]]``, so the pattern matched nothing and mutants were drawn inside the banks as well. The throughput goal passed at 51.2 GB/s, so its pending row was removed (commit 01b6afa). A second clone, of commit 01b6afa, kept each bank module by its name and failed the same check again, now on the submodules:

::

    FAIL  mutants      3 of 8 items passed, 1282 s
            fail keep/rcu_bank_queue: the design has 0 instances of this module

A kept module keeps its submodules with it, so none of them is left to draw from. The top now keeps ``rcu_bank`` alone (commit ef1a0d2), which a run of ``--only lock,design,mutants`` passed in 108 s before the third clone. The layouts of the three clones are the same, since no input of the flow changed between them.

The top's two surviving control mutants load ``bank_data`` and ``bank_opcode`` of bank 0 in every cycle instead of only with a send. The bank's input register takes those fields only while ``in_valid`` is high, so no port can see the difference and no testbench run can catch them.

Not covered by this run
=======================

Timing paths that touch the SRAMs rest on their typical-only views, as the command notes. The hold slack of the top (+1.75 ps) and of flat timing (+1.78 ps) is small, on the register port's write data, and both pass.
