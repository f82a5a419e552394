===========================
Top spine and clock balance
===========================

Runs trial and r1 to r5 of the top level, commits 459d721 and 1780d07.

Spine
=====

A trial placement on the real top netlist, with an abstract of the bank drawn to its planned outline, was made at three spine heights to size the spine from its congestion rather than from the plan's estimate. About 1,280 to 1,300 nets cross the spine's middle in every case, as the plan predicted, and the crowding sits in bands along the bank pin edges, not at the middle.

.. list-table::
   :header-rows: 1

   * - Spine
     - Edges over capacity
     - Tightest gcell
     - Middle cut M2 / M4 / M6
   * - 44.01 um
     - 33
     - 105%
     - 50 / 76 / 57%
   * - 49.95 um
     - 22 to 25
     - 101 to 103%
     - 42 / 65 / 51%
   * - 55.89 um
     - 5
     - 99%
     - 37 / 62 / 49%

With the real bank views, global routing of r1 to r3 at 50 um left 114 to 133 tracks over on the rows along both pin edges. A wider macro row halo in r2 gained little. In r4 the spine was widened to 54 um (200 rows, die 341.712 x 182.52 um), which took the overflow to 52 tracks on 51 edges, all within the 25% reserve of every edge. Detailed routing then ended with no violation in 7 iterations.

The first global route of r1 also put 12,374 buffers on nets over and into the banks, as cures for crosstalk that no limit asks for. Those cures were turned off for the top.

Clock balance
=============

The bank's Liberty view gives its clock insertion delay (318 ps slow, 167 ps fast in the final view), so the top must deliver ``clk`` to the bank pins that much earlier than to its own registers. The top's register tree is lengthened by trunk stages, the bank branches leave the root first, and the staging SRAMs hang on their own early branch. The tree came out 48 ps later on global routes than on the placement, so balancing was moved to a first global route (r3). On the extracted layout of r4 the banks were still 20 to 22 ps late, and the ECO stage of r5 takes one pad stage out of each bank branch and one out of the ``aclk`` branch.

.. list-table::
   :header-rows: 1

   * - Run
     - Banks against the top's registers (slow / fast)
     - ``aclk`` against ``clk`` (slow / fast)
     - SRAM lead (slow / fast)
   * - r3, global route
     - +2 to +7 ps
     - +15 / -18 ps
     - 180 / 100 ps
   * - r4, extracted
     - +20 to +22 ps
     - +31.8 / +4.1 ps
     - 144 / 74.5 ps
   * - r5, extracted after trim
     - -14.6 to -12.5 / 0 ps
     - -3.2 / -15.8 ps
     - 144 to 146 / 77 to 79 ps

About 1,200 hold buffers of r3 sat on SRAM read data, because at the slow corner a lead of 180 to 225 ps plus 10% of a 650 ps tree exceeds the SRAM's 196 ps clock-to-output. The lead was aimed at 150 ps slow and 80 ps fast from r4 on.
