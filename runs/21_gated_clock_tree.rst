Clock trees with gates
======================

The tree stage of release 1.0 built four trees, from the core root buffer and the half-rate, quarter-rate and management muxes, over flip-flops and macros only.
Release 1.1 puts gates in front of most register groups and of every macro (specification, section Clock gating), and four builds of the tree stage decided how the gates enter the trees.
Each figure below is the flow's own latency at placement, with clock wires priced on M5, unless a routed figure is named.

.. list-table::
   :header-rows: 1

   * - Build
     - Netlist
     - Tree stage
     - Latest core register (ps)
     - Latest divided register (ps)
     - Result
   * - ``trial1``
     - A gate per entry, 3,287 gates after copies
     - Gates as sinks, balanced by the time behind them
     - 389
     - 442
     - Both over their limits (350, 420)
   * - ``r11``, first
     - Shared gates, 1,367 gates after copies by count
     - Gates as plain sinks, then moved up to the net above their leaf buffer
     - 554
     - 449
     - Far over; hold -141 ps at FF
   * - ``r11``, second
     - Shared gates, 2,415 after copies by count and span, macro gates hung on the net above the nearest leaf
     - Gates as sinks, balanced by the time behind them
     - 355
     - 400
     - Macro gates' clock slew 420 to 457 ps
   * - ``r11``, third
     - As the second, macro gates left to the tree builder
     - Gates as sinks, balanced by the time behind them
     - 345
     - 399
     - Routed: core 327.9 ps, half 366.2 ps, quarter 377.9 ps at SS

In ``trial1`` every gate stood below a leaf buffer, so each gated flip-flop sat one gate delay deeper than in release 1.0, and the tree builder padded the ungated registers to match.
The quarter-rate tree went from 376 ps to 439 ps, and the core tree, which is held 50 ps ahead of the divided trees at the crossings, followed it to 389 ps.

Moving the gates up a level after the tree (``r11``, first) put each gate on a net that the builder had sized for a few leaf buffers, and the gates that had been split by count alone drove flip-flops spread over up to 128 um.
A bank's 68 read-data flip-flops lie between its north and south macros, 110 um apart, so a copy with 17 of them took 130 ps.

The copies were then cut by span as well as count (at most 20 flip-flops within a half-perimeter of 24 um), sized x1 to x4 by their load in the fastest threshold, and left as sinks of the tree, which balances each against the rest by the time behind it.
Gate delays came out at 37 ps (median) and 44 ps (90th percentile) at SS, close to a leaf buffer.
Hanging the macro gates on the net above the nearest leaf, as release 1.0 did with the macros' own buffers, left long wires to leaves that are now gates, so the macro gates are left to the builder too.

Routed (``r11``, third build, before the change of the realignment counter below), at SS and FF, from the clock report on the final layout:

.. code-block:: text

   func ss    clk_core  insertion   327.9 ps  skew   47.7 ps  registers 19056  gates 2235
   func ss    clk_half  insertion   366.2 ps  skew    8.7 ps  registers 2137  gates 11
   func ss    clk_qtr   insertion   377.9 ps  skew   19.0 ps  registers 2395  gates 178
   func ss    crossings 2283, worst skew 69.2 ps (u_ohlock1.group_num[7]$_DFF_P_/CLK to u_align.group_mismatch$_DFF_P_/CLK)
   func ss    gate enable crossings 127, worst skew 83.5 ps (u_regs.clear$_SDFF_PP0_/CLK to u_align.u_realign_count_gate.u_gate/CLK)
   func ff    clk_core  insertion   217.9 ps  skew   32.7 ps  registers 19056  gates 2235
   FAIL func ss: gate enable crossing skew 83.5 ps over 80 ps from u_regs.clear$_SDFF_PP0_/CLK to u_align.u_realign_count_gate.u_gate/CLK

The crossing from mf_state into the calendar gates, 66.5 ps at the calendar registers in release 1.0, reads 46 ps at the gates.
The one crossing over the limit ends at the gate of the realignment counter, whose enable takes the quarter-rate clear from the register file.
The counter's gate stands one gate delay ahead of the core registers, so that crossing had 83.5 ps.
The counter is enabled in almost no cycle, so its 16 bits gave little, and it takes its multiplexer back (commit after 88aa4b7); the unit testbench passes with it.
The flow's own routed timing read +38.7 ps setup at SS and +0.6 ps hold at FF on this build.

Tree variants on one placement
------------------------------

The next build (``r12``), with the realignment counter's multiplexer back and the constraints' core-to-management bound scoped to its synchronizer, placed differently, and the same tree stage ended the latest divided register at 463.5 ps and, through the core lead, the latest core register at 408.5 ps.
The quarter-rate tree took 261 to 286 ps from its mux, against 204 to 224 ps in ``r11``, over about the same wire.
Five variants of the tree stage were run side by side on the placement of ``r12`` (four threads each), with these flow figures at placement:

.. list-table::
   :header-rows: 1

   * - Variant
     - Gates after copies
     - Latest core (ps)
     - Latest divided (ps)
   * - As ``r12``: 20 flops within 24 um, clusters of 24 within 40 um, slew aim 55 ps
     - 2,418
     - 408.5
     - 463.5
   * - Slew aim 80 ps
     - 2,418
     - 364.5
     - 412.9
   * - Clusters of 32 within 60 um
     - 2,418
     - 357.3
     - 404.0
   * - Gates of 32 flops within 40 um
     - 1,502
     - 372.3
     - 420.5
   * - No tree held back for hold into it
     - 2,418
     - 408.5
     - 463.5
   * - Gates of 32 flops within 40 um, no tree held back
     - 1,502
     - 357.9
     - 410.6

The last variant keeps the tree delays of the best and clocks 916 fewer gates in every cycle, so the tree stage now copies gates by 32 flops within 40 um and lets no tree wait for a later one.
In ``r11`` the routed figures came out 17 to 21 ps below those at placement, which leaves the core tree about 8 ps inside its limit.
