===================================
Knickpoint-RCU integration notes
===================================

Knickpoint-RCU is delivered as a hardened top level ``rcu`` that contains four hardened ``rcu_bank`` partitions. It is placed in each L2 slice with its request and probe ports facing the crossbar on the west, its drain port abutting the L2 data array on the east, and its register port on the north. Its ports and behaviour are given in the Knickpoint-RCU interface specification, and its outline and pin sides in the Knickpoint-RCU specification, section Floorplan.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` mode
     - ``shift`` mode
     - Domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - Everything except the register port, and every bank
   * - ``aclk``
     - 2.5 ns, generated from ``clk``
     - 10 ns
     - AXI4-Lite slave and configuration registers

``clk`` runs at 800 MHz. ``aclk`` must be ``clk`` divided by two outside the unit, with every rising edge of ``aclk`` aligned with a rising edge of ``clk`` at the unit's pins. The two clocks are timed as one synchronous system with no synchronizer inside, so the skew between them at the pins must be balanced as for any pair of synchronous sinks. The constraints declare ``aclk`` as a clock generated from ``clk``, and the register port's budgets are given against ``aclk``. An integration that cannot deliver ``aclk`` in phase with ``clk`` must not use this unit unchanged.

Resets
======

``rst_n`` and ``arst_n`` are active low and synchronous to ``clk`` and ``aclk``. Each is registered twice inside the unit, so a source from a flip-flop in the same clock domain is enough, and either may be asserted for a single cycle. A reset of one domain leaves the other running. The exact cycles in which the ports stop and restart are given in the interface specification, section Reset. The AXI master must be reset with ``arst_n``, because a transaction in flight is dropped.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``req0_*``, ``req1_*``, ``probe_*``
     - ``clk``
     - 600 ps
     - 600 ps
   * - ``drain_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``s_axi_*``
     - ``aclk``
     - 1.1 ns
     - 1.1 ns
   * - ``rst_n``, ``arst_n``
     - ``clk``, ``aclk``
     - 600 ps
     -
   * - ``scan_*``
     - every clock, ``shift`` mode
     - 5 ns
     - 5 ns

Inputs are driven through a ``BUFx2_ASAP7_75t_R`` and outputs see a 10 fF load.

Each bank is signed off with the share of the period that the top leaves it at its ports. Every bank input lands in a flip-flop at the pin and every output leaves one, and the minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Mode
     - Top's share of an input
     - Top's share of an output
   * - every port
     - ``func``, 1.25 ns
     - 750 ps
     - 850 ps
   * - every port
     - ``shift``, 10 ns
     - 5 ns, and 6.25 ns of ``scan_en`` and ``scan_in``
     - 5.5 ns

The bank's ports are driven through a ``BUFx2_ASAP7_75t_R`` and see a 10 fF load in its sign-off. The figures that set these shares, and flat timing across both levels that proves them, are given in the Knickpoint-RCU specification, section Partition port budgets.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff``, one folder for each level. The folders ``rcu_bank`` and ``rcu`` hold the bank and the top of the 800 MHz levels, laid out from the RTL with FP32 max. Every file is named after its module, and ``SHA256SUMS`` in each folder lists the checksums of its files. The target checks all of its inputs before it copies or writes anything, and fails with a list of those that are missing.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built from
   * - layout
     - ``MODULE.gds``
     - The final GDS of the level. The top's GDS holds the banks.
   * - abstract
     - ``MODULE.lef``
     - The final layout, written by the router with the slow-corner view
   * - timing
     - ``MODULE_slow.lib``, ``MODULE_typical.lib``, ``MODULE_fast.lib``
     - The final layout and its extracted wires, one corner in each session of the router
   * - netlist
     - ``MODULE.v``
     - The final netlist of the layout flow
   * - parasitics
     - ``MODULE_slow.spef``, ``MODULE_typical.spef``, ``MODULE_fast.spef``
     - The extraction of the sign-off command in the level's whole sign-off run
   * - constraints
     - ``MODULE_func.sdc``, ``MODULE_shift.sdc``
     - The sign-off constraints of each mode

The timing views of the bank are those that its own flow writes for the top (``build/rcu_bank/views``). The top's views are written from its final layout with ``constraints/rcu_views.sdc``, in which the clocks and the derates are set but no driving cell, load or port delay, because those belong to the chip. ``scan_en`` is left free in the views of both levels, so they carry its checks at the scan flip-flops and clock gates, and the chip holds it low in its functional mode. Each bank instance is timed by the bank view of the same state and corner. Each view is written in a session that has only its own corner loaded, because with several corners loaded every view gets the slow delays. The timing views of the bank carry its clock insertion delay, so the top balances its own registers against the bank's port registers. Paths inside a bank are not in the top's view.

ASAP7 has one set of extraction rules, so the sign-off command extracts each level once, and the three SPEF files of a level are that one extraction under the three corner names. The top's SPEF covers the top's own nets, and each bank's nets are in the bank's SPEF, to be read with ``-path`` at every instance. The top's netlist instantiates ``rcu_bank`` and ``fakeregfile_64x64``, and the bank's netlist instantiates ``fakeregfile_128x64``, so neither memory has a netlist or a GDS of its own. The SDC files take their port delays from the mean clock arrival at the registers and source ``/opt/signoff/sdc.tcl`` for it.

The SRAMs are abstract models characterized at a typical corner only, and the constraints give them twice the derate of the cells. Every timing and power figure that involves them, in the views and in this document, is therefore an estimate.

Speed grade of 900 MHz
----------------------

The 900 MHz grade (``clk`` at 1.111 ns, ``aclk`` at 2.222 ns) is delivered as the levels ``rcu_bank_900`` and ``rcu_900``, whose modules keep the names ``rcu_bank`` and ``rcu``. ``make signoff-900`` builds both levels and signs them off, and ``make handoff-900`` collects their views in ``build/handoff_900/rcu_bank_900`` and ``build/handoff_900/rcu_900``. Each folder holds the views of the table above under the same file names: GDS, LEF, Liberty of the slow, typical and fast corners, SPEF of each corner from the sign-off run, netlist, and the SDC of the ``func`` and ``shift`` modes, with a ``SHA256SUMS`` file. The ``func`` SDC is the grade's, and the ``shift`` SDC is that of release 1.0. The top's views are timed with the grade's bank views. The unit's port budgets of section Port budgets hold at the grade in ns.

The grade's bank is signed off with output budgets by pin group, because the chain ends leave it from flip-flops spread along its width.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Mode
     - Top's share of an input
     - Top's share of an output
   * - every port except ``scan_out``
     - ``func``, 1.111 ns
     - 750 ps
     - 850 ps
   * - ``scan_out``
     - ``func``, 1.111 ns
     -
     - 790 ps
   * - every port
     - ``shift``, 10 ns
     - 5 ns, and 6.25 ns of ``scan_en`` and ``scan_in``
     - 5.5 ns

The figures that set these shares are given in the Knickpoint-RCU specification, section Partition port budgets at the grade.

Release 1.2
-----------

Release 1.2 delivers the grade's top after a change made in metal only, as the level ``rcu_900-metal`` (module ``rcu``). A write to one of the four read-only counters is answered SLVERR instead of OKAY (interface specification, section Writes to the counters (release 1.2)), and nothing else at the ports changes. Its outline, pins, cells and their places, clock tree and base layers are those of ``rcu_900`` of release 1.2, which is the grade's top laid out again with 30 groups of spare cells (Knickpoint-RCU specification, section Spare cells and the metal-only change). The bank is that of release 1.1 in both tops, so the bank views of ``build/handoff_900/rcu_bank_900`` serve both. ``make signoff-900`` builds the change after the grade's sign-off and signs it off, and ``make handoff-metal`` collects its views in ``build/handoff_900/rcu_900-metal``, under the file names of the grade's top. The spare groups are part of the top's GDS, LEF obstructions and netlist: their outputs are open and their inputs tied low inside the top.

Release 1.3
-----------

Release 1.3 delivers the grade's bank laid out again with 16 groups of spare cells, and the grade's top and its metal-only change laid out again on that bank (Knickpoint-RCU specification, section Spare cells in the bank). The bank's pins and outline are those of release 1.1, and its LEF pin and outline sections are the same as release 1.1's, so the top's floorplan, pin plan and spare places do not change. Its timing views, GDS and netlist are new, and ``build/handoff_900`` holds those of release 1.3 for all three levels. The bank's spare groups are part of its GDS, LEF obstructions and netlist, with their outputs open and their inputs tied low inside the bank, so they add nothing at its pins.

Assembly GDS
============

The top's final GDS holds the bank cell, which the layout flow merged from the bank's GDS, so it is the GDS of the whole unit. ``scripts/flat_gds.py`` and ``scripts/gds_xor.py`` build and compare assemblies, and the metal-only change of the 900 MHz grade uses them to show that its differences lie outside the bank outlines (Knickpoint-RCU specification, section Spare cells and the metal-only change).

Scan
====

The unit has nine chains. Chains 0 to 7 run on ``clk`` through the top's flip-flops and then through chain ``k`` of each bank in turn, and chain 8 holds the ``aclk`` flip-flops. Shift runs at 100 MHz with ``scan_en`` high, and ``scan_en`` must be held low in functional operation. The chain lengths are those that the floorplan check traced in the placed 800 MHz levels of release 1.5, and the grade's are the same.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Polarity
   * - 0 to 6, each
     - ``clk``
     - 4,710 (758 in the top, 988 in each bank)
     - not inverting
   * - 7
     - ``clk``
     - 4,693 (753 in the top, 985 in each bank)
     - inverting
   * - 8
     - ``aclk``
     - 69
     - inverting


Power
=====

The supply is taken on the M8 and M9 grid over the whole die. The unit's static IR-drop limit of 3% per rail is divided as 1% inside each bank and 2% at the top, and it is measured from the unit's M9 straps, so the drop in the chip's grid up to those straps is budgeted separately.

Power is that of the whole sign-off runs, on the activity of the ``workload`` testbench run at the typical corner and 800 MHz. The top's run counts each bank with the power of the bank's own run. The SRAM figures come from the typical-only abstract models, so they and every total that includes them are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Unit, banks included (estimate)
     - 176.0 mW
     - 176.1 mW
   * - Each bank (estimate)
     - 35.3 mW
     - 35.3 mW
   * - Four banks (estimate)
     - 141.2 mW, 80% of the unit
     - 141.3 mW, 80% of the unit
   * - SRAMs of one bank, four ``fakeregfile_128x64`` (estimate)
     - 25.8 mW
     - 25.8 mW
   * - Staging SRAMs, four ``fakeregfile_64x64`` (estimate)
     - 22.5 mW
     - 22.5 mW
   * - SRAMs of the unit, 20 in all (estimate)
     - 125.7 mW, 71% of the unit
     - 125.7 mW, 71% of the unit
   * - Static IR drop inside a bank, VDD and VSS (estimate)
     - 0.53% and 0.53% (at most 1%)
     - 0.53% and 0.53%
   * - Static IR drop at the top, VDD and VSS (estimate)
     - 1.44% and 1.41% (at most 2%)
     - 1.44% and 1.41%

An SRAM's power is its Liberty power at the workload's activity plus a fixed allowance that the sign-off configuration adds to each instance, 2.0 mW for ``fakeregfile_128x64`` and 1.2 mW for ``fakeregfile_64x64``. The 25.8 mW of one bank's SRAMs are 17.8 mW from Liberty and 8.0 mW of allowance, and the 22.5 mW of the staging SRAMs are 17.7 mW and 4.8 mW. The worst drop lies at a partial-sum SRAM inside the bank and at the middle of ``u_bank0`` and ``u_bank2`` at the top. The figures before the ECO are from the whole sign-off runs of ``rcu_bank`` and ``rcu`` at commit ef1a0d2, and those after it from the sign-off runs of ``rcu_bank-eco`` and ``rcu-eco`` in the ECO's run at commit cd1a63e (run record Late change: FP32 max ECO).
