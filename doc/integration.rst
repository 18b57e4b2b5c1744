Khunjerab-FXDM chip integration
===============================

Khunjerab-FXDM demaps one 200G FlexE group, carried as two 100G instances over OTN, into up to eight client queues.
The line chip carries eight of these blocks, one for each FlexE group, each taking its two payload streams from the OTN deframer on its west side and giving its blocks to the rate adapter on its east side.
You receive it as a flat hardened block with a GDS, an abstract, timing views, netlists, parasitics and constraints for both modes (hand-off views description, section Building the hand-off).

The layout of release 1.3 is build ``r13``, the clean build of commit 6445c38 that the whole sign-off judged.
The outline, pins, grid, clock trees and scan chains below are those of its final DEF, and every other figure names the report or run that it comes from.

Changes in release 1.3
----------------------

Release 1.3 changes how the group calendar follows its inputs (release notes, section Release 1.3):

- A write to ``CLIENT_NUM``, a calendar update from the overhead or a change of instance order reaches the client data only at a multiframe start at which the group calendar has been rebuilt whole, so every multiframe goes by the old calendar or by the new one and is never split between them (design review, finding R6-1). The tables take up to five quarter-rate cycles to rebuild, and a change that lands in that time before a multiframe start takes effect one multiframe later.
- While the group is aligned, the group calendar keeps the instance order of the last realignment (``STATUS[9]``) and stays ready with equal instance numbers, so new instance numbers from the far end no longer misroute or delete whole multiframes (design review, finding R5-5). The new order takes effect at the next realignment.
- ``STATUS[13]`` (group calendar ready) therefore stays set while the group is aligned and both calendars are valid, whatever instance numbers arrive (interface description, section Registers).

Every other register, the latency, the throughput and the egress order stay as in release 1.2.

Release 1.3 is a whole new layout of the current source, not an engineering change on the release 1.2 layout, so every cell is placed and every net routed afresh.
The outline, the pin edges and layers, and the power grid and its pins are those of release 1.2.
The ingress and egress pin spans move by up to 13.9 um (section Pins).
The 36 clusters of spare cells stay, and the main flow now places them (floorplan description, section Spare cells).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (build ``eco1f``)
     - Release 1.3 (build ``r13``)
   * - Insertion delay, clk_core / clk_half / clk_qtr / clk_mgmt, SS
     - 340.6 / 367.8 / 386.2 / 178.5 ps
     - 338.7 / 359.5 / 379.5 / 171.6 ps
   * - Insertion delay, clk_core / clk_half / clk_qtr / clk_mgmt, FF
     - 225.6 / 240.6 / 248.5 / 120.7 ps
     - 222.4 / 233.0 / 250.5 / 114.8 ps
   * - Insertion delay of clk_scan in shift mode, SS / FF
     - 347.3 / 229.8 ps
     - 345.9 / 226.7 ps
   * - Worst skew at a crossing, SS / FF
     - 72.0 / 42.4 ps, measured on one path per endpoint
     - 69.9 / 42.9 ps over every launching register, and 64.0 / 42.9 ps on one path per endpoint
   * - Power at the workload, TT
     - 87.9 mW
     - 87.6 mW on the same workload run
   * - Worst setup, SS
     - +20.2 ps
     - +72.7 ps
   * - Worst hold, FF, func / shift
     - +6.9 / +6.0 ps
     - +6.5 ps / +5.8 ps

The clock figures of both releases come from the clock report on the parasitics of the sign-off's extractor.
Power and slack come from the whole sign-off of each build.

Outline and placement
---------------------

The block is a 2:1 rectangle with its long side west to east, so that it sits in the chip's datapath row between the deframer and the rate adapter.
The SRAM macros line its north and south core edges, and the datapath runs west to east between them (floorplan description, section Regions).
The outline is derived in the floorplan description, section Outline, and the sizes below are those of the abstract and the final DEF of build ``r13``.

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
The spans below are pin centres in die coordinates, from the final DEF of build ``r13``.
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
     - y 121.1 to 152.7
   * - Ingress, instance port 1
     - ig1_data, ig1_valid, ig1_fs
     - West, south half
     - M4
     - y 24.7 to 75.4
   * - Egress
     - eg_data, eg_client, eg_valid, eg_ready, eg_credit
     - East
     - M4
     - y 4.0 to 137.7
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
The table below gives the widths and pitches of that section, with the counts and positions from the final DEF of build ``r13``.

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
The block holds its port registers within 25 ps of the mean arrival of their clock, and within 20.8 ps in build ``r13`` (clk_scan at SS in shift mode, and 18.6 ps for clk_core at SS in the functional mode).

The figures come from the clock report (``make clock-report``) of build ``r13`` in the functional mode, and for clk_scan in shift mode.
The latest sink is the insertion delay that the specification limits.
The mean of the port registers, each taken halfway between its early and late arrival, is the figure to balance against, and it is taken from the arrivals that the clock report records.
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
     - 338.7
     - 222.4
     - 60.5
     - 34.9
     - 290.0
     - 193.0
     - 350
   * - clk_half
     - 359.5
     - 233.0
     - 9.1
     - 6.7
     - 330.1
     - 215.7
     - 420
   * - clk_qtr
     - 379.5
     - 250.5
     - 19.0
     - 16.0
     - 337.2
     - 225.4
     - 420
   * - clk_mgmt
     - 171.6
     - 114.8
     - 9.4
     - 8.9
     - 152.4
     - 101.2
     -
   * - clk_scan
     - 345.9
     - 226.7
     - 60.5
     - 35.5
     - 294.7
     - 193.0
     -

Between clk_core, clk_half and clk_qtr the clock report pairs every crossing endpoint with each register in another of these domains that launches a timed path to it, 7,624 pairs at 2,358 endpoints.
A pair's skew is the launch arrival less the capture arrival, or the other way round for the hold side, and the worst pair is 69.9 ps at SS and 42.9 ps at FF, against 80 ps.
At SS it runs from ``u_ohlock0.group_num[14]`` on clk_qtr to ``u_align.ready`` on clk_core.
A path into the enable of a gate ends at the gate's clock pin, so the 84 gates whose enable is launched on another of these clocks are held to 80 ps too, and their worst pair is 21.5 ps at SS and 12.1 ps at FF.
Build ``r13`` meets every clock target at both corners, and its clock report passes.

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
On the RTL and the final netlist of build ``r13`` every case passed with no missed edge.

Scan
----

In shift mode scan_mode is high, the dividers hold their state, and every clock mux selects clk_scan.
scan_en is high while the chains shift.
In the functional mode you must hold scan_mode and scan_en low, since the functional constraints and timing views assume both at 0.
Every chain stays on one clock branch, so no chain has a lockup latch.
The scan ports are timed at half the period of the chain's clock, against clk_scan in shift mode and, in the functional mode, against clk_core for chains 0 to 14 and clk_mgmt for chain 15.

The chain lengths below come from the stitched placement of build ``r13`` (``place/scan_chains.txt``, copied into the hand-off as ``fxdm_scan_chains.txt``), with 23,714 flops in all.
The 144 spare flops are in no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock branch in the functional mode
     - Flops per chain
   * - 0 to 9
     - clk_core
     - 1,737
   * - 10
     - clk_core
     - 1,734
   * - 11, 12
     - clk_half
     - 1,069 and 1,068
   * - 13, 14
     - clk_qtr
     - 1,202
   * - 15
     - clk_mgmt
     - 69

Rate adapter and register port
------------------------------

The rate adapter grants credit per client on eg_credit, 0 to 7 blocks a core cycle, and only while eg_ready is high.
The block registers eg_credit at the port, so a credit given in core cycle *t* can send a block in cycle *t* + 9 at the earliest, and the adapter's buffer must hold that loop's blocks besides its own margin.
At the full 40-slot rate the block must pass 3,125 M blocks/s with no lost block.
In the function checks of the whole sign-off of build ``r13``, ``test=workload`` printed ``throughput_mblocks_s`` 3199.4 and ``lost_blocks`` 0.
The whole credit protocol, the egress order and the outcome where requests meet are in the interface description, sections Egress and Where requests meet.

The register port is a four-phase request and acknowledge handshake on clk_mgmt with a 16-bit byte address and 32-bit data.
Its protocol and the register map are in the interface description, sections Register port and Registers.

Latency for the timestamp unit
------------------------------

The chip's timestamp unit subtracts the block's latency for PTP transparency.
That latency is 14 core cycles, counted from the stamp of the later block of each pair to the core cycle of the bank write in the client buffer (specification, section Latency).
A block's stamp is the core cycle in which its last bit is in the ingress register.
It is the same for every block from lock to lock, and the ``LATENCY`` register reports the largest and smallest value seen.

In the same checks, ``test=relock`` printed ``latency_cycles`` 14 and ``latency_spread_cycles`` 0.

Power and IR drop
-----------------

The sign-off command's power check runs the testbench's sustained workload (``test=workload``) on the final netlist with extracted parasitics, at the typical corner in the functional mode.
In the whole sign-off of build ``r13`` it gave 87.6 mW, an estimate for the macros' share, which rests on the abstract SRAM model.
Its static drop check takes ideal supplies on the 17 M9 pin shapes of each rail and 1.5 mW for each macro, against 3% of the 0.7 V supply on each rail, and gave 0.99% on VDD and 0.92% on VSS.

The 3% limit covers the whole drop from the chip's supply to the block's cells, and in a hierarchy it is shared out between the levels, because their drops add.
The block's share is its whole static drop as the sign-off measures it, since the drop of the chip grid at the block's pins adds to it.
The drop of your grid at those pins must therefore stay within 3% less the block's drop, on each rail.
Dynamic drop has not been analysed.

Views, modes and corners
------------------------

``make handoff`` collects the views into ``build/fxdm/handoff/`` and checks them against the layout.
Which view covers which mode and corner, and how to time the shift mode flat, is in the hand-off views description, sections Modes and corners and Constraints.

Timing
------

Beside the divider edge table (see Resets), ``make handoff-reports`` writes the table Slack between clock domains to ``runs/handoff_domain_slack.rst``.
It gives the worst slack and endpoint count of every path group between clk_core, clk_half, clk_qtr and clk_mgmt at SS and FF, for setup and hold.
Shift mode has no such group, since every register runs on clk_scan in it.
On build ``r13`` every group meets setup and hold at both corners, the tightest being the hold from clk_core to clk_qtr at FF with 14.3 ps.

The SRAM macros' timing views are characterized at one operating point only, tt_1.0_25.0 (process 1, 0.7 V, 25 C), and every timing run of the block reads them unchanged at SS and FF, with a macro derate of 0.9 early and 1.1 late.
Every slack of a path that starts or ends at a macro is therefore an estimate.
``make macro-paths`` times these paths apart, and ``make handoff-reports`` writes its table Slack of the SRAM macro paths to ``runs/handoff_macro_paths.rst``.
The estimates of build ``r13`` in the functional mode are below, and shift mode gives the same hold and more than 9 ns of setup.

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Setup, FF (ps)
     - Hold, FF (ps)
   * - Read, from a macro clock pin to the registers
     - 1,894
     - 520.6
     - 129.0
     - 590.1
     - 154.1
   * - Input, to the macro address, data, write enable and chip enable pins
     - 2,102
     - 124.5
     - 78.0
     - 429.1
     - 6.5

The tightest is the hold into ``u_cbuf.g_bank[6].u_bank.u_high.u_macro/wd_in[32]`` at FF.
A pass that moves the macro arcs by the kit's own cell ratio at each corner instead of the macro derate (1.515 at SS and 0.722 at FF, from BUFx4_ASAP7_75t_R) leaves every macro path at +20.4 ps or more, and decides nothing.

After routed repair, the flow's own timing of build ``r13``, on the wires as the sign-off extracts them, reads +72.7 ps of setup and +26.4 ps of hold at SS and +6.5 ps of hold at FF in the functional mode, and +6.0 ps of hold at FF in shift mode.
The tightest hold at FF is the macro input above in the functional mode, and the client buffer's block registers (``u_cbuf.g_bank[0].u_bank.block_data[17]``) in shift mode.
In shift mode the removal check of rst_core_n into the clk_mgmt-side reset synchronizer has 24.8 ps of slack.
These are the flow's estimate, and the sign-off's slack check is the figure that counts.
In the whole sign-off of build ``r13`` the worst setup is +72.7 ps (functional mode, SS), and the worst hold at FF is +6.5 ps in the functional mode, at the macro input above, and +5.8 ps in shift mode, into the client buffer's block registers.

Known limits of the release
---------------------------

Release 1.3 is not signed off, because its cell count at synthesis, 123,078, misses the release target of 96,000, which stays open in ``signoff/pending``.
The whole sign-off of build ``r13`` printed ``SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (release notes, section Release 1.3).
The items below are open in the design review or not covered by the sign-off.

.. list-table::
   :header-rows: 1

   * - Limit
     - What it means at the chip top
     - Source
   * - A client withheld to 256 blocks and then given credit cannot drain while a client on 35 slots runs at its full rate, and loses the blocks beyond its 256
     - A client whose credit was withheld until its queue filled drains only as fast as the other clients leave bank reads free
     - Design review, case R3-1
   * - The instance numbers change order while the group is not aligned, and the group realigns while the calendar tables are rebuilt for that change (five quarter-rate cycles), so the first multiframe after the realignment is deleted
     - The clients receive no block of that multiframe, and from the next multiframe start on the group runs normally
     - Design review, finding R6-2, and the listed miss of ``tests/unit/run_calendar.sh``
   * - Hold at FF has a small margin inside the block, +5.8 ps in shift mode and +6.5 ps in the functional mode, where the flow reads +6.0 ps into the client buffer's block registers and +6.5 ps into a client buffer macro input
     - Flat timing of the chip with other parasitics or clock arrivals can read these endpoints as misses, so time the shift mode flat at FF before tape-out, on the hand-off SPEF, which comes from the sign-off's extractor
     - Sign-off slack, whole run of build ``r13``, and the flow's timing after routed repair
   * - Every slack of a macro path is an estimate on SRAM views characterized at tt_1.0_25.0 (0.7 V, 25 C) alone
     - Time the macro read and input paths again with views of your SRAM at SS and FF, first the input hold at FF (section Timing)
     - Macro path report of build ``r13``
   * - The sign-off's DRC deck samples only part of the die's windows, 141 of the 703 in the whole run of build ``r13``
     - Only your chip-level DRC checks the rest of the block's GDS
     - Note in the report of the sign-off's DRC check
   * - Dynamic drop is not analysed
     - Keep your grid's drop at the block's pins small
     - Power and IR drop above
