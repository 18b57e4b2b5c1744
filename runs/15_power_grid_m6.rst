Power grid without M6 pads
==========================

The whole sign-off of the rebuilt layout failed on DRC rule M6.W.2 alone, with 443 markers in 130 of the die's 648 windows:

.. code-block:: text

   fail rule/M6.W.2: 443 of 'Max. vertical width of M6 : 640nm' at (256.26, 85.47) in fxdm, (261.66, 85.47) in fxdm, ...

The markers are the M6 pads of the grid's via stacks from M5 to M8.
Each stack is a single column of 15 cuts per level where an M8 strap crosses an M5 strap, and its M6 pad is 0.054 um wide and 1.146 um tall, since it spans the 1.2 um M8 strap.
A count over the whole GDS of the merged M6 shapes that survive a shrink of 0.32 um from top and bottom, as the rule does, finds 1,549 such pads in that layout.

Source of the drop
------------------

Before the grid was changed, the static drop was traced to its layers on the layout of the power grid record (build ``pdnB``, 17.7 mV worst on VDD).
The drop script that the sign-off wrote for that layout was run again with the sheet or cut resistance of one group of layers set to 0.001 ohm:

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - Worst drop, VDD (mV)
   * - None
     - 17.7
   * - M8
     - 15.6
   * - V8
     - 17.5
   * - V5 to V7 (the stacks)
     - 13.4
   * - M6
     - 9.2
   * - M5
     - 8.4
   * - M1 to M4 and V1 to V4
     - 16.1

Most of the drop arises in M5 and M6.
The client-buffer macros block M5 for the core grid, so the current of a macro row flows sideways along M6 to the one M5 pair in each 4.84 um channel, then along that 0.12 um strap to the nearest M8 row.
The stacks add about 4 mV and M8 about 2 mV.
M8 straps narrowed to 0.64 um would raise these two shares, because the strap and the number of cuts in each stack both shrink by about half, so that remedy was not tried.

Fix
---

M7 straps now join M6 to M8, and the stacks from M5 to M8 are gone, so no via passes M6.
The M7 straps run over the macros too, which block only M1 to M4, so a macro's current rises straight up through the M6 and M7 straps above it.
Trials chose the width and pitch. Each removed the signal and supply wires of that layout in an OpenROAD session, ran ``flow/pdn.tcl`` with the trial's settings, and ran the same drop script on the result, so cells, placement and powers stayed those of the power grid record:

.. list-table::
   :header-rows: 1

   * - M7 straps
     - Share of M7 tracks
     - Worst drop, VDD
   * - None (grid of the power grid record)
     - 0
     - 2.53%
   * - 0.288 um, 10.8 um pitch
     - 6%
     - 1.38%
   * - 0.288 um, 5.4 um pitch
     - 12%
     - 0.82%
   * - 0.544 um, 10.8 um pitch
     - 11%
     - 0.89% (VSS 0.85%)
   * - 0.544 um, 5.4 um pitch
     - 22%
     - 0.71%

The 0.544 um straps at 10.8 um were taken.
They give nearly the drop of the 5.4 um pitch with half the vias from M6 to M7, keep the M8 pitch, and leave wider runs of free M7 tracks between pairs.
The cut pitch is 0.078 um from M6 to M7 and from M7 to M8, as it was for the stacks.

Results
-------

The layout was rebuilt from synthesis with only this change (build ``m7``, 8 threads, 18 minutes to GDS).
The sign-off's ``ir``, ``routing``, ``slack`` and ``drc`` checks were run on it, each in a run of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of the whole sign-off)
     - After (build ``m7``)
   * - M6 shapes taller than 0.64 um, whole die
     - 1,549
     - 0
   * - M7 shapes wider than 0.64 um, V6 and V7 cuts closer than 45 nm
     - 0
     - 0
   * - Worst drop, VDD
     - 2.53% (17.7 mV), client-buffer macro bank 3, south
     - 0.90% (6.27 mV), the same macro
   * - Worst drop, VSS
     - 2.28% (16.0 mV), the same macro
     - 0.80% (5.61 mV), clock buffer of client-buffer macro bank 1, north
   * - Average drop, VDD and VSS
     - 2.1 and 1.9 mV
     - 1.3 and 1.2 mV
   * - Router violations (sign-off routing check)
     - 0
     - 0
   * - Signal wire on M7, all layers
     - 68,927 um, 987,533 um
     - 62,755 um, 986,117 um
   * - Setup and hold WNS at SS, flow's final report
     - +4.5 ps, +22.3 ps
     - -0.7 ps, +8.1 ps
   * - Worst setup and hold slack, sign-off slack check (48 items)
     - +60.6 ps, +8.7 ps
     - +66.6 ps, +9.3 ps
   * - DRC markers beyond the stock rules, 130 windows
     - 443 (M6.W.2)
     - 0
   * - DRC markers in stock rules, not judged
     - 66,556
     - 87,564

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2588 s
   drop/VDD  0.89557 % (at most 3), 6.27 mV at u_cbuf.g_bank[3].u_bank.u_high.u_macro (248.977, 23.328)
   drop/VSS  0.80171 % (at most 3), 5.61 mV at clkbuf_macro_u_cbuf_g_bank__1___u_bank_u_low_u_macro (227.394, 176.58)
   PASS  routing      5 of 5 items passed, 1798 s
   PASS  slack        48 of 48 items passed, 1781 s
   FAIL  drc          3 of 4 items passed, 3247 s
           fail pending/rule/M6.W.2: nothing fails under the pending row fxdm:drc:rule/M6.W.2: remove the row
           note: 87564 markers lie in 16 rules that stock blocks break too, and are not judged

The drop is static, with ideal supplies at the 16 M9 pin shapes of each net, and the total power is 154 mW.
The DRC deck found no marker in a rule beyond those that stock blocks break, so the open item for M6.W.2 is removed.
The stock markers rose because the new via arrays are narrower than the straps they join, which rules V6.M7.AUX.2 and V7.M8.AUX.2 mark (11,940 and 22,469 markers, against 0 and 6,006), while V5.M6.AUX.2 fell from 17,173 to 9,984 with the stacks gone.
The flow's checks on the placed design (supplies connected, grid) and the floorplan check pass.
The counts of wide M6 and M7 shapes and of close V6 and V7 cuts come from a quick KLayout count over the whole GDS, outside the flow, and the sign-off's DRC deck, which samples 130 windows, remains the judge.
The ``drc`` check was not run again after the open item was removed. The whole sign-off was not run again, and neither was LVS. Dynamic drop was not analysed.

In the outline of the pooled client buffer the M7 pairs were later spaced 21.6 um apart, to free more of M7 for signals (run 16), and the whole sign-off of the release layout measures the drop again.
