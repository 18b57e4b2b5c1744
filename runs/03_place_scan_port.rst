Placement with the scan outputs on the core clock
=================================================

The first placement of the complete design, at the final outline, missed the clock by far:

.. code-block:: text

   setup WNS -865.0 ps, TNS -4514.3 ps
   u_clkgen -> port scan_out[15]       1    -865.0
   u_cbuf -> u_cbuf                   19    -198.3
   port eg_credit[15] -> u_cbuf       18    -105.0

The worst path was no real path.
The stitching had put the 69 flops of the management clock branch into one chain, which happened to end on ``scan_out[15]``, and the functional constraints timed every scan output against clk_core.
The timer then read a path from clk_mgmt to clk_core with no common period in reach.

The stitching now numbers the chains by clock branch (core, half-rate, quarter-rate, management), so the management chain is always chain 15.
The functional constraints time ``scan_in[15]`` and ``scan_out[15]`` against clk_mgmt at half its period, and the other scan ports against clk_core at half its period.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - Before
     - -865.0
     - -4,514.3
     - u_clkgen to scan_out[15]
   * - After
     - -218.7
     - -5,508.7
     - Inside u_cbuf

TNS grew, since synthesis ran again with the changed constraints and the client buffer's counter paths came out worse, with 77 failing endpoints against 19.
