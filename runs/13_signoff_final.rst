Whole sign-off of the rebuilt layout
====================================

The whole sign-off ran with 3 jobs and ``--record`` on the layout that ``make final`` built from a clean build folder at commit 4eeb0b9, with the RTL frozen at 22f3d7e, the clock stage of commit 213134f and the grid of ``runs/12_power_grid.rst``.
The build took 17 minutes on 8 threads, and the sign-off run 2 h 42 min, most of it in the timing sessions, the static drop, the DRC deck on 130 windows of the die and the router's checker.
The verdict was SIGNOFF FAIL, with 27 checks passed, DRC failed, and frozen, antenna, rebuilt, levels, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, grid, macros
     - pass
   * - bench (17 items), coverage, gatesim (24 items)
     - pass
   * - equiv, rtl, crossings, lvs
     - pass; rtl rests on random cycles for 1,492 of 65,756 compare points (deskew stage entries)
   * - power, parasitics, corners, ir
     - pass; static drop 2.53% on VDD and 2.28% on VSS, at the south client-buffer macros
   * - slack (48 items), electrical (13 items), clocks, sdc, constrained
     - pass; worst setup +60.6 ps and worst hold +8.7 ps over both modes and three corners
   * - drc
     - fail: rule M6.W.2, 443 markers
   * - routing, exceptions, mutants, goals
     - pass; mutants 28 of 30 over all modules and 17 of 20 in control logic
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable; record wrote 17 figures to ``runs/signoff.csv``

The DRC deck found one rule beyond those that stock blocks break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8901 s
           fail rule/M6.W.2: 443 of 'Max. vertical width of M6 : 640nm' at (256.26, 85.47) in fxdm, (261.66, 85.47) in fxdm, (256.45, 87.66) in fxdm and 440 more; stock blocks have none
           note: the deck ran on 130 of the die's 648 windows; --seed draws others

The markers are the M6 landing pads of the grid's via stacks from M5 to M8.
Each pad is as tall as the M8 strap above it, 1.2 um in this grid and 1.6 um in the grid before it, against an M6 maximum of 0.64 um, so the first whole run, which never finished its DRC, would have shown them too.
M8 straps of at most 0.64 um, or M7 straps between the M6 and M8 straps so that no stack passes M6 with a wide pad, would remove them.
The narrower M8 straps cost static drop, which has 0.47% of margin on VDD, so that change needs its own ir run.

The project's own checks on the same final netlist and DEF all passed:

.. code-block:: text

   clock report: every limit met
     func ss    clk_core  insertion   313.8 ps  skew   27.3 ps
     func ss    clk_half  insertion   343.8 ps  skew    5.8 ps
     func ss    clk_qtr   insertion   354.4 ps  skew   11.4 ps
     func ss    crossings worst skew 61.9 ps
     shift ss   clk_scan  insertion   320.9 ps  skew   31.8 ps
   domain slack: every path group between domains meets setup and hold at both corners
   PASS reset check
   PASS edge check
   PASS scan shift check: 16 chains, 21015 flops, 25 s

The slack report between domains covers the functional mode, where the core, half, quarter and management clocks meet; in shift mode every register runs on clk_scan, so it has no group between domains.
SLVT cells are 5.2% of the standard cells in the placed design (6,486 of 125,368) and 9.1% in the final DEF (13,151 of 145,272), with tap and fill cells left out of both counts.
