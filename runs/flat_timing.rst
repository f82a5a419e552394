===========
Flat timing
===========

The top ``rcu`` and its four ``rcu_bank`` instances were timed as one design, on the final netlist and extracted parasitics that each level's sign-off run wrote. The top comes from its timing sign-off run on layout r5 (commit 1780d07), the bank from its last sign-off run, whose own hold slack at the fast corner is +9.4 ps. Note that the top was placed and routed against bank views written before that bank layout. The die area and pin positions are the same in the two bank DEF files.

``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for each mode and corner, in a session of its own with four threads, and writes the reports to ``build/flat/MODE_CORNER/``. The script reads the kit's Liberty of the corner and the SRAMs' single view, links ``rcu`` with the banks as their netlist, reads the top's SPEF and the bank's SPEF under each of ``u_bank0`` to ``u_bank3``, then reads the mode's constraints and propagates the clocks. The kit has one set of extraction rules, so the SPEF of every corner is the same file. The script fails on a missing input, an instance that is not linked to a library cell or to the bank netlist, a loaded net without parasitics, negative setup or hold slack, and a bank pin over its budget. Each session took 20 to 30 s.

Port reference
--------------

The constraints take every top port budget from the register nearest the mean clock arrival, which the sign-off command's port-budget procedure finds. In the flat design that mean also takes in the 26,900 bank registers, which the tree clocks 18 to 21 ps earlier than the top's own registers at the fast corner and about 50 ps earlier at the slow one. Every top port budget then moved with them, and the first run failed hold on the west inputs:

::

    u_ingress.slot_data_q[1741]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  320.40  308.25  -12.15 (VIOLATED)

The script now replaces that procedure's choice with the register nearest the mean of the top's registers alone, as in the top's own sign-off, where the banks are macros. The same path then has the slack that the top's sign-off gives it.

.. list-table::
   :header-rows: 1

   * - func, fast
     - Reference over all registers
     - Reference over top registers
     - Top sign-off
   * - Setup WNS
     - +375.2 ps
     - +360.1 ps
     - +360.0 ps
   * - Hold WNS
     - -12.15 ps
     - +2.64 ps
     - +2.65 ps
   * - Hold TNS
     - -728.7 ps
     - 0
     - 0

Slack
-----

Setup and hold meet in both modes at every corner. No loaded net lacks parasitics. The drivers without parasitics are unread input ports, unused tie cells and a few buffers without a load (61 in all).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Top alone (setup, hold)
     - Bank alone (setup, hold)
   * - func, slow
     - +59.6 ps
     - 0
     - +1.03 ps
     - 0
     - +119.9, +0.25 ps
     - +60.3, +29.6 ps
   * - func, fast
     - +360.1 ps
     - 0
     - +2.64 ps
     - 0
     - +360.0, +2.65 ps
     - +293.0, +9.4 ps
   * - func, typical
     - +285.6 ps
     - 0
     - +5.60 ps
     - 0
     - +286.3, +6.28 ps
     - +235.5, +15.9 ps
   * - shift, slow
     - +4,339 ps
     - 0
     - +1.03 ps
     - 0
     - +4,338, +0.25 ps
     - +4,637, +29.6 ps
   * - shift, fast
     - +4,634 ps
     - 0
     - +2.64 ps
     - 0
     - +4,636, +2.65 ps
     - +4,793, +9.4 ps
   * - shift, typical
     - +4,530 ps
     - 0
     - +5.60 ps
     - 0
     - +4,531, +6.28 ps
     - +4,735, +15.9 ps

The worst setup path lies inside the banks, at ``u_pipe.lanes[3].u_add.s2_sum[27]`` of ``u_bank1`` and ``u_bank3`` (+59.6 ps at slow). The worst hold paths lie in the top. At slow it is the west input ``req1_data[205]`` to ``u_ingress.slot_data_q[1741]`` (+1.03 ps), and at fast the scan input of ``u_regs.requests_q[28]`` (+2.64 ps).

Hold inside a bank is the same flat as in the bank's own sign-off, +9.37 ps at fast on ``u_pipe.lanes[3].u_add.s1_sign`` to ``s1_exponent[6]`` and +29.63 ps at slow, in all four instances. The 4 to 6 ps loss that the kit notes report for other designs was not seen here.

Paths across the bank edge, worst of the four instances, in func mode:

.. list-table::
   :header-rows: 1

   * - Direction
     - Setup, slow
     - Hold, fast
   * - Into a bank
     - +339.0 ps, ``u_bank1/in_data_q[245]`` to ``u_bank2/in_data_q[203]`` (scan chain)
     - +65.8 ps, ``u_ingress.bank_addr[26]`` to ``u_bank0/in_addr_q[26]``
   * - Out of a bank
     - +175.1 ps, ``u_bank3/in_data_q[179]`` to port ``scan_out[6]``
     - +32.1 ps, ``u_bank3/u_pipe.out_data[51]`` to ``u_drain.input_data_q[51]``
   * - Out of a bank, to a top register
     - +228.8 ps, ``u_bank2/u_pipe.out_valid`` to ``u_drain.input_data_q[220]``
     -

Partition budgets
-----------------

The bank was first signed off with 750 ps outside it in each direction, counted from the mean clock arrival at its registers. Flat, an input uses its latest arrival at the bank's first cells less that mean. An output uses the period, less the 40 ps setup uncertainty, less its required time at the bank's last cell after that mean. The wire across the edge is charged to the top in both directions. The table gives the worst pin of each instance at the slow corner, which binds, and the worst margin at fast.

.. list-table::
   :header-rows: 1

   * - Instance
     - Worst input, slow
     - Input margin
     - Worst output, slow
     - Output margin
     - Margins at fast (in, out)
   * - ``u_bank0``
     - 523.0 ps, ``scan_in[7]``
     - +227.0 ps
     - 795.9 ps, ``drain_req``
     - -45.9 ps
     - +495.4, +354.8 ps
   * - ``u_bank1``
     - 647.3 ps, ``in_mask[6]``
     - +102.7 ps
     - 706.3 ps, ``drain_req``
     - +43.7 ps
     - +428.2, +401.8 ps
   * - ``u_bank2``
     - 649.5 ps, ``scan_in[7]``
     - +100.5 ps
     - 796.8 ps, ``out_valid``
     - -46.8 ps
     - +446.7, +347.4 ps
   * - ``u_bank3``
     - 627.0 ps, ``in_opcode[0]``
     - +123.0 ps
     - 776.7 ps, ``scan_out[4]``
     - -26.7 ps
     - +453.9, +47.6 ps

Every input group meets its budget with at least 100 ps. The output budget of 750 ps was missed at slow by ``drain_req`` and ``out_valid`` of ``u_bank0`` and ``u_bank2`` (up to 46.8 ps), whose paths run through the drain unit's arbitration and staging logic, and by ``scan_out[4]`` of ``u_bank3``. The full paths meet with more than 175 ps, because the bank uses little of its own share. In the bank's sign-off at slow, ``drain_req`` has +282 ps against the 750 ps output delay and its slowest output (``scan_out[1]``) +185 ps.

The scan outputs of ``u_bank3`` end their chains and run straight to the top's ``scan_out`` ports, so their top side holds the port's own output delay. In shift mode that was 5 ns, the same as the bank's shift budget, so ``scan_out[4]`` of ``u_bank3`` was over its budget by 102 to 177 ps at every corner while its path met with +4,525 ps at slow.

Both budgets were then derived again from these figures (specification, section Partition port budgets). A bank output now gives the top 850 ps in func mode, which leaves the top at least 53 ps and the bank 85 ps, and 5.5 ns in shift mode. Inputs keep 750 ps and 5 ns. The bank's sign-off constraints carry the new output budgets; its layout flow kept 750 ps, which is looser for the bank, until it took 850 ps too. With them every mode and corner passes::

    flat timing func slow: setup WNS +59.59 TNS 0.00, hold WNS +1.03 TNS 0.00, budget margin in +100.53 out +53.22 ps, unannotated 0: PASS
    flat timing func fast: setup WNS +360.08 TNS 0.00, hold WNS +2.64 TNS 0.00, budget margin in +428.24 out +147.57 ps, unannotated 0: PASS
    flat timing shift slow: setup WNS +4339.15 TNS 0.00, hold WNS +1.03 TNS 0.00, budget margin in +4350.53 out +323.29 ps, unannotated 0: PASS
    flat timing shift fast: setup WNS +4633.77 TNS 0.00, hold WNS +2.64 TNS 0.00, budget margin in +4678.24 out +397.57 ps, unannotated 0: PASS

The bank has not yet had a whole sign-off run with the 850 ps output budget, only with 750 ps.

Failing inputs
--------------

The script was also run once with each of three bad inputs, and each run failed. With the top's SPEF read in place of the bank's, the timer refused the file, because its net ``aclk`` leaves ``u_bank0`` by a port that the bank lacks::

    flat timing func fast: FAIL, parasitics not read: STA-1644

With a bank netlist that does not exist, the script stopped before reading anything. With a netlist that lacks ``rcu_bank``, the four instances stayed empty boxes, and 15 nets into them had no parasitics::

    flat timing: u_bank0 is not linked to the rcu_bank netlist
    flat timing: 4 instances without a library cell, first u_bank0
    flat timing: 15 loaded nets without parasitics, first u_ingress.bank_addr\[63\]$_DFFE_PP_/QN

Cross-check in OpenSTA
----------------------

The same script was run once in OpenSTA 3.1.0 at func and fast, in about ten minutes. Its slack and budget figures agree with those above within 0.1 ps on setup and hold and within 5 ps on the worst pin of every group, with two exceptions. ``credit_return`` and ``evt_discard`` differ by 11 and 23 ps, with more than 600 ps of margin in both timers. ``scan_out[4]`` of ``u_bank3``, which is read at the boundary pin, has +85.3 ps of margin in OpenSTA against +47.6 ps here, because OpenSTA does not take that pin's time at the driver.

::

    flat timing func fast: setup WNS +360.11 TNS 0.00, hold WNS +2.65 TNS 0.00, budget margin in +428.20 out +85.30 ps, unannotated 0: PASS

Not checked
-----------

The figures rest on the SRAMs' typical-only views with the doubled derate of the constraints, so paths through the SRAMs are estimates. Sign-off removes the condition on the clock gate's clock arc in its run-time copy of the kit's Liberty. The script reads the kit's files as they are, and a run with that condition removed gave the same slack and no unconstrained endpoint. OpenROAD itself needs the kit's LEF before it links, which the script does not read, so it was not tried. OpenSTA was run only at func and fast. Crosstalk and the ECO'd bank were not timed.

Final layouts
-------------

The check was run again on the layouts of the RTL changed for throughput, bank r8 and top r6 (commit 33b6c47), from the bank's whole sign-off run and the top's sign-off run of the logic, timing and layout groups. Every mode and corner passes. The wider banks lengthen the top's wires to the far bank pins, and the tightest output budget now keeps 20.6 ps::

    flat timing func slow: setup WNS +73.51 TNS 0.00, hold WNS +1.84 TNS 0.00, budget margin in +109.45 out +20.63 ps, unannotated 0: PASS
    flat timing func fast: setup WNS +376.38 TNS 0.00, hold WNS +4.40 TNS 0.00, budget margin in +441.11 out +143.36 ps, unannotated 0: PASS
    flat timing shift slow: setup WNS +4341.47 TNS 0.00, hold WNS +1.84 TNS 0.00, budget margin in +4359.45 out +313.04 ps, unannotated 0: PASS
    flat timing shift fast: setup WNS +4635.84 TNS 0.00, hold WNS +4.40 TNS 0.00, budget margin in +4691.11 out +393.36 ps, unannotated 0: PASS

Layouts of the whole sign-off
-----------------------------

``make signoff`` ran the check on bank r8 and top r8 (commit 920d8f7), from the whole sign-off run of each level (run record Whole sign-off). Every mode and corner passes, and the tightest output budget keeps 51.6 ps::

    flat timing func slow: setup WNS +73.51 TNS 0.00, hold WNS +23.17 TNS 0.00, budget margin in +99.72 out +51.55 ps, unannotated 0: PASS
    flat timing func fast: setup WNS +334.77 TNS 0.00, hold WNS +5.75 TNS 0.00, budget margin in +443.21 out +133.21 ps, unannotated 0: PASS
    flat timing shift slow: setup WNS +4185.12 TNS 0.00, hold WNS +23.17 TNS 0.00, budget margin in +4349.72 out +303.88 ps, unannotated 0: PASS
    flat timing shift fast: setup WNS +4586.42 TNS 0.00, hold WNS +5.75 TNS 0.00, budget margin in +4693.21 out +383.21 ps, unannotated 0: PASS
