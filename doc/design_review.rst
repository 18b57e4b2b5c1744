Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the plan, and a second set of cases was raised later against the same plan.
Each row gives the failing case, its severity, the fix that the specification adopted (or the reason for none), and the test or run that covers it.
A run named ``test=NAME`` is a run of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One client on all 40 slots needs 2.94 blocks per core cycle, and one credit bit per client gives at most one, so two of every three blocks are lost.
     - high
     - eg_credit carries a 3-bit count per client.
     - ``test=one_client`` (one client on all 40 slots with a credit pause, then a 14-slot client), no loss.
   * - DR-2
     - A lane rotation that follows time lets a 40-slot client's read windows repeat its write groups, and locks onto a three-in-four valid pattern, overflowing one bank early.
     - high
     - Bank (*s* + *r*) mod 8, with the round offset *r* advancing each calendar round and latched per half-rate cycle.
     - ``test=full_queue`` (credits withheld under three-in-four and random valid) and ``test=one_client`` with its credit pause.
   * - DR-3
     - Lanes from both core-cycle parities rotated onto single-port banks make a bank write in two cycles in a row and lose read slots.
     - high
     - Each bank writes once and reads once per half-rate cycle, the write in the block's own parity and the read in the other. An egress stage sends the reads over two core cycles on four lanes.
     - Assertions in the client buffer (no bank accessed twice in one core cycle, one write and at most one read per half-rate cycle), and the egress order check in every run.
   * - DR-4
     - Latency counted from the sync header varies with valid gaps, by one cycle per gap cycle.
     - high
     - The stamp is the ingress cycle of a block's last bit, and the gearbox is a fixed two-cycle delay from it.
     - ``test=relock`` prints ``latency_cycles`` and ``latency_spread_cycles`` under different gap patterns.
   * - DR-5
     - A deskew read paced by one instance underruns when the leading instance changes at near-zero skew.
     - high
     - Pair *j* leaves exactly six cycles after the later of its two stamps, at most two pairs per cycle.
     - ``test=relock`` at near-zero skew and ``test=skew`` at 570 blocks each way.
   * - DR-6
     - The calendar is ordered by instance number, so a port-based order sends blocks to the wrong queues when the chip swaps the instances.
     - medium
     - Realignment orders the two streams by instance number and qualifies equal group numbers and different instance numbers, reporting a mismatch.
     - ``test=swap`` (swapped instance numbers, then unequal group numbers that must not align).
   * - DR-7
     - With the dividers held in reset, the half and quarter domains never see a clock in reset and reg_ack can come out unknown.
     - high
     - The dividers are cleared for two cycles and then run through the reset, the core reset releases at an edge where both divided clocks rise, and a clk_mgmt copy of the core reset holds reg_ack and reg_irq low.
     - ``test=resets``, the four-state reset check (``tests/gates/reset_check.py``) and the divider edge check (``tests/gates/edge_check.py``) on the RTL and the synthesized netlist.
   * - DR-8
     - rst_mgmt_n alone during a write clears the address while the quarter-rate side still samples it, so another register is written.
     - high
     - The clk_mgmt address, data and write registers have no reset and load only at a new request, and reg_ack stays low until the internal acknowledge falls.
     - ``test=resets`` asserts rst_mgmt_n in each clk_mgmt cycle of a write and checks every register afterwards.
   * - DR-9
     - The plan's own contents need about 15,400 registers and hold cells for the macro inputs, far beyond its outline.
     - high
     - The bank-order queues are interleaved over eight sub-arrays, and the outline comes from the first synthesis at 52% utilization.
     - The cell count at the first synthesis and the placed utilization, recorded in runs/.
   * - DR-10
     - A tree that meets 80 ps of skew can still leave port registers 55 ps from their mean arrival, beyond the 30 ps that sign-off allows.
     - medium
     - The registers on each clock's port paths stay within 25 ps of their mean arrival, on matched branches from the root.
     - The clock report after the tree is built, and sign-off's clocks check.
   * - DR-11
     - Valid in every core cycle offers 97% of the banks' read rate, so any scheduling loss overflows the queues for a reason outside the requirement.
     - high
     - The workload offers 3,200 M blocks/s (about 78% valid), 2.4% above the 40-slot rate, with all 40 slots over eight clients.
     - ``test=workload`` prints ``throughput_mblocks_s`` and ``lost_blocks``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A client on slots 0 to 3, 8 to 11 and so on puts five blocks a round into each of four banks, so with credits withheld one 32-entry region fills at the 209th block although the queue should hold 256.
     - high
     - Open. Exactly 256 entries per client need a shared pool per bank and a spill store, estimated at over 16,000 more registers, which the specification does not yet have.
     - ``tests/unit/run_cbuf_cases.sh`` reports it as a listed miss: the first drop comes at block 205 to 210 for this calendar and at 217 to 243 for a client on every even slot. A client on ten consecutive slots is worse, since two of its banks take two blocks a round and fill their regions after 16 rounds: in a trial of the top-level testbench, not kept as a run, it lost 16 blocks with about 150 queued.
   * - R2-2
     - After a short credit stall two clients can meet on one bank and move together under round-robin grants, each draining slower than it fills.
     - high
     - Under rotating grants no block was lost after the stall, but the backlog rose from 60 to between 131 and 224 blocks and was never worked off, and a client whose four slots share one bank stayed about 100 rounds behind after a credit pause. A bank now grants the request nearest its window head, then the client with the oldest queue (its length over its recent arrival rate), then the rotating order. The backlog returns to 58 blocks, and the lagging client catches up to within 6 rounds.
     - ``tests/unit/run_cbuf_cases.sh`` (the stall case) and the ``test=full_queue`` runs of the testbench.
   * - R2-3
     - Credits granted in the first cycles after a core reset are ignored, and the rate adapter never grants them again.
     - high
     - eg_ready is low from the start of a core reset until the counters accept credit, and the adapter grants its free space afresh when it rises.
     - ``test=resets`` grants credit around the reset and checks that every client drains.
   * - R2-4
     - A core reset withdraws reg_ack while reg_req is still high, so the port takes the old write as a new one after the reset.
     - high
     - Once reg_ack has risen it stays high until reg_req falls, and a request needs reg_req low since the last one was accepted.
     - ``test=resets`` holds a request through a core reset, and the register port's unit test.
