============
Top sign-off
============

Sign-off runs of ``rcu`` with ``--only timing`` and ``--only layout`` on layouts r4 and r5 (commit 1780d07). No whole run of the top has been made yet, because the bank's own whole run has not passed (its testbench checks could not run), and the top's ``levels`` check needs it.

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
