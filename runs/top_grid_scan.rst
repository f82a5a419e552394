=================================
Top scan gate and power grid
=================================

Layout r6 of the top failed ``equiv`` and ``rtl`` on the eight scan inputs of ``u_bank0`` and ``ir`` on the static drop (run record Top sign-off). Layouts r7 (commit 8409126) and r8 (commit 920d8f7) fix both.

Scan inputs of u_bank0
======================

The RTL fed ``u_bank0.scan_in`` from the ``scan_in`` ports, and the stitch fed it from the last top flip-flop of each chain. Sign-off compares every macro input with ``scan_en`` held low, and these eight differed. The RTL now passes them through ``scan_in[k] & scan_en``, and the stitch puts the last top flip-flop of chain ``k`` on that gate's data input, so both hold the bank's chain inputs low in functional mode. On r7::

    PASS  structure    7 of 7 items passed, 49 s
    FAIL  equiv        6 of 7 items passed, 93 s
            fail pending/macros: nothing fails under the pending row rcu:equiv:macros: remove the row
    FAIL  rtl          6 of 7 items passed, 100 s
            fail pending/macros: nothing fails under the pending row rcu:rtl:macros: remove the row

Both checks then failed only on their now empty pending rows, which were removed. The floorplan check traces each chain through the gate, and fails on a gate whose second input is not ``scan_en`` (test case ``top_chain_gate``).

Static IR drop
==============

On r6 the drop was worst at the staging SRAMs. The analysis feeds an SRAM's current in at its middle on each M4 rail, and three of the four SRAMs, 8.36 um wide, met a single spine M5 strap 5.4 um apart from the next, so all 8 mA of each SRAM passed through one V4 via a rail. Layout r7 gave the SRAMs M5 straps of their own, 1.08 um apart, joined to M4 and M6, and halved the M8 and M9 pitch to 10.8 um. Sign-off on r7 then included the banks' power from their own run for the first time, and the worst point moved to the middle of the banks::

    OPEN  ir           0 of 2 items passed, 913 s
            fail drop/VDD: 3.0031 % (at most 2), 21 mV at u_bank3 (287.064, 33.123)
            fail drop/VSS: 3.0524 % (at most 2), 21.4 mV at u_bank1 (287.064, 149.013)

The analysis feeds each bank's 35.2 mW into its twelve M6 pin straps of each supply at their middles, 4.2 mA a strap. The currents it wrote show each of them flowing 3.9 um west along the 0.288 um strap to the nearest M7 strap, about 5 ohms. The grid was then studied outside the flow: the routed r7 database with its supply wires and signal wires removed, the grid rebuilt by the flow's grid script, and a static analysis with the resistances and powers of the sign-off run. On the r7 grid this gave the sign-off figure exactly (3.00% on VDD).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst point
   * - r7: M7 every 10.8 um from 2.112 um, M8 and M9 every 10.8 um
     - 3.00%
     - not run
     - middle of ``u_bank3``
   * - M7 pitch 10.848 um with a pair 0.3 um beside each bank's middle
     - 1.67%
     - 1.78%
     - middles of the banks
   * - the same, with M9 over the M7 straps and M8 every 5.4 um (r8)
     - 1.44%
     - 1.41%
     - middles of the banks

The M7 pitch of 10.848 um is exactly 1/18 of the 195.264 um between the bank middles, so a VSS and VDD pair can stand astride the middle of every bank, with all M7 edges on the 32 nm grid of the deck and no strap half over a bank edge. M9, where the supply enters, stands over the M7 straps, and M8 joins them every 5.4 um. The SRAM straps are snapped to the 24 nm grid of M5 edges.

Sign-off's ``ir`` check on r8, with the banks' power from their own run, gave the study's figures::

    PASS  ir           2 of 2 items passed, 1063 s
            note: static, with ideal supplies: VDD over its 35 pin shapes on M9; VSS over its 35 pin shapes on M9
    Percentage drop  : 1.44 %   (VDD)
    Percentage drop  : 1.40 %   (VSS)

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - Worst point
     - Banks' power
   * - r6
     - 2.89%
     - 2.91%
     - ``u_drain.u_sram1``
     - not applied
   * - r7
     - 3.00%
     - 3.05%
     - middle of ``u_bank3`` and ``u_bank1``
     - applied
   * - r8
     - 1.44%
     - 1.40%
     - middles of the banks
     - applied

The drop study was an aid to design and not a check. Its scripts were scratch work and are not part of the project, which leaves IR drop to the sign-off command, so its figures cannot be rebuilt from the repository. The whole sign-off runs of r8 give the final figures (run record Whole sign-off).
