Routing and routed repair
=========================

The first global route on M2 to M7, with capacity cut by 0.45 on M2, 0.35 on M3 and 0.2 above, used 22% of the routing resource and ended without overflow.
No layer was above 31%, and the tightest cells lay at the mouths of the client-buffer pin channels:

.. code-block:: text

   M2   22.42%    M3   27.05%    M4   31.12%
   M5   12.65%    M6   27.01%    M7   13.91%
   [GRT-9011] Tightest area (290.7, 4.6) (293.0, 6.8) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

The adjustments were therefore kept, and every later run went straight to detailed routing.
Detailed routing took about two minutes on 6 threads and ended with no violation after six iterations, and the antenna check found nothing.

Two groups of paths missed setup at SS on the global routes.
The recovery check from rst_core_n to the management-side synchronizer had five placement buffers on it, laid towards the synchronizer's old place in the control column, so the pin reached the flop 148 ps after its input delay.
The clock stage now removes the buffers on both reset pins once the synchronizers sit at the root.
The credit inputs of the client buffer start at the 425 ps input budget, pass a 9-bit credit adder of about 12 gates, and lose about 45 ps to the late and early derates of the reference and capture clock paths.
Hold buffers for the short paths of the same inputs sit on the shared data pins and add 30 to 50 ps.
Setup repair on the global routes and two rounds of routed repair, each followed by an incremental detailed route, take these paths most of the way.

.. list-table:: Slack at SS and FF after each stage of the final build, in ps, from the router's own timing (set_signoff_aim)
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Setup TNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
     - Router DRC
     - Cells
   * - Clock tree and repair
     - -75.5
     - -2,996
     - +6.4
     - +124.9
     - +3.1
     - 
     - 149,347
   * - Global route, before repair
     - -67.8
     - -1,731
     - -15.9
     - +145.8
     - -14.0
     - 
     - 
   * - Detailed route
     - -27.1
     - -158
     - +19.3
     - +181.6
     - +2.9
     - 0
     - 151,732
   * - Routed repair, two rounds
     - -30.2
     - -195
     - +20.2
     - +179.0
     - +4.7
     - 0
     - 152,231
   * - Shift mode, before routed repair
     - 
     - 
     - -123.1
     - 
     - -94.2
     - 
     - 
   * - Shift mode, after routed repair
     - 
     - 
     - +11.5
     - 
     - +0.4
     - 0
     - 

The final build ran the same scripts on a placement made after a change to the client buffer's read scheduler.
Its global route used 21.7% of the resource (M4 most, at 30.6%), and the incremental routes of the routed repair left an overflow of 2, which the router cleared by rerouting the nets around it.
The first build, before the input buffers and the shift-mode repair, went from -67.1 ps at detailed route to -35.4 ps after one round of routed repair.

The routed repair loads the shift constraints as a second mode.
Shift mode had never been repaired before, because the functional constraints hold scan_en and the muxes by case analysis.
Its hold checks failed on scan_en into the scan enables near the pin, on the register port outputs, whose management tree is 200 ps shorter than the core tree under clk_scan, and on core paths into the half-rate and quarter-rate branches, which clk_scan reaches without the divider delay.
Hold repair alone mended them with 2,579 buffers and left the scan outputs of chains 12 and 11 short by 9.6 ps and 3.3 ps at FF.
The routed repair now first delays clk_scan into the half-rate and quarter-rate muxes (see the clock tree record), and then needed 488 hold buffers, with every hold check met in both modes.

The router's timing adds its own allowance for crosstalk, reset pins and slew marks on top of the constraints, and reads worse than the sign-off timer.
Sign-off read the first build's routed repair (-35.4 ps here) as met in functional mode at SS, FF and TT, with +6.6 ps on its worst path at SS (see the sign-off record).
