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
While the group is aligned, the lower instance is the one that was lower at the last realignment (``STATUS[9]``), whatever numbers arrive later, so the calendar keeps the order of the lanes, and equal numbers while aligned do not make the group calendar invalid.
While not aligned, the numbers as they arrive give the order.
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

Crossings between core and quarter rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core, half-rate and quarter-rate clocks come from one pin, and every quarter-rate edge is also the core edge that starts phase 0.
A path between these domains is timed as a synchronous path, on the shortest interval from a launch edge to a later capture edge, which is one core period (941 ps) between the core clock and either divided clock, and its hold is checked at the edge that both clocks share.
The clock trees keep the skew at every register of such a crossing within 80 ps at both corners, so static timing proves setup and hold, no register can go metastable, and no synchronizer or handshake is needed.
Only clk_mgmt, which has no fixed phase to the others, crosses through synchronizers (interface description, section Register port).

The register file reads the status counters of the core domain in this way, and release 1.2 adds the client buffer's high-water marks (section High-water marks).
Their 72 bits go from registers on the gated core clock of the client counts, through the register file's 8:1 selection, into its read data register on clk_qtr, which loads at the access edge of a read.
The marks load at the core edges that start phases 0 and 2, and the access edge starts phase 0, so a read takes the value that the marks loaded at the phase 2 edge two core cycles before, and what they load at the access edge itself reaches only the next read.
All nine bits of a mark load at one edge and are taken at one edge, so a read gets one whole value.
Since the marks change only at every second core edge, the path has two core periods in operation, but it is timed as one, like the ``OVERFLOW`` counters, which can change at every core edge.
No multicycle path is written for it, because the constraints do not see the gate's enable.

The clear goes the other way, from a quarter-rate register into the marks and the counters on the core clock.
It is high for the one quarter-rate cycle after the access edge of the clearing write, and it also has one core period.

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
     - Narrowing register, eight banks, bank-order queues, read scheduler, credits, egress alignment, latency monitor, high-water marks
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

Ingress and block lock
----------------------

The ingress register captures ig_data, ig_valid and ig_fs every core cycle.
The cycle in which a word is in the ingress register is its ingress cycle.
A block's stamp is the ingress cycle of the word that holds its last bit, counted modulo 32.

Block lock works on the candidate boundary, one bit position at a time.
While not locked, a block with an invalid header moves the candidate by one bit (a slip), at most once per word, and 64 valid headers in a row give lock.
The headers that follow a slip in the same word and in the next word were cut at the old boundary, so they are not counted.
While locked, 16 invalid headers within one window of 64 blocks drop lock, and the search starts again from the next bit position.
Lock is low from the core cycle in which the blocks of the word that holds the 16th would leave the gearbox, and none of that word's blocks is delivered.
The windows are fixed, one after another, and the first starts at lock.
Words with ig_valid low carry no bits and are skipped.

The gearbox keeps the bits that are left over from earlier words and delivers every block whose last bit is in the current word.
A word completes one or two blocks, so the gearbox delivers at most two per core cycle.
Each block leaves the gearbox exactly two core cycles after its stamp, whatever the valid pattern, and only while block lock is held.
Frame starts (ig_fs with ig_valid) are counted in a 16-bit wrapping counter per instance.

Overhead lock
-------------

The overhead unit looks at every block that the gearbox delivers.
A candidate frame start is a control block with type 0x4B and O code 0x5.
While not frame locked, a candidate starts a count, and a second candidate exactly 8 (20 *N* + 1) blocks later gives frame lock.
Frame lock is lost after five frame starts in a row are missed at their expected position, and one core cycle after block lock is lost.
Only one count runs at a time, and when a missed frame start ends a count or frame lock, a candidate that follows it in the same core cycle starts a new count at once.
While frame locked, every block at an overhead position is tagged as overhead, and the count gives its position 0 to 7.

Frame 0 of a multiframe is the first frame with OMF at 0 after a frame with OMF at 1.
Multiframe lock is gained when the next OMF change, from 0 to 1, comes exactly 16 frames after frame 0, and lost when two frames in a row carry the wrong OMF, or with frame lock.
A frame whose start is missed carries no OMF, so it counts as neither right nor wrong while multiframe locked, and while searching it restarts the search for frame 0.
While multiframe locked, the position 0 block of frame 0 is tagged as the multiframe start.

Positions 0 to 2 of each frame go to the quarter-rate part, which checks the CRC.
A frame goes there only if its position 2 block leaves the gearbox while frame lock is held.
The quarter-rate part takes it at the first quarter-rate edge that comes two or more core cycles after the start of the core cycle in which that block leaves the gearbox, and a good frame's fields are in the registers from the next quarter-rate edge, 6 to 9 core cycles after the start of that core cycle.
A frame with a CRC error is counted, and none of its fields is used.
A frame with a good CRC updates the group and instance numbers and the C value, and, in frames 0 to 19, the two calendar entries of its slot.
The instance's calendars are valid once all 20 slots have been received with a good CRC since multiframe lock was gained, and become invalid when multiframe lock is lost.

Deskew and realignment
----------------------

Each deskew buffer writes the blocks of its instance, three to a word, into its three 64x256 macros, word *w* in macro *w* mod 3.
A word holds three blocks of 66 bits, each with two even parity bits (bit 66 over b[32:0] and bit 67 over b[65:33]), its stamp and its tags.
The buffer holds 192 words, or 576 blocks.
Every macro alternates write and read cycles, so a write and a read never meet on one macro.
A block that is read out before its word has reached the macro is taken from the bypass registers.

Realignment needs both instances in multiframe lock with valid calendars, equal group numbers and different instance numbers.
It then waits for the multiframe start of each instance, takes the buffer address of each as an anchor, and in one core cycle reloads both read pointers to the anchors.
If the two multiframe starts are more than 570 blocks apart, the later one is used with the next multiframe start of the other instance, and the usable skew between the instances is therefore 570 blocks (about 290 core cycles).
The swap is set at the reload, so that pair lane 0 always carries the instance with the lower instance number.
It holds while the group stays aligned, so instance numbers that change meanwhile change neither the lane order nor ``STATUS[9]``.
A group or instance mismatch is shown in ``STATUS``, and the block does not realign while it lasts.

From the reload on, pair *j* holds block *j* after each anchor, and leaves exactly *D* = 6 core cycles after the later of its two stamps.
At most two pairs leave in one core cycle.
Loss of any lock on either instance stops the release, empties both buffers, and starts realignment again.
A group or instance mismatch, or a calendar that becomes invalid, does not stop a release that is running.
The buffer holds a lead of up to 578 blocks, the 570 blocks of skew accepted at the reload and 8 blocks of drift between the two valid patterns, and an assertion fires beyond it.

Widening, deinterleaving and bank rotation
------------------------------------------

The widening register gathers the pairs of the two core cycles of a half-rate cycle into eight lanes, in calendar order, with lane 0 first.
Overhead pairs are removed, so the lanes of one word always hold consecutive group slots.
Each lane keeps its block's core-cycle parity and stamp, and the lane that follows an overhead pair is marked as slot 0.

The deinterleaver numbers each lane with its group slot, looks up its client in the calendar in use, and marks unused, unavailable and unmatched slots invalid.
The calendar in use changes only at a multiframe start, when the deinterleaver copies the selected group calendar into its own table.
The C value that the lower instance received in the last good frame before the multiframe start selects the calendar for the whole multiframe that follows.
The overhead unit takes C only from good frames 16 to 31, so the value of the last good frame before a multiframe start holds until the middle of the next multiframe.
The deinterleaver reads it up to 290 core cycles after the start has passed the overhead unit, and frame 0 of the new multiframe must not replace it first.
The group calendar tables keep every calendar entry by instance, entry *m* of port *i* at position 2 *m* + *i*, and the instance order is applied where a table is read, so a change of order needs no rebuild.
Group slot 2 *m* + *k* is read from entry *m* of the lower instance for *k* = 0 and of the other instance for *k* = 1.
The tables are rebuilt in five parts of eight entries, one part each quarter-rate cycle, into a working copy that holds a mix of old and new entries for up to five quarter-rate cycles after one of its inputs changes.
The inputs are ``CLIENT_NUM`` and the calendar entries of both instances.
A change of any of them marks every part as stale, and a part is fresh again once it has been rebuilt.
Whenever no part is stale, the working copy is copied into the tables that the deinterleaver and the ``CAL_A`` and ``CAL_B`` registers read, so those always hold one whole set of inputs, the latest or the one before it.
At every multiframe start the deinterleaver copies the calendar that C selects, in the instance order of that moment, so a change of a table input next to a multiframe start never puts off a calendar switch.
A write to ``CLIENT_NUM`` therefore reaches the group calendars within six quarter-rate cycles of its access edge, and the data at the first multiframe start after that, and every multiframe goes by one calendar, with the old numbers or the new.
The group calendar is ready while both calendars are valid and the instance numbers differ or the group is aligned.
It becomes ready at the first copy of a whole rebuild made while that holds, six to ten quarter-rate cycles after it starts to hold, and falls one quarter-rate cycle after it stops, and a change of instance order does not lower it.
A calendar that is not ready is copied with every slot invalid, so its slots are deleted from the next multiframe start on.

A block in slot *s* is written to bank (*s* + *r*) mod 8.
The round offset *r* advances by one at each calendar round and is latched once per half-rate cycle, with the value that holds at the word's first lane.
The write crossbar is therefore a rotation of the eight lanes by (first slot + *r*) mod 8, and no two blocks of one word meet in a bank.

Client buffer
-------------

Each bank has two 256x34 macros, which hold a block and its two parity bits, 34 bits in each.
Each client keeps a 256-entry queue of 3-bit bank numbers, written in slot order, interleaved over eight 32-entry sub-arrays.

Chunk allocation
~~~~~~~~~~~~~~~~

The 256 entries of a bank form 32 chunks of eight entries, chunk *k* holding entries 8 *k* to 8 *k* + 7.
Entries are shared between the clients, because the bank follows the slot and not the client's own count, so a client's blocks do not fill the eight banks evenly.
In every bank, each client keeps a list of the chunks that it holds there, and the bank keeps the state in the table below.

.. list-table::
   :header-rows: 1

   * - State
     - Per
     - Bits
     - Meaning
   * - Free mask
     - bank
     - 32
     - Chunks that no client holds
   * - Next chunk
     - chunk
     - 5
     - The chunk that follows it in its client's list
   * - Head
     - client and bank
     - 5 + 3
     - Chunk and offset of the client's oldest block in the bank
   * - Tail
     - client and bank
     - 5 + 4
     - Chunk and offset of the client's next write, offset 8 when the tail chunk is full
   * - Chunk count
     - client and bank
     - 4
     - Chunks that the client holds in the bank, its tail chunk included

The list state takes 360 flip-flops a bank, or 2,880 for the eight banks, against 768 for the read and write pointers of the 32-entry regions of the first plan.

Each client has a floor of three chunks in every bank, which it can always take.
The chunks that a client holds count towards its floor, the tail chunk included, so its unused floor is 3 minus its chunk count, or 0 when it holds three or more.
The floors reserve 24 of the 32 chunks of a bank, and the other 8 are shared.

Within a half-rate cycle, a bank does at most one read and one write, each in its own core cycle.
The allocation always takes the read first and the write second, in whichever core cycle each is done, so a chunk freed by the read can be taken by the write of the same half-rate cycle.

* A read takes the entry at the client's head and advances the head offset.
  When it reads offset 7, the chunk returns to the free mask, the client's chunk count falls by one, and the head moves to the next chunk of the list.
  When that chunk was also the tail, the list is empty.
* A tail chunk that is not yet full is kept, even when every block written to it has been read, so a client keeps at least one chunk in a bank once it has written there, until that chunk is full and read out.
* A write first checks the queue limit.
  The client's blocks in the buffer are counted at the start of the half-rate cycle, over every bank, as the blocks written before it and not read before it.
  To that count are added the blocks of the same client that lie ahead of this block in the same crossbar word, that is in earlier slots of the same half-rate cycle, whether or not they are written.
  When the sum is 256 or more, the block is dropped.
* A write that passes the queue limit goes to the tail, at the tail offset, when the client has a tail chunk that is not full.
* Otherwise the write needs a chunk.
  It is given one when the client holds fewer than three chunks in the bank after the read, or when the free chunks after the read outnumber the unused floors of all eight clients after the read.
  The chunk given is the lowest-numbered free chunk, after the read.
  It becomes the client's tail, linked behind the old tail, or becomes head and tail when the list is empty, and the block is written at its offset 0.
* A write that is given no chunk is dropped.

A dropped block is counted in ``OVERFLOW[c]``, is never written and never enters the client's queue, and blocks already queued are kept.
The free chunks never number fewer than the unused floors, because a chunk beyond the floor is given only while they outnumber them, so a client below its floor always finds a free chunk.
A core reset empties every list and frees every chunk.
A block enters its client's queue only once its bank has written it, so it can be granted no earlier than the half-rate cycle after its write.

The write still takes place exactly 14 core cycles after the block's stamp.
The bank decides both the read and the write in the first core cycle of the half-rate cycle, from the read and the narrowing register that were loaded at its start, and updates its state once, at the end of that core cycle.
A write in the second core cycle uses the address decided in the first.

Queue depth
~~~~~~~~~~~

The floor gives three guarantees, which hold for every calendar, round offset and valid pattern.

* A client never loses a block while it holds no more than 16 blocks in a bank when a block arrives there, since the 17 blocks then span at most three chunks from any head offset.
  A client whose credit keeps pace with its slots has its blocks read a few half-rate cycles after their write, far below that, so it never loses a block, whatever the other clients hold.
* A client whose credit is withheld reaches 256 blocks, with its first drop at block 257, while no other client holds more than three chunks in any bank.
  Its fullest bank holds at most 66 of its 256 blocks, which span at most ten chunks from any head offset, and the seven beyond its floor fit in the eight shared chunks.
* With every client withheld from an empty buffer, each client fills its three floor chunks in its fullest bank before its first drop.
  Its first drop therefore comes no earlier than the block that would be the 25th in one of its banks, which for the worst calendar is block 97.
  A client that is withheld while it keeps a part-read tail chunk has at least 17 entries left in its floor, so its first drop comes no earlier than its 18th new block in one bank.
  Eight full queues cannot fit together under slot banking, whatever the allocation, since 8 x 256 blocks is the whole buffer.

The figures come from the generator ``scripts/cbuf_depth.py``, which searches every calendar, round offset and starting slot of a fill, and checks its search against a block-by-block count.
While a client is withheld, its slots fix the bank of each of its blocks, except at the start of a round.
A word that holds the end of one round and the start of the next is rotated with the old round offset, so the first 0, 2, 4 or 6 slots of a round keep the previous offset, as the valid pattern decides.
The table gives the worst case over these choices, which is why a calendar that uses slots 0 to 5 can fill one bank faster.

.. list-table::
   :header-rows: 1

   * - Calendar
     - Most blocks in one bank among 256
     - First block that is the 25th in a bank
   * - All 40 slots
     - 33
     - 188
   * - Slots 0 to 3 of every eight
     - 42
     - 172
   * - Every even slot
     - 40
     - 165
   * - Slots 0 to 9
     - 37
     - 169
   * - One slot from 0 to 5
     - 64
     - 97
   * - One slot from 6 to 39
     - 32
     - 193
   * - Slots *c*, *c* + 8, *c* + 16, *c* + 24 and *c* + 32, *c* from 0 to 5
     - 42
     - 161
   * - The same, *c* = 6 or 7
     - 35
     - 165
   * - Worst calendar
     - 66 (slots 0, 2 and 4)
     - 97 (one slot from 0 to 5)

Every bank does one write and one read in each half-rate cycle.
The narrowing register takes the crossbar's word at phase 0 or 2, and a block is written in the core cycle of its own parity, so every block is written exactly 14 core cycles after its stamp.
The read takes the other core cycle of the half-rate cycle.

The read window of a client is its next eight queue entries, up to the first bank that repeats and up to its credit.
For each bank and half-rate cycle the scheduler grants the request that lies nearest the head of its window.
A block at window position *k* can leave only together with the *k* blocks before it, so a nearer request is never the less useful one, and a request at the head always makes progress.
Requests at equal positions go first to a client whose window holds five or more positions, then to the client with the oldest queue, and the remaining ties go in a rotating order that advances each half-rate cycle.
A busy client's window grows to five positions as soon as it falls behind, so a client with a long backlog cannot hold it off a bank for long.
A client reads the longest prefix of its window whose banks it was given, so its blocks always leave in queue order.

The age of a queue is estimated as the client's queue count divided by its arrival rate, the number of blocks that it received in a window of 64 half-rate cycles, both as the interface description defines them (section Egress).
The division is done on base-2 logarithms with three fraction bits, and every pair of clients is ranked one core cycle ahead of the grant, so that the grant itself compares single bits.
A client that received no block in the last window counts as a rate of one.
Age is used rather than length because a one-slot client that is as far behind as a four-slot client holds only a quarter as many blocks, and ranked by length it keeps losing its head bank to the larger clients.

A client whose backlog lags far behind competes for its head bank with the current blocks of the others, and the banks have only a quarter of their reads to spare at the full rate.
Take one client on the 35 slots outside slots 0, 8, 16, 24 and 32 and a second client on those five.
When the second is withheld to 256 blocks and then given credit, ranking by age alone gives it every bank that both want, so the first reads about one block a cycle and loses a third of its blocks.
With a window of five positions first, the first client loses nothing, and the second cannot drain its backlog while the first runs at its full rate, so it holds about 256 blocks and loses the blocks that arrive beyond them.
A client's stall therefore never costs another client a block, and the stalled client drains as far as the banks have reads to spare.

The egress stage takes the blocks read in one half-rate cycle, orders them by client index, lowest first, and within a client by queue order, and sends them on lanes 0 to 3 in the second half-rate cycle after the read, the first four in its first core cycle and the rest in its second.
A client's blocks thus leave in lane order within a cycle and in cycle order between cycles.
A block is on the egress lanes 4 or 5 core cycles after the start of the half-rate cycle in which its bank is read, which is 3 to 5 core cycles after the bank read itself.

Credits
~~~~~~~

Each client has a credit counter of 10 bits, which saturates at 1023.
eg_credit adds 0 to 7 credits to each client in every core cycle in which eg_ready is high, and each block sent takes one.
The credits of a cycle are taken into a register beside the pins and added to the counters one cycle later, so that the paths from eg_credit, which the specification gives 425 ps of the cycle outside the block, end at that register.
eg_ready is low from the start of a core reset until the counters accept credit, and the rate adapter must then cancel its outstanding credit and grant its free space afresh when eg_ready rises.

High-water marks
~~~~~~~~~~~~~~~~

Release 1.2 keeps for each client the largest number of blocks that it has held, which you read as ``HIGH_WATER[c]``.
The count that it follows is the one that the queue limit uses, counted as ``OVERFLOW[c]`` counts a client's blocks: at the start of every half-rate cycle, the client's blocks written before it and not read before it, over all eight banks.
A dropped block is never counted, so the count and the mark never exceed 256, and nine bits hold them.

The marks load on the same gated core clock as the counts, whose gate opens in the odd core cycles and in reset, so both load at the core edges that start phases 0 and 2 and are cleared at every core edge of a core reset.
At each of those edges a mark takes the larger of its own value and the count that held until that edge, which was taken at the half-rate edge before.
It therefore follows the count one half-rate cycle late.

While the clear is high, a mark's own value is taken as 0, so the mark loads the count alone.
The clear is high for the quarter-rate cycle after the access edge of the write to ``CONTROL``, and the marks see it at two edges.
At the edge in the middle of that cycle they load the count taken at the access edge, and at the next quarter-rate edge the count taken in the middle, which replaces it.
The count taken at the access edge is therefore forgotten and every later count kept, as the interface description states.
A client that keeps its blocks through a clear shows them again at once, and a client held at 256 shows 256.

A core reset clears the marks with the counts, the lists and the register file, and the buffer receives no block until the instances have locked and realigned again.
A management reset does not reach the client buffer, so the marks keep their values and keep following the counts through it.

Latency
-------

Latency is counted from the stamp of the later block of each pair to the core cycle of the bank write.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Stamp to gearbox output
     - 2
   * - Deskew staging and write, or bypass
     - 2
   * - Deskew read and pair release (*D* = 6 from the stamp)
     - 2
   * - Widening to the half-rate register
     - 2
   * - Deinterleave, one half-rate stage
     - 2
   * - Write crossbar, one half-rate stage
     - 2
   * - Narrowing and bank write
     - 2
   * - Total
     - 14

A pair released in core cycle *t* of half-rate cycle *H*, so that *t* = 2 *H* + *p*, is in the widening register in half-rate cycle *H* + 1, the deinterleaver's in *H* + 2 and the crossbar's in *H* + 3, and is written in core cycle 2 (*H* + 4) + *p* = *t* + 8.
The latency is 14 cycles for every block, from lock to lock, and four cycles remain against the specification's 18.
The latency monitor measures it at every bank write and keeps the largest and smallest value in ``LATENCY``.

Parity, overflow and errors
---------------------------

Parity is generated at the deskew write and checked as each block leaves the egress.
A block with a parity error is still sent, and counted in ``PARITY_ERR``.
Counters saturate at 0xFFFF, except ``OTN_FRAMES0/1``, which wrap, and ``CONTROL.CLEAR`` clears every counter but ``OTN_FRAMES0/1`` together with the high-water marks.

Resets
------

While the core side is in reset, eg_valid and eg_ready are low, ingress words are discarded, and the register port acknowledges no new request.
A request that the register port has already acknowledged keeps reg_ack high until reg_req falls, even through a core reset, so a master that holds reg_req high never sees it acknowledged twice.
From release 1.2 the register port's handshake sees the core reset through a second, plain synchronizer on clk_mgmt, so that every handshake register takes one level that changes only on a clk_mgmt edge.
A request whose quarter-rate access came before rst_core_n fell can still be acknowledged in the first two clk_mgmt cycles of the reset, with the data of its access, because the quarter-rate read data register keeps its value through a core reset.
Any other request in flight is carried out after the core reset ends, so a read of ``HIGH_WATER`` that the reset catches before its access returns the value after the reset, which is 0 until blocks reach the buffer again.

rst_mgmt_n alone resets the clk_mgmt side of the register port.
The clk_mgmt address, data and write registers have no reset and load only at a new request, so a write that has already been passed to the quarter-rate side completes with its own address and data.
reg_ack stays low until the internal acknowledge has fallen.
The core domain, with its counters and high-water marks, goes on unchanged, and a management reset issues no clear.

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

Release 1.2 leaves ``rtl/`` as frozen for release 1.1, so that the 1.1 layout can be built again, and adds the high-water marks as an engineering change on that layout.
Its changes to the RTL, the reference model and the testbenches stand as a patch in ``eco/``, which the build applies to a copy.
