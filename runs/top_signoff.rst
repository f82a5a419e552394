============
Top sign-off
============

Sign-off runs of ``rcu`` with ``--only timing`` and ``--only layout`` on layouts r4 and r5 (commit 1780d07), and with ``--only logic,timing,layout,lvs`` on layout r6 (commit 33b6c47). No whole run of the top has been made yet: its DRC alone takes about two hours, and the ``levels`` check needs a passing whole run of the bank.

On r4, ``electrical`` failed on a port without a buffer::

    electrical FAIL port_buffers: drain_ready meets logic with no buffer

Timing-driven placement had removed the input buffer of ``drain_ready`` to gain time on the 450 ps east budget (the -11.8 ps path of the first placement with real views). Port buffers are now kept through placement, and r5 passes ``electrical``.

.. list-table::
   :header-rows: 1

   * - Check on r5
     - Result
   * - slack (36 items)
     - pass: func setup +119.9 ps slow, hold +0.2 ps slow and +2.6 ps fast; shift setup +4.34 ns
   * - corners, parasitics, electrical
     - pass
   * - placement, grid, macros, routing
     - pass; cell area 5,249 um2, wire 504 mm, die 62,369 um2
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - power, ir
     - could not run: the testbench of that commit did not build, so there is no activity and the top's 2% IR-drop limit is unchecked

The hold slack of +0.2 ps at the slow corner (``req1_data[205]`` to a port-buffer register) is thin. The flat timing record gives the figure across both levels.

Layout r6
=========

Layout r6 is built from the RTL changed for throughput, with banks of 3,400 sites. Every check of the logic, timing and layout groups and LVS passed except these::

    FAIL  structure  constant_output: 7 constant outputs not listed: drain_addr[0] ... ; unread_input: 44 unread inputs not listed: probe_addr[0] ...
    FAIL  equiv      macros: 8 of 1872 macro inputs differ from the synthesised netlist: u_bank0/scan_in[0] ...
    FAIL  rtl        macros: 8 of 1872 macro inputs differ from the RTL: u_bank0/scan_in[0] ...
    FAIL  ir         drop/VDD: 2.8901 % (at most 2), 20.2 mV at u_drain.u_sram1.u_macro (319.964, 91.152)
    FAIL  ir         drop/VSS: 2.9054 % (at most 2), 20.3 mV at u_drain.u_sram1.u_macro (319.964, 91.152)

The constant outputs (``drain_addr[4:0]``, and bit 0 of both AXI responses) and the unread inputs (the low address bits of the requests and the probe, and the write data and strobe bits above byte 0) are part of the interface, and are now listed with their reasons in the sign-off configuration. ``structure`` was not run again after that.

The scan stitch feeds the eight scan inputs of ``u_bank0`` from the last top flip-flop of each chain, where the RTL feeds them from the ``scan_in`` ports. With ``scan_en`` low the bank never reads them, but the equivalence checks compare every macro input. Gating them with ``scan_en`` in the stitch, and tying them low in the RTL, would make both sides agree. This is not built yet and stands in the list of open items.

The static IR drop at the top is 2.89% on VDD and 2.91% on VSS against the top's share of 2%, worst at the staging SRAM ``u_drain.u_sram1`` at the east end of the spine, fed over 18 pin shapes on M9. The top's grid needs more straps and vias near the staging SRAMs. Power passed.

.. list-table::
   :header-rows: 1

   * - Check on r6
     - Result
   * - slack (36 items), electrical, corners, parasitics
     - pass
   * - placement, grid, macros, routing, LVS, crossings, size, power
     - pass
   * - structure
     - fail before the constant outputs and unread inputs were listed
   * - equiv, rtl
     - fail on the eight scan inputs of ``u_bank0``
   * - ir
     - fail, 2.89% and 2.91% against 2%
   * - drc
     - not run

The open items of r6 were fixed in layouts r7 and r8 (run record Top scan gate and power grid), and the whole run of r8 is in the run record Whole sign-off.
