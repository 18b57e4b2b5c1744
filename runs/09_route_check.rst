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
