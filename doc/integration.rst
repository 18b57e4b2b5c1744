Khunjerab-FXDM chip integration
===============================

Khunjerab-FXDM demaps one 200G FlexE group, carried as two 100G instances over OTN, into up to eight client queues.
The line chip carries eight of these blocks, one for each FlexE group, each taking its two payload streams from the OTN deframer on its west side and giving its blocks to the rate adapter on its east side.
You receive it as a flat hardened block with a GDS, an abstract, timing views, netlists, parasitics and constraints for both modes (hand-off views description, section Building the hand-off).

Every figure below names the build or run that it comes from.
Most come from build ``cbufP``, the newest routed layout, which holds the RTL of commit eea87fd with the outline, flow settings and constraints of commit 5673642.
Figures marked *provisional* must be replaced by those of the release build before the chip is signed off.

Outline and placement
---------------------

The block is a 2:1 rectangle with its long side west to east, so that it sits in the chip's datapath row between the deframer and the rate adapter.
The SRAM macros line its north and south core edges, and the datapath runs west to east between them (floorplan description, section Regions).
The outline is derived in the floorplan description, section Outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 367.20 um by 183.60 um (67,418 um2)
   * - Margin from core to die, every side
     - 2.16 um
   * - Die, the abstract's ``SIZE``
     - 371.52 um by 187.92 um (69,816 um2)
   * - Origin of all coordinates below
     - South-west corner of the die

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.
The spans below are pin centres in die coordinates, from the abstract of build ``cbufP`` (*provisional*, since the pins are placed afresh in every build).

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
     - y 119.3 to 158.5
   * - Ingress, instance port 1
     - ig1_data, ig1_valid, ig1_fs
     - West, south half
     - M4
     - y 31.4 to 93.9
   * - Egress
     - eg_data, eg_client, eg_valid, eg_ready, eg_credit
     - East
     - M4
     - y 4.2 to 159.8
   * - Register port
     - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, reg_irq
     - North
     - M5
     - x 178.1 to 213.9
   * - Clocks and resets
     - clk_core, clk_mgmt, clk_scan, rst_core_n, rst_mgmt_n
     - South
     - M5
     - x 193.1 to 193.5
   * - Scan inputs
     - scan_in
     - South
     - M5
     - x 178.1 to 191.9
   * - Scan outputs and controls
     - scan_out, scan_mode, scan_en
     - South
     - M5
     - x 200.1 to 208.1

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
All grid figures of build ``cbufP`` are in the one table below (*provisional*, since the grid is being changed to add M7 straps between M6 and M8).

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
     - Signals only
     -
     -
     -
     - No supply wiring
   * - M8
     - Straps, one pair in every second gap between M6 pairs
     - Horizontal
     - 1.2
     - 10.8
     - 17 for each net, ``VSS`` from y 9.865 um and ``VDD`` from y 12.065 um
   * - M9
     - Straps and the block's supply pins
     - Vertical
     - 1.6
     - 21.6
     - 17 for each net, ``VSS`` centred from x 7.56 um and ``VDD`` from x 10.16 um, each from y 2.151 um to 185.769 um

Signals in the block use M1 to M7, and above M7 the block holds only its grid.
The abstract blocks every layer from M1 to M9 over the whole die, apart from the pin shapes, so no chip signal can be routed over the block.
The kit's Pad layer and the V9 cuts below it are free over the whole block.
Connect the chip grid to every one of the 34 M9 pins, either from Pad straps above through V9 or with M9 straps that lie on the pins.
The block's static drop was computed with ideal supplies on these pins, so every pin must be connected.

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

The timing views carry the block's clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the hand-off constraints count every port delay from the clock edge at the pin.
Your tree must arrive at clk_core so that the block's port registers, at the pin arrival plus the figures below, line up with the deframer's and rate adapter's registers, and at clk_mgmt likewise with the register port master.
The block holds its port registers within 25 ps of their mean arrival, and within 12.9 ps in build ``cbufP`` at SS.

The figures come from the clock report (``make clock-report``) of build ``cbufP`` in the functional mode, and for clk_scan in shift mode (*provisional*).
The latest sink is the insertion delay that the specification limits, and the mean is the figure to balance against.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latest sink, SS (ps)
     - Mean of port registers, SS (ps)
     - Latest sink, FF (ps)
     - Mean of port registers, FF (ps)
     - Target for the latest sink (ps)
   * - clk_core
     - 352.9
     - 312.0
     - 233.7
     - 206.6
     - 350
   * - clk_half
     - 337.3
     - 313.0
     - 216.5
     - 200.5
     - 420
   * - clk_qtr
     - 386.6
     - 359.3
     - 254.0
     - 235.8
     - 420
   * - clk_mgmt
     - 178.6
     - 163.5
     - 122.1
     - 111.1
     -
   * - clk_scan
     - 360.2
     - 318.5
     - 238.0
     - 208.9
     -

In build ``cbufP`` the latest clk_core sink is 2.9 ps over its target at SS, and the clock report fails on it.
The release build must meet the target, and its figures replace these.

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
On build ``cbufP`` every case passed with no missed edge.

Scan
----

In shift mode scan_mode is high, the dividers hold their state, and every clock mux selects clk_scan.
scan_en is high while the chains shift.
In the functional mode you must hold scan_mode and scan_en low, since the functional constraints and timing views assume both at 0.
Every chain stays on one clock branch, so no chain has a lockup latch.
The scan ports are timed at half the period of the chain's clock, against clk_scan in shift mode and, in the functional mode, against clk_core for chains 0 to 14 and clk_mgmt for chain 15.

The chain lengths below come from the stitched placement of build ``cbufP`` (``place/scan_chains.txt``, copied into the hand-off as ``fxdm_scan_chains.txt``), with 23,607 flops in all (*provisional*).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock branch in the functional mode
     - Flops per chain
   * - 0 to 10
     - clk_core
     - 1,728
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
A credit can send a block 11 core cycles later at the earliest, so the adapter's buffer must hold that loop's blocks besides its own margin.
The whole credit protocol, the egress order and the outcome where requests meet are in the interface description, sections Egress and Where requests meet.

The register port is a four-phase request and acknowledge handshake on clk_mgmt with a 16-bit byte address and 32-bit data.
Its protocol and the register map are in the interface description, sections Register port and Registers.

Latency for the timestamp unit
------------------------------

The chip's timestamp unit subtracts the block's latency for PTP transparency.
That latency is 14 core cycles, counted from the stamp of the later block of each pair to the core cycle of the bank write in the client buffer (specification, section Latency).
A block's stamp is the core cycle in which its last bit is in the ingress register.
It is the same for every block from lock to lock, and the ``LATENCY`` register reports the largest and smallest value seen.

The run ``test=relock,seed=2`` of the top-level testbench in the whole sign-off of run 13 (RTL of commit 22f3d7e) printed ``latency_cycles`` 14 and ``latency_spread_cycles`` 0 (*provisional*, to be measured again on the release RTL with the pooled client buffer).

Power and IR drop
-----------------

The sign-off command's power check runs the testbench's sustained workload (``test=workload``) on the final netlist with extracted parasitics, at the typical corner in the functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power at the workload, TT, func
     - 154.4 mW, 99.3 mW of it in the 22 SRAM macros
     - Whole sign-off of run 13, ``test=workload,seed=1``, layout of commit 4eeb0b9 (*provisional*)
   * - Static drop, VDD
     - 2.53% of the 0.7 V supply (17.7 mV), 84% of the 3% limit
     - Run 12, build ``pdnB``, and the whole sign-off of run 13 (*provisional*)
   * - Static drop, VSS
     - 2.28% (16.0 mV), 76% of the 3% limit
     - Run 12, build ``pdnB``, and the whole sign-off of run 13 (*provisional*)

The power figure comes from the layout before the client buffer was pooled, which has about 14% fewer cells than build ``cbufP``, so the release build needs its own power check.
The drop is static, with ideal supplies on the M9 pins and 1.5 mW for each macro, and its worst point is at the south client-buffer macro of bank 3.
Drops at the chip and block levels add, so the drop of your grid at the block's pins must stay within your budget less the block's share above.
Dynamic drop has not been analysed.

Views, modes and corners
------------------------

``make handoff`` collects the views into ``build/fxdm/handoff/`` and checks them against the layout.
Which view covers which mode and corner, and how to time the shift mode flat, is in the hand-off views description, sections Modes and corners and Constraints.

Beside the divider edge table (see Resets), ``make handoff-reports`` writes the table Slack between clock domains to ``runs/``.
It gives the worst slack and endpoint count of every path group between clk_core, clk_half, clk_qtr and clk_mgmt at SS and FF, for setup and hold.
Shift mode has no such group, since every register runs on clk_scan in it.
On build ``cbufP`` every group met setup and hold at both corners, the tightest being the hold from clk_core to clk_half at FF with 29.6 ps.

Known limits of the release
---------------------------

The block is not signed off.
The items below are open in the sign-off's pending list, in the design review or in the newest build.

.. list-table::
   :header-rows: 1

   * - Limit
     - What it means at the chip top
     - Source
   * - DRC rule M6.W.2: 443 M6 pads of the grid's via stacks from M5 to M8 are wider than 0.64 um
     - The GDS breaks one rule of the kit until the grid with M7 straps is built, and the static drop then changes
     - Sign-off pending list, run 13
   * - Queue depth of review case R2-1, still listed as pending
     - The pooled client buffer is meant to close it, and the release build's sign-off must show it
     - Sign-off pending list, design review (Second review)
   * - A client withheld to 256 blocks and then given credit cannot drain while a client on 35 slots runs at its full rate, and loses the blocks beyond its 256
     - A client whose credit was withheld until its queue filled drains only as fast as the other clients leave bank reads free
     - Design review, case R3-1
   * - clk_core latest sink 352.9 ps at SS, over the 350 ps target
     - The clock figures above change with the release build
     - Clock report of build ``cbufP``
   * - Shift-mode hold in build ``cbufP`` misses by 34.0 ps at SS, at the removal check of rst_core_n into the clk_mgmt-side reset synchronizer
     - The constraints now bound that functional path by a quarter-rate period to give the layout room, and the release build must close it
     - Run 14
   * - Static drop leaves 0.47% of margin on VDD, and dynamic drop is not analysed
     - Keep your grid's drop at the block's pins small
     - Run 12
