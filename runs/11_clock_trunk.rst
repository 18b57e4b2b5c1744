Core clock root and scan clock alignment
========================================

The earlier clock stage built one tree from the core mux and let the tree builder balance the branches behind the divider registers against the core registers.
The divided clocks start about 120 ps after the core mux at SS (register, output buffer and scan mux), and their trees need four or five levels to reach the overhead units in the west band, so the builder padded the whole core tree to their depth.
In the build in ``build/fxdm`` three buffers stood at the root doing nothing but wait, and the BUFx24 that the builder put at the clock pin, behind the port's BUFx2 driver, was reached 41.5 ps after the pin:

.. code-block:: text

    41.5  clkbuf_0_clk_core          BUFx24 at the clock pin
    63.4  u_clkgen.u_core_mux.u_mux
    91.3  clkbuf_0__4886_            BUFx8 at the root
   111.7  clkbuf_leaf_0__4886_       BUFx12f at the root, clocks u_half_register
   133.8  clkbuf_2_0_0__4886_        BUFx16f at the root
   ...
   419.4  clkbuf_leaf_164__4886_     [CTS-0901] clk_core latency 372.0 - 409.8 ps, 10 to 11 levels

The clock stage now keeps the two divider registers alone on the output of the core mux and moves every other core sink behind a root buffer of its own, ``clkbuf_core_root``, placed beside it.
The core tree, the two divided trees and the management tree are then built each from its own root net, so none is padded to another.
The clock cells, the divider path and the pin muxes take SLVT, leaves hold at most 24 sinks within 40 um, and each clock pin gets a BUFx4f at the pin in place of the tree's root buffer, which saves about 14 ps.
Built alone, the core tree ends about 70 ps ahead of the quarter-rate tree, which is more than the crossings allow, so buffers at the core root delay it until its latest register is 40 ps ahead of the latest divided register (two BUFx4f in this build).
At the clock stage that lead leaves about 20 ps on both the core insertion delay and the crossing skew, and after routing 37 ps and 18 ps.

In shift mode the routed repair now aligns the management branch as well, with a chain on the scan input of its mux that stops 15 ps ahead of the core registers, and the last buffer of each chain takes the size that meets the core registers best.
The management registers are port registers in shift mode too, so they must stay within 25 ps of the mean arrival of clk_scan.
The removal check of rst_core_n at ``u_core_mgmt_sync`` counts from that mean arrival and the functional recovery check from the same pin is bounded by one core period, so the two checks share a window of a few tens of picoseconds.
The routed repair puts that synchronizer on LVT cells, whose removal time is 6 to 10 ps shorter, and adds BUFx2 delay cells on its reset pins while the router's recovery slack can pay for them (five in this build).
The router's timing adds its own allowance on reset pins, and reads the recovery check about 65 ps worse than a plain timing session on the extracted layout:

.. code-block:: text

   scan clock into half: 3 buffers, -2.2 ps behind the core registers
   scan clock into qtr: 2 buffers, 12.0 ps behind the core registers
   scan clock into mgmt: 6 buffers, 16.2 ps behind the core registers
   core reset into the management synchronizer: 5 buffers, removal slack 9.1 ps, recovery slack 11.5 ps

Read from the extracted layout in one session a mode at SS, the removal check holds 21.6 ps in shift mode and the recovery check 75.6 ps in functional mode.
Because every branch now meets the core registers in shift mode, the shift-mode hold repair added 5 buffers, where the build in ``build/fxdm`` needed 469.

Results
-------

The clock stage was compared on one placement, made from the current RTL in a build folder of its own, with the scripts before and after this change.
On its placement estimates at SS, clk_core went from 449.6 to 331.2 ps, clk_half and clk_qtr from 441.0 and 440.2 to 359.8 and 370.2 ps, and the worst crossing skew from 24.9 to 58.1 ps.
The earlier routed figures are from the build in ``build/fxdm``, which predates the fixed calendar offsets in the RTL and the port buffers kept out of repair.
The last build on the current RTL (see Sign-off checks on the routed layout) read 421.5 ps on clk_core, 415.9 and 418.3 ps on the divided clocks and 340 ps of skew on clk_scan at SS.
The new build ran the scripts of this change through routing and the final views, and all routed figures are from the clock report on the final DEF and SPEF.

.. list-table:: Clock figures on the routed and extracted design, in ps
   :header-rows: 1

   * - Figure
     - Earlier, SS
     - New, SS
     - Earlier, FF
     - New, FF
     - Target
   * - Insertion, clk_core
     - 405.9
     - 312.5
     - 251.2
     - 210.5
     - 350
   * - Insertion, clk_half and clk_qtr
     - 417.8 and 421.9
     - 341.5 and 353.8
     - 246.8 and 255.2
     - 219.8 and 228.9
     - 420
   * - Skew within clk_core, clk_half, clk_qtr
     - 34.4, 20.8, 12.3
     - 27.3, 7.6, 10.8
     - 22.4, 16.9, 14.7
     - 24.1, 7.5, 9.1
     - 80
   * - Worst skew at a crossing register
     - 47.7
     - 62.1
     - 22.7
     - 38.0
     - 80
   * - Port registers, farthest from the mean arrival
     - 16.6
     - 12.0
     - 11.6
     - 12.1
     - 25
   * - Skew of clk_scan in shift mode
     - 322.3
     - 245.0 (33.8 without the divider registers)
     - 201.5
     - 169.3 (29.1)
     - 80
   * - Port registers of clk_scan, farthest from the mean
     - 200.0
     - 14.6
     - 119.8
     - 13.9
     - 25
   * - Worst clock slew
     - 72.2
     - 79.3
     - 62.6
     - 68.9
     - 320 (library)

.. list-table:: Slack by the router's own timing, in ps
   :header-rows: 1

   * - Stage
     - Setup WNS and TNS, SS
     - Hold WNS, SS and FF
     - Shift hold WNS, SS and FF
     - Cells
   * - Clock stage, earlier scripts on the new placement
     - -54.9 and -2,714
     - +6.1 and -6.8
     -
     -
   * - Clock stage, new scripts
     - -43.0 and -1,768
     - +9.6 and +1.4
     -
     - 153,518
   * - Detailed route, new
     - -23.2 and -200
     - +23.1 and +5.4
     -
     - 156,597
   * - Routed repair, earlier build
     - -27.0 and -845
     - +22.5 and +5.1
     - +21.4 and +2.1
     - 155,644
   * - Routed repair, new
     - -2.5 and -2.5
     - +22.3 and +4.8
     - +11.4 and +0.5
     - 156,618

The slack check of the sign-off command, run alone on the new build's final layout, passed all 48 items in both modes at SS, TT and FF:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 2163 s
           pass recovery/func/SS: 0.072495 ns (at least 0), rst_core_n to u_clkgen.u_core_mgmt_sync.g_reset.u_first/SETN
           pass setup/func/SS: 0.067316 ns (at least 0), eg_credit[15] to u_cbuf.g_client[5].credit_limit[0]$_DFFE_PP_/D
           pass hold/func/FF: 0.009294 ns (at least 0), u_clkgen.u_core_mgmt_sync.g_reset.u_first/QN to u_clkgen.u_core_mgmt_sync.g_reset.u_second/D
           pass removal/shift/SS: 0.030446 ns (at least 0), rst_core_n to u_clkgen.u_core_mgmt_sync.g_reset.u_first/SETN
           pass removal/shift/FF: 0.018903 ns (at least 0), rst_core_n to u_clkgen.u_core_mgmt_sync.g_reset.u_first/SETN
           pass hold/shift/FF: 0.009115 ns (at least 0), u_regs.req_level$_DFFE_PP_/QN to u_regs.u_req_sync.g_plain.u_first/D

The worst setup paths are still the credit inputs into ``credit_limit``, as before.
The detailed route and the routed repair ended with no router violation, and the global route with 105 tracks over the adjusted capacity on 99 edges, all with free tracks (160 on 154 edges in the earlier build).
After the clock stage SLVT cells are 5.8% of the standard cells without taps (8,210 of 142,095), against 4.1% in ``build/fxdm`` (5,660 of 137,924).
The trees have 986 clock buffers against 527 there, since the leaves are half as large, and the clock stage added 14,929 hold buffers against 14,192.

Other trials
------------

Each was judged at the clock stage on the same placement, by the latest clock pin of each clock at SS on placement estimates.

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_core
     - clk_half
     - clk_qtr
     - Result
   * - One tree as before, with SLVT clock cells and divider path
     - 359.6
     - 362.7
     - 372.5
     - The builder still pads the core tree to the quarter-rate tree.
   * - Separate roots, leaves of 48, no delay at the core root
     - 321.2
     - 346.6
     - 380.6
     - 84.1 ps of skew at the crossings.
   * - Separate roots, leaves of 16, 24 and 32
     - 316.7, 304.9, 315.8
     - 362.5, 363.4, 381.4
     - 413.6, 374.0, 376.7
     - Leaves of 24 give the earliest divided trees.
   * - Skew bound of 20 ps instead of 40, leaves of 48
     - 324.2
     - 349.5
     - 398.7
     - No gain on the core skew.
   * - Core mux, dividers and divided muxes at the middle of the core
     - 328.7
     - 368.7
     - 389.6
     - The wire from the pin to the middle costs more than the shorter trees save.

A trunk of placed buffers with the tree builder working below its taps was weighed and not built.
The builder's own upper levels already cover about 100 um for each 40 ps, and the latency of every tree is set by its four or five levels of 35 to 50 ps rather than by its wire, so a trunk would add its own levels ahead of the builder's root without shortening the rest.

Open items
----------

The clock report counts the two divider registers as clk_scan registers in shift mode, because it finds them only through the generated clocks of the functional constraints.
They are clocked straight off the core mux (52 ps at SS), hold their value in shift mode and belong to no chain, and without them clk_scan has 33.8 ps of skew at SS.
The report therefore still reads 245.0 ps in shift mode until it leaves them out there too.

Of the sign-off command only the slack check was run on the new build, and its clocks, electrical and routing checks are still to be run.
The README still gives the earlier figures, and the signoff/pending entries for the clock targets were not changed.
