==========================
Synthesis: first cell count
==========================

Both levels were synthesized at full size at the slow corner from their first complete RTL, with registers kept as written, clock gates inferred and scan-less flip-flops barred. The bank was synthesized on its own and the top with the bank as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Registers
     - Clock gates
     - SLVT share
   * - ``rcu_bank``
     - 27,000
     - 24,604
     - 6,728
     - 987
     - 3.6%
   * - ``rcu`` (own logic)
     - 13,000
     - 17,852
     - 6,122
     - 984
     - 0.3%

The bank came out 9% under its estimate with ``LANES`` at 8, so the planned size is corrected to about 24,700 cells and ``LANES`` stays at 8 (design review, finding 3). The top came out 37% over. The ingress alone is 11,187 cells, of which about 5,000 are the four bank-bus multiplexers, each choosing among the two oldest entries of both request ports and the probe buffer over 301 bits. The four-entry buffers with a two-entry lookahead per bank bus are the fix of the design review's finding 2, so the size is accepted and recorded. The top stays within 1.5 times its estimate (19,500 cells).

The count was read from the synthesis logs of the bank flow (commit ec319ea) and of the top flow (commit 459d721). A later change of the XOR cells' threshold (the RVT XOR2 and XNOR2 cells have no arcs in the fast view) moved the bank to 24,669 cells.
