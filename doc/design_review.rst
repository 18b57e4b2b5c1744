Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the plan, and a second set of cases was raised later against the same plan. The clock gating of release 1.1 had a review of its own.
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
     - Each bank's entries are pooled in 32 chunks of eight, held in per-client lists with a floor of three chunks per client and bank (specification, section "Client buffer"). Before the change the first drop came at block 205 to 210 for this calendar, at 217 to 243 for a client on every even slot, and a client on ten consecutive slots lost 16 blocks with about 150 queued.
     - ``tests/unit/run_cbuf_cases.sh``, cases R2-1 (each calendar with one client withheld while the others flow, first drop at block 257).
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

Review of the chunk allocation
------------------------------

The pooled allocation of the plan was reviewed once against the requirements and the plan, and the specification's own rule, which differs in its queue limit and in the order of a read and a write within one half-rate cycle, was reviewed again by a reviewer who saw only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Client *c* on slots *c*, *c* + 8, *c* + 16, *c* + 24 and *c* + 32. With clients 1 to 7 withheld and client 0 at full credit, the withheld clients take every chunk of some banks, and client 0 loses blocks while it holds four.
     - high
     - A floor of three chunks per client and bank, the kept tail counting towards it. A chunk beyond the floor is given only while the free chunks outnumber the unused floors, and the drop rule covers a write with no tail chunk.
     - ``tests/unit/run_cbuf_cases.sh``, case DR-12 (seven clients withheld to 256 blocks, the eighth with credit loses nothing).
   * - DR-13
     - Client 0 on slot 0 only and clients 1 to 7 as above, all withheld. Without a floor client 0 first drops at block 67.
     - high
     - The floor of three gives each client its three chunks in its fullest bank, and the specification derives the depth that this guarantees.
     - ``tests/unit/run_cbuf_cases.sh``, cases DR-13 (the one-slot client with the others full) and all-withheld, each asserting the first drop that the reference model gives and the specification's bound.
   * - R3-1
     - One client on the 35 slots outside slots 0, 8, 16, 24 and 32, a second on those five. The second is withheld to 256 blocks and then given credit. Ranked by age, it wins every bank that both want at equal positions, and the first client, whose credit keeps pace, lost 3,783 blocks in 8,000 cycles.
     - high
     - At equal positions a window of five or more positions goes first, then the oldest queue. The first client loses nothing. The second cannot drain while the first runs at its full rate, since the banks then have only a quarter of their reads to spare, and it loses the blocks that arrive beyond its 256 (specification, section "Client buffer").
     - ``tests/unit/run_cbuf_cases.sh``, case R3-1.
   * - R3-2
     - A word that holds the end of one round and the start of the next is rotated with the old round offset. With client 0 on slot 0 and client 1 on slot 2, both withheld, and words of 4, 4, 4, 4, 2 pairs repeating, each puts 64 of its blocks into each of four banks and both first drop at block 225. The plan's worst bank share of 42 does not hold.
     - medium
     - The depths are derived with the old offset at the start of a round: at most 66 blocks of one client in one bank (slots 0, 2 and 4). A withheld client reaches 256 while no other client is past its floor.
     - ``tests/test_cbuf_depth.py`` and the depth table of the specification.
   * - R3-3
     - The all-withheld bound of block 161 is wrong, and a client withheld with a part-read tail chunk has fewer than 24 entries in its floor.
     - medium
     - The bound is block 97 from an empty buffer, and the 18th new block in one bank for a client that keeps a part-read tail.
     - ``tests/test_cbuf_depth.py``, and the all-withheld case of ``tests/unit/run_cbuf_cases.sh``.
   * - R3-4
     - The specification did not say when a written block can first be read, so a read could be granted in the half-rate cycle of its own write.
     - low
     - A block enters its client's queue once its bank has written it and can be granted no earlier than the next half-rate cycle.
     - The bank's assertion that every read finds a written entry, in every run.
   * - R3-5
     - The age of a client with no arrivals in the last window was undefined.
     - low
     - A rate of zero counts as one.
     - ``test=ties``, whose trials leave two clients with no arrivals in the last window.
   * - R3-6
     - The state table of the bank summed to 360 flip-flops, not the 376 stated.
     - low
     - The figure is 360 a bank, 2,880 in all.
     - None, a documentation figure.

Clock gating review
-------------------

Release 1.1 gates the clocks of register groups and macros (specification, section Clock gating).
The clock gating sections were reviewed before their layout by a reviewer who saw only the requirements, the specification, the floorplan guide and the constraints, and who worked cases with the kit's Liberty figures on the release 1.0 placement.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The plan set no limit on what one gate drives, and the wrapper holds the smallest gate. ICGx1 drives at most 46 fF, while a deskew staging entry of 75 flops with its wiring loads it with 48 to 54 fF (478 ps slew) and the widening register of 288 flops with 129 fF of pins alone.
     - high
     - The tree stage cuts the flops of a gate into parts of at most 32 within a half-perimeter of 40 um and gives each part a copy of the gate on the same enable, then sizes every gate by its load (x1 to x4, fastest threshold).
     - The slew and capacitance checks of sign-off on the final layout, and the gate count per clock in the clock report.
   * - R4-2
     - A 32-flop calendar gate takes about 160 ps at SS against about 40 ps for a leaf buffer. Balanced any way, it breaks a limit: the calendar registers 120 ps late (130 ps of skew), or clk_qtr at about 496 ps, or its clock pin 93.5 ps ahead of mf_state on clk_core.
     - high
     - As R4-1: no gate drives more than 32 flops within 40 um and each is sized x1 to x4, so a gate's delay is close to a leaf buffer's.
     - The clock report on the final layout: insertion delay, skew within each domain and at every crossing register and gate, both corners.
   * - R4-3
     - A gate's clock pin is not a register clock pin, and a path into its enable ends at a clock gating check, so the clock report skipped every crossing that ends at an enable, such as mf_state into the calendar gates.
     - medium
     - The clock report counts a gate's clock pin as a crossing endpoint wherever a path from another of the core, half and quarter domains ends at its enable.
     - ``tests/test_clock_report.py``, with a gate-enable crossing over the limit.
   * - R4-4
     - The reason given for the three-bit minimum was wrong. A gate's clock pin loads the leaf 4.6 times as much as a flop's, and an idle gate costs about 2.5 flops of internal power, so 2,048 three-bit queue gates saved almost nothing.
     - medium
     - A gate is used only where its bits times the share of cycles it stays closed is at least four. Queue entries share a gate per row of eight entries, chunk-list entries a gate per four entries, and small groups enabled in every other cycle keep their multiplexers.
     - The power figure of the final layout, against the baseline of release 1.0.
   * - R4-5
     - A standard-threshold gate speeds up more from SS to FF than the fastest-threshold buffers of the tree, so a branch balanced at SS is early at FF, by up to 26 ps for a large gate, against +9.1 ps of hold margin.
     - medium
     - Gates take the fastest threshold in the tree stage, as the tree's buffers do, and hold is repaired at FF after the tree.
     - Hold at FF in both modes in sign-off, and the clock report's skew at FF.
   * - R4-6
     - The plan said an enable must be stable from the falling edge. The kit's gate checks setup and hold to the rising edge only, and its setup (47 to 74 ps at SS) is about 40 ps more than a flop's.
     - low
     - The specification gives the enable's budget as the gate delay plus the difference of the two setup times.
     - Setup at SS in sign-off, whose clock gating checks end at the gates' enables.
   * - R4-7
     - A deskew staging entry loads from one of two sources, which the rule of one load condition did not cover.
     - low
     - The enable is the OR of every condition under which the group loads, and a data multiplexer stays where the sources differ.
     - The deskew cases of ``tests/unit/run_align.sh`` and every bench run.

Mutants that survive
--------------------

The sign-off command's mutant check runs the testbench on one altered copy of the RTL at a time.
The mutants below survived the check run on the RTL of commit 0b08e88 (the clock-gated RTL before its gated arrays were packed, which changed no register's value), and their numbers are those of that check's mutant list.
The whole sign-off of build ``rel12`` (RTL of commit e86a382) drew the same changes as 22 and 27 under the numbers 20 and 28, and did not draw 91 and 108; its survivors were 6, 7, 20, 28, 90, 96, 97 and 107 (26 of 30 caught over all modules, 16 of 20 in control logic).
The whole sign-off of build ``rel13``, on the same RTL, caught the same counts and left the same survivors.
The bench of release 1.2 adds cases for mutants 6, 7, 20, 28, 90 and 96 (the all-withheld run, a STATUS read during block lock, read times of OTN_FRAMES0, and a realignment onto an old fetched word), and the whole sign-off of build ``eco1`` caught 30 of 30 and 18 of 20, with 97 and 107 the only survivors.
The whole sign-off of build ``r13`` (release 1.3 RTL) caught 30 of 30 and 17 of 20, proved mutant 91 equivalent, and left 97, 105 and 109; rows 105 and 109 carry the numbers of that run.
The whole sign-off of build ``r14`` (release 1.4 RTL) caught 30 of 30 and 18 of 20, proved its mutant 91 equivalent, and left 97 and 107. Its 97 is the change of row 97 and its 107 the change of row 109, whose survival there has the same cause; the calendar mutant of row 105 was not drawn.
Each row gives the reason why no input sequence at the ports can tell the mutant from the design, the unit test that catches it, or the state that a test must reach to catch it.
The unit tests under ``tests/unit`` are not part of that check, so a mutant that only they catch still counts as a survivor in its figures.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Mutant
     - Change
     - Reason
   * - 6
     - In the port 0 ingress, the good-header count takes the second header of a two-block word as not checked. In a word of one block, and after a slip at the first header, it applies the check of the second header position all the same.
     - Block lock comes after a different number of headers, and the count can reach lock on a wrong boundary, so wrong blocks are delivered. ``tests/unit/run_ingress.sh`` catches it: from an aligned start the first block is block 112 instead of 62, and later in the run blocks are delivered that differ from the stream.
   * - 7
     - The read data of the quarter-rate side load in every quarter-rate cycle outside reset, not only at the access.
     - A read returns the status of the last quarter-rate edge before clk_mgmt takes the synchronized acknowledge, 12 core cycles after the access in the unit test. Both values fall within the transfer, so a check written from the interface description alone cannot tell them apart, but the values at the port differ. ``tests/unit/run_regs.sh`` now reads OTN_FRAMES0 while its count moves in every core cycle and expects the count at the access. The mutant returns a count 12 higher.
   * - 22
     - A core reset leaves chunk 18 of bank 2 marked in use, so that bank has 31 chunks until the next reset.
     - With fewer free chunks, bank 2 refuses a chunk past a floor earlier, and its writes go to other chunks. ``tests/unit/run_cbuf_cases.sh`` catches it: in case DR-12, OVERFLOW of client 4 counts a block that the reference model keeps, and the client's blocks leave without it. The one-slot and all-withheld cases fail as well.
   * - 27
     - In macro 2 of the port 1 deskew buffer, the fetched word counts as valid from the first cycle without a copy after a flush, reset or pointer load, not from the first copy or landed read.
     - When the stale fetched row equals the row wanted next, the stale word is released and the copy is skipped, so wrong blocks leave with wrong stamps. ``tests/unit/run_align.sh`` catches it: after a realignment, pairs 3 to 5 carry blocks of port 1 that are not the expected ones.
   * - 90
     - In bank 6, the next-chunk field of chunk 26 is written in the half-rate cycles in which chunk 26 is the writing client's tail and no chunk is taken, and not when a chunk is linked behind it.
     - The link behind chunk 26 keeps the candidate chunk of an earlier cycle, which the write or the read of a later cycle can change, so once chunk 26 is read out the list goes on in another client's chunk. Chunk 26 is only taken while 26 chunks of the bank are in use. The turnover case of ``tests/unit/run_cbuf_cases.sh`` on the interleaved calendar, which fills every bank and then changes every client's credit at random every 500 cycles with the traffic running, catches it: an egress lane carries a block of client 6 as client 5.
   * - 91
     - A core reset loads the pairwise client ranking ``leads`` from the ages instead of clearing it.
     - No output can change. The ranking only breaks ties between read requests, and a core reset empties every queue. A block can be granted no earlier than the half-rate cycle after its write, and the ranking loads at the end of every even core cycle, so the first grant after a reset reads a ranking loaded after it, the same with or without the mutant.
   * - 96
     - In the bank-order queue of client 7, entry 45 (row 5, column 5) is written at every push to column 5, whatever the row.
     - A push to entry 53, 61 or any other entry of column 5 overwrites entry 45 while it is unread, and the client then reads a block from the wrong bank whenever the two blocks went to different banks. ``tests/unit/run_cbuf_cases.sh`` catches it in case DR-12: client 7 sends block 55 where block 45 is due.
   * - 97
     - In macro 1 of the port 0 deskew buffer, ``write_next`` takes ``stage_written_base`` as 0, so a full staging word is written again in every write turn until the next word starts. Release 1.0 listed the same change as mutant 92.
     - No output can change. The staging register takes ``stage_written_base`` or ``write_next``, which is the same value with or without the term, so every register but the macro's enable and write enable is unchanged, and the mutant only adds macro writes. While a written word waits for the next word's slot 0, no slot is loaded, so the added write puts the same word into the same row. After a flush or a core reset the added writes put the old staging word into its old row and then into row 63, until the first word of the new lap reaches the macro. Reads after a flush go only to words that the write pointer has passed since it, and the write pointer writes each of those rows again before any read reaches them, so stale data is never read. Writes keep to the write turns, and a read's data are taken at the edge of the next access, so an added write never displaces or corrupts a read. The macro's clock gate opens on the added writes as on any access.
   * - 107
     - In bank 7, the tail chunk of client 5 also loads in a core reset when a chunk would be linked.
     - No output can change. Outside reset the tail's clock gate opens only in even cycles, where the load condition holds anyway, so the mutant differs only in reset. A core reset clears the client's chunk count, and while the count is 0 the tail is not read: the write takes a new chunk and restarts the list, which loads the tail before any later write uses it.
   * - 108
     - In bank 7, the next-chunk field of chunk 23 is also written when the writing client's list is empty after the half-rate cycle and its old tail is chunk 23.
     - The output can change, as for mutant 109 below, in which every old tail chunk of bank 7 takes the change. ``tests/unit/run_cbuf_cases.sh`` catches it in the case list restart bank 7 (``restart: client 1 received 69 of 71, 0 dropped, 2 missing``).
   * - 105
     - In the calendar tables, ``rebuilding`` is held at 1, so the ready flag rises at the next last part once the calendar is usable, before all five parts have been rebuilt.
     - The tables hold entries built from the same calendars either way, so the copy differs only when the group calendar becomes usable within five quarter-rate cycles before a multiframe start, which the top-level bench does not place. ``tests/unit/run_calendar.sh`` catches it: ``gcal_ready rose 4 core cycles after the calendar became usable, before a whole rebuild``.
   * - 109
     - In bank 7, a write that restarts a client's emptied list also writes the next-chunk field of its old tail chunk (``!empty_after`` taken as 1 in ``chunk_linked``).
     - The output can change: a client that has emptied its list in bank 7 keeps its old tail chunk, which returns to the free chunks, and if another client takes that chunk and links a chunk behind it, the restart overwrites that link and the other client's list goes on elsewhere. The top-level bench does not reach that state. ``tests/unit/run_cbuf_cases.sh`` catches it in the case list restart bank 7 (``restart: client 1 received 69 of 71, 0 dropped, 2 missing``), and in the switch and high-water clear cases, whose first write to a bank after a reset restarts behind an old tail that holds no value from a reset.

Release 1.2 review
------------------

The high-water marks of release 1.2 and their insertion as an engineering change on the 1.1 layout were reviewed by a reviewer who had no part in the change and saw the requirements, the changed sections of the specification, the RTL change and the plan of the engineering change.
The cases worked were a clear at the access edge against the core cycles in which the counts and marks load, the withheld client of case R3-1, a core reset while the register port reads ``HIGH_WATER``, the marks' clock arrival against the 80 ps crossing skew with their hold at FF, and the read path at SS.

The clear and the read behave as the interface description states in every phase, because ``clear`` and ``rdata_qtr`` change only at quarter-rate edges, which always start phase 0.
No block count is lost or counted twice, since the clear does not touch the client counts.
On the 1.1 layout the client counts on the leaves of ``u_client_blocks_gate`` arrive at 287.0 to 290.7 ps at SS and 184.2 to 193.1 ps at FF (mean of early and late), against 339.4 to 340.4 ps and 217.8 to 218.9 ps at ``rdata_qtr[8:0]`` and 335.7 ps and 214.7 ps at ``clear``.
Marks on those leaves are therefore within 53.4 ps of every register they cross with at SS and within 34.7 ps at FF, where 80 ps is allowed.
Their hold into ``rdata_qtr`` at FF must cover 62.9 ps of clock skew (leaf early at 170.8 ps, ``rdata_qtr`` late at 233.7 ps) plus 10 ps of uncertainty.
The marks stand about 120 um from ``rdata_qtr[8:0]`` and from ``clear`` (at x of 192 um against 79 um), which costs an estimated 40 ps of wire at SS against more than 800 ps of the 941 ps period that the path leaves free, so the read path has no wire-length risk for setup.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - A core reset while a read of ``HIGH_WATER`` completes. rst_core_mgmt is set at once by the rst_core_n pin, with no relation to clk_mgmt, and it feeds ``accept``, ``finish`` and ``reissue``, which reach the data inputs of ``req_level``, ``pending``, ``reg_ack``, ``armed`` and the enables of the read data and address gates. If the pin falls within the setup and hold window of the clk_mgmt edge where ``finish`` is high, ``pending`` can take the finish and clear while ``reg_ack`` does not rise. No reissue follows, ``armed`` stays low while reg_req is held, and the port never acknowledges again. The opposite split raises reg_ack, with the read data loaded or not, and reissues the read after the reset, and that reissue then acknowledges the master's next request with ``HIGH_WATER`` data. The same split at the ``accept`` edge loses the request. This is present in release 1.1.
     - medium
     - rst_core_mgmt passes a plain two-flop synchronizer on clk_mgmt (``u_core_reset_sync``) in ``fxdm_regs``, and only its output ``core_reset_seen`` feeds ``accept``, ``finish``, ``reissue``, the withdrawal of the request and ``reg_irq``, so every handshake register sees the reset at the same clk_mgmt edge. A transfer whose acknowledge the port sees in the two clk_mgmt cycles before that edge finishes, so ``rdata_qtr`` has no reset and loads only at an access, which is held off while the quarter-rate side is in reset. Nothing outside ``fxdm_regs`` changes. The interface description states when the port sees a core reset and what a transfer caught by it does.
     - A zero-delay simulation gives every register the same value at an edge, so it cannot show the split, and the sign-off's crossing check does not judge reset-domain crossings. The fix is in the structure, with one register sampling rst_core_mgmt. ``tests/unit/run_regs.sh`` fails any change of ``accept``, ``finish`` or ``reissue`` between clk_mgmt edges, which the release 1.1 logic shows in every core reset that falls while one of them is high. Its case of transfers caught by a core reset puts the reset at 0.25 ns steps from one clk_mgmt cycle before the accept edge to after the acknowledge, and 1, 2 and 5 ps either side of every clk_mgmt edge, during a read and a write, and requires one acknowledge per request, no hang, and the data of the last access edge or of the value after the reset. Planted splits, with ``reg_ack`` or with ``pending`` seeing the reset one edge before the other registers, fail it by a hang and by a read that is acknowledged and then carried out again.
   * - R5-2
     - The engineering change hangs each mark on the nearest leaf of ``u_client_blocks_gate`` within 10 ps of the mean arrival, with no limit per leaf. The gate has four copies of 18 registers each, so 72 marks put at least 36 on one copy, against the 32 per gate of the clock gating rule (finding R4-1). The Liberty table of ICGx4 at SS puts about 13 ps more on a copy loaded with 36 registers (11.5 fF to about 23 fF), and the 18 client counts already on it move with it.
     - medium
     - Each leaf of the gate gets a twin gate on the same clock, enable and test enable, placed among the leaf's new registers, and the 18 marks of that leaf hang on the twin, so every gate copy keeps its 18 registers. Built first without the twins, the change put ``u_cbuf.high_water_count[5][0]`` 27.9 ps from the mean scan clock arrival at SS, over the 25 ps of the clock targets.
     - The clock report of build ``eco1``, with the twins ``eco1_clock_gate_1`` to ``_4`` in the change's clock leaf list: every limit met, the farthest port register 20.2 ps from the mean in shift mode at SS.
   * - R5-3
     - The withheld client of case R3-1 (slots 0, 8, 16, 24 and 32) receives a block every 2.7 core cycles on average at the full group rate. A read shows a count no earlier than four core cycles after it is taken, so the 257th block is normally dropped before any read can return 256. The interface description says that ``HIGH_WATER`` lets you see a withheld client before it drops blocks, which holds only for a value below 256. This client fills from 200 to 256 blocks in about 143 ns.
     - low
     - The interface description states that 256 means the client has been full, that a client on four or more slots normally drops its next block before a read can show 256, and that a warning needs a threshold below 256 and a read interval shorter than the time the client takes to fill the rest of its queue, which it gives for a client on *s* slots.
     - Case high-water full of ``tests/unit/run_cbuf_cases.sh``, in which ``HIGH_WATER`` stays 256 while ``OVERFLOW`` counts the drops and after a clear, and its comparison of every ``HIGH_WATER`` with the model at every quarter-rate edge of every case, which takes the counts up to four core cycles before the access edge.
   * - R5-4
     - The interface description says that the value read after a drop below 256 tells you how many blocks the client held when its bank refused it. The mark is the largest count since the last clear, so a client that held 240 blocks, drained, and is later refused at a lower count, which the all-withheld case allows from its 97th block, still reads 240.
     - low
     - The interface description states that the value is an upper bound of the count at the refusal, and that a clear before the next refusal narrows it.
     - The chunk turnover cases and the case of chunks freed and taken in one half-rate cycle of ``tests/unit/run_cbuf_cases.sh``, in which clients are refused at counts below their earlier largest count while every ``HIGH_WATER`` is compared with the model, and case high-water clear, in which a clear forgets a larger count.
   * - R5-5
     - While the group stays aligned, the far end gives port 0 the lower instance number for 16 frames across a multiframe start (the swap run with 1,000 in place of 3,000 core cycles of settling, or the case ``swap_short``). The lanes keep the order of the swap set at the reload, but ``fxdm_caltab`` orders the group calendar, and picks the calendar in use, by the instance numbers as they arrive (``lower1`` from ``inst_num1 < inst_num0``). The deinterleaver copies that calendar at the next multiframe start and keeps it for the whole multiframe, so every block of group slot 2k goes to the client of slot 2k+1 and the other way round (``lane 0 sends round 1024 slot 0 as client 1, expected client 3``, 23,270 errors in the case). Instance numbers that become equal while aligned drop the group calendar's ready flag, and the deinterleaver then deletes every block of the multiframe. The specification says that the swap holds until the next reload, and the interface description promises no block lost or misrouted while both instances stay locked, but the definition of the group calendar does not say which instance numbers order it. Present since release 1.0.
     - medium
     - Fixed in release 1.3. ``fxdm_caltab`` takes the aligned flag and the swap from realignment through a quarter-rate flip-flop each and, while aligned, orders the group calendar and picks the calendar in use by the swap, and keeps the calendar ready with equal numbers. Without the flip-flops a core-clock path would reach every group calendar register within one core period.
     - Bench runs ``swap_short``, ``swap_short_skew``, ``equal_short`` and ``equal_short_skew`` (order changed across a multiframe start, and numbers made equal, with no skew and with 570 blocks of skew), which check STATUS, ``INST_NUM``, ``CAL_A``, ``CAL_B`` and every block of the multiframes around the change. Case c of ``tests/unit/run_calendar.sh`` changes the order and makes the numbers equal while aligned with either swap, then loses and regains alignment in the other order. Each fails on the release 1.2 RTL.

The wrong order started at slot 0 of the first multiframe whose calendar copy saw the changed numbers and ended at the first multiframe start after the order was back, so it always covered whole multiframes.

Release 1.3 findings
--------------------

These were found in simulation of the release 1.2 RTL with the top-level testbench and with the unit testbench of the calendar tables and the deinterleaver.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - A write to ``CLIENT_NUM`` whose quarter-rate access edge falls in the 6 to 20 core cycles before a multiframe start reaches the deinterleaver. ``fxdm_caltab`` rebuilds the group calendars in five parts of eight group slots, one part each quarter-rate cycle, and the deinterleaver copied all 40 slots at the multiframe start from whatever the tables held, so the whole multiframe went by a mix of old and new client numbers (for example slots 0 to 23 to client 0 and slots 24 to 39 to client 1). A change of calendar entries on both instances, one quarter-rate cycle apart, or of the instance order, mixed the tables in the same way.
     - high
     - Fixed in release 1.3, in its present form since release 1.4. The calendar tables are rebuilt into a working copy, mark every part stale when a ``CLIENT_NUM`` write (flagged by ``fxdm_regs``) or a changed calendar entry (flagged by either ``fxdm_ohlock``) changes an input, and copy the working copy into the tables that the deinterleaver reads whenever no part is stale. The instance order is applied where the tables are read, so it is no input of the rebuild (specification, section Widening, deinterleaving and bank rotation).
     - Bench run ``client_switch``, with a write at each of the 24 core cycles before a multiframe start reaches the deinterleaver, judged all old or all new for every multiframe. Cases a and b of ``tests/unit/run_calendar.sh``: ``CLIENT_NUM`` and calendar entry changes at every even offset from 40 core cycles before to 8 after the copy, one entry on each instance, and a calendar switch, with every multiframe judged against the old and the new tables. The unit testbench fails on tables copied at every edge (``differs from the old tables in slots 0-7 and from the new in slots 8-39``).
   * - R6-2
     - The instance numbers change order while the group is not aligned, and the group realigns within the following rebuild of the tables. The ready flag fell for that rebuild, because the order changed, and the first multiframe start after the realignment copied a calendar that was not ready, so every block of that multiframe was deleted.
     - low
     - Fixed in release 1.4. The tables keep every entry by instance, and the deinterleaver and the ``CAL_A`` and ``CAL_B`` registers apply the instance order where they read them, so an order change needs no rebuild and no longer lowers the ready flag.
     - Cases d, d after loss, d before realignment and d just before realignment of ``tests/unit/run_calendar.sh`` (an order change at every offset from 8 to 40 core cycles before the realignment, every slot of the first multiframe after it judged), and bench run ``order_realign``, which changes the leading instance's number in frame 0 of every multiframe and judges the whole first multiframe after four realignments, three of them after block lock losses. Each fails on the release 1.3 RTL.

Release 1.4 findings
--------------------

These were found in simulation of the release 1.3 RTL and of a first form of its mend, with the top-level testbench and with the unit testbench of the calendar tables and the deinterleaver.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - A table input change in the five quarter-rate cycles before a multiframe start, at which C names the other calendar. The deinterleaver of release 1.3 took a new table only while every part was rebuilt, and kept the calendar in use and its calendar-in-use bit otherwise, so a ``CLIENT_NUM`` write (also of the value held), a changed entry of either calendar of either instance or an order change put off the switch, and the whole multiframe went by the calendar that C did not name. Entry updates of the calendar not in use that recur next to every multiframe start kept the tables stale at every copy, and no block of any client left.
     - high
     - Fixed in release 1.4. The deinterleaver copies the calendar that C names at every multiframe start from the tables, which hold one whole set of inputs at all times (finding R6-1).
     - Bench runs ``client_rewrite`` (a ``CLIENT_NUM`` write of the value held, and a move of a client that no slot uses, with the access edge at each core cycle from 21 before to 2 after a multiframe start at which C changes), ``entry_update`` and ``entry_update_fixed`` (slot 0 of the calendar not in use moved in frame 0 of every multiframe, with C changing and held, one port leading by 40 to 96 blocks). Cases a same number, a unused client, b every start, b every switch and b switch of ``tests/unit/run_calendar.sh``. Each fails on the release 1.3 RTL.
   * - R7-2
     - In the first form of the mend, ``gcal_sel`` and ``gcal_lower`` were registered from the order, which takes the aligned flag and the swap through a quarter-rate flip-flop. An instance number that reached the tables in the quarter-rate cycle after a realignment set the registered order against the swap, and the first copy after the realignment, six core cycles after it, took the calendar with every slot pair swapped, so the whole first multiframe was misrouted.
     - high
     - Fixed before release. Both leave ``fxdm_caltab`` without a register of their own, from the quarter-rate copies of the aligned flag and the swap, which hold the swap from four core cycles after the realignment at the latest.
     - Bench run ``order_realign`` (three of its four realignments misrouted in that form). Case d just after realignment of ``tests/unit/run_calendar.sh``, with the new numbers at a quarter-rate edge, the realignment in the next quarter-rate cycle and the first multiframe start six or eight core cycles after the numbers.

The tables are copied only after five quarter-rate cycles without an input change, so inputs that changed more often than that for a long time would hold the old tables and keep the ready flag from rising.
Neither source can do so: the register port's four-phase handshake, with a two-flop synchronizer on the request and on the acknowledge, puts more than five quarter-rate cycles between the access edges of two writes, and each instance changes at most one calendar entry a frame.
No test drives such a run.

