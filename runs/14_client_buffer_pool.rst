Client buffer with pooled chunks
================================

The fixed 32-entry region of each client in each bank dropped blocks before a client held 256 (second review case R2-1).
The client buffer now pools the entries of each bank in 32 chunks of eight with a floor of three chunks per client and bank (specification, section "Client buffer"), and the read scheduler gives a bank at equal window positions first to a window of five or more positions (review finding R3-1).
Both were synthesized and placed in the old outline and then in a new one (build ``cbufP``, 4 threads).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - Cell area before (um2)
     - Cell area after (um2)
   * - Client buffer (``u_cbuf``)
     - 67,767
     - 84,843
     - 11,031
     - 13,623
     - 8,776.8
     - 10,889.7
   * - Whole block
     - 114,336
     - 132,543
     - 21,029
     - 23,621
     - 15,463.2
     - 17,665.7

"Before" is the synthesis of the RTL frozen at 22f3d7e, "after" that of commit eea87fd, the pooled buffer with the earlier scheduler order.
The 2,592 new registers are the chunk lists (2,880 flip-flops of list state against 768 of region pointers) and the per-client block counts of the queue limit.
The scheduler's change at 65159de adds a comparison of two window bits for each pair of clients.

Outline
-------

At the old outline, 349.92 um by 174.96 um, the floorplan check read a starting utilization of 57.3% and failed its two-point tolerance around 52%:

.. code-block:: text

      start utilization 57.3% of 61222 um2, target 52%
   FAIL  starting utilization: 1 problems

The outline was derived again at 52% (floorplan guide, section "Outline"), 367.20 um by 183.60 um, and placement then read:

.. code-block:: text

   setup WNS 23.8 ps, TNS 0.0 ps
   cells 155645, cell area 20581 um2, macro area 15338 um2, core 67418 um2, utilization 53.3%
      start utilization 52.0% of 67418 um2, target 52%

The same placement's scan chain check stopped at a CKINVDCx20 cell that repair had put into chain 6, and reported 1,728 flops in no chain.
The check now follows buffers and inverters of the clock families too, and finds all 16 chains with 23,607 flops.

Routing in the new outline
--------------------------

The build was taken on to GDS with the old power grid to see the timing before the grid change.

.. code-block:: text

   routing          ss setup WNS -4.9 ps, hold WNS 22.8 ps; ff setup 187.1 ps, hold 5.3 ps
   routed repair    ss setup WNS 1.2 ps,  hold WNS 21.0 ps; ff setup 166.8 ps, hold 4.2 ps
   routed repair    shift_ss hold WNS -34.0 ps, shift_ff hold WNS -16.2 ps
   core reset into the management synchronizer: 2 buffers, removal slack -30.5 ps, recovery slack 14.3 ps

The shift-mode hold misses are the removal check of rst_core_n at the management-side core reset synchronizer.
The larger outline lengthens the core clock tree, and the scan clock at the management branch is aligned to it, so the removal check needs more delay on the reset pins while the functional recovery check, bound to one core period from the same pin, allows less.
The window between them closed, from about 19 ps in the old outline to -16 ps.
The functional bound from clk_core to clk_mgmt is now one quarter-rate period, as for the register port's other crossings, since the management side sees the release two clk_mgmt periods later at the earliest (constraints, functional mode).
