=============================
Bank outline and clock tree
=============================

Runs r0 to r3 of the bank, commits ec319ea and b515e86.

Outline
=======

The plan's outline of 165.024 x 60.48 um (224 rows) gave 51.8% utilization for the synthesized netlist but 57.8% at the floorplan once the flip-flops were swapped for scan flip-flops and the taps were placed. The specification's starting utilization of 54% is counted at the floorplan, with scan flip-flops, taps and macros over the core. The die was made 238 rows tall (64.26 um) at the same width.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization at floorplan
     - After placement
     - WNS placed (ps)
   * - r0
     - 165.024 x 60.48
     - 57.8%
     - 59.2%
     - +83.6
   * - r1
     - 165.024 x 64.26
     - 54.4%
     - 55.7%
     - +110.1

The worst path in both runs is adder stage 2, the alignment shift followed by a 28-bit ripple add (``u_pipe.lanes[2].u_add.s1_shift`` to ``s2_sum[27]``).

Clock tree
==========

In r2 the SRAM clock pins were first hung straight on a net of the tree. Each pin loads 25 fF, so the eight pins put 255 fF on the root, its slew reached 330 ps, and every latency rose by 280 ps. A branch buffer per SRAM fed from the root then led the registers by only 89 ps at the slow corner and 39 ps at the fast one, because the bank's tree is short (134 ps mean at the fast corner). The fix is a root buffer beside the clock pin that feeds an SLVT branch buffer beside each SRAM, with the register tree behind it.

::

    SRAM clock pins lead the register mean by 207-213 ps (slow) and 83-89 ps (fast)
    port registers at most 31.4 ps (slow) / 15.9 ps (fast) from the mean (limit 62.5 ps)

Hold repair with a 20 ps margin inserted 4,454 buffers, mostly on scan hops between neighbouring flip-flops (clock-to-QN 34 ps against 4 + 10 + 20 ps required). The margin was cut to 10 ps in r3, which leaves the 4 to 6 ps that flat timing loses against block timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
   * - r2
     - 20 ps
     - 4,454
     - +30.2
     - +20.0
     - 31,992
   * - r3
     - 10 ps
     - 1,736 (2,212 after global route)
     - +28.6
     - +10.1
     - 29,750

The SRAM lead at the slow corner (about 190 ps in the final layout) is above the plan's 140 ps, because the fast-corner minimum of 70 ps sets it. Setup into the adders' first stage still passes.
