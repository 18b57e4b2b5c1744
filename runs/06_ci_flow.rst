Flow from a clean checkout
==========================

``make ci-flow`` ran from a fresh clone of the project on 8 threads, from synthesis to the floorplan check, and passed in 3 min 52 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis
     - 112,595 cells, 20,721 registers, 15,183 um2
   * - Floorplan
     - 20,707 flops swapped for scan twins, 6 synchronizer flops kept, grid connected on VDD and VSS
   * - Global placement
     - 33 s
   * - Scan stitching
     - 16 chains of 69 to 1,465 flops
   * - Electrical and setup repair
     - 5 s and 38 s
   * - Placed design
     - 133,728 cells, 17,768 um2 of cells, 54.1% utilization counting macros
   * - Setup at the slow corner
     - WNS +31.9 ps, TNS 0, with ideal clocks, uncertainty and derates
   * - Flow checks
     - Every endpoint and input constrained, no constraint unmatched, macros legal, every supply pin on its net
   * - Equivalence with the RTL
     - Proved, with scan_en held at 0 and the scan outputs taken off
   * - Floorplan check
     - Starting utilization 52.9%, every rule met

The paths with least slack, all in the core clock group:

.. code-block:: text

   31.9  u_cbuf.push_count[1][1] -> u_cbuf.g_client[1].count[8]
   34.8  u_ingress0.blk_valid[1]
   35.0  u_cbuf.g_client[3].distinct[7]
   35.5  u_cbuf.push_bank[1][3][1]
   37.5  u_cbuf.g_client[3].credit_limit[3]
   38.2  u_ingress0.coarse_select[7]

The worst slack of the other groups was 195.0 ps on clk_qtr (u_cbuf.overflow into u_regs.rdata_qtr), 244.7 ps on clk_half (scan_in[11] into u_xbar), and 1,818 ps on clk_mgmt.
A second ``make place`` redid nothing, and neither did one after the RTL and scripts were touched without a change of content.

Not checked here: hold, which needs the clock tree, the shift mode, routing and the static drop of the grid.
The constraints, exceptions and taps of this placement passed the early sign-off run in both modes, in 10 min 52 s, outside the flow (the clone had no lock folder to compare).
