Clock trees
===========

The first tree was built on the placed design as it stood, with the divider registers in the control column at about (146, 89) um and the clock pins at the middle of the south edge.
The divided clocks then left the core tree far from the root, and the tree builder balanced the core tree against them:

.. code-block:: text

   118.8  u_clkgen.half_clock/CLK          tapped from the core tree
   203.6  u_clkgen.half_clock/QN           SDFHx1, RVT, 85 ps
   277.7  u_clkgen.u_half_buffer.u_buffer  two tree buffers in front of it
   356.2  clone_1_u_clkgen_u_half_mux_u_mux
   477.2  u_deint.d_data[374]/CLK
   [CTS-0901] clk_core latency 511.7 - 550.1 ps, 16 levels

The clock stage now moves the divider registers, their output buffers, the scan muxes and the reset synchronizers of the pins next to the core clock mux, and legalizes them there.
The divider registers, output buffers and muxes take the LVT twin of their cell, and the nets between them are kept out of the tree, so that no tree buffer or copied mux stands in front of a divided tree.
The tree uses LVT buffers from BUFx8 to BUFx24, leaves of at most 48 sinks within 60 um, a 55 ps slew aim and a 40 ps skew bound, with clock wires estimated on M5.
The 22 macro clock pins are taken off before the tree and each gets an LVT buffer of its own, driven from the net above the nearest leaf of the core tree, so that a macro is clocked at the depth of the registers around it.

The insertion delay of clk_core stayed near 400 ps at SS whatever the leaf size (24, 48 or 64 sinks), slew aim (37.5, 55 or 60 ps), buffer spacing (100 or 150 um) or clock layers (M4 to M7, or M6 and M7).
The core tree has 10 to 11 levels of 35 to 45 ps each from a root at the south edge to the corners of a 350 um by 175 um core, and the divided trees need the same depth behind the divider, so the tree builder keeps the two balanced at that depth.

.. list-table:: Clock figures from the clock report on the routed and extracted design, functional mode
   :header-rows: 1

   * - Figure
     - First tree, SS
     - Final tree, SS
     - Final tree, FF
     - Target
   * - Insertion, clk_core
     - 550 ps (estimate)
     - 420.0 ps
     - 261.4 ps
     - 350 ps
   * - Insertion, clk_half and clk_qtr
     - 562 and 574 ps (estimate)
     - 408.6 and 413.0 ps
     - 238.7 and 248.1 ps
     - 420 ps
   * - Skew within clk_core, clk_half, clk_qtr
     - 38, 87, 90 ps (estimate)
     - 39.6, 16.2, 13.8 ps
     - 35.1, 12.3, 12.8 ps
     - 80 ps
   * - Worst skew at a crossing register
     - not measured
     - 30.0 ps
     - 22.4 ps
     - 80 ps
   * - Port registers, farthest from the mean arrival
     - not measured
     - 14.9 ps
     - 12.0 ps
     - 25 ps
   * - Worst clock slew
     - 43.3 ps at a register
     - 81.1 ps
     - 73.0 ps
     - 320 ps (library)

The worst clock slew is at the input of a macro clock buffer, on the net above a leaf.
An earlier build of the same scripts, on a placement before the last RTL change, measured 397.7 ps on clk_core at SS.

Hold repair at both corners, with a 5 ps margin, added about 15,000 buffers (3.7% of cell area) against about 3,800 failing ends at FF, and routing brought the count to 17,366.
Most stand in chains of two to four. In the earlier build the chains ended on 1,930 register data pins, 1,469 macro inputs, 1,117 scan inputs and about 1,500 gate inputs.
The macro inputs need about 50 ps at every corner, and the other ends lose what the 5% derates take from a 250 ps tree at FF beyond the common part of their clock paths.

The clk_core insertion target of 350 ps is missed by 70 ps at SS.
The divided clocks meet 420 ps, and the crossing skew of 30.0 ps leaves room, so a faster core tree would not break the balance between the domains.
A trunk of its own (a few large buffers in an H shape from the root, with the tree builder working only below them) is the next step and was not tried.

In shift mode every mux passes clk_scan, and the trees behind the half-rate and quarter-rate muxes are shorter than the core tree by the divider path.
The routed repair therefore puts a chain of LVT buffers on the clk_scan input of each of those two muxes, six for clk_half and five for clk_qtr, which brings their registers within 12 ps of the core registers in shift mode.
The management tree stays about 200 ps shorter: delayed by nine buffers, it failed the removal check from rst_core_n to its reset synchronizer by 110 ps, because that pin is timed against the mean arrival of clk_scan.
The clock report therefore still reads 333 ps of skew on clk_scan at SS, all of it between the 77 management registers and the rest, and the 80 ps skew target is missed in shift mode.
