Whole layout of release 1.3
===========================

Release 1.3 is laid out whole from the current source, with the flow of release 1.1 and three changes: spare cells after the tree stage, the routed repair timed on the wires as sign-off extracts them, and the tree settings below.
Every build ran at 8 threads.

First build
-----------

The first build had the calendar change with the table gates' enable taken from the quarter-rate stable flag.
Its routed repair, now timed as sign-off times it, read +63.8 ps of setup at SS and +6.2 ps (func) and +6.0 ps (shift) of hold at FF.
Its clock report failed on two limits:

.. code-block:: text

   func ss    clk_core  insertion   367.4 ps  skew   40.9 ps  registers 19272  gates 1406
   func ss    clk_half  insertion   337.3 ps  skew    9.8 ps  registers 2137  gates 6
   func ss    clk_qtr   insertion   397.9 ps  skew   18.7 ps  registers 2406  gates 117
   func ss    crossings hold side, capture later than launch: worst 63.9 ps
   FAIL func ss: clk_core insertion 367.4 ps over 350 ps
   FAIL func ss: gate enable crossing skew 81.8 ps over 80 ps on the setup side from
     u_caltab.gcal_ready$_DFFE_PP_/CLK to u_deint.u_table_client_gate.u_gate_2/CLK

The gate enable is mended in the RTL (run record ``34_calendar_switch.rst``).
The insertion delay came from the quarter-rate tree.
Its registers lie in the west half (the overhead units, the calendar tables and most of the register file, x from 10 to 83 um), while the clock muxes stand at the pins in the middle of the south edge, and the tree builder made it 6 to 7 levels deep with 7,270 um of wire.
The core tree is delayed to end 50 ps ahead of the latest divided register by the placement estimate, so it followed the quarter-rate tree over its limit.
At the routed crossings the skew grows as the core tree ends earlier, and the worst pair already had 63.9 ps, so moving the core tree alone could not meet both limits.

Tree variants
-------------

Four variants of the tree stage ran side by side on the placement of the second build (3 threads each, stopped after the core delay), with these placement estimates:

.. list-table::
   :header-rows: 1

   * - Variant
     - Quarter-rate tree levels
     - Quarter-rate tree (ps)
     - Latest divided register (ps)
     - Core delay buffers, latest core register (ps)
   * - As before
     - 6 to 7
     - 227.6 to 246.9
     - 422.5
     - 2, 369.5
   * - Buffers BUFx16f and BUFx24 only
     - 
     - 269.2 to 300.4
     - 478.7
     - 6, 422.3
   * - Clusters of 32 within 50 um
     - 
     - 228.7 to 249.1
     - 424.8
     - 3, 372.8
   * - Slew aim 70 ps
     - 5
     - 210.2 to 234.3
     - 409.2
     - 3, 365.3

The slew aim of 70 ps took a level out of the quarter-rate tree and 13 ps off the latest divided register.
The tree stage now uses it, and it adds no core delay buffer that would take the core tree past 355 ps by the estimate, which read the routed core tree 9 to 18 ps late in the builds so far.

Release build
-------------

The third build, on the final RTL (commit 6445c38), placed at 53.9% utilization with +42.9 ps of setup.
The tree stage added 2 core delay buffers (latest core register 350.8 ps, latest divided register 409.2 ps by the estimate), 1,446 clock gates after copies, and 36 spare clusters.
The routed repair read:

.. code-block:: text

   ss setup WNS 72.7 ps TNS 0.0 ps, hold WNS 26.4 ps TNS 0.0 ps
   ff setup WNS 242.8 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps
   shift_ss setup WNS 3354.5 ps TNS 0.0 ps, hold WNS 26.4 ps TNS 0.0 ps
   shift_ff setup WNS 4137.3 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps

and the clock report on the final layout passed every limit:

.. code-block:: text

   func ss    clk_core  insertion   338.7 ps  skew   60.5 ps  registers 19272  gates 1346
   func ss    clk_half  insertion   359.5 ps  skew    9.1 ps  registers 2137  gates 6
   func ss    clk_qtr   insertion   379.5 ps  skew   19.0 ps  registers 2406  gates 112
   func ss    crossings: 2362 endpoints, 2358 of them with launching registers in another domain,
              7624 register pairs measured
   func ss    crossings setup side, launch later than capture: worst 69.9 ps
              (clk_qtr u_ohlock0.group_num[14]$_DFF_P_/CLK to clk_core u_align.ready$_DFF_P_/CLK)
   func ss    crossings hold side, capture later than launch: worst 65.9 ps
              (clk_core u_ingress1.frame_count[10]$_DFF_P_/CLK to clk_qtr u_regs.rdata_qtr[10]$_DFF_P_/CLK)
   func ff    crossings setup side, launch later than capture: worst 42.9 ps
   func ff    crossings hold side, capture later than launch: worst 41.1 ps

The core tree's skew within its domain rose from about 41 to 60.5 ps, against 80.
