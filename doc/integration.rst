Khunjerab-FXDM chip integration
===============================

Khunjerab-FXDM demaps one 200G FlexE group, carried as two 100G instances over OTN, into up to eight client queues.
The line chip carries eight of these blocks, one for each FlexE group, each taking its two payload streams from the OTN deframer on its west side and giving its blocks to the rate adapter on its east side.
You receive it as a flat hardened block with a GDS, an abstract, timing views, netlists, parasitics and constraints for both modes (hand-off views description, section Building the hand-off).

The layout of release 1.4 is build ``r14``, the clean build of commit ed0eadc that the whole sign-off judged.
The outline, pins, grid, clock trees and scan chains below are those of its final DEF, and every other figure names the report or run that it comes from.

Changes in release 1.4
----------------------

Release 1.4 changes how the deinterleaver takes the group calendar (release notes, section Release 1.4):

- At every multiframe start the deinterleaver copies the calendar that C names from the calendar tables, which always hold one whole set of inputs, the latest or the one before it. Every multiframe still goes by one calendar built from one set of inputs and is never split between the old and the new client numbers (design review, finding R6-1).
- A write to ``CLIENT_NUM``, also of the value it already holds, or an entry change of either calendar of either instance, next to a multiframe start no longer puts off the switch that C names, and entry updates next to every multiframe start no longer stop the traffic (design review, finding R7-1).
- The tables keep their entries by instance, and the instance order is applied where they are read. An instance order change while the group is not aligned therefore no longer lowers ``STATUS[13]`` (group calendar ready), and a realignment just after such a change no longer deletes the first multiframe (design review, finding R6-2).
- ``STATUS[13]`` is set six to ten quarter-rate cycles after both calendars are valid and the instance numbers differ or the group is aligned, and cleared one quarter-rate cycle after that stops (interface description, section Registers).

While the group is aligned, the group calendar keeps the instance order of the last realignment (``STATUS[9]``), as in release 1.3.
Every other register, the latency, the throughput and the egress order stay as in release 1.3.

Release 1.4 is a whole new layout of the current source, not an engineering change on the release 1.3 layout, so every cell is placed and every net routed afresh.
The outline, the pin edges and layers, and the power grid and its pins are those of release 1.3.
The pins are placed afresh, and the ends of the ingress and egress pin spans move by up to 16.0 um (section Pins).
The span of instance port 1 ends 16.0 um further south, that of instance port 0 lies 1.6 to 3.2 um further north, and the egress span reaches 9.6 um further north.
The clock trees are built afresh too, and the mean arrival at the clk_mgmt port registers moves most, from 152.4 ps to 229.3 ps at SS, so balance your trees against the figures of section Clocks.
The 36 clusters of spare cells stay, placed by the main flow (floorplan description, section Spare cells).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (build ``r13``)
     - Release 1.4 (build ``r14``)
   * - Insertion delay, clk_core / clk_half / clk_qtr / clk_mgmt, SS
     - 338.7 / 359.5 / 379.5 / 171.6 ps
     - 337.4 / 345.8 / 379.4 / 250.5 ps
   * - Insertion delay, clk_core / clk_half / clk_qtr / clk_mgmt, FF
     - 222.4 / 233.0 / 250.5 / 114.8 ps
     - 228.6 / 222.5 / 245.7 / 179.6 ps
   * - Insertion delay of clk_scan in shift mode, SS / FF
     - 345.9 / 226.7 ps
     - 345.3 / 233.3 ps
   * - Worst skew at a crossing, SS / FF
     - 69.9 / 42.9 ps over every launching register, and 64.0 / 42.9 ps on one path per endpoint
     - 61.4 / 36.2 ps over every launching register, and 61.4 / 36.2 ps on one path per endpoint
   * - Power at the workload, TT
     - 87.6 mW on the same workload run
     - 88.1 mW on the same workload run
   * - Worst setup, SS
     - +72.7 ps
     - +84.9 ps
   * - Worst hold, FF, func / shift
     - +6.5 ps / +5.8 ps
     - +6.3 ps / +6.3 ps

The clock figures of both releases come from the clock report on the parasitics of the sign-off's extractor.
Power and slack come from the whole sign-off of each build.

Outline and placement
---------------------

The block is a 2:1 rectangle with its long side west to east, so that it sits in the chip's datapath row between the deframer and the rate adapter.
The SRAM macros line its north and south core edges, and the datapath runs west to east between them (floorplan description, section Regions).
The outline is derived in the floorplan description, section Outline, and the sizes below are those of the abstract and the final DEF of build ``r14``.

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
The spans below are pin centres in die coordinates, from the final DEF of build ``r14``.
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
     - y 124.2 to 154.3
   * - Ingress, instance port 1
     - ig1_data, ig1_valid, ig1_fs
     - West, south half
     - M4
     - y 26.0 to 59.3
   * - Egress
     - eg_data, eg_client, eg_valid, eg_ready, eg_credit
     - East
     - M4
     - y 4.2 to 147.3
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
     - x 196.5 to 198.3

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
The table below gives the widths and pitches of that section, with the counts and positions from the final DEF of build ``r14``.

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
The block holds its port registers within 25 ps of the mean arrival of their clock, and within 18.7 ps in build ``r14`` (clk_scan at SS in shift mode, and 15.9 ps for clk_core at SS in the functional mode).

The figures come from the clock report (``make clock-report``) of build ``r14`` in the functional mode, and for clk_scan in shift mode.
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
     - 337.4
     - 228.6
     - 35.2
     - 28.9
     - 296.9
     - 200.1
     - 350
   * - clk_half
     - 345.8
     - 222.5
     - 14.5
     - 12.0
     - 316.8
     - 204.8
     - 420
   * - clk_qtr
     - 379.4
     - 245.7
     - 15.6
     - 14.3
     - 346.8
     - 227.0
     - 420
   * - clk_mgmt
     - 250.5
     - 179.6
     - 11.3
     - 12.3
     - 229.3
     - 161.2
     -
   * - clk_scan
     - 345.3
     - 233.3
     - 35.2
     - 28.9
     - 302.9
     - 200.6
     -

Between clk_core, clk_half and clk_qtr the clock report pairs every crossing endpoint with each register in another of these domains that launches a timed path to it, 11,305 pairs at 2,358 endpoints.
A pair's skew is the launch arrival less the capture arrival, or the other way round for the hold side, and the worst pair is 61.4 ps at SS and 36.2 ps at FF, against 80 ps.
Both are hold-side pairs into the overhead unit of port 0, and at SS the worst runs from ``u_ohlock0.held_frame[1]`` on clk_core to ``u_ohlock0.frame_slot[1]`` on clk_qtr.
A path into the enable of a gate ends at the gate's clock pin, so the 73 gates whose enable is launched on another of these clocks are held to 80 ps too, and their worst pair is 25.8 ps at SS and 10.5 ps at FF.
Build ``r14`` meets every clock target at both corners, and its clock report passes.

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
On the RTL and the final netlist of build ``r14`` every case passed with no missed edge.

Scan
----

In shift mode scan_mode is high, the dividers hold their state, and every clock mux selects clk_scan.
scan_en is high while the chains shift.
In the functional mode you must hold scan_mode and scan_en low, since the functional constraints and timing views assume both at 0.
Every chain stays on one clock branch, so no chain has a lockup latch.
The scan ports are timed at half the period of the chain's clock, against clk_scan in shift mode and, in the functional mode, against clk_core for chains 0 to 14 and clk_mgmt for chain 15.

The chain lengths below come from the stitched placement of build ``r14`` (``place/scan_chains.txt``, copied into the hand-off as ``fxdm_scan_chains.txt``), with 24,033 flops in all.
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
     - 1,362 and 1,361
   * - 15
     - clk_mgmt
     - 69

Rate adapter and register port
------------------------------

The rate adapter grants credit per client on eg_credit, 0 to 7 blocks a core cycle, and only while eg_ready is high.
The block registers eg_credit at the port, so a credit given in core cycle *t* can send a block in cycle *t* + 9 at the earliest, and the adapter's buffer must hold that loop's blocks besides its own margin.
At the full 40-slot rate the block must pass 3,125 M blocks/s with no lost block.
In the function checks of the whole sign-off of build ``r14``, ``test=workload`` printed ``throughput_mblocks_s`` 3199.4 and ``lost_blocks`` 0.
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
In the whole sign-off of build ``r14`` it gave 88.1 mW, an estimate for the macros' share, which rests on the abstract SRAM model.
Its static drop check takes ideal supplies on the 17 M9 pin shapes of each rail and 1.5 mW for each macro, against 3% of the 0.7 V supply on each rail, and gave 0.99% on VDD and 0.88% on VSS.

The 3% limit covers the whole drop from the chip's supply to the block's cells, and in a hierarchy it is shared out between the levels, because their drops add.
The block's share is its whole static drop as the sign-off measures it, since the drop of the chip grid at the block's pins adds to it.
The drop of your grid at those pins must therefore stay within 3% less the block's drop, on each rail.
Dynamic drop has not been analysed.

Views, modes and corners
------------------------

``make handoff`` collects the views into ``build/fxdm/handoff/`` and checks them against the layout.
On build ``r14`` the check passed, with the timing views within 8.1 ps of flat timing at SS and 4.1 ps at FF, over 94 figures at 26 ports at each corner.
Which view covers which mode and corner, and how to time the shift mode flat, is in the hand-off views description, sections Modes and corners and Constraints.

Timing
------

Beside the divider edge table (see Resets), ``make handoff-reports`` writes the table Slack between clock domains to ``runs/handoff_domain_slack.rst``.
It gives the worst slack and endpoint count of every path group between clk_core, clk_half, clk_qtr and clk_mgmt at SS and FF, for setup and hold.
Shift mode has no such group, since every register runs on clk_scan in it.
On build ``r14`` every group meets setup and hold at both corners, the tightest being the hold from clk_core to clk_half at FF with 9.4 ps.

The SRAM macros' timing views are characterized at one operating point only, tt_1.0_25.0 (process 1, 0.7 V, 25 C), and every timing run of the block reads them unchanged at SS and FF, with a macro derate of 0.9 early and 1.1 late.
Every slack of a path that starts or ends at a macro is therefore an estimate.
``make macro-paths`` times these paths apart, and ``make handoff-reports`` writes its table Slack of the SRAM macro paths to ``runs/handoff_macro_paths.rst``.
The estimates of build ``r14`` in the functional mode are below, and shift mode gives the same hold and more than 9 ns of setup.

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
     - 522.4
     - 135.3
     - 576.0
     - 147.5
   * - Input, to the macro address, data, write enable and chip enable pins
     - 2,102
     - 127.3
     - 78.5
     - 449.9
     - 9.1

The tightest is the hold into ``u_cbuf.g_bank[2].u_bank.u_low.u_macro/wd_in[2]`` at FF.
A pass that moves the macro arcs by the kit's own cell ratio at each corner instead of the macro derate (1.515 at SS and 0.722 at FF, from BUFx4_ASAP7_75t_R) leaves every macro path at +23.0 ps or more, and decides nothing.

After routed repair, the flow's own timing of build ``r14``, on the wires as the sign-off extracts them, reads +84.9 ps of setup and +28.0 ps of hold at SS and +6.2 ps of hold at FF in the functional mode, and +6.2 ps of hold at FF in shift mode.
In both modes the tightest hold at FF is the scan input of an entry of the client buffer's bank-order queue of client 4 (``u_cbuf.g_client[4].queue[284]``).
In shift mode the removal check of rst_core_n into the clk_mgmt-side reset synchronizer has 28.6 ps of slack.
These are the flow's estimate, and the sign-off's slack check is the figure that counts.
In the whole sign-off of build ``r14`` the worst setup is +84.9 ps (functional mode, SS), and the worst hold at FF is +6.3 ps in both modes, on one scan path from ``u_cbuf.g_client[4].queue[201]`` into the scan input of ``u_cbuf.g_client[4].queue[284]``, which the functional mode times as well.

Known limits of the release
---------------------------

Release 1.4 is not signed off, because its cell count at synthesis, 123,634, misses the release target of 96,000, which stays open in ``signoff/pending``.
The whole sign-off of build ``r14`` printed ``SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (release notes, section Release 1.4).
The items below are open in the design review or not covered by the sign-off.

.. list-table::
   :header-rows: 1

   * - Limit
     - What it means at the chip top
     - Source
   * - A client withheld to 256 blocks and then given credit cannot drain while a client on 35 slots runs at its full rate, and loses the blocks beyond its 256
     - A client whose credit was withheld until its queue filled drains only as fast as the other clients leave bank reads free
     - Design review, case R3-1
   * - Hold at FF has a small margin inside the block, +6.3 ps in shift mode and +6.3 ps in the functional mode, where the flow reads +6.2 ps in both modes into the scan input of an entry of the client buffer's bank-order queue
     - Flat timing of the chip with other parasitics or clock arrivals can read these endpoints as misses, so time the shift mode flat at FF before tape-out, on the hand-off SPEF, which comes from the sign-off's extractor
     - Sign-off slack, whole run of build ``r14``, and the flow's timing after routed repair
   * - Every slack of a macro path is an estimate on SRAM views characterized at tt_1.0_25.0 (0.7 V, 25 C) alone
     - Time the macro read and input paths again with views of your SRAM at SS and FF, first the input hold at FF (section Timing)
     - Macro path report of build ``r14``
   * - The sign-off's DRC deck samples only part of the die's windows, 141 of the 703 in the whole run of build ``r14``
     - Only your chip-level DRC checks the rest of the block's GDS
     - Note in the report of the sign-off's DRC check
   * - Dynamic drop is not analysed
     - Keep your grid's drop at the block's pins small
     - Power and IR drop above
