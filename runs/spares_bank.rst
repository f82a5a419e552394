=======================
Spare cells in the bank
=======================

Release 1.3 lays the grade's bank ``rcu_bank_900`` out again with 16 groups of spare cells, after recovering the area that holds them, lays the top ``rcu_900`` out again on the new bank's views, and makes release 1.2's register-port change again in metal only as ``rcu_900-metal`` (Knickpoint-RCU specification, sections Area budget of the grade's bank and Spare cells in the bank). The trials below were judged at placement or global routing in a working tree. The decisive run is ``make signoff-900 RECORD=--record JOBS=4`` on a fresh clone of commit 22d87eb, with an empty build folder and the locked files beside the clone.

Area recovery
=============

Release 1.1's bank started at 5,273.6 um² and left 2.4 um² under 54%. Its recovery by sizing also left 3,632 slew violations and one capacitance violation at placement, which the later repairs mended: a run of the electrical repair right after the recovery added 10.2 um². The recovery now puts a gate back where its net breaks a limit, and the flow stops if it leaves more violations than it found. Each trial below is the grade's bank through placement, with the floorplan check's figure. The trials other than the kept one ran from copies of the synthesis script and of the placement hook outside the repository.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Recovery after placement
     - Spares
     - Bank at placement (um²)
     - Setup WNS at placement (ps)
   * - medium effort (release 1.1)
     - sizing, 17.0 um², 3,632 slew violations left
     - none
     - 5,273.6
     - -19.7
   * - medium effort
     - sizing within the limits, 15.0 um²
     - none
     - 5,275.6
     - -19.7
   * - high effort
     - sizing within the limits, 17.0 um²
     - 16
     - 5,276.1 (54.0%, over)
     - -3.3
   * - high effort, goal area
     - sizing within the limits, 16.9 um²
     - 16
     - 5,282.3 (54.1%, over)
     - +3.2
   * - high effort
     - sizing within the limits, then the placement's buffers with more than 25% of the period taken out (196) and the electrical repair run again, +1.2 um²
     - 16
     - 5,277.3 (54.0%, over)
     - -3.3
   * - longest search (kept)
     - sizing within the limits, 18.0 um²
     - 16
     - 5,260.3 (53.8%)
     - +5.4

The kept run's lines::

    spares: 16 groups, 192 cells, 16.80 um2
    [INFO FLW-0940] Area recovery in 4 rounds: 1532 drive steps down, 303 put back, 18.0 um2 saved; setup WNS 5.4 ps; slew and capacitance violations 0 before, 0 after.
    utilization: 53.840% (5260.347 of 9770.363 um2)
    PASS: rcu_bank floorplan

The setup WNS at placement is that of ideal clocks. Without its spares the bank's cells take 5,243.5 um², 30.0 um² under release 1.1's. By unit, the adder lanes lost 40.1 um² and the pipeline gained 12.9 um², and by cell kind the longest search used ``OA222`` in place of ``OA332`` and ``AO332`` cells (specification, section Area budget of the grade's bank). The longest search acts on the whole bank, the lanes' critical cones included, so the recovery is not confined to the logic outside those cones. Taking the placement's buffers out cost more area in repair than it saved, and was not used.

Slack before and after
======================

``make bank-900-paths`` reads the worst setup slack of the named groups at the slow corner at each stage (placement with ideal clocks, then the propagated tree, estimated wires up to global routing and extracted wires after detailed routing). Release 1.1's figures are those of run record 900 MHz grade.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement, 1.1 / 1.3
     - Clock tree, 1.1 / 1.3
     - Global route, 1.1 / 1.3
     - Final layout, 1.1 / 1.3
   * - operand select into stage 1
     - +70.6 / +66.6 ps
     - +41.4 / +67.4 ps
     - +14.9 / +21.9 ps
     - +38.9 / +37.1 ps
   * - stage 1 from the SRAM read data
     - +70.6 / +66.6 ps
     - +170.7 / +189.1 ps
     - +125.6 / +160.0 ps
     - +127.3 / +155.1 ps
   * - stage 1 from the A3 result
     - +134.8 / +169.6 ps
     - +89.8 / +105.7 ps
     - +74.4 / +58.2 ps
     - +83.8 / +65.0 ps
   * - stage 1 from the W1 copy
     - +163.8 / +170.5 ps
     - +96.0 / +119.1 ps
     - +92.6 / +80.9 ps
     - +102.3 / +85.5 ps
   * - stage 1 to 2
     - +3.5 / +1.7 ps
     - +24.8 / +35.8 ps
     - +12.3 / +27.9 ps
     - +21.5 / +34.2 ps
   * - stage 2 to 3 (A3 result)
     - +18.1 / +83.3 ps
     - +31.8 / +38.7 ps
     - +12.0 / +12.6 ps
     - +13.1 / +19.9 ps

The sign-off command's figures at 1.111 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - setup, func, slow
     - +19.2 ps, ``lanes[0].u_add.s2_sum[1]`` to ``sum[22]``
     - +25.9 ps, ``lanes[3].u_add.s2_sum[1]`` to ``sum[22]``
   * - hold, fast
     - +8.2 ps, ``in_mask[6]`` to ``in_mask_q[6]``
     - +6.1 ps, ``in_data[0]`` to ``in_data_q[0]``
   * - hold, slow
     - n/a
     - +25.6 ps, the same path
   * - outputs, setup and hold (slow, fast)
     - n/a
     - +77.0 ps (``out_data[99]``), +44.3 ps (``out_data[157]``)
   * - SLVT share (own check)
     - 2.7%
     - 2.3% (760 of 33,092 cells)
   * - static IR drop (limit 1%)
     - 0.57% VDD, 0.58% VSS
     - 0.57% VDD, 0.58% VSS
   * - cells (sign-off count, buffers and ties aside)
     - 27,388 (synthesis)
     - 26,670 (26,679 by synthesis)
   * - cell area in the layout
     - 5,830 um²
     - 5,839.2 um²
   * - power, workload at typical (estimate)
     - 38.7 mW
     - 38.8 mW

The worst hold path is a bank input against its input budget. At the top, flat timing reads the same path with the top's real driver (section Top and metal change below).

Spare groups
============

The floorplan hook put every group at its planned centre or within a few sites of it. The spare check on the placed bank reads::

    SRAM 0 u_pipe.memories\[0\].u_sram.u_macro, x 19.82 to 28.18 um: group 00 at x 14.80 um (planned 14.82), group 01 at x 3.83 um (planned 3.82)
    SRAM 1 u_pipe.memories\[1\].u_sram.u_macro, x 63.02 to 71.38 um: group 02 at x 58.00 um (planned 58.02), group 03 at x 47.03 um (planned 47.02)
    SRAM 2 u_pipe.memories\[2\].u_sram.u_macro, x 111.83 to 120.19 um: group 04 at x 106.81 um (planned 106.83), group 05 at x 95.85 um (planned 95.83)
    SRAM 3 u_pipe.memories\[3\].u_sram.u_macro, x 155.03 to 163.39 um: group 06 at x 150.01 um (planned 150.03), group 07 at x 139.05 um (planned 139.03)
    south row at 14.00 um: 8 groups, ends 11.39 and 11.39 um, largest gap 22.84 um
    distance: tag unit, 2858 registers, largest 32.00 um (group 03), mean 14.01 um
    PASS: rcu_bank spares

The distance of every unit is tabled in the specification, section Spare cells in the bank. The picture shows the placed bank with its groups in green and a cross on the one gcell edge that global routing left over capacity.

.. image:: rcu_bank_900_spares.png
   :alt: placed grade bank with its 16 spare groups marked

Global routing
==============

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow before detailed routing
     - Setup WNS, hold WNS (fast) at global route
     - Kept
   * - Spares, no routability aim
     - 1 track on 1 edge
     - +12.5 ps, +10.2 ps
     - n/a
   * - 1. Global placement aimed at 90% of the capacity
     - 1 track on 1 edge, the same route
     - +12.5 ps, +10.2 ps
     - yes
   * - 2. Soft placement blockages 2 um wide beside the halo west of each SRAM's pin column
     - 7 tracks on 7 edges
     - +12.6 ps, +10.0 ps
     - no

The one edge over lies in the gcell at (111.72, 38.19) to (112.29, 38.76) um, which SRAM 2's west edge cuts, so that four fifths of it lie over the SRAM. Its capacity is 5 tracks and its usage 6: three of SRAM 2's read-data nets (``rdata_out[56]``, ``[58]`` and ``[59]``) and three ``a1_lane_valid`` nets that pass it. The placer put lanes 4 and 5 east of SRAM 2, whose pins face west, so their read data leaves the pin column and turns round the SRAM's south-west corner, which the congestion map shows as the hottest spot of the bank. With the aim at 90% the placer's estimate put the top 1% of its edges exactly at the target and swelled no cell, so the route did not change. The blockages of attempt 2 kept cells off the pin columns, and the routes that crossed SRAM 2 then overflowed 7 edges over it, so they were not kept. A third attempt would have to hold lanes 4 and 5 west of SRAM 2 by placement regions, which changes the floorplan of release 1.1, and was not made. The edge keeps free tracks (the router's count of edges short of real tracks is 0), and the detailed router ends with no violation. The figure stays open as ``bank-900-grt:overflow`` in ``signoff/pending``.

.. image:: rcu_bank_900_congestion.png
   :alt: congestion map of the grade bank's global route, hottest at the south-west corner of SRAM 2


Pins and outline
================

The LEF of release 1.1's bank, rebuilt from commit 18b871b, and the LEF of release 1.3's were compared section by section with a short script: the outline (``FOREIGN rcu_bank 0 0``, ``CLASS BLOCK``, ``SIZE 183.6 BY 64.26``) is the same, and the 642 ``PIN`` sections are the same text, byte for byte. The top's floorplan with the new bank's views places its 360 spare cells at the same places, orientations and status as release 1.2's.

Top and metal change
====================

The top was laid out again on the new bank's views with the scripts of release 1.2 and its 30 groups at the same places (330 spare gates and 30 ties, 31.49 um², 1.3% of its 27,586 placed logic cells). Its global route ends 33 tracks over on 33 edges in 27 places, every one with free tracks (release 1.2: 25 on 25). Twelve places lie in one column at x = 151.3 um across the spine, seven round the mouth of the south channel, three at the mouth of the north channel and five elsewhere. The top's three attempts were spent in release 1.2, so no new one was made, and the figure stays open as ``top-900-grt:overflow``. The detailed router ends with no violation at both levels.

The metal-only stage found the same change as in release 1.2: an AND of the old decode and the inverted ``write_address_q[4]`` in front of pin ``B1`` of the error logic. Its first try took the nearest AND2, ``spare_g22_c08`` 14.6 um away. The router left one violation after three passes and cleared it on the fourth by moving two other nets (``_10735_`` and ``_12457_``, whose pins did not change), which the bound of four rerouted nets would count. The stage then started again from the signed-off database without that gate::

    [INFO FLW-0965] Metal change: 1 spares used; cells added 0, removed 0, moved 0; nets new 1, rerouted 5.
    try 1: the router moved other nets, see build/rcu_900_metal/orfs/reports/asap7/rcu/base/5_4_metal_changes.txt
    [INFO FLW-0963] u_regs.write_error_q$_SDFFE_PP0P_: _23262_/B1 now driven by spare_g21_c08 (AND2x2_ASAP7_75t_R), 27.4 um away.
    [INFO FLW-0965] Metal change: 1 spares used; cells added 0, removed 0, moved 0; nets new 1, rerouted 3.

The sign-off command counts four nets rerouted (at most 4), no cell added or moved, and no change to the base layers, ports, pins, outline or clock tree. The XOR of the assembly GDS before and after the change, both with the new bank GDS, differs on 10 layers, every difference outside the bank outlines and all between x = 164.9 and 184.2 um and y = 104.5 and 114.1 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - V1
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - V5
     - M6
   * - Shapes
     - 14
     - 13
     - 24
     - 19
     - 12
     - 8
     - 4
     - 3
     - 2
     - 1

Release 1.2's change used M2 to M5 and V1 to V4 with 114 shapes. The longer route to the second nearest gate reaches M6.

Sign-off
========

``make signoff-900 RECORD=--record JOBS=4`` on a fresh clone of commit 22d87eb ended with exit 0 after 2 h 48 min, beside ``make signoff`` on a second clone of the same commit and a CI run::

    SIGNOFF PASS rcu_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rcu_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rcu_900-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` wrote the figures of the three levels to runs/signoff.csv. The own checks passed: the floorplan check of both placed levels, the spare check on the placed and final bank and top, the SLVT share, flat timing with the grade's budgets, the four-state simulation on RTL and netlists, the scan shift through every chain of the bank, of the top with stand-in banks and of the assembly (4,750 flops on chains 0 to 6), and after the change the spare check with the used gate, the equivalence of the changed netlist with the patched RTL, flat timing, the four-state simulation, the scan shift and the XOR.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - ``rcu_900`` setup, func, slow
     - +56.9 ps
     - +58.6 ps, ``req1_addr[10]`` to ``u_ingress.entry_bank_q[22]``
   * - ``rcu_900`` hold, fast
     - +8.5 ps, a register port input
     - +14.9 ps, ``u_drain.row_mask_q[423]`` to the scan input of ``row_mask_q[103]``
   * - register port inputs, hold, fast
     - +8.5 ps
     - +17.7 ps, ``s_axi_awaddr[4]``
   * - flat timing, func (slow, fast)
     - setup +18.83 ps, hold +15.50 ps slow and +8.52 ps fast
     - setup +25.74 ps, hold +29.92 ps slow and +8.80 ps fast
   * - flat timing, budget margins
     - in +116.16 ps, out +11.45 ps
     - in +87.27 ps, out +17.43 ps
   * - ``rcu_900-metal`` setup, hold (fast)
     - +56.9 ps, +8.4 ps
     - +58.6 ps, +14.9 ps; flat timing the same as ``rcu_900``
   * - SLVT share, top
     - 2.4%
     - 1.0% (375 of 36,724 cells)
   * - static IR drop, top (limit 2%)
     - 1.58% VDD, 1.55% VSS
     - 1.58% VDD, 1.55% VSS
   * - power of the unit, workload at typical (estimate)
     - 193.8 mW
     - 193.8 mW
   * - mutants caught, all and control
     - bank 30/30, 19/20; top 30/30, 18/20
     - the same
   * - throughput, probe latency
     - 57.61 GB/s, 11 cycles
     - 57.61 GB/s, 11 cycles

Release runs
============

``signoff run -j 6 signoff/LEVEL.toml --release`` then ran in the same clone, the bank first and then the two tops side by side, with ``record`` comparing runs/signoff.csv as the sign-off run had written it::

    SIGNOFF PASS rcu_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rcu_900-metal: 31 passed; not applicable: antenna, rebuilt, faults

``.ci/run`` on a third fresh clone of commit 22d87eb with an empty HOME passed in 17 min 20 s, beside both sign-off runs.

Release 1.0 from the same commit
================================

Release 1.3 changes the Makefile, the synthesis script and its make include (a setting whose default keeps every earlier netlist), and the floorplan check's printout of utilization, all of which release 1.0's ``make signoff`` reads. ``make signoff JOBS=4`` therefore ran on a second fresh clone of commit 22d87eb, beside release 1.3's sign-off, and ended with exit 0 after 3 h 10 min::

    SIGNOFF PASS rcu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rcu_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rcu-eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

``record`` passed at each level against runs/signoff.csv, so release 1.0's figures did not change. ``rcu-eco``'s ``[frozen]`` check, tried again under signoff 1.6d, still stops with "frozen.start is the final layout itself", so the tool row ``rcu-eco:frozen`` stays open. Every own check passed with release 1.0's figures (flat timing +60.47 ps setup and +1.78 ps hold before the ECO, +26.74 ps and +1.78 ps after it), and 44 hand-off files were written.

Not checked
===========

The DRC deck ran on the sign-off command's sample of windows (36 of 133 in the bank), as at every release. The trials of the area recovery and of the bank's global route other than the kept one ran from copies of scripts outside the repository and are not rebuilt by any target. The SRAM figures rest on typical-only models and are estimates.
