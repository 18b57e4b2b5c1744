Khunjerab-FXDM chip integration
===============================

Khunjerab-FXDM demaps one 200G FlexE group, carried as two 100G instances over OTN, into up to eight client queues.
The line chip carries eight of these blocks, one for each FlexE group, each taking its two payload streams from the OTN deframer on its west side and giving its blocks to the rate adapter on its east side.
You receive it as a flat hardened block with a GDS, an abstract, timing views, netlists, parasitics and constraints for both modes (hand-off views description, section Building the hand-off).

Every figure below names the build or run that it comes from.
Release 1.2 keeps the outline, pins, grid and clock trees of release 1.1, so the sections after Changes in release 1.2 apply to both releases except where they say otherwise.
The layout of release 1.1 is build ``rel13``, which ``make signoff`` built and judged in a clean checkout of commit 8770750.
Its final DEF, netlist and SPEF are byte for byte those of build ``r14`` (``make final`` at commit 5350e45), from which the hand-off views were written, and up to routing it is byte for byte build ``rel12`` (commit e86a382), so the outline, pins, grid, clock trees and scan chains below name ``rel12`` and apply to the release unchanged.
Figures of the whole sign-off name the build that it ran on.

Changes in release 1.2
----------------------

Release 1.2 is an engineering change on the routed layout of release 1.1 (build ``eco1f``, made from build ``rel13``; release notes, section Release 1.2).
It adds the read-only registers ``HIGH_WATER[0]`` to ``HIGH_WATER[7]`` at byte addresses 0x00A0 to 0x00BC, which give the largest number of blocks that each client has held since the last clear or core reset (interface description, sections Registers and High-water marks).
The register port now sees a core reset through a plain synchronizer on clk_mgmt, up to two clk_mgmt cycles later than before, and a transfer whose access came before the reset can still be acknowledged with its data in those cycles (interface description, section Register port).
Every other register, the latency, the throughput and the egress order stay as in release 1.1.

Nothing changes at the block's edge: the outline, the pins and their shapes and order, the power grid and its pins are those of release 1.1, which the sign-off's frozen check holds against the release 1.1 layout.
No release 1.1 cell moves or changes size.
The change adds 1,870 cells in free sites by the sign-off's count, among them 36 clusters of spare cells (floorplan description, section Spare cells), and removes 367.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (build ``rel13``)
     - Release 1.2 (build ``eco1f``)
   * - Insertion delay, clk_core / clk_half / clk_qtr / clk_mgmt, SS
     - 338.2 / 367.9 / 386.6 / 176.8 ps
     - 340.6 / 367.8 / 386.2 / 178.5 ps
   * - Insertion delay, clk_core / clk_half / clk_qtr / clk_mgmt, FF
     - 223.2 / 239.9 / 247.0 / 119.0 ps
     - 225.6 / 240.6 / 248.5 / 120.7 ps
   * - Insertion delay of clk_scan in shift mode, SS / FF
     - 345.0 / 227.4 ps
     - 347.3 / 229.8 ps
   * - Worst skew at a crossing, SS / FF
     - 72.6 / 44.5 ps
     - 72.0 / 42.4 ps
   * - Power at the workload, TT
     - 98.8 mW
     - 87.9 mW on the shorter workload run of the release 1.2 bench
   * - Worst setup, SS
     - +56.8 ps
     - +20.2 ps
   * - Worst hold, FF, func / shift
     - +4.8 / +1.8 ps
     - +6.9 / +6.0 ps

The release 1.2 figures of the clock trees come from the clock report of build ``eco1f``, on the parasitics of the sign-off's extractor, which the release 1.2 hand-off SPEF also carries.
The release 1.1 figures come from the clock report of build ``r14``, whose SPEF is the router's own extraction.
In the whole sign-off of build ``eco1f`` the tightest setup path runs inside the client count adder, from ``u_cbuf.client_blocks[1][0]`` to ``u_cbuf.client_blocks[1][8]``, with +20.2 ps at SS in the functional mode, since the counts now also feed the high-water compare.
The tightest hold path runs from ``u_xbar.x_data[81]`` into ``u_cbuf.g_bank[1].u_bank.block_data[13]`` with +6.0 ps in shift mode at FF, and +6.9 ps in the functional mode at FF (between entries of a client queue).

Changes from release 1.0
------------------------

Release 1.1 clocks most register groups and every SRAM macro through clock gates, and the smaller synthesis that results sets a smaller outline (specification, sections Clock gating and Size, and floorplan description, section Outline).
The value of every register in every cycle is that of release 1.0, so the ports, their protocols and their budgets are unchanged.
Release 1.0 is build ``final3`` (commit 2a578d0).
For the pins, the change is the shift of the first and the last pin of each span (section Pins).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
     - Change
   * - Core
     - 367.20 um by 183.60 um (67,418 um2)
     - 360.72 um by 179.28 um (64,670 um2)
     - 6.48 um narrower, 4.32 um lower
   * - Die
     - 371.52 um by 187.92 um (69,816 um2)
     - 365.04 um by 183.60 um (67,021 um2)
     - 2,795 um2 (4.0%) smaller
   * - Ingress pins, instance port 0, west edge
     - y 122.5 to 156.7
     - y 128.2 to 155.4
     - +5.7 um and -1.3 um
   * - Ingress pins, instance port 1, west edge
     - y 29.5 to 69.0
     - y 28.4 to 61.5
     - -1.1 um and -7.5 um
   * - Egress pins, east edge
     - y 4.1 to 162.5
     - y 3.4 to 144.5
     - -0.7 um and -18.0 um, with the edge 6.48 um further west
   * - Register port pins, north edge
     - x 178.1 to 213.9
     - x 175.4 to 209.5
     - -2.7 um and -4.4 um, with the edge 4.32 um further south
   * - Clock and reset pins, south edge
     - x 193.1 to 193.5
     - x 189.5 to 189.9
     - -3.6 um
   * - scan_in pins, south edge
     - x 178.1 to 191.9
     - x 175.4 to 176.8
     - -2.7 um and -15.1 um
   * - scan_out, scan_mode and scan_en pins, south edge
     - x 200.1 to 208.1
     - x 196.5 to 198.4
     - -3.6 um and -9.7 um
   * - Latest sink of clk_core, SS and FF
     - 339.0 ps, 228.7 ps
     - 338.2 ps, 223.2 ps
     - -0.8 ps, -5.5 ps
   * - Latest sink of clk_half, SS and FF
     - 349.5 ps, 227.3 ps
     - 367.9 ps, 239.9 ps
     - +18.4 ps, +12.6 ps
   * - Latest sink of clk_qtr, SS and FF
     - 376.3 ps, 245.4 ps
     - 386.6 ps, 247.0 ps
     - +10.3 ps, +1.6 ps
   * - Latest sink of clk_mgmt, SS and FF
     - 167.7 ps, 113.8 ps
     - 176.8 ps, 119.0 ps
     - +9.1 ps, +5.2 ps
   * - Latest sink of clk_scan in shift mode, SS and FF
     - 346.7 ps, 233.2 ps
     - 345.0 ps, 227.4 ps
     - -1.7 ps, -5.8 ps
   * - Clock gates
     - None
     - 1,567 gate cells after the tree stage's copies, and the clock of each macro gated with its chip enable
     - Nothing at the ports
   * - Power at the workload
     - 160.1 mW
     - 98.8 mW (whole sign-off of build ``rel13``)
     - 61.3 mW less, most of it in the macros, whose clocks are gated
   * - Static IR drop
     - VDD 1.70%, VSS 1.53%
     - VDD 1.20%, VSS 1.05% (whole sign-off of build ``rel13``)
     - Less drop, with the same grid and less current

Every clock still meets its insertion delay and skew targets at both corners (section Clocks).
The static drop is the block's whole share of the 3% limit, so the budget of your own grid follows from the release 1.1 figure (section Power and IR drop).

Outline and placement
---------------------

The block is a 2:1 rectangle with its long side west to east, so that it sits in the chip's datapath row between the deframer and the rate adapter.
The SRAM macros line its north and south core edges, and the datapath runs west to east between them (floorplan description, section Regions).
The outline is derived in the floorplan description, section Outline, and the sizes below are those of the abstract and the final DEF of build ``rel12`` (commit e86a382).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 360.72 um by 179.28 um (64,670 um2)
   * - Margin from core to die, every side
     - 2.16 um
   * - Die, the abstract's ``SIZE``
     - 365.04 um by 183.60 um (67,021 um2)
   * - Origin of all coordinates below
     - South-west corner of the die

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.
The spans below are pin centres in die coordinates, from the abstract and the final DEF of build ``rel12`` (commit e86a382).
The pins are placed afresh in every build, so take them from the abstract that you receive.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span (um)
   * - Ingress, instance port 0
     - ig0_data, ig0_valid, ig0_fs
     - West, north half
     - M4
     - y 128.2 to 155.4
   * - Ingress, instance port 1
     - ig1_data, ig1_valid, ig1_fs
     - West, south half
     - M4
     - y 28.4 to 61.5
   * - Egress
     - eg_data, eg_client, eg_valid, eg_ready, eg_credit
     - East
     - M4
     - y 3.4 to 144.5
   * - Register port
     - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, reg_irq
     - North
     - M5
     - x 175.4 to 209.5
   * - Clocks and resets
     - clk_core, clk_mgmt, clk_scan, rst_core_n, rst_mgmt_n
     - South
     - M5
     - x 189.5 to 189.9
   * - Scan inputs
     - scan_in
     - South
     - M5
     - x 175.4 to 176.8
   * - Scan outputs and controls
     - scan_out, scan_mode, scan_en
     - South
     - M5
     - x 196.5 to 198.4

The block's constraints assume that every input is driven by a BUFx2_ASAP7_75t_R and that every output drives 5 fF.
If your driver is weaker or your load larger, time those ports with the timing views at your own driver and load.
The port budgets below count from the mean clock arrival at the block's registers, and the hand-off constraints turn them into numbers from the clock edge at the pin (hand-off views description, section Constraints).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ig0_*, ig1_*
     - clk_core
     - 425, 0
     -
   * - eg_credit
     - clk_core
     - 425, 0
     -
   * - eg_data, eg_client, eg_valid, eg_ready
     - clk_core
     -
     - 375, 0
   * - reg_req, reg_write, reg_addr, reg_wdata
     - clk_mgmt
     - 2500, 0
     -
   * - reg_ack, reg_rdata, reg_irq
     - clk_mgmt
     -
     - 2500, 0
   * - rst_core_n
     - clk_core
     - 470.5, 0
     -
   * - rst_mgmt_n
     - clk_mgmt
     - 2500, 0
     -

Supply pins and power grid
--------------------------

The block has one supply, ``VDD``, and one ground, ``VSS``.
Their pins are vertical M9 straps that run over the core from south to north, in pairs with a 1 um gap and ``VSS`` on the west.
The block's own grid runs from these pins down to the M1 and M2 rails, and the macros join it through a macro grid of M5 straps (floorplan description, section Power grid).
The table below gives the widths and pitches of that section, with the counts and positions from the final DEF of build ``rel12`` (commit e86a382).

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Direction
     - Width (um)
     - Pitch (um)
     - Count and position
   * - M1, M2
     - Rails on the rows
     - Horizontal
     - 0.018
     - 0.54
     - Every row
   * - M5
     - Straps
     - Vertical
     - 0.12
     - 5.4, and 2.16 over each macro
     - Over the core and the macros
   * - M6
     - Straps
     - Horizontal
     - 0.288
     - 5.4
     - Over the core
   * - M7
     - Straps joining M6 to M8, shared with signals
     - Vertical
     - 0.544
     - 21.6
     - 17 for each net, ``VSS`` centred from x 4.86 um and ``VDD`` from x 5.50 um, ``VSS`` from y 2.529 um to 181.017 um and ``VDD`` from y 2.913 um to 181.401 um
   * - M8
     - Straps, one pair in every second gap between M6 pairs
     - Horizontal
     - 1.2
     - 10.8
     - 16 for each net, ``VSS`` from y 9.865 um and ``VDD`` from y 12.065 um
   * - M9
     - Straps and the block's supply pins
     - Vertical
     - 1.6
     - 21.6
     - 17 for each net, ``VSS`` centred from x 7.56 um and ``VDD`` from x 10.16 um, each from y 2.151 um to 181.449 um

Signals in the block use M1 to M7, where they share M7 with the grid's straps, and M8 and M9 hold only the grid.
The abstract blocks every layer from M1 to M9 over the whole die, apart from the pin shapes, so no chip signal can be routed over the block.
The kit's Pad layer and the V9 cuts below it are free over the whole block.
Connect the chip grid to every one of the 34 M9 pins, either from Pad straps above through V9 or with M9 straps that lie on the pins.
The sign-off computes the block's static drop with ideal supplies on these pins, so every pin must be connected.

Clocks
------

The block has three clock pins, all at the middle of the south edge.
clk_half and clk_qtr are divided from clk_core on the block and never leave it.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Frequency
     - Relation
     - Registers
   * - clk_core
     - 1062.5 MHz
     - Chip PLL, and the reference of clk_half (divide by 2) and clk_qtr (divide by 4)
     - Ingress, deskew, client buffer, egress
   * - clk_mgmt
     - 200 MHz
     - Asynchronous to clk_core
     - Register port handshake
   * - clk_scan
     - 100 MHz
     - Used only in shift mode
     - Every register in shift mode

Most register groups and every SRAM macro are clocked through clock gates (specification, section Clock gating).
The gates are sinks of the trees, each reached about one gate delay before the registers behind it, and the figures below are taken at the registers and macros.

The timing views carry the block's clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the hand-off constraints count every port delay from the clock edge at the pin.
Your tree must arrive at clk_core so that the block's port registers, at the pin arrival plus the figures below, line up with the deframer's and rate adapter's registers, and at clk_mgmt likewise with the register port master.
The block holds its port registers within 25 ps of the mean arrival of their clock, and within 16.2 ps in build ``rel12`` (clk_core at SS, functional mode).

The figures come from the clock report (``make clock-report``) of build ``rel12`` (commit e86a382) in the functional mode, and for clk_scan in shift mode.
The latest sink is the insertion delay that the specification limits, and the mean of the port registers, each taken halfway between its early and late arrival, is the figure to balance against.
Skew is taken within each clock's registers and is held to 80 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latest sink, SS (ps)
     - Latest sink, FF (ps)
     - Skew, SS (ps)
     - Skew, FF (ps)
     - Mean of port registers, SS (ps)
     - Mean of port registers, FF (ps)
     - Target for the latest sink (ps)
   * - clk_core
     - 338.2
     - 223.2
     - 52.6
     - 31.4
     - 286.2
     - 191.5
     - 350
   * - clk_half
     - 367.9
     - 239.9
     - 14.3
     - 12.1
     - 337.1
     - 218.0
     - 420
   * - clk_qtr
     - 386.6
     - 247.0
     - 28.5
     - 21.5
     - 343.2
     - 220.9
     - 420
   * - clk_mgmt
     - 176.8
     - 119.0
     - 12.9
     - 11.1
     - 155.8
     - 105.6
     -
   * - clk_scan
     - 345.0
     - 227.4
     - 52.6
     - 32.2
     - 298.3
     - 195.9
     -

Between clk_core, clk_half and clk_qtr the worst skew at the registers of a crossing is 72.6 ps at SS and 44.5 ps at FF, also against 80 ps.
A path into the enable of a gate ends at the gate's clock pin, so the 104 gates whose enable is launched on another of these clocks are held to 80 ps too, and their worst skew is 54.5 ps at SS and 29.5 ps at FF.
Builds ``rel12`` and ``rel13`` meet every clock target at both corners, and their clock reports pass with the same figures.

Resets
------

Both resets are asynchronous and low active.
rst_core_n must stay low for at least 16 clk_core cycles and clears the core, half-rate and quarter-rate domains with every configuration and status register, and rst_mgmt_n must stay low for at least 8 clk_mgmt cycles and clears the clk_mgmt side of the register port (interface description, section Ports, and specification, section Clocks and resets).
Either can be asserted alone, both can be asserted together, and they can be released in either order.
The testbench releases rst_mgmt_n first at power-up, and the gate-level checks release rst_core_n first.

The core domain leaves reset at most 17 clk_core edges after rst_core_n rises, at an edge where both divided clocks rise.
While the core side is in reset, eg_valid and eg_ready are low, ingress words are discarded, and the register port acknowledges no new request.
eg_ready rises once the credit counters accept credit, and the rate adapter must then cancel its outstanding credit and grant its free space afresh.
What the register port does with a request that meets either reset is given in the interface description, section Register port, and the specification, section Resets.

``make handoff-reports`` runs the divider edge check on the RTL and the final netlist and writes the table Divider edges after every reset to ``runs/``.
It covers power-up, rst_core_n alone at 16 and at 17 to 33 cycles, both resets together, rst_mgmt_n alone, and rst_core_n in mid-traffic.
On the RTL of commit 5350e45 and the final netlist of build ``r14`` every case passed with no missed edge.

Scan
----

In shift mode scan_mode is high, the dividers hold their state, and every clock mux selects clk_scan.
scan_en is high while the chains shift.
In the functional mode you must hold scan_mode and scan_en low, since the functional constraints and timing views assume both at 0.
Every chain stays on one clock branch, so no chain has a lockup latch.
The scan ports are timed at half the period of the chain's clock, against clk_scan in shift mode and, in the functional mode, against clk_core for chains 0 to 14 and clk_mgmt for chain 15.

The chain lengths below come from the stitched placement of build ``rel12`` (commit e86a382, ``place/scan_chains.txt``, copied into the hand-off as ``fxdm_scan_chains.txt``), with 23,631 flops in all.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock branch in the functional mode
     - Flops per chain
   * - 0 to 9
     - clk_core
     - 1,731
   * - 10
     - clk_core
     - 1,722
   * - 11, 12
     - clk_half
     - 1,069 and 1,068
   * - 13, 14
     - clk_qtr
     - 1,197 and 1,196
   * - 15
     - clk_mgmt
     - 69

Rate adapter and register port
------------------------------

The rate adapter grants credit per client on eg_credit, 0 to 7 blocks a core cycle, and only while eg_ready is high.
The block registers eg_credit at the port, so a credit given in core cycle *t* can send a block in cycle *t* + 9 at the earliest, and the adapter's buffer must hold that loop's blocks besides its own margin.
At the full 40-slot rate the block must pass 3,125 M blocks/s with no lost block.
On the RTL of commit 0b08e88, ``test=workload`` printed ``throughput_mblocks_s`` 3199.7 and ``lost_blocks`` 0 in the sign-off's function checks.
The whole credit protocol, the egress order and the outcome where requests meet are in the interface description, sections Egress and Where requests meet.

The register port is a four-phase request and acknowledge handshake on clk_mgmt with a 16-bit byte address and 32-bit data.
Its protocol and the register map are in the interface description, sections Register port and Registers.

Latency for the timestamp unit
------------------------------

The chip's timestamp unit subtracts the block's latency for PTP transparency.
That latency is 14 core cycles, counted from the stamp of the later block of each pair to the core cycle of the bank write in the client buffer (specification, section Latency).
A block's stamp is the core cycle in which its last bit is in the ingress register.
It is the same for every block from lock to lock, and the ``LATENCY`` register reports the largest and smallest value seen.

On the RTL of commit 0b08e88, ``test=relock`` printed ``latency_cycles`` 14 and ``latency_spread_cycles`` 0 in the same runs.

Power and IR drop
-----------------

The sign-off command's power check runs the testbench's sustained workload (``test=workload``) on the final netlist with extracted parasitics, at the typical corner in the functional mode.
Its static drop check takes ideal supplies on the 17 M9 pin shapes of each rail and 1.5 mW for each macro, against 3% of the 0.7 V supply on each rail.
The figures of both releases are in the table of section Changes from release 1.0.

The 3% limit covers the whole drop from the chip's supply to the block's cells, and in a hierarchy it is shared out between the levels, because their drops add.
The block's share is its whole static drop as the sign-off measures it, since the drop of the chip grid at the block's pins adds to it.
The drop of your grid at those pins must therefore stay within 3% less the block's drop, on each rail.
Dynamic drop has not been analysed.

Views, modes and corners
------------------------

``make handoff`` collects the views into ``build/fxdm/handoff/`` and checks them against the layout.
Which view covers which mode and corner, and how to time the shift mode flat, is in the hand-off views description, sections Modes and corners and Constraints.
Build the hand-off of build ``r14`` with the constraint writer of commit 5350e45, or of any other commit from f3903f4 on.
The writer of commit 0b08e88 leaves the bound from clk_core to the management-side core reset synchronizer unresolved in the stand-alone constraints, and the view check stops on it.

Beside the divider edge table (see Resets), ``make handoff-reports`` writes the table Slack between clock domains to ``runs/``.
It gives the worst slack and endpoint count of every path group between clk_core, clk_half, clk_qtr and clk_mgmt at SS and FF, for setup and hold.
Shift mode has no such group, since every register runs on clk_scan in it.
On build ``r14`` every group met setup and hold at both corners, the tightest being the hold from clk_qtr to clk_half at FF with 17.7 ps.
The view check of ``make handoff`` on build ``r14`` passed, with 90 figures at SS and 86 at FF within 7.0 ps and 3.5 ps of flat timing, against 10 ps.

After routed repair, the flow's own timing of build ``r14`` reads +45.3 ps of setup and +19.8 ps of hold slack at SS and +5.3 ps of hold at FF in the functional mode, and +5.0 ps of hold at FF in shift mode.
In shift mode the removal check of rst_core_n into the clk_mgmt-side reset synchronizer has 28.2 ps of slack.
These are the flow's estimate, and the sign-off's slack check is the figure that counts.
The sign-off's slack check in the whole run of build ``rel13`` passed all 48 items: worst setup +56.8 ps (functional mode, SS), worst hold +1.8 ps (shift mode, FF) and +4.8 ps in the functional mode at FF.
On build ``rel12``, before the routed repair of commit 5350e45, it missed hold in shift mode at FF by 2.0 ps at 12 endpoints.
Release 1.0 (build ``final3``) had +120.7 ps of setup and +9.1 ps of hold.

Known limits of the release
---------------------------

Release 1.1 is not signed off, because its cell count at synthesis misses the release target: the whole sign-off of build ``rel13`` passed every other check (release notes, section Release 1.1).
Release 1.2 is not signed off either: its whole sign-off of build ``eco1f`` leaves one undecided equivalence point open, which an own proof decides (release notes, section Release 1.2).
The items below are open in the design review or not covered by the sign-off.

.. list-table::
   :header-rows: 1

   * - Limit
     - What it means at the chip top
     - Source
   * - A client withheld to 256 blocks and then given credit cannot drain while a client on 35 slots runs at its full rate, and loses the blocks beyond its 256
     - A client whose credit was withheld until its queue filled drains only as fast as the other clients leave bank reads free
     - Design review, case R3-1
   * - Instance numbers whose order changes while the group stays aligned misroute whole multiframes, and equal instance numbers while aligned delete whole multiframes (releases 1.0 to 1.2)
     - The far end must not change the group's instance numbers while the group is up. You can see the condition while ``STATUS[8]`` (aligned) is set: the order of the two numbers in ``INST_NUM`` differs from ``STATUS[9]`` (swapped), or ``STATUS[11]`` (equal instance numbers) is set. The block recovers at the first multiframe start after the order is back. A core reset realigns the group on the new order
     - Design review, finding R5-5
   * - The tightest hold inside the block is +1.8 ps in release 1.1 and +6.0 ps in release 1.2, in shift mode at FF, from the write crossbar's data registers into the client buffer's block registers
     - Flat timing of the chip with other parasitics or clock arrivals can read these endpoints as misses; time the shift mode flat at FF before tape-out, on a SPEF from the same extractor as sign-off (the release 1.1 hand-off SPEF is the router's own extraction, which reads short nets up to 16% heavier)
     - Sign-off slack, whole runs of builds ``rel13`` and ``eco1f``; run record ``25_hold_correlation.rst``
   * - The sign-off's DRC deck samples only part of the die's windows, at most 282 of 703 in the whole run and a second draw together
     - Only your chip-level DRC checks the rest of the block's GDS
     - Note in the report of the sign-off's DRC check
   * - Dynamic drop is not analysed
     - Keep your grid's drop at the block's pins small
     - Power and IR drop above
