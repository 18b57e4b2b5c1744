Routed timing against sign-off
==============================

The flow's own timing of the release layout (build ``final3``) read +29.4 ps of setup at SS in func after routing, routed repair and fill, while the sign-off's slack check read +120.7 ps on the same layout.
The layout was timed both ways, path by path, to find the term that makes the difference.

Method
------

The final database was loaded as the final stage loads it (the setup script, propagated clocks and the stage's extraction, 4 threads), and the 10 worst setup endpoints at SS in func were reported with full clock and data detail.
The same endpoints were then timed in the open timer on the sign-off's own database, its SS SPEF and the release constraints, under on-chip variation with the constraints' 5% derates, as the sign-off's timing logs show it.
That session gave +120.66 ps of worst setup, the figure of the sign-off report.
Two more sessions of the flow's timing crossed the parasitics (the flow's extraction or the sign-off's SPEF) with the router's sign-off aim (on or off), and three took the aim apart into its share and crosstalk terms.

Cause
-----

Every term of the clock and the check agrees within a few ps between the two readings: launch and capture latency, clock reconvergence pessimism (20.4 ps and 31.0 ps on the macro paths), the 30 ps uncertainty, the library setup time and the 470.5 ps input delay of the scan ports.
The difference lies entirely in the cell and net delays of the data path, which the router's sign-off aim makes slower.
The aim is turned on by the router's setup hook in every stage, and it adds a share of 1.04 on late data and a crosstalk term (coupling 2) on top of the derates.
Sign-off times the extracted wires by the kit's tables and the derates alone and sees no crosstalk, so on these paths the aim added 40 to 126 ps of cell delay and 8 to 79 ps of wire delay.

.. code-block:: text

   endpoint u_cbuf.g_bank[5].u_bank.block_data[13]$_DFFE_PP_/SI, from scan_in[7]
                      flow (aim)   flow (tables)   sign-off
   hold43521/Y             51.52           49.09      49.82
   rebuffer19355/Y         35.26           15.76      16.18
   .../SI (wire)           14.85            0.03       0.03
   data arrival          1135.39         1044.57    1049.00
   slack                   33.05          123.87     120.66

On the worst path the aim alone takes 94.5 ps.
The crosstalk term is the larger part: with the share alone the flow reads +98.3 ps of worst setup, and with the crosstalk term alone +46.5 ps.
With the aim off, the flow's extraction and the sign-off's SPEF read +123.9 ps and +119.3 ps, so the extraction differs from the sign-off's by less than 7 ps on any of the 10 paths.

Fix
---

Routing, routed repair and the final stage now time by the tables alone.
Each of them turns the aim off with the router's plain-timing hook after its constraints and scenes are loaded (``flow/route.tcl``, ``flow/eco.tcl``, ``flow/finish.tcl``), and the make keys of routing and routed repair now include that hook.
The routed-repair stage used to turn the aim on again after its scenes, and now turns it off there instead.
The floor below which routing stops before detailed routing is 5% of the core period instead of 10%, because the 10% had allowed for about 40 ps of the aim's pessimism and the routed reading now agrees with sign-off.
Placement and the clock tree stage still run under the aim.

Results
-------

The final stage of the fixed flow was run on the release's routed-repair database, with the release constraints.
It reads +123.9 ps of setup and +28.0 ps of hold at SS, against +120.7 ps and +27.9 ps in sign-off.
The flow's readings before and after are taken on the same final layout.

.. list-table:: Setup slack at SS in func on the release layout, in ps
   :header-rows: 1

   * - Endpoint
     - Flow before
     - Flow after
     - Sign-off
   * - u_cbuf.g_bank[3].u_bank.u_low.u_macro/addr_in[2]
     - 29.36
     - 153.86
     - 158.81
   * - u_cbuf.g_bank[5].u_bank.block_data[13]$_DFFE_PP_/SI
     - 33.05
     - 123.87
     - 120.66
   * - u_regs.rdata_qtr[24]$_DFFE_PP_/SI
     - 33.83
     - 152.47
     - 153.42
   * - u_cbuf.g_bank[5].u_bank.block_data[3]$_DFFE_PP_/SI
     - 36.92
     - 131.29
     - 130.29
   * - u_cbuf.g_bank[4].u_bank.u_low.u_macro/addr_in[3]
     - 37.56
     - 154.48
     - 156.82
   * - u_cbuf.grant[4][3]$_DFFE_PP_/D
     - 39.05
     - 170.04
     - 176.43
   * - u_cbuf.g_bank[3].u_bank.u_low.u_macro/addr_in[4]
     - 40.00
     - 136.23
     - 139.86
   * - u_cbuf.g_bank[4].u_bank.u_low.u_macro/addr_in[2]
     - 40.02
     - 140.95
     - 145.80
   * - u_cbuf.g_bank[4].u_bank.u_low.u_macro/addr_in[4]
     - 41.40
     - 153.16
     - 153.84
   * - u_cbuf.g_bank[2].u_bank.block_data[14]$_DFFE_PP_/SI
     - 43.03
     - 138.40
     - 136.49
   * - Worst of the design
     - 29.36
     - 123.87
     - 120.66

Before the fix the flow read 87.6 to 137.4 ps below sign-off on these endpoints, and after it the flow reads between 6.4 ps below and 3.2 ps above.
On the first endpoint the worst path in sign-off starts at u_clkgen.phase[0] and in the flow at a block_client register, so the clock terms of the two paths differ there by 7.8 ps.
The remaining differences come from the extraction.

Routing and routed repair of the fixed flow were also run once from the release's clock tree database, as a trial in a scratch folder.
Routing found no setup violation to repair on the global routes, and the two stages added 206 cells (22.4 um2) where the release build added 2,087 (227.9 um2), most of them hold buffers.

.. code-block:: text

   release build   setup WNS after repair on the global routes: -11.4 ps
                   routed repair   ss setup WNS 29.4 ps, hold WNS 20.6 ps; ff hold WNS 3.5 ps
   fixed flow      setup WNS after repair on the global routes: 83.0 ps
                   routed repair   ss setup WNS 85.3 ps, hold WNS 28.2 ps; ff hold WNS 9.3 ps

Not checked
-----------

The trial layout was not run through sign-off, and neither its power nor its DRC beyond the router's own count of 0 was measured.
Only setup at SS in func was correlated path by path. Hold at SS agrees in the worst figure, while hold at FF and the shift mode were not compared.
Placement and the clock tree stage were not correlated, and they still repair under the aim.
