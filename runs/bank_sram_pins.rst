======================
Bank SRAM pin access
======================

Runs r3 to r6 of the bank, commit b515e86.

Global routing of r3 ended with no overflow and met timing, but detailed routing stopped at 488 violations, almost all on the column of M4 pins along SRAM 0's left edge::

    227 M4 metal spacing, 105 M4 shorts, 65 + 38 M4 end-of-line, M5/V4/V5 cut spacing
    at x = 16.85 um, y 33-59 um

The first diagnosis was the core grid's M5 VDD strap 0.11 um right of the column. In r4 the SRAMs were moved midway between strap pairs, and routing got worse (1,308 violations and unrouted nets, now at all four columns), so the strap was not the cause. Comparing the four placements seen so far showed the real cause. A column failed where an M3 track and an M5 track both cross the 24 nm pins, and routed where only one of them does.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM left edge
     - Tracks over the pins
     - Violations
   * - r3
     - as placed by the first script
     - both at SRAM 0
     - 488
   * - r4
     - 0.432k um
     - both at every SRAM
     - 1,308
   * - r5
     - 0.432k + 0.216 um
     - M3 only
     - 3
   * - r6
     - 0.432k + 0.378 um
     - M5 only
     - 0

In r5 the three remaining markers were an M4 short from a via on ``rdata_out[24]`` to the SRAM's own VDD bar, 48 nm inside the macro edge. The scripted ECO stage ripped up the nets within 1 um of the markers and routed them again, and the marker moved to the next pin, so the ECO did not clear it. Placing the columns under an M5 track alone in r6 removed every marker. Extracted timing of r6 is setup +54.3 ps and hold +6.4 ps before sign-off's own extraction.
