Khunjerab-FXDM specification
============================

Khunjerab-FXDM demaps one 200G FlexE group, carried as two 100G FlexE instances over OTN, into up to eight client queues.
The block is flat, in ASAP7, with 22 SRAM macros, and runs at 1062.5 MHz.
This document is the specification that the RTL, the reference model and the testbench are written from.
The ports and registers, and what you see at them, are in the interface description (``interface.rst``).

Data flow
---------

Each instance enters on the west edge as a 128-bit payload word per core cycle, with valid and frame start.
Its ingress unit finds the 66b block boundaries and delivers up to two blocks per core cycle.
Its overhead unit marks the overhead blocks and extracts the group and instance numbers and the calendars.
The two deskew buffers hold each instance's blocks until both instances are locked.
Realignment then reloads both read pointers in one core cycle, and from then on block *j* of both instances leaves as a pair.
The pairs are widened to an eight-lane word on the half-rate clock, numbered with their group calendar slots, and given their clients.
The write crossbar rotates each word onto the eight client-buffer banks, and the read scheduler sends the blocks east on four lanes against per-client credits.

Stream format
-------------

Bit order
~~~~~~~~~

Bit 0 of an ingress word is the first bit in time.
A 66b block is written ``b[65:0]`` with ``b[0]`` first in time.
The sync header is ``b[1:0]``.
A value of 2'b01 marks a data block and 2'b10 a control block, and 2'b00 and 2'b11 are invalid headers.
Egress lanes carry each block in the same form.

Instance stream
~~~~~~~~~~~~~~~

Each instance carries an overhead block followed by 20 *N* calendar blocks, repeated.
*N* is the number of calendar repetitions, which the register ``CAL_REPS`` sets (1023 by default, as FlexE uses).
The calendar blocks run through slots 0 to 19 of the instance, *N* times in turn.
Eight overhead blocks, at positions 0 to 7, form an overhead frame, and 32 frames form a multiframe.

Overhead blocks
~~~~~~~~~~~~~~~

Only positions 0, 1 and 2 carry fields.
Positions 3 to 7 are management channel data blocks, which the block forwards to no client and does not read.

.. list-table::
   :header-rows: 1

   * - Position
     - Header
     - Field
     - Bits
   * - 0
     - control (10)
     - block type 0x4B
     - b[9:2]
   * - 0
     -
     - C, calendar in use (0 is A)
     - b[10]
   * - 0
     -
     - OMF, 0 in frames 0 to 15 and 1 in frames 16 to 31
     - b[11]
   * - 0
     -
     - group number
     - b[33:14]
   * - 0
     -
     - O code 0x5
     - b[37:34]
   * - 1
     - data (01)
     - instance number
     - b[9:2]
   * - 1
     -
     - C, second copy
     - b[10]
   * - 2
     - data (01)
     - calendar A client number for slot *f*
     - b[17:2]
   * - 2
     -
     - calendar B client number for slot *f*
     - b[33:18]
   * - 2
     -
     - C, third copy
     - b[34]
   * - 2
     -
     - CRC-16
     - b[65:50]

All other bits are reserved and sent as 0; the receiver ignores them.
In frame *f* of a multiframe, with *f* from 0 to 19, position 2 carries the calendar entries of instance slot *f*.
Frames 20 to 31 carry no calendar entry.
The C value of a frame is the majority of its three copies.

The CRC-16 covers bits b[65:2] of positions 0, 1 and 2, in that order and in bit order within each block, with the CRC field taken as zero.
The generator polynomial is x^16 + x^15 + x^2 + 1 (0x8005).
The register starts at zero, and for each bit *m* it is shifted left by one and XORed with 0x8005 when *m* XOR its old bit 15 is 1.
The final register value is placed with its bit *k* in b[50 + k].

A client number of 0x0000 marks an unused slot and 0xFFFF an unavailable slot.

Group calendar
~~~~~~~~~~~~~~

The group calendar has 40 slots.
Group slot 2 *k* is slot *k* of the instance with the lower instance number, and group slot 2 *k* + 1 is slot *k* of the other instance.
A calendar round is the 40 group slots 0 to 39 in turn.
A slot goes to client *i* when its client number equals ``CLIENT_NUM[i]``, the lowest *i* winning when several match.
An unused or unavailable slot, or one that matches no client, is deleted.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - clk_core
     - pin
     - 941 ps
     - Ingress, overhead detection, deskew, realignment, widening input, narrowing, client buffer, egress
   * - clk_half
     - divide by 2 of clk_core
     - 1882 ps
     - Deinterleaver, write crossbar, widening register
   * - clk_qtr
     - divide by 4 of clk_core
     - 3764 ps
     - Overhead fields and CRC, calendar tables, configuration and status registers
   * - clk_mgmt
     - pin
     - 5 ns
     - Register port handshake
   * - clk_scan
     - pin
     - 10 ns
     - Every register in scan shift

The divider is a two-bit core-clock counter next to the clock root.
The half-rate and quarter-rate clocks are registered from it, so that both rise at the core edge where the counter wraps to zero.
That edge starts a core cycle of phase 0, and the following cycles have phases 1, 2 and 3.
A half-rate cycle spans phases 0 and 1, or 2 and 3, and the parity of a core cycle is bit 0 of its phase.
Each divider output drives a clock buffer wrapper, and the generated clock is defined at that buffer's output.

Both resets are asynchronous low-active inputs with a synchronizer per domain.
Every other register resets synchronously, since the kit's scan flip-flops have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - rst_core_n
     - 16 clk_core cycles
     - Core, half and quarter domains, the dividers, configuration and status registers
   * - rst_mgmt_n
     - 8 clk_mgmt cycles
     - The register port's clk_mgmt side

The dividers are cleared in the first two core cycles after the synchronized core reset asserts, and then run while it is held, so the half and quarter domains see at least two quarter-rate edges in reset.
They are cleared again for two cycles after the synchronized reset releases, because a four-state simulation from power-up would otherwise never give them a known value.
The core-domain reset is released at a core edge where both divided clocks rise, at most 17 core edges after rst_core_n rises, so the first core cycle out of reset has phase 0.
The half-rate and quarter-rate resets are released at that same edge, as seen by their own registers.
After every core reset the rising edges of clk_half and clk_qtr therefore coincide with the first core edge out of reset and with every second and fourth core edge after it.

There are two modes.
In func, scan_mode and scan_en are 0.
In shift, scan_mode is 1, the dividers hold their state, and each clock mux selects clk_scan.
There are 16 scan chains, stitched by location after placement, with a lockup latch wherever a chain changes clock branch.

Clock gating
~~~~~~~~~~~~

A register group that loads under a condition is clocked through a clock gate, fxdm_clock_gate, instead of a recirculation multiplexer in front of each flip-flop.
The gate is the kit's integrated clock gate: a latch that is open while the clock is low holds the enable, and an AND passes the next rising edge only if the held enable is high.
Its clock pin loads the tree about four and a half times as much as a flip-flop's, and an idle gate costs about as much internal power as two or three flip-flops, so a gate is used only where the bits behind it, times the share of cycles in which it stays closed, come to four or more.
Entries of an array that are too small for a gate of their own share one, whose enable is the OR of their load conditions, and each entry keeps its own condition in front of its flip-flops.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits per gate
     - Enable
   * - Bank-order queues, a row of eight entries
     - 24
     - A push writes an entry of the row, in an odd cycle
   * - Chunk lists, four entries
     - 20
     - A new chunk is linked behind one of the four
   * - Deskew staging and fetch entries
     - 75, 225
     - The entry loads from either source
   * - Calendar tables, one overhead frame's slots
     - 32
     - Calendar extraction of that frame, or reset
   * - SRAM macros
     - one macro
     - The macro's chip enable

A group that loads under several conditions has one gate, whose enable is the OR of them, and a data multiplexer stays where the sources differ.
A group with a synchronous reset has the reset ORed into its enable, so a gated register is cleared in every cycle of a reset, and the reset lengths in the table above still clear every register.
A gated register without a reset keeps its value while its gate is closed, as it did behind its multiplexer.
The value of every register in every cycle is unchanged from release 1.0, so nothing changes at the ports or in the registers.
Each macro's clock is gated with its chip enable, since the macro model charges every clock edge and an edge with the chip enable low changes nothing inside the macro.
The saving on the macros rests on that abstract model and is an estimate.

In func, scan_en is 0 and each gate follows its enable.
In shift, scan_en is 1, it drives the test enable of every gate, every gate is open, and every flip-flop shifts on clk_scan.

A gate stands beside its flip-flops as a sink of its clock tree.
The tree stage cuts the flip-flops of a larger gate into parts of at most 32 within a half-perimeter of 40 um, gives each part a copy of the gate on the same enable, and sizes every gate by its load, in the fastest threshold like the tree's buffers.
The tree builder balances each gate by the delay behind it, so the gate's clock pin is reached about one gate delay before the ungated registers around it, and a gated register about when they are.
The insertion delay limits (350 ps for clk_core, 420 ps for clk_half and clk_qtr) and the 80 ps skew limit, within each domain and at every register or gate where core, half and quarter rate meet, apply to gated and ungated registers alike, at both corners.

The kit's gate checks its enable for setup and hold against the rising edge at its clock pin, and its setup time (47 to 74 ps at SS) is about 40 ps more than a flip-flop's.
That pin is reached one gate delay earlier than the flip-flops behind it, so an enable has about the gate delay plus 40 ps less than a flip-flop's data input.
Enables are computed from the same registers as the multiplexer selects of release 1.0.
An enable of a gate on clk_core that is launched on clk_half or clk_qtr, or one on clk_qtr launched on clk_core, has one core period, as every path between these domains has, and it is reported with the other paths between domains in the domain slack report.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Ingress, two
     - fxdm_ingress
     - core
     - Ingress register, block lock, gearbox, frame-start counter
   * - Overhead, two
     - fxdm_ohlock
     - core, qtr
     - Overhead frame and multiframe lock, block tags (core), CRC-16, calendars A and B, C, group and instance numbers (qtr)
   * - Deskew, two
     - fxdm_deskew
     - core
     - Three-block words with parity and stamps, three 64x256 macros, bypass, unpacking
   * - Realignment
     - fxdm_align
     - core
     - Group qualification, instance order, write anchors, one-cycle reload of both read pointers, pair release
   * - Widening
     - fxdm_widen
     - core to half
     - Overhead pair removal, packing of two core cycles of pairs into eight lanes
   * - Deinterleaver
     - fxdm_deint
     - half
     - Slot numbering, calendar switch, client lookup, deletion, round offset
   * - Calendar tables
     - fxdm_caltab
     - qtr
     - Group calendars A and B (40 slots each, client index and valid), client number match
   * - Write crossbar
     - fxdm_xbar
     - half
     - Lane rotation onto banks, queue push order
   * - Client buffer
     - fxdm_cbuf, fxdm_cbuf_bank
     - core
     - Narrowing register, eight banks, bank-order queues, read scheduler, credits, egress alignment, latency monitor
   * - Register port
     - fxdm_regs
     - mgmt, qtr
     - Four-phase handshake, register file, counters, interrupt
   * - Clock and reset
     - fxdm_clkgen
     - core
     - Dividers, clock muxes, reset synchronizers, phase and cycle counters

SRAMs, clock gates, clock muxes, the divider registers and output buffers and synchronizers sit behind the wrappers fxdm_sram_64x256, fxdm_sram_256x34, fxdm_clock_gate, fxdm_clock_mux, fxdm_clock_register, fxdm_clock_buffer and fxdm_sync.
The divider registers are one kit flip-flop type that synthesis uses nowhere else.
Its simulation model updates the output in the same simulation step as the core edge, so that a zero-delay gate-level simulation samples the crossings from core to half and quarter rate as the balanced clock trees do.

Size
~~~~

The client buffer has eight banks (the parameter BANKS).
The crossbar can deliver a word of eight blocks in one half-rate cycle, and a bank writes one block a half-rate cycle, so six or seven banks would have to hold some blocks back for a later cycle.
That would break the constant latency of 14 core cycles, which the timestamp unit relies on, so eight banks were kept.

The first estimate was about 48,000 cells.
Synthesis of the release 1.1 RTL gives 120,489 cells and 23,645 registers, of which 80,504 cells and 13,647 registers are in the client buffer.
Most of the difference is per register, since the kit's flip-flop has only an inverted output and no enable:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.0
     - Release 1.1
   * - Flip-flops
     - 23,645
     - 23,645
   * - Inverters, mostly one on each flip-flop output
     - 29,245
     - 26,521
   * - AO32 cells, mostly the enable multiplexer in front of a flip-flop
     - 26,591
     - 19,550
   * - Clock gates
     - 0
     - 702
   * - Other logic
     - 50,691
     - 50,071
   * - Total
     - 130,172
     - 120,489

The bank-order queues alone hold 6,144 of the registers, and the chunk lists 2,880.
Their entries are three and five bits wide and each loads under its own condition, so they keep their multiplexers behind a gate per row or per four entries.
A gate per entry takes the design to 103,509 cells, but its 2,048 queue gates cost about as much clock power as the flip-flops they stop, and they added a level to the clock tree.
Synthesis keeps each register in the polarity of the source: it can store the complement only in a design with one clock and no clock multiplexer cell, and the sign-off's comparison with the RTL fails a register without reset that holds the complement.

RTL freeze
----------

Release 1.1 froze the RTL again at commit af52600, the last change to ``rtl/``.
Release 1.0 was frozen at 2a578d0, and release 1.1 changed it for the clock gates alone, with the reasons in the commit messages: scan_en reaches every unit as the gates' test enable, register groups that load under a condition are clocked through gates (section Clock gating), each SRAM macro's clock is gated with its chip enable, the client buffer's small entries share gates after the review of the gating (finding R4-4), the realignment counter took its multiplexer back after the clock report showed 83.5 ps of skew from the quarter-rate clear into its gate, and the arrays whose entries load on different gated clocks were packed after the sign-off's comparison with the RTL read them as memories that it could not map.
The scheduler, the bank mapping and the egress order are those of release 1.0, and so is the value of every register in every cycle.
At this commit every testbench run and unit case passes, coverage meets its target, and the mutant check passes over all modules and in control logic.

Release 1.0 was frozen first at 22f3d7e and changed three times before 2a578d0, twice for a failing test and a review finding and once for a timing report.
The client buffer's fixed regions dropped blocks before a client held 256 (second review case R2-1, the R2-1 cases of the client buffer's unit testbench), so its entries are now pooled in chunks with a floor of three (review findings DR-12 and DR-13).
The review of that allocation then showed a client with credit losing blocks to a client that drained a long backlog (finding R3-1, case R3-1 of the same testbench), so a read window of five or more positions now goes first at equal positions.
In the larger outline that the pooled buffer needs, the paths from eg_credit to the credit counters missed setup by 14 to 25 ps after routing, since the counters stand with the scheduler far from the pins, so the credits are now registered at the port.
A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, named in its commit message.
