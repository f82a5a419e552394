=====================
First testbench runs
=====================

The twelve runs of the top-level testbench, run through the sign-off command's bench check (Verilator) and in the simulator, first on the RTL of commits 6e791e9 and 5bc15c4, then on the RTL changed to answer them.

First results
=============

Ten runs passed on the first RTL. Every drain beat, including every FP32 result bit, matched the bench's own prediction from the acceptance order.

::

    FIGURE throughput_gbps 47.74
    FIGURE random_throughput_gbps 43.40
    ERROR cycle 433: west ready not high in the first cycle after reset (ready 10 probe_ready 1)
    ERROR cycle 411: read of 01 gave 00000001 response 00, expected 00000000 response 10

The resets run failed because after a one-cycle core reset the ready flip-flops computed their next value from buffer contents that ``rst_q2`` was only clearing in that cycle. The readies now count the buffers as empty while ``rst_q2`` is low, so they rise with the rest of the logic, as the interface specification's section Reset requires. The axi run failed because the register block ignored address bits [1:0], where the interface specification's section Registers answers SLVERR at an offset that is not a multiple of 4. The block now decodes the whole 8-bit offset.

Throughput
==========

Both throughput figures were below the limit of 51.2 GB/s, which is exactly two sectors accepted in every cycle, so every lost slot counts. A model of the ingress alone with ideal banks sustains 2.0 sectors per cycle, so the loss lay behind it. Three changes were made:

- Each bank's input queue has eight entries and the ingress eight credits per bank, so a bank that spends four L slots on a drain keeps taking requests.
- A bank bus may take any buffered entry of a port, not only the two oldest, while keeping the acceptance order per bank.
- Age marks are paced, at most one in 16 cycles while requests arrive, so that the lines that pass their threshold on one tick do not take L and the drain unit in one burst.

.. list-table::
   :header-rows: 1

   * - Run
     - First RTL
     - Changed RTL
     - Limit
   * - workload, ``throughput_gbps``
     - 47.74
     - 51.18
     - 51.2 or more
   * - random_banks, ``random_throughput_gbps``
     - 43.40
     - 50.47
     - 51.2 (recorded)
   * - probe latency, cycles
     - 11
     - 11
     - 12 or fewer
   * - resets
     - fail
     - pass (after a bench fix, see below)
     -
   * - axi
     - fail
     - pass
     -

The workload figure is still 0.02 GB/s short of the limit, which is about one lost slot in 2,500 cycles of the measured window, and the goal stays open. The bank grew from 24,669 to 26,725 cells and 7,984 registers.

On the changed RTL the resets run first failed on a counter::

    ERROR cycle 1417: read of 18 gave 00000061 response 00, expected 00000062 response 00

The read raced a line that was still leaving the east port, whose ready the run held high only 70% of the time: the last beats left in cycles 1410 and 1414 and the read came about cycle 1415. The bench now waits until ``drain_valid`` has been low for 40 cycles before it compares a counter exactly, and all twelve runs pass through the sign-off command's bench check at both levels.

Run time
========

The first version of the bench compiled to a 33 MB C++ file that took about ten minutes to build. The bench now builds and runs all twelve runs through the sign-off command in about 2.5 minutes.

Coverage and mutants
====================

Once every run passed, coverage and mutants were run on the bank's configuration (``--only coverage,mutants``, 9 minutes on four cores). Lines and branches of the bank's RTL are covered in full (357 of 357 lines, 179 of 179 branches). The testbench caught 29 of 30 mutants over all modules and 16 of 20 in control logic, above the bars of 85% and 70%. These mutants survived, and each needs a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``rcu_fp32_add``: ``above[16]`` of lane 5 stuck at 0 (normalisation after cancellation)
     - no vector of lane 5 cancels to that leading-one position
   * - ``rcu_bank_pipe``: ``a1_beat`` stuck at 1 in the logic of ``out_opcode``
     - only opcode 0 opens a line, so ``drain_opcode`` is 0 in every beat until the late opcode change
   * - ``rcu_bank_tags``: the age count cleared to 1 in place of 0 at allocation
     - the bench holds an age drain to a contiguous run of updates but not to a lower bound in cycles
   * - ``rcu_bank_tags``: the age count's saturation lost
     - no run leaves a line unmarked for 255 ticks
   * - ``rcu_bank_tags``: the tick stuck at 1
     - as for the cleared count, ages that advance every cycle still give legal drains

The age mutants show that the testbench does not bound how early an age drain may come. The interface specification allows an age drain only some time after the threshold has passed, which a run with a large threshold and an idle line can check.

The top's configuration draws its mutants over all modules of the design (``--only mutants``, 12 minutes on four cores): 28 of 30 caught over all modules and 17 of 20 in control logic. Its survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``rcu_fp32_add``: the overflow of a rounding carry at exponent 254 lost (lane 1 of ``u_bank3``)
     - no vector of that lane rounds up into infinity
   * - ``rcu_fp32_add``: infinity of operand A not recognised (lane 6 of ``u_bank3``)
     - no infinity reaches that lane
   * - ``rcu_bank_pipe``: the A3 update flag's reset lost
     - the flag is loaded in the first cycle after reset before it can be read
   * - ``rcu_bank_tags``: bit 0 of the tick counter stuck at 0
     - ticks every 8 cycles still give legal age drains, as above
   * - ``rcu_fp32_add``: the result register of lane 7 in ``u_bank3`` loaded in every cycle
     - the register is read only when its stage is valid

The FP32 survivors show that special values reach only some lanes of some banks: the fp_special run should place every special case in every lane of every bank.

Stronger tests
==============

The testbench of commit deaa690 adds the checks that these survivors called for. Every drain that no probe and no victim choice explains must start no earlier than 16 times the threshold, less 4 cycles, after the update that opened its line, and the ``axi`` run sweeps idle lines at thresholds 2 and 5 over every phase of the age tick and leaves one line in every entry of every bank unmarked for 257 ticks under threshold 255. The ``fp_special`` run sends 512 operand pairs in every lane of every bank: zeros, subnormals, infinities, NaNs and the largest finite values against each other, overflow by carry and by rounding, rounding ties, and cancellation to exactly the smallest normal and one unit either side. Each new check was seen to fail on a copy of the RTL with the matching fault. All twelve runs pass at both levels, and coverage stays at 100% of lines and branches (``--only lock,design,bench,coverage,mutants`` at each level, build folders ``tbcov_*``).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Mutants run
   * - ``rcu_bank``
     - 30 of 30
     - 19 of 20 (4 proved equivalent)
     - 7 minutes on four cores
   * - ``rcu``
     - 29 of 30
     - 18 of 20 (4 proved equivalent)
     - 13 minutes on four cores

Each survivor was also run as a copy of the RTL through all twelve runs without a failure, and each gives the same port behaviour as the design:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why its behaviour equals the design's
   * - bank: ``out_opcode`` loaded in every cycle
     - the A1 opcode changes only in the cycle before each beat, so the output holds the same value in every cycle; the equivalence prover did not finish on it
   * - top: the overflow of a rounding carry at exponent 254 lost (lane 1 of ``u_bank3``)
     - that case already gives exponent 255 with a zero fraction, which is infinity, and the run reaches it twice in that lane
   * - top: the A3 update flag held at 1 outside reset in ``u_bank3``
     - it repeats the last write to the same row with the same data and mask, and forwarding returns that row's newest value
   * - top: the result register of lane 7 in ``u_bank3`` loaded in every cycle
     - its input changes only one cycle before an enabled load

The reasons given above for the first three of these in the earlier runs were wrong and are replaced by these.

Open weaknesses: the age bound has 2 cycles of slack and does not apply in busy sets where a victim is possible, and the saturation check adds about 4,100 idle cycles to the ``axi`` run.
