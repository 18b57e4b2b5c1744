Khunjerab-FXDM interface
========================

This is what you see at the ports and registers of Khunjerab-FXDM.
The stream format, the group calendar and the latency are defined in the specification (``plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - Core clock, 1062.5 MHz
   * - clk_mgmt
     - in
     - 1
     -
     - Register port clock, 200 MHz, asynchronous to clk_core
   * - clk_scan
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, low active, at least 16 clk_core cycles
   * - rst_mgmt_n
     - in
     - 1
     - async
     - Register port reset, low active, at least 8 clk_mgmt cycles
   * - ig0_data, ig1_data
     - in
     - 128
     - clk_core
     - Payload word of instance port 0 or 1, bit 0 first in time
   * - ig0_valid, ig1_valid
     - in
     - 1
     - clk_core
     - The word carries payload
   * - ig0_fs, ig1_fs
     - in
     - 1
     - clk_core
     - The word starts an OTN frame
   * - eg_data
     - out
     - 264
     - clk_core
     - Four 66b blocks, lane *l* in bits 66 *l* + 65 to 66 *l*
   * - eg_client
     - out
     - 12
     - clk_core
     - Client index of each lane, lane *l* in bits 3 *l* + 2 to 3 *l*
   * - eg_valid
     - out
     - 4
     - clk_core
     - Lane *l* carries a block
   * - eg_ready
     - out
     - 1
     - clk_core
     - The credit counters accept credit
   * - eg_credit
     - in
     - 24
     - clk_core
     - Credits for client *c* in bits 3 *c* + 2 to 3 *c*, 0 to 7 per cycle
   * - reg_req
     - in
     - 1
     - clk_mgmt
     - Four-phase request
   * - reg_write
     - in
     - 1
     - clk_mgmt
     - The request is a write
   * - reg_addr
     - in
     - 16
     - clk_mgmt
     - Byte address; bits 1 and 0 are ignored
   * - reg_wdata
     - in
     - 32
     - clk_mgmt
     - Write data
   * - reg_ack
     - out
     - 1
     - clk_mgmt
     - Four-phase acknowledge
   * - reg_rdata
     - out
     - 32
     - clk_mgmt
     - Read data, valid while reg_ack is high after a read
   * - reg_irq
     - out
     - 1
     - clk_mgmt
     - Interrupt, high while ``IRQ_STATUS`` and ``IRQ_ENABLE`` share a set bit
   * - scan_mode
     - in
     - 1
     - static
     - Shift mode
   * - scan_en
     - in
     - 1
     - clk_scan
     - Scan shift enable
   * - scan_in
     - in
     - 16
     - clk_scan
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - clk_scan
     - Scan chain outputs, low in the RTL until the chains are stitched

Ingress
-------

A word is taken in every core cycle in which its valid is high, and ignored otherwise.
The two instance ports are independent, and either may carry the instance with the lower instance number.
The skew between the two instances may be up to 570 blocks.

Egress
------

A lane carries a block in every cycle in which its eg_valid bit is high.
Valid lanes are packed from lane 0 upward.
Each client's blocks leave in the group calendar's order, in lane order within a cycle and in cycle order between cycles, with no block repeated or lost while both instances stay locked and the client's credit keeps pace with its slots.
A block is sent only against a credit.

The blocks of different clients interleave as the read scheduler of the specification's client buffer grants the banks.
Where two clients request one bank in one half-rate cycle, the request nearer the head of its client's read window is read.
At equal positions a client whose read window holds five or more positions is read first, then the client with the larger age estimate, and at equal estimates the client that comes first in a rotating order of the eight clients, whose first client advances by one every half-rate cycle.
The age estimate of a client is L(*n*) - L(*a*), taken three half-rate cycles before the bank read that it ranks.
*n* is the client's queue count as it stands then, which counts a block from the third half-rate cycle after its bank write to the half-rate cycle before its read.
*a* is the number of its blocks that reached the banks, written or dropped, in the last window of 64 half-rate cycles that ended two or more half-rate cycles before then.
For *a*, a block counts in the half-rate cycle in which its bank writes or drops it, and the windows follow one another from the last half-rate cycle of a core reset.
L(0) = 0, and for *x* of 1 or more, L(*x*) = 8 *e* + *f*, where *e* is the position of the leading one of *x* and *f* the three bits below it, read as a number from 0 to 7 with bits below bit 0 taken as 0.
Two clients with windows of fewer than five positions, equal lengths and equal arrival counts therefore tie, also when neither received a block in the window, and the rotating order decides.

The rate adapter grants credits on eg_credit only while eg_ready is high.
A credit given in core cycle *t* is taken into a register at the port and counted one cycle later, and it can send a block at the earliest in cycle *t* + 9, so the adapter's buffer must hold the blocks of that loop as well as its own margin.
When eg_ready falls, all credit that the block had counted is cancelled, and the adapter must treat all of its outstanding credit as cancelled too.
When eg_ready rises, the adapter grants its free space afresh.
Credits given in a cycle in which eg_ready is low are ignored.

Register port
-------------

A transfer is a four-phase handshake on clk_mgmt.
The master raises reg_req with reg_write, reg_addr and reg_wdata stable, and holds them until reg_ack rises.
The block raises reg_ack when the access is done, with reg_rdata valid for a read, and lowers it after reg_req falls.
The request and the acknowledge each pass a two-flop synchronizer, so reg_ack rises at the earliest on the fourth clk_mgmt edge after the one that first samples reg_req high.
The master may raise reg_req again only after reg_ack has fallen.

The block accepts a request when reg_req is high, reg_ack is low, its last access is complete, the port sees no core reset, and reg_req has been low since the last request was accepted.
A request that reg_req holds through a core reset is carried out once.
Once reg_ack has risen it stays high until reg_req falls, even through a core reset.

The port sees a core reset through a two-flop synchronizer on clk_mgmt, from the second clk_mgmt edge after rst_core_n falls until the fourth clk_mgmt edge after the core domain leaves reset.
Until it sees the reset, the port can still finish a transfer whose access edge came before the quarter-rate side entered reset.
reg_ack then rises at the first or second clk_mgmt edge after rst_core_n falls, a read returns the data of its access edge, and a write has taken effect before the reset clears its register.
Every other request that the reset catches, including one accepted in those two cycles, is withdrawn and carried out once after the reset, and a read then returns the value after the reset.
reg_ack rises once for each request either way, and it never rises from the third clk_mgmt edge after rst_core_n falls until the reset ends.
reg_irq is low from that third edge on.

rst_mgmt_n resets the handshake.
The master must hold reg_req low while rst_mgmt_n is low.
A write that has already passed to the quarter-rate side when rst_mgmt_n falls completes with its own address and data.
A request whose internal request has not reached the quarter-rate side may be carried out once or not at all.
reg_ack stays low after rst_mgmt_n until the internal acknowledge has fallen.

Registers
---------

Unlisted addresses read 0 and ignore writes, and every access is acknowledged.
All registers are cleared to their reset values by rst_core_n.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4658444D
     - Block identifier
   * - 0x0004
     - CAL_REPS
     - RW
     - 1023
     - [9:0] calendar repetitions *N* between overhead blocks; 0 acts as 1
   * - 0x0008
     - CONTROL
     - RW
     - 0
     - [0] CLEAR, write 1 to clear every counter but ``OTN_FRAMES0/1``, the latency monitor and ``HIGH_WATER``; reads 0
   * - 0x0010 + 4 *i*
     - CLIENT_NUM[i]
     - RW
     - 0
     - [15:0] FlexE client number of client *i*, *i* from 0 to 7
   * - 0x0040
     - STATUS
     - RO
     - 0
     - [0], [1] block lock of ports 0 and 1; [2], [3] frame lock; [4], [5] multiframe lock; [6], [7] calendars valid; [8] aligned; [9] swapped (port 1 had the lower instance number at the last realignment; 0 while not aligned); [10] group mismatch and [11] equal instance numbers, both judged only while both instances are frame locked with valid calendars; [12] calendar in use (0 is A); [13] group calendar ready (both calendars valid, and the instance numbers different or the group aligned; set six to ten quarter-rate cycles after that starts to hold, once the tables have been rebuilt whole, and cleared one quarter-rate cycle after it stops)
   * - 0x0044
     - GROUP_NUM0
     - RO
     - 0
     - [19:0] group number received on port 0
   * - 0x0048
     - GROUP_NUM1
     - RO
     - 0
     - [19:0] group number received on port 1
   * - 0x004C
     - INST_NUM
     - RO
     - 0
     - [7:0] instance number on port 0; [15:8] on port 1
   * - 0x0050
     - IRQ_STATUS
     - W1C
     - 0
     - [0] a lock was lost; [1] CRC error; [2] parity error; [3] queue overflow; [4] group or instance mismatch; [5] realignment done
   * - 0x0054
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0] enables of the ``IRQ_STATUS`` bits
   * - 0x0060
     - CRC_ERR0
     - RO
     - 0
     - [15:0] overhead frames with a CRC error on port 0
   * - 0x0064
     - CRC_ERR1
     - RO
     - 0
     - [15:0] the same on port 1
   * - 0x0068
     - PARITY_ERR
     - RO
     - 0
     - [15:0] blocks sent with a parity error
   * - 0x006C
     - LATENCY
     - RO
     - 0x00001F00
     - [4:0] largest and [12:8] smallest latency in core cycles since the last clear; [16] a block has been written since the last clear
   * - 0x0070
     - REALIGN_COUNT
     - RO
     - 0
     - [15:0] realignments
   * - 0x0074
     - OTN_FRAMES0
     - RO
     - 0
     - [15:0] frame starts on port 0, wrapping
   * - 0x0078
     - OTN_FRAMES1
     - RO
     - 0
     - [15:0] frame starts on port 1, wrapping
   * - 0x0080 + 4 *c*
     - OVERFLOW[c]
     - RO
     - 0
     - [15:0] blocks of client *c* dropped, because the client already held 256 blocks or its bank gave it no chunk, saturating
   * - 0x00A0 + 4 *c*
     - HIGH_WATER[c]
     - RO
     - 0
     - [8:0] largest number of blocks that client *c* has held in the client buffer since the last clear or core reset, 0 to 256 (added in release 1.2)
   * - 0x0100 + 4 *s*
     - CAL_A[s]
     - RO
     - 0
     - [3] valid, [2:0] client of group slot *s* in calendar A, *s* from 0 to 39
   * - 0x0200 + 4 *s*
     - CAL_B[s]
     - RO
     - 0
     - The same for calendar B

``OTN_FRAMES0/1`` wrap.
The other counters count up to 0xFFFF and stay there, and a write to ``CONTROL`` with bit 0 set clears them in one quarter-rate cycle.

The register file takes ``STATUS`` and the interrupt events at quarter-rate edges.
``STATUS[10]`` and ``STATUS[11]`` hold the comparison made in the core cycle before, so they fall one core cycle after either instance loses frame lock, ahead of its calendars valid bit, which falls at the next quarter-rate edge.
A group or instance number that appears in ``GROUP_NUM0``, ``GROUP_NUM1`` or ``INST_NUM`` is therefore shown as a mismatch only if both instances keep frame lock for three core cycles from the quarter-rate edge at which it appears.
``IRQ_STATUS[4]`` is set at a quarter-rate edge where ``STATUS[10]`` or ``STATUS[11]`` is 1 and was 0 at the edge before.

High-water marks
~~~~~~~~~~~~~~~~

``HIGH_WATER[c]`` shows how close client *c* has come to its limit of 256 blocks, so that you can set the rate adapter's credit and find a client whose credit is withheld.
Its blocks are counted as for that limit, at every half-rate edge (every second core edge, where clk_half rises), as the blocks written to the banks before the edge and not read before it.
Blocks that were dropped are never counted.
The register holds the largest count taken since the last clear or core reset.

The register file carries out an access at a quarter-rate edge, the access edge, which for a read is the edge at which the read data is taken.
A read of ``HIGH_WATER[c]`` returns the largest count taken after the last clear, up to and including the quarter-rate edge one quarter-rate cycle before its access edge.
The counts taken at the half-rate edge in between and at the access edge itself are not yet included, and appear in the next read.
A write to ``CONTROL`` with bit 0 set clears the register at its access edge: the counts taken up to and including that edge are forgotten, and every later count is kept.
A client that keeps its blocks through a clear therefore reads its current count afterwards, not 0.
The handshake puts several quarter-rate cycles between the access edges of two transfers, so every read after a clear includes at least one count taken after it.

A value of 256 means that the client has been full.
A read shows a count no earlier than four core cycles after it is taken, and at the full group rate a client on *s* slots receives a block every 13.6 / *s* core cycles on average, so a client on four or more slots without credit normally drops its next block before a read can show 256.
To be warned before a drop, compare the value with a threshold below 256, and read it at intervals shorter than the time that the client takes to fill the rest of its queue at its own rate, which is (256 - threshold) x 12.8 / *s* ns.
A client on five slots fills from 200 to 256 blocks in about 143 ns.

A client can drop blocks for want of a chunk while it holds fewer than 256 (see the table below).
``OVERFLOW[c]`` then counts while ``HIGH_WATER[c]`` stays below 256.
The value read is then an upper bound of the number of blocks that the client held when its bank refused it, because it is the largest count since the last clear, and the client may have held more before it drained and was refused.
To narrow it, clear the counters and marks through ``CONTROL``, and read ``HIGH_WATER[c]`` once ``OVERFLOW[c]`` counts again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A counter event in the cycle of a clear
     - The clear wins, and the event is not counted
   * - An ``IRQ_STATUS`` event in the cycle of a write that clears the same bit
     - The bit stays set
   * - A write to ``CLIENT_NUM`` while traffic flows
     - ``CAL_A`` and ``CAL_B`` follow within six quarter-rate cycles, and the data follows at the first multiframe start after that. Every multiframe goes by the calendar that C names, with the old numbers or the new, never by a mix of the two. A write of the value already held changes nothing
   * - A write to ``CAL_REPS`` while traffic flows
     - Takes effect at the next overhead block, and frame lock is normally lost and regained. *N* is taken at every overhead position, whether found by the search or expected by a count, so a write sets the distance from the next such position on. When the far end changes *N*, blocks are released on the old positions until frame or multiframe lock is lost, normally within five frames of the change
   * - A calendar update from the overhead while the group calendar is in use
     - The calendar in use changes only at a multiframe start; the other one may change at any time. A change next to a multiframe start never puts off the switch that C names
   * - New instance numbers from the far end while the group is aligned
     - The group calendar keeps the order of the last realignment (``STATUS[9]``) and stays ready with equal numbers, so no block is lost or misrouted. The new order takes effect at the next realignment
   * - Instance numbers that change order while the group is not aligned
     - The group calendar stays ready and takes the new order at the next multiframe start, so a realignment just after the change loses no multiframe
   * - A bank write and a bank read in one half-rate cycle
     - Each takes its own core cycle, so they never meet
   * - Two clients with a block in one bank in one half-rate cycle
     - One is read, chosen by window position, window length, age estimate and rotating order as given under Egress; the other waits
   * - A block of a client that holds 256 blocks, counting the blocks of its own crossbar word ahead of it
     - The block is dropped and counted in ``OVERFLOW[c]``, and blocks already queued are kept
   * - A block that needs a new chunk of its bank while its client holds three or more chunks there and the free chunks do not outnumber the unused floors
     - The block is dropped and counted in ``OVERFLOW[c]``, and blocks already queued are kept
   * - A client whose credit keeps pace with its slots
     - Loses no block, whatever the other clients hold, since each client can always take three chunks in every bank
   * - A clear and a new largest count of a client in the same quarter-rate cycle
     - A count taken at or before the clearing write's access edge is forgotten, even if it was the largest. A count taken at any later half-rate edge, including the one in the middle of the quarter-rate cycle that follows the access edge, is kept, so ``HIGH_WATER[c]`` restarts from the blocks that the client still holds
   * - A read of ``HIGH_WATER[c]`` while the client's count changes
     - The read returns the largest count up to the quarter-rate edge one quarter-rate cycle before its access edge, as a whole 9-bit value, never a mix of two values. A larger count taken at the two later half-rate edges appears in the next read
   * - A client that holds 256 blocks and keeps receiving blocks without credit
     - Every new block is dropped and counted in ``OVERFLOW[c]``, and ``HIGH_WATER[c]`` stays at 256. A read after a clear while the client is held there returns 256 again, since the client still holds 256 blocks
   * - rst_core_n alone while blocks flow and ``HIGH_WATER`` is being read
     - The reset clears the register together with the counts and the lists, and the buffer takes no block until the instances are locked and realigned after it. A read that finishes before the port sees the reset (section Register port) returns the value at its access edge. Any other read that the reset catches is carried out after the reset and returns the largest count since the reset, which is 0 until blocks reach the buffer again
   * - rst_mgmt_n alone while blocks flow and ``HIGH_WATER`` is being read
     - The register keeps its value and goes on taking counts, since it is in the core domain, and no clear is issued. A read that the reset cuts is carried out once or not at all, and the next read returns the largest count since the last clear, as for any read
