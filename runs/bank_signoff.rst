=============
Bank sign-off
=============

Whole sign-off runs of ``rcu_bank`` on layouts r6 and r7 (commits b515e86 and ed3175a), about 30 minutes each on four cores.

The run on r6 failed ``structure`` on one item::

    FAIL structure 5/6: drivers: 1 nets with drivers that can fight: scan_out[0]

Synthesis had joined the eight tied-low ``scan_out`` bits on one net. The scan stitch gave each port a net of its own but the last, which kept the shared net named after ``scan_out[0]`` together with its tie cell. The stitch now gives every port its own net and removes the tie cell, and the floorplan check traces eight chains from ``scan_in[k]`` to ``scan_out[k]``.

On r7 every layout, logic and timing check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - Limit
   * - Setup slack, func, slow
     - +60.3 ps
     - 0
   * - Hold slack, fast
     - +9.4 ps
     - 0
   * - Clock skew
     - 39.4 ps
     - none
   * - Port register skew
     - 18.5 ps
     - 62.5 ps
   * - Clock-pin slew, typical
     - 26.4 ps
     - 60 ps
   * - Utilization (final)
     - 59.8%
     - none
   * - Placed cells
     - 29,491
     - none
   * - Synthesized logic cells
     - 24,656
     - 81,000 (1.5 x 54,000)
   * - DRC markers beyond the stock ones
     - 0
     - 0

The checks that run the testbench (``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``) could not run, because the testbench of that commit did not build::

    error  bench  run: the bench does not build: %Error: tb/rcu_tb.sv:130:3: Reference to 'line_record' before declaration

So power and the bank's 1% static IR-drop limit were not checked on r7. ``record`` failed because the run table of sign-off figures had no row yet.

Layout r8
=========

The whole run on layout r8 (commit 33b6c47, banks of 3,400 sites, RTL changed for throughput) was made with ``--record``, which wrote the run table of sign-off figures. It passed 23 checks, among them placement, grid, macros, routing, structure, equivalence, rtl, crossings, DRC (on 36 of the die's 133 windows of 10 um, as the command samples a die of this size), LVS, every timing check, power (35.2 mW on the workload) and static IR drop within 1%::

    setup_slack_ns=0.069394 hold_slack_ns=0.00832 cell_area_um2=5727.8 power_mw=35.196

``bench`` was open, and ``coverage``, ``mutants`` and ``gatesim`` failed, all on one run of the testbench of that time::

    fail final/test=resets,seed=10: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 1417: read of 18 gave 00000061 response 00, expected 00000062 response 00

The testbench was then corrected to wait for the east port before an exact counter read (run record First testbench runs). With it, coverage and mutants pass when run alone on the bank's configuration. ``gatesim`` has not been run again.
