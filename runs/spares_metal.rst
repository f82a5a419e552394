=====================================
Spare cells and the metal-only change
=====================================

Release 1.2 lays out the grade's top ``rcu_900`` again with 30 groups of spare cells, signs it off, and then makes the register-port change of the Knickpoint-RCU specification, section Spare cells and the metal-only change, in metal only on that signed-off layout as the level ``rcu_900-metal``. The bank ``rcu_bank_900`` is release 1.1's layout, built by the same scripts. ``make signoff-900 RECORD=--record JOBS=4`` ran once on a fresh clone of commit 8aa242f with an empty build folder and the locked files beside the clone, and ended with exit 0 after 2 h 30 min (9,027 s). It built both levels to GDS, ran the sign-off command on ``rcu_bank_900`` and ``rcu_900``, ran the own checks at the grade and collected the grade's hand-off views, then made the metal-only change, signed off ``rcu_900-metal``, ran the own checks on the changed assembly and collected its hand-off views. Release 1.0's ``make signoff`` ran beside it on a second clone of the same commit (section Release 1.0 from the same commit), so the wall times are those of a shared machine.

::

    SIGNOFF PASS rcu_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rcu_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rcu_900-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` renewed the rows of ``rcu_900`` and wrote those of ``rcu_900-metal`` in runs/signoff.csv. The working tree had given the same layouts and the same sign-off figures before, where only ``levels`` (a stale bank report) and ``record`` (no row yet) failed.

Spare groups
============

The floorplan hook placed the groups after the power grid::

    spares: 30 groups, 360 cells, 31.49 um2

The spare check on the placed top (``make own-checks-900``, and CI through ``make spares-check-900``)::

    groups: 30 (2 rows of 15 planned)
    cells: 330 spare cells and 30 ties
    area: 31.49 um2
    other cells: 27932 logic, 2078 physical, 8 macros
    row 0 at 77.76 um: 15 groups, ends 5.29 and 19.98 um, largest gap 25.27 um
    row 1 at 104.76 um: 15 groups, ends 12.64 and 12.64 um, largest gap 27.32 um
    register block (u_regs.*, x 180.74 to 199.69, y 98.55 to 115.56 um): groups 22
    PASS: rcu spares

The first hook kept the columns of both rows on one grid and moved only the drain unit's group into the gap between the SRAM pairs. The check failed on it (``MISS: row 0: groups 13 and 14 are 32.56 um apart, over 30``), so each row is now shifted as a whole onto its anchor, and the south row's groups stand one pitch (25.27 um) apart. The check's own tests show it failing on each bad input: a missing cell, a wrong master, a spare that is only placed, an input off the tie, a spare output on a net, a gap over 30 um, no group in the register block, and unreadable files. Sign-off's ``structure`` and ``lvs`` checks passed the open outputs and tied inputs of the spares with no entry.

The SRAM clock lead
===================

The first run with spares stopped in global routing::

    [INFO FLW-0939] slow: SRAM clock pins lead the registers by 134.7 ps or more.
    [ERROR FLW-0941] The SRAM clock pins lead the registers by too little at the slow corner.

The spares moved the register tree's mean about 10 ps earlier than in release 1.1 (the banks' registers sat 20.6 ps before the top's mean, against 30.2 ps). The balance rounds the number of BUFx4 stages to the nearest aim (150 ps), and one stage of 31.9 ps left 134.7 ps, under the least lead of 140 ps. The grade's top now aims at 160 and 80 ps, half a stage above the least leads at each corner, and gave 166.6 ps slow and 89.6 ps fast. Release 1.0's top keeps its own aims.

Global routing
==============

Release 1.1's top started detailed routing with 32 tracks over the adjusted capacity on 32 gcell edges. Every such edge had free tracks (GRT-9010), and the router stops its rip-up rounds once no edge is short of real tracks, so more rounds change nothing. Three attempts were made on the top with spares, judged at global routing:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edges over (tracks)
     - Setup WNS at global routing
     - Kept
   * - none (spares, SRAM lead aim 160 ps)
     - 34 (34)
     - n/a
     - n/a
   * - 1: placement aims routes at 90% of the capacity (``-routability_target_rc_metric 0.9``)
     - 26 (26); 25 (25) with the final spare places
     - +58.0 ps
     - yes
   * - 2: density cap of 40% over the last ingress slice (x 138 to 183.6 um), three placer seeds
     - 35, 26, 29
     - +44.7, +38.7, +28.2 ps
     - no
   * - 3: attempt 2 and caps of 20% on the rows within 10.8 um of the banks, three seeds
     - 34, 34, 18
     - +32.6, +13.2, +29.8 ps
     - no

Attempts 2 and 3 ran in a scratch build on the first spare places; their baseline there gave 26, 25 and 32 edges over the same three seeds, so one seed alone tells little. The overflow has three causes, read from the congestion report, the nets through each edge and the cells under it:

- The edges lie on the strap columns of the spine's power grid. The M5 strap pairs stand 5.4 um apart, and where a pair's M3 to M5 via stacks fall on both sides of a gcell boundary, both gcells lose M4 tracks. Removing those via stacks in a scratch copy cleared the column at x = 151 um, but the overflow moved to the next gcells, and the total rose from 33 to 52. Moving the cells of x 140 to 162 um by 0.27 or 2.7 um left the column where it was.
- The last ingress slice stacks 191 scan flops and 27 clock gates at x 150 to 153 um, and each SDFHx1 covers five of its row's M2 tracks over 1.3 um.
- The most horizontal nets cross the spine there: 1,400 to 1,489 at x 150 to 154 um against 1,253 at x 140 um, of which 827 are links between repair buffers, which run along the row of the pin or register that they serve.

Attempt 1 is kept. The final top starts detailed routing with 25 tracks over on 25 edges, in 22 places of the global router's last report after the repairs, and every one of them has free tracks. The column at x = 151 um is gone there. The crosses in the picture below mark the places: 17 at the mouth of the north channel, on both of its sides (x = 182.7 to 183.8 um under the corner of ``u_bank0`` and x = 194.7 to 195.2 um under that of ``u_bank1``, y = 109.7 to 118.3 um), where the register port's nets come down the channel and turn into the spine, one at the mouth of the south channel, three at x = 243 um beside the south banks' pin edge, and one at x = 65 um. The detailed router ends with no violation on them. The overflow stays open as a figure of this record; no check of the sign-off command judges it.

.. image:: rcu_900_spares.png
   :alt: placed grade top, spare groups marked, crosses on the overflowed gcell edges

Sign-off of the top with spares
===============================

.. list-table::
   :header-rows: 1

   * - Check
     - ``rcu_900``, release 1.1
     - ``rcu_900``, release 1.2
   * - slack, setup (func, slow)
     - +52.1 ps
     - +56.9 ps, ``req0_data[14]`` to ``u_ingress.slot_data_q[782]``
   * - slack, hold (fast)
     - +8.9 ps
     - +8.5 ps, ``s_axi_rready`` to ``u_regs.s_axi_arready``
   * - register port inputs, hold (fast)
     - +14.0 ps
     - +8.5 ps (the worst hold of the top)
   * - clock skew at the port registers (slow)
     - 14.8 ps on ``clk``, 4.0 ps on ``aclk``
     - 16.4 ps on ``clk``, 5.8 ps on ``aclk``
   * - static IR drop
     - 1.58% VDD, 1.55% VSS
     - 1.58% VDD, 1.55% VSS
   * - power (workload, typical, banks included)
     - 193.6 mW
     - 193.8 mW
   * - SLVT share (own check)
     - 2.4%
     - 2.4% of 36,562 cells
   * - cell area
     - 5,432.9 um²
     - 5,476.9 um²
   * - structure, lvs, drc, equiv, rtl, crossings
     - pass
     - pass, with no entry for the spares
   * - throughput and probe latency
     - 57.61 GB/s, 11 cycles
     - 57.61 GB/s, 11 cycles
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The hold margin of the register port's inputs fell from 14.0 to 8.5 ps. Hold is repaired to 10 ps in the flow, and the flow's own report of the final top read +8.0 ps at the fast corner, so the port ends within the flow's estimate of its margin. Flat timing with the grade's bank (own checks of ``make signoff-900``):

::

    flat timing func slow: setup WNS +18.83 TNS 0.00, hold WNS +15.50 TNS 0.00, budget margin in +116.16 out +11.45 ps, unannotated 0: PASS
    flat timing func fast: setup WNS +251.41 TNS 0.00, hold WNS +8.52 TNS 0.00, budget margin in +443.93 out +78.48 ps, unannotated 0: PASS

The least output margin is ``u_bank3/scan_out[7]`` against the 790 ps budget of ``scan_out`` (release 1.1: +24.4 ps); the other outputs keep +143.0 ps against 850 ps (``u_bank2/out_data[189]``; release 1.1: +66.3 ps). The chains are stitched by location after the first global placement, so the spares moved the ends of the top's chains, and with them the path of ``scan_out[7]`` through the top. The floorplan and spare checks, the four-state simulations and the scan shift through all nine chains passed at the grade as in release 1.1.

The change
==========

The RTL patch gives ``write_mapped`` the decode of ``CTRL`` and ``AGE_THRESHOLD`` alone. The patched testbench expects SLVERR for a write to each of the four counters under strobes 4'hf, 4'h0, 4'h1 and 4'he, and then reads back all six registers. Through the sign-off command (``--only lock,design,bench``, also in CI), the patched testbench passed on the patched RTL::

    PASS  bench        16 of 16 items passed, 145 s

The locked testbench on the patched RTL failed in the ``axi`` run alone, with one error for each counter::

    FAIL  bench        15 of 16 items passed, 156 s
            fail run/test=axi,seed=9: BENCH FAIL, after: ERROR cycle 529: write of 5a5a5a5a strobe 1111 to 10 answered 10, expected 00

The patched testbench on the grade's RTL before the change also failed in ``axi`` alone, with 16 errors (four offsets under four strobes), so the new checks see the old behaviour. The patched model's tests pass (135), and the model without the patch passes its own (131).

The metal-only ECO
==================

``find_change.py`` simulated the signed-off netlist against the patched top's synthesized netlist over 16,384 random states and inputs, found one register whose next state differs, and sought a spare gate in front of one pin of its fan-in cone that gives the patched next state for all 4,096 values of the cone's 12 inputs::

    registers compared: 6128, changed: 1
    changed: u_regs.write_error_q$_SDFFE_PP0P_
    u_regs.write_error_q$_SDFFE_PP0P_: 131 one-gate changes found
    change u_regs.write_error_q$_SDFFE_PP0P_: _23262_/B1 from _12533_ through AND2x2_ASAP7_75t_R(A=_12533_ B=_06125_)

``_12533_`` is the old decode of all addresses but ``CTRL``, ``_06125_`` the inverted output of ``write_address_q[4]``, and ``_23262_`` the OA33 whose B1 pin took the decode. The first ranking took a candidate that gated the decode with the upper address nibble; the ranking now prefers a register's own output, which gives the plan's gate. The ECO stage then took the nearest AND2 of a free group and routed only the nets whose pins changed::

    [INFO FLW-0963] u_regs.write_error_q$_SDFFE_PP0P_: _23262_/B1 now driven by spare_g22_c08 (AND2x2_ASAP7_75t_R), 16.3 um away.
    [INFO FLW-0965] Metal change: 1 spares used; cells added 0, removed 0, moved 0; nets new 1, rerouted 3.
    [INFO DRT-0199]   Number of violations = 0.

The first run of the stage read the gate's connections one word late and left its A input on the tie. Sign-off's ``equiv`` check failed on it (``1 of 6128 registers' next states differ from the synthesised netlist: u_regs.write_error_q``), while the 1,024 random states that the change finder then used had missed the difference, which shows only for a write to 0x04. The stage now reads every connection, and the finder uses 16,384 states. The changed register's paths on the stage's extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +1,705.3 ps, from ``write_address_q[4]``
     - +104.5 ps
   * - fast
     - +1,955.8 ps
     - +44.9 ps

The DEF after the change differs from the signed-off one in the NETS section alone, in exactly four nets (``_06125_``, ``_12533_``, ``spare_g22_c08_y``, ``spare_g22_lo``), and its COMPONENTS section is identical.

Sign-off of the change
======================

``rcu_900-metal`` passed every check that ``rcu_900`` passed, with the same setup slack (+56.9 ps) and a hold slack of +8.4 ps (``s_axi_rready`` again), and these of its own::

    PASS  frozen       5 of 5 items passed
            base_layers 0 changes, ports 0 changes, pins 0 changes, outline 0 changes, clock_tree 0 changes
    PASS  goals        6 of 6 items passed
            cells_added 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 4 (at most 4)
    PASS  equiv        6 of 6 items passed
    PASS  levels       1 of 1 items passed
            rcu_bank: build/signoff/rcu_bank_900/report.json says PASS

``equiv`` compares the changed netlist with the patched top's synthesized netlist (17,877 cells), and ``rtl`` with the patched RTL, in which the bench that ``bench`` and ``gatesim`` run is the patched one. The synthesized netlist has 20 cells more than that of the unpatched RTL (17,857), while the layout took one spare gate and no new cell.

Own checks of the changed top
=============================

``make own-checks-metal`` ran in the clean checkout after the sign-off of the change:

::

    build/rcu_900/synth/rcu.v: OK
    build/rcu_900/final/rcu.def: OK
    build/rcu_900/final/rcu.gds: OK
    build/rcu_900/orfs/results/asap7/rcu/base/6_final.odb: OK
    build/rcu_900/place.def: OK
    PASS: rcu floorplan
    PASS: rcu spares
    PASS: build/rcu_900_metal/final/rcu.def: SLVT 2.4% of 36562 cells (RVT 34698, LVT 1004, SLVT 860), limit 35%
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...
    PASS: metal change equivalence
    flat timing func slow: setup WNS +18.83 TNS 0.00, hold WNS +15.50 TNS 0.00, budget margin in +116.16 out +11.45 ps, unannotated 0: PASS
    flat timing func fast: setup WNS +251.41 TNS 0.00, hold WNS +8.49 TNS 0.00, budget margin in +443.93 out +78.48 ps, unannotated 0: PASS
    flat timing shift slow: setup WNS +4160.50 TNS 0.00, hold WNS +15.50 TNS 0.00, budget margin in +4366.16 out +321.45 ps, unannotated 0: PASS
    flat timing shift fast: setup WNS +4572.93 TNS 0.00, hold WNS +8.49 TNS 0.00, budget margin in +4693.93 out +388.48 ps, unannotated 0: PASS
    xcheck: PASS, 12 control outputs known for 48 cycles after reset
    scan shift: PASS, 9 chains
    build/rcu_900_metal/flat/xor.txt.new: 8 layers differ, 114 differences outside the bank outlines, 0 inside

The first five lines are the hashes of the signed-off top's files, taken after its sign-off, which the change read and left as they were. The spare check ran with ``--used spare_g22_c08`` and checked that the used gate's inputs are off its tie and its output drives a net; without that option it fails on the same layout (``MISS: spare_g22_c08 output Y drives net spare_g22_c08_y``). The four-state simulation ran the changed routed netlist with the grade's bank netlist, and the scan shift the chains of the changed top's final database with the placed banks. The XOR, of the assembly GDS before and after the change, both built from the grade bank's own GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes that differ
     - Where
   * - M2 (20/0)
     - 26
     - (182.083, 104.526) to (190.526, 114.534)
   * - V1 (21/0)
     - 9
     - (183.078, 104.526) to (190.521, 114.030)
   * - V2 (25/0)
     - 45
     - (182.088, 104.526) to (190.458, 114.534)
   * - M3 (30/0)
     - 24
     - (182.376, 104.521) to (190.458, 114.539)
   * - V3 (35/0)
     - 4
     - (182.736, 107.376) to (190.422, 111.240)
   * - M4 (40/0)
     - 3
     - (182.725, 107.376) to (190.433, 111.240)
   * - V4 (45/0)
     - 2
     - (182.928, 107.376) to (182.952, 109.224)
   * - M5 (50/0)
     - 1
     - (182.928, 107.365) to (182.952, 109.235)

All 114 lie outside the four bank outlines, in the spine under the north channel, and no base layer differs: ``PASS: every difference lies outside the bank outlines, on (M[1-9]|V[1-8]) .*.`` ``make handoff-metal`` then collected 11 files in build/handoff_900/rcu_900-metal: GDS, LEF, Liberty of the slow, typical and fast corners, SPEF of each corner from the sign-off run, netlist and the SDC of both modes, with ``SHA256SUMS``.

The XOR's judgement was seen to fail once on a bad input: the changed assembly with an Active shape added in the spine and an M2 shape added inside ``u_bank0``::

    FAIL: 13 differences lie inside a bank outline:
      20/0 (50.531, 150.399) (51.000, 150.426)
    FAIL: layers other than (M[1-9]|V[1-8]) .* differ: 11/0 Active drawing

The equivalence job was seen to fail once as well: against the grade's RTL before the patch it gave ``Verdict: NOT-EQUIVALENT (exit 1)``.

.. image:: rcu_900-metal_spares.png
   :alt: changed grade top, spare groups marked, the used gate in a second colour

Release runs
============

``signoff run --release`` ran on all three levels in the same checkout, brought to commit 9234c35, which adds only documents, the open item of the global route and the renewed runs/signoff.csv to commit 8aa242f::

    SIGNOFF PASS rcu_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rcu_900-metal: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed at each level, and ``levels`` at both tops.

Release 1.0 from the same commit
================================

Release 1.2 changes files that release 1.0's ``make signoff`` reads: the Makefile and the make includes that it loads, the equivalence rules of ``tools/``, and ``scripts/gds_xor.py``, whose default judgement is unchanged. ``make signoff JOBS=4`` therefore ran again on a second fresh clone of commit 8aa242f, with the locked files beside it, so that the two runs shared no build folder. It ended with exit 0 after 2 h 56 min (10,571 s)::

    SIGNOFF PASS rcu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rcu_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rcu-eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed at all four levels. The ``[frozen]`` check of ``rcu-eco``, tried again, still stops with ``frozen.start is the final layout itself`` (``signoff/pending``), and the checksum stand-in passed. Every own check passed with release 1.0's figures: flat timing before the ECO setup +60.47 ps and hold +11.97 ps slow and +1.78 ps fast, budgets in +124.87 ps and out +11.01 ps; after it setup +26.74 ps; the assembly GDS equal to the top's own (0 layers differ) and the ECO's XOR with 23 layers, all 179,616 differences inside the bank outlines; 44 hand-off files.

Rebuilt on a new machine
========================

The build machine was replaced after the runs above, and its build folders were lost. ``make signoff-900 RECORD=--record JOBS=4`` ran again on a fresh clone of commit faca448, which adds only documents and run records to commit 8aa242f, with an empty build folder; it ended with exit 0 after 2 h 2 min (7,322 s)::

    SIGNOFF PASS rcu_bank_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rcu_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rcu_900-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The locked files were put beside the clone only once the run had started, so ``lock`` was not applicable at the first two levels and passed at ``rcu_900-metal`` and in the release runs below. ``record`` left runs/signoff.csv unchanged: every figure of the three levels came out as in the run of commit 8aa242f. The own checks gave the same results as well: 330 spare cells and 30 ties on the placed and final top; flat timing before the change setup +18.83 ps, hold +15.50 ps slow and +8.52 ps fast, budgets in +116.16 and out +11.45 ps; after it the same with hold +8.49 ps fast; the change on ``spare_g22_c08`` (AND2, A on ``_12533_``, B on ``_06125_``), proved equivalent to the patched RTL; the four-state simulations and the scan shift through all chains; the XOR with 8 layers, 114 differences outside the bank outlines and none inside; 22 and 11 hand-off files.

``signoff run --release`` then ran on the three levels in turn in the same checkout::

    SIGNOFF PASS rcu_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rcu_900-metal: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` passed at each level, and ``levels`` at both tops.

Release 1.0's ``make signoff JOBS=4`` ran beside it on a second fresh clone of commit faca448, so that the 'tool:' row of ``rcu-eco`` was tried again on a fresh build. It ended with exit 0 after 2 h 27 min (8,812 s)::

    SIGNOFF PASS rcu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rcu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rcu_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rcu-eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

``lock`` was not applicable at the first two levels for the same reason, and passed at the other two. The ``[frozen]`` check of ``rcu-eco`` still stops with ``frozen.start is the final layout itself`` under signoff 1.6d, so its 'tool:' row stays, and the checksum stand-in passed (the top's netlist, routed DEF and placed DEF). Every own check passed with release 1.0's figures: flat timing before the ECO setup +60.47 ps, hold +11.97 ps slow and +1.78 ps fast, budgets in +124.87 and out +11.01 ps; after it setup +26.74 ps; the assembly GDS equal to the top's own and the ECO's XOR with 23 layers, all 179,616 differences inside the bank outlines; 44 hand-off files.

``.ci/run`` on a third fresh clone of commit faca448, with an empty environment and HOME, ended with exit 0 after 11 min 39 s, beside the two runs above.

The timing views of the banks, which the tops read, are written one corner a session from an SDC without a driving cell on the inputs (``make bank-900-views``, and ``make bank-views`` for release 1.0), as the sign-off command's notes on closing now ask. In this run's grade bank views, the first clock-to-output table starts at 411.7 ps in the slow view, 282.2 ps in the typical one and 210.7 ps in the fast one, so the fast view holds the fast delays.

Not checked
===========

- Detailed routing of attempts 2 and 3 on the overflow, which were judged at global routing.
- Bank spares: the bank has none in this release (design review row 38).
- The SPEF of the three corners, in the hand-off and at sign-off, are one extraction: the kit has one set of extraction rules, and sign-off's wire capacitance is 91.8 pF at every corner.
