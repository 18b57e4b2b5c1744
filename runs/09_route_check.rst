Sign-off checks on the routed layout
====================================

The routed layout was checked with the sign-off groups slack, electrical, clocks, routing, placement and antenna, on the final DEF and GDS of the build folder, with 4 jobs.
A run took about an hour on the shared machine, most of it in the six timing sessions (two modes at SS, TT and FF).

The first check, on the first build, found functional mode met at every corner, with +6.6 ps on the worst setup path at SS, and two faults:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 23 ports meet logic with no buffer or pad between: clk_scan, eg_credit[12], ...
   FAIL  slack        42 of 48 items passed
           fail hold/shift/SS: -0.067333 ns, scan_en to u_cbuf.g_bank[6].u_bank.block_data[37]$_DFFE_PP_/SE; 57 of 64301 endpoints miss
           fail output_hold/shift/SS: -0.060492 ns, u_regs.reg_rdata[24]$_DFFE_PP_/QN to reg_rdata[24]; 14 of 331 endpoints miss
           fail hold/shift/FF: -0.063584 ns, u_xbar.x_stamp[24]$_DFF_P_/QN to u_cbuf.g_bank[4].u_bank.block_stamp[4]$_DFFE_PP_/D; 682 of 64301 endpoints miss

Repair had folded the buffers of the credit inputs into the gates behind them, and clk_scan had never had one.
The clock stage now puts a buffer at every input pin that drives logic directly.
Shift mode was never repaired, since the flow read only the functional constraints, so the routed repair now loads both modes (see the routing record).
That first run was stopped before its clocks and routing checks ended, to make room for the next one.

A second check, on the build with input buffers and shift-mode hold repair, was stopped after four of its six timing sessions, once the scan clock alignment had superseded that build.
Every check it finished had met:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func SS
     - +0.0600
     - +0.0285
   * - func TT
     - +0.1624
     - +0.0194
   * - shift SS
     - +4.0267
     - +0.0285
   * - shift TT
     - +4.3070
     - +0.0194

The third check ran on the final build, with the scan clock aligned into the half-rate and quarter-rate muxes:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 173 s
   FAIL  electrical   12 of 13 items passed, 2208 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: eg_credit[0], eg_credit[11], eg_credit[18], eg_credit[19], eg_credit[1] and 11 more
   PASS  slack        48 of 48 items passed, 2214 s
   PASS  clocks       19 of 19 items passed, 4066 s
   PASS  routing      5 of 5 items passed, 4739 s
   figures: die_area_um2=63508 core_area_um2=61222 cell_area_um2=19103 wire_length_um=9.3917e+05 period_ns=0.941 setup_slack_ns=0.059934 hold_slack_ns=0.010866

.. list-table:: Worst slack in the third check, in ns
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - +0.0599
     - +0.0286
   * - func TT
     - +0.1628
     - +0.0194
   * - func FF
     - +0.2203
     - +0.0109
   * - shift SS
     - +4.0427
     - +0.0286
   * - shift TT
     - +4.3300
     - +0.0194
   * - shift FF
     - +4.4844
     - +0.0109

Every setup, hold, recovery, removal and pulse-width item passed in both modes at all three corners.
The macro paths rest on the typical-only SRAM views, so their slack is an estimate.
The credit inputs lost their new buffers again, because the setup repair after the tree folds buffers on its worst paths into the gates behind them.
The clock stage now keeps those buffers out of later repairs, and the credit paths had 62 ps of setup slack at SS to pay for them.

A last build ran that change from synthesis on the current RTL (with the new read scheduler and the fixed calendar offsets).
No sign-off check has been run on it.
By the router's own timing it ended at -9.1 ps of setup at SS (TNS -62.5 ps), with hold met in both modes at both corners and no router violation, and every input that drives logic now drives a buffer or an inverter first.
Its clock report gives 421.5 ps of insertion on clk_core at SS (against 350 ps), 415.9 and 418.3 ps on clk_half and clk_qtr, at most 34.7 ps of skew within a functional domain, 20.6 ps at the worst crossing and 17.2 ps between a port register and the mean arrival.
In shift mode the management branch is still 200 ps early, and clk_scan reads 340 ps of skew.
