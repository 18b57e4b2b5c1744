Khunjerab-FXDM floorplan
========================

The block is a flat ASAP7 layout with 22 SRAM macros on the north and south core edges and the datapath in the band between them.
Data enter on the west edge, pass the deskew macros, turn to the half-rate clock in the control column, and leave through the client-buffer macros on the east edge.
The 528-bit widening and narrowing buses therefore stay in the band and never cross a macro.
The scripts in ``flow/`` build this floorplan by query from the synthesized netlist, and ``flow/settings.tcl`` holds every size used below.

Outline
-------

The core is a 2:1 rectangle, long side west to east, sized for 52% utilization counting macros, scan flops and tap cells.
The figures come from the synthesis of release 1.1 with its clock gates at commit 84c2ee4.
The RTL of release 1.3 synthesizes to 123,078 cells and 16,843 um2, 1.4% more, which leaves the outline as it is.

.. list-table::
   :header-rows: 1

   * - Contents
     - Area (um2)
   * - Standard cells after synthesis (120,025 cells, 703 of them clock gates)
     - 16,606
   * - Scan twins of 23,645 flops, 0.0729 um2 each
     - 1,724
   * - Tap and end cells
     - 342
   * - Six fakeram7_64x256 macros, 33.25 um by 46.80 um
     - 9,337
   * - Sixteen fakeram7_256x34 macros, 8.93 um by 42.00 um
     - 6,001
   * - Total
     - 34,010

At 52% this asks for 65,404 um2, or 361.7 um by 180.8 um.
Both sides are rounded down to a multiple of 2.16 um, the common pitch of the 0.27 um rows and the 0.048 um M4 tracks, so that a macro flush with either core edge keeps its pins on track.
The core is 360.72 um by 179.28 um (64,670 um2, 52.6%), with a 2.16 um margin to the die on every side, so the die is 365.04 um by 183.60 um (67,021 um2).
``scripts/check_floorplan.py`` holds the starting utilization to 52% within two points, so you must derive the outline again if a later synthesis moves the area by more than about 4%.

Regions
-------

The macro regions are as wide as their macros and pin channels, rounded up to whole sites.
The rest of the width is shared by the three logic columns in the proportion 36 : 24 : 28.

.. list-table::
   :header-rows: 1

   * - Region
     - From west (um)
     - Contents
   * - West band
     - 0 to 54.3
     - Ingress and block lock, instance 0 north and instance 1 south, overhead detection
   * - Deskew
     - 54.3 to 172.2
     - Three 64x256 macros of instance 0 on the north edge and three of instance 1 on the south edge, deskew logic and widening in the band
   * - Control column
     - 172.2 to 208.4
     - Clock root and dividers at the south edge, register port at the north edge, calendar tables, overhead processing, deinterleaver
   * - Client buffer
     - 208.4 to 318.5
     - Bank *b* in the *b*-th slot from the west, its low macro on the north edge and its high macro on the south edge, write crossbar in the band
   * - Egress column
     - 318.5 to 360.7
     - Bank-order queues, read scheduler, credits and egress registers along the east edge

Macros
------

``flow/macros.tcl`` finds the macros by master and sorts them by name.
A deskew macro belongs to the instance named in ``u_deskew0`` or ``u_deskew1``, and a client-buffer macro to the bank and half named in ``g_bank[b]`` and ``u_low`` or ``u_high``.
The script stops if it finds anything but 6 and 16 macros.

Every macro lies flush with the north or south core edge and is fixed.
All signal pins of both macros are on M4 at the left edge of the LEF view, so the orientation decides which way they face:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
     - Pin channel
   * - fakeram7_64x256 (deskew)
     - R0
     - West, towards the ingress side
     - 6.0 um (6.048 um in sites), west of each macro
   * - fakeram7_256x34 (client buffer)
     - MY
     - East, towards the egress column
     - 4.8 um (4.806 um in sites), east of each macro

Each channel carries a soft placement blockage, so global placement leaves it to the pin wiring, while repair may still put the hold buffers of the macro inputs there later.
Each macro has a 1.08 um halo, within which the rows are cut.
The tap inserter places end cells at both ends of every row, so the short rows of the channels have taps too.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
   * - Ingress, instance 0
     - ig0_data, ig0_valid, ig0_fs
     - West, north half
   * - Ingress, instance 1
     - ig1_data, ig1_valid, ig1_fs
     - West, south half
   * - Egress
     - eg_data, eg_client, eg_valid, eg_ready, eg_credit
     - East
   * - Register port
     - reg_*
     - North, over the control column
   * - Clocks and resets
     - clk_core, clk_mgmt, clk_scan, rst_core_n, rst_mgmt_n
     - South, middle of the control column
   * - Test
     - scan_in on the west side of the clocks, scan_out, scan_en and scan_mode on the east side
     - South, control column

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails on the rows
     - 0.018
     - 0.54
   * - M5
     - Vertical straps
     - 0.12
     - 5.4
   * - M6
     - Horizontal straps
     - 0.288
     - 5.4
   * - M7
     - Vertical straps, joining M6 to M8
     - 0.544
     - 21.6
   * - M8
     - Horizontal straps, between the M6 pairs
     - 1.2
     - 10.8
   * - M9
     - Vertical straps and the block's supply pins
     - 1.6
     - 21.6

Each layer of the grid connects only to the layers next to it.
The M8 straps run parallel to M6, and a via stack from M8 down to M5 would leave an M6 pad as tall as the 1.2 um M8 strap, over the 0.64 um maximum width of M6 (rule M6.W.2, which the first grid broke 443 times).
Vertical M7 pairs therefore cross both the M6 and the M8 straps and carry the current between them.
They are 0.544 um wide, the widest M7 width in the kit's table below the limit, and stand 21.6 um apart, which leaves most of M7 to signals.
With pairs every 10.8 um the static drop read 0.90% on VDD, against 2.53% for the first grid, but the egress ports' paths lost about 15 ps of setup to the blocked M7 tracks, and half the straps carry the current with room to spare.
Each M8 pair is centred in the 4.7 um gap between two M6 pairs, so its vias to M9 and to M7 stay clear of the M6 straps, and the pairs take every second gap, starting with the second from the south edge, so the outer rows of the macro rows lie within 8 um of an M8 pair.
The vias from M6 to M7 and from M7 to M8 use a cut pitch of 0.078 um and those from M8 to M9 a cut pitch of 0.114 um, as the kit's spacing rules above M6 need.
The SRAM supply pins are M4 bars across the whole macro, which a macro grid of M5 straps (2.16 um pitch) joins to the M6 straps above it.
Signals use M1 to M7.

Scan
----

Synthesis maps every flop to a plain cell, and ``flow/scan_swap.tcl`` replaces each one that has a scan twin by that twin, under the same name, right after the macros are placed.
The asynchronous set and reset flops of the reset synchronizers have no twin, and the plain synchronizer flops are kept out of the chains, so no chain starts or ends on a synchronizer stage.

``flow/scan_stitch.tcl`` stitches 16 chains after the first global placement.
It groups the scan flops by the clock mux that heads their clock branch, and every chain stays on one branch, so no chain needs a lockup latch.
Each branch starts with one chain, and each further chain goes to the branch with the longest chains.
A branch is cut into vertical strips of equal count, and each chain snakes through its strip in 5 um bands, ending at the south edge where the scan outputs are.
Chains are numbered core, half-rate, quarter-rate and management in that order, so the management chain is always chain 15, which the functional constraints time against clk_mgmt.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock branch
     - Flops per chain
   * - 0 to 10
     - clk_core
     - about 1,740
   * - 11, 12
     - clk_half
     - about 1,070
   * - 13, 14
     - clk_qtr
     - about 1,200
   * - 15
     - clk_mgmt
     - 69

Clock trees
-----------

The clock pins are at the middle of the south edge.
The core clock mux, the divider registers with their buffers and muxes, and the reset synchronizers are moved next to the pins before the trees are built, so that the core tree and the divided trees leave from one place.
The core registers hang on a root buffer of their own beside the core mux, and the trees are built from that buffer and from the half-rate, quarter-rate and management muxes.
The tree builder aims at 70 ps of slew, which builds the tree of the quarter-rate registers, in the west half and far from the clock pins, five levels deep.
The divided trees start about 120 ps after the core tree, behind a divider register and two gates, so delay buffers at the core root bring the latest core register to within 50 ps of the latest divided register.
No buffer takes the core tree past 355 ps by the placement estimate, because that estimate reads the routed core tree 9 to 18 ps late and the limit is 350 ps.
A whole buffer moves the tree by about 14 ps, so the last one takes the size and threshold that bring the latest core register closest to its aim within that cap.
In build ``r14`` one buffer, a BUFx3 in the low threshold, leaves the latest core register at 349.3 ps by that estimate, 51.7 ps ahead of the latest divided register, and the routed core tree ends at 337.4 ps at SS.

The clock gates, those of the macros included, are sinks of their trees.
Before the trees are built, the flip-flops of each gate are cut into parts of at most 32 within a half-perimeter of 40 um, and each part gets a copy of the gate on the same enable, at the middle of its flip-flops.
Each gate is then sized x1 to x4 by its load, in the fastest threshold like the tree's buffers.
The tree builder balances every gate against the ungated registers by the delay behind it, so a gate's clock pin is reached about one gate delay (37 ps at SS) before the flip-flops around it.

Spare cells
-----------

The layout carries 36 clusters of spare cells, so that you can make a small change later in the metal layers alone.
``flow/spares.tcl`` adds them in the tree stage, after its repair and detailed placement, in the sites that are left free, so no placed cell moves.
Each cluster's tie cell takes the free site nearest to its point on a regular grid over the core, and its other cells take the free sites nearest to the tie.
Routing, the routed repair and fill then run with the spares in place.
Cells are named ``spare_<cluster>_<kind>_<n>``, with clusters numbered row by row from the south-west corner.

The mix of a cluster was sized on the HIGH_WATER registers when they were added in release 1.2 (interface description, section High-water marks).
In that synthesis one client's 9-bit register took 9 flops, 45 gates of next-state logic (15 inverters, 17 AND-OR and OR-AND gates, 9 NOR and OR gates, 2 AND and majority gates and 2 buffers) and about 5 gates of the read multiplexer, so each register bit costs a flop and five or six gates.
A cluster holds a change of four such bits in the simple gates below.
Complex gates are replaced by an AOI or OAI gate and an inverter, and the kit has no multiplexer cell, so an AO22 gate with a spare inverter on its select serves as one.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
   * - ``inv``
     - INVx2_ASAP7_75t_R
     - 6
   * - ``buf``
     - BUFx4_ASAP7_75t_R
     - 2
   * - ``nand``
     - NAND2x1_ASAP7_75t_R
     - 3
   * - ``nor``
     - NOR2x1_ASAP7_75t_R
     - 2
   * - ``aoi21``, ``aoi22``
     - AOI21x1_ASAP7_75t_R, AOI22x1_ASAP7_75t_R
     - 2 each
   * - ``oai21``, ``oai22``
     - OAI21x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R
     - 2 each
   * - ``mux``
     - AO22x1_ASAP7_75t_R
     - 2
   * - ``flop``
     - SDFHx1_ASAP7_75t_R, the scan flop of the chains
     - 4
   * - ``tiehi``
     - TIEHIx1_ASAP7_75t_R, a spare constant 1
     - 1
   * - ``tielo``
     - TIELOx1_ASAP7_75t_R, which ties every spare input
     - 1

All spares are regular threshold, like most of the logic, and the 36 clusters leak about 0.2 uW at the typical corner.

The pitch follows from the wire that a setup path can afford at the slow corner.
Paths into the client count registers, which the HIGH_WATER logic reads, had a median setup slack of 200 ps at SS on the release 1.1 layout against the 941 ps core period (76 ps at the tenth percentile).
A change through spares typically adds two gate levels, and a NAND2x1, AOI21x1 or OAI21x1 with a few fF of load takes 39 to 51 ps at SS, so two levels cost about 90 ps.
With the 20 ps that repair keeps in hand, about 90 ps is left for the wire to the cluster and back.
A BUFx2-sized driver on M2 to M4 wire (the platform's ``setRC.tcl`` gives 34 ohm and 0.176 fF per um on average) adds the delays below at SS, so each leg may be about 47 um long.

.. list-table::
   :header-rows: 1

   * - Wire (um)
     - 25
     - 50
     - 100
     - 200
   * - Added delay (ps)
     - 21
     - 49
     - 104
     - 234

A square grid of pitch *p* leaves a point at most *p* from its nearest grid point, measured along x and y, and a cluster spreads over about 5 um, so the pitch is 40 um.
This gives 9 by 4 clusters at 40.08 um by 44.82 um over the 360.72 um by 179.28 um core.
Points that fall on a macro move into its pin channel or the nearest open row.
In the final DEF of build ``r13`` every row site, channels included, lies within 42.5 um of a cluster's tie cell, and every cell of a cluster within 6.3 um of its tie cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 36
   * - Spare gates
     - 828
   * - Spare flops
     - 144
   * - Tie cells
     - 72
   * - Area
     - 138.6 um2

Every input but the flops' clock is tied to the cluster's TIELO cell, and every output is left open.
The flops' clock pins join the nearest leaf net of the ungated core clock tree, because a register with a tied clock is an unclocked register to the timer, and the sign-off's check of unconstrained logic fails on it.
In build ``r13`` the 144 flops hang on 38 of the 123 leaves.
Their data, scan data and scan enable are tied low, so they never toggle and cost only the clock pin's power.
The gates and the tie cells are dont_touch, so that repair never sizes, moves or removes them.
The flops are not, because a dont_touch flop stops the clock tree builder if a later stage runs it.
To use a spare flop on another clock, you move its clock pin to the nearest leaf net of that domain whose sinks arrive close to the branch mean.
The spare flops are in no scan chain, and the scan shift check leaves them out, so a change that keeps a flop out of the chains leaves its scan enable tied low.

Running the flow
----------------

You build each stage with make, and a stage is redone only when the content of its inputs changes:

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``build/fxdm``
   * - ``make synth``
     - ``synth/fxdm.v``, the netlist, with ``units.rpt`` listing cells and area per unit
   * - ``make floorplan``
     - ``floorplan/2_1_macros.odb`` before the grid and ``2_floorplan.odb`` and ``.def`` after it
   * - ``make place``
     - ``place/3_1_global.odb``, ``3_2_scan.odb``, ``3_3_repair.odb`` and ``3_place.odb``, with ``3_place.def`` and ``3_place.v``, the timing reports and ``summary.rpt``
   * - ``make ci-flow``
     - All of the above, then the flow checks, the equivalence of ``3_place.v`` with the RTL and the floorplan check
   * - ``make image``
     - ``place/3_place.png`` and a small copy

The flow checks fail on an unconstrained endpoint or input, a constraint that matches nothing, a macro that is not fixed, not R0 or MY, outside the core or overlapping another, and a supply pin that is not on its net.
The floorplan check holds the placed DEF and the settings to the starting utilization, the macro edges, orientations, halos and pin channels, the pin edges above, the M1 to M7 signal layers with supply pins on M9, and the 16 chains from ``scan_in[i]`` to ``scan_out[i]`` through every scan flop.
