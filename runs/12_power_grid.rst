Static drop of the power grid
=============================

The first whole sign-off run read a static drop of 4.85% on VDD and 347% on VSS, against 3% per rail.
A count of the supply vias in the routed DEF showed the cause on VSS:

.. code-block:: text

   net  stacks M5 to M8   vias M8 to M9
   VDD  373               128
   VSS  4                 144

The offset of the M8 straps had been taken as the distance to a strap's lower edge, but the grid generator places the centre of the first strap there.
Each VSS strap on M8 therefore overlapped an M6 pair, and the generator leaves out a stack that would meet an M6 strap of the other net, so the whole lower VSS grid reached M9 through the four stacks that happened to fit.
On VDD, the worst cells stood in the top rows between the client-buffer macros, about 20 um of M5 away from the nearest M8 strap, since with a 21.6 um pitch no pair lay near the outer rows of either macro row.

The M8 pairs are now 1.2 um wide, centred in the 4.7 um gap between M6 pairs with 0.26 um to spare on each side, and stand in every second gap from the second one up.
The outer rows of both macro rows then lie within 8 um of an M8 pair.
Each net has about 770 stacks from M5 to M8 and 256 vias from M8 to M9.
The narrower straps limit the share of M6 tracks that the stacks interrupt to 22% (2.4 um of every 10.8 um), against 15% before.

The layout was rebuilt from synthesis with only this change (build ``pdnB``, 4 threads, 22 minutes to GDS) and the sign-off's ``ir`` check was run on it alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of run 10)
     - After
   * - Worst drop, VDD
     - 4.85% (34 mV), clock buffer between client-buffer macros
     - 2.53% (17.7 mV), client-buffer macro bank 3, south
   * - Worst drop, VSS
     - 347%
     - 2.28% (16.0 mV), the same macro
   * - Average drop, VDD and VSS
     - 5.1 mV and 1.99 V
     - 2.1 and 1.9 mV
   * - Router violations after routing
     - 0
     - 0

The worst points now sit at the south client-buffer macros, whose 1.5 mW each reaches M8 only through the M6 straps and the M5 straps in the channels beside them.
That leaves 0.47% of margin on VDD.
The drop is static, with ideal supplies at the 16 M9 pin shapes of each net; dynamic drop was not analysed.
