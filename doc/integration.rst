===================================
Knickpoint-RCU integration notes
===================================

Knickpoint-RCU is delivered as a hardened top level ``rcu`` that contains four hardened ``rcu_bank`` partitions. It is placed in each L2 slice with its request and probe ports facing the crossbar on the west, its drain port abutting the L2 data array on the east, and its register port on the north. Its ports and behaviour are given in the Knickpoint-RCU interface specification, and its outline and pin sides in the Knickpoint-RCU specification, section Floorplan.

Clocks
======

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

Inputs are driven through a ``BUFx2_ASAP7_75t_R`` and outputs see a 10 fF load. The budgets between the top and its banks, and the figures that set them, are given in the Knickpoint-RCU specification, section Partition port budgets.

Hand-off views
==============

The Makefile builds, from a clean checkout, the GDS, LEF, Liberty views for the slow and fast corners, the netlist, the SPEF and the SDC of both levels, and the flat GDS of the assembly. The Liberty views of the bank carry its clock insertion delay. The SRAM figures in every view rest on abstract models characterized at a typical corner, so timing and power that involve them are estimates.

Scan
====

The unit has nine chains. Chains 0 to 7 run on ``clk`` through the top's flip-flops and then through chain ``k`` of each bank in turn, and chain 8 holds the ``aclk`` flip-flops. Shift runs at 100 MHz with ``scan_en`` high, and ``scan_en`` must be held low in functional operation. The chain lengths are given in the Knickpoint-RCU specification, section Scan.

Power
=====

The supply is taken on the M8 and M9 grid over the whole die. The unit's static IR-drop limit of 3% per rail is divided as 1% inside each bank and 2% at the top, and it is measured from the unit's M9 straps, so the drop in the chip's grid up to those straps is budgeted separately. Total power, the banks' share and the SRAM share have not been measured yet, because the power analysis needs the activity of the ``workload`` testbench run.
