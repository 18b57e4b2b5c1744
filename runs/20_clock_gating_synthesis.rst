Clock gates at synthesis
========================

Release 1.1 clocks register groups through gates instead of recirculation multiplexers (specification, section Clock gating).
Three versions of the RTL were synthesized with the project's script, at 4 and 8 threads, and compared with release 1.0 (build ``final3``, commit 2a578d0).

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Gates
     - Cells
     - Inverters
     - AO32
     - Cell area (um2)
   * - Release 1.0
     - 2a578d0
     - 0
     - 130,172
     - 29,245
     - 26,591
     - 17,510
   * - A gate per entry (``a1``)
     - 654502f
     - 2,857
     - 103,509
     - 16,121
     - 13,427
     - 15,664
   * - Shared gates (``r11``)
     - 84c2ee4
     - 703
     - 120,025
     - 26,389
     - 19,617
     - 16,606

The first version gave every register group of three bits or more its own gate, so the 6,144 bits of the bank-order queues took 2,048 gates of three bits each.
It removed 26,663 cells, most of them the multiplexers and the inverters that fed each flip-flop's output back into them.
The review of the plan then showed that a gate's clock pin loads the tree 4.6 times as much as a flip-flop's and that an idle gate costs about 2.5 flip-flops of internal power (design review, finding R4-4), so a three-bit queue gate that is almost never open saves almost nothing.
A trial of the tree stage on that netlist (``trial1``, the 1.0 outline) also put a gate level under every gated flip-flop: the quarter-rate registers reached 439 ps and the core tree 391 ps, over their limits of 420 ps and 350 ps.

The second version shares a gate between the entries of a queue row (24 bits) and between four chunk-list entries (20 bits), rides the chunk offsets on the gates of their chunk registers, and gives the read windows back their multiplexers.
It keeps 7,600 more multiplexers with their inverters than the first, and its 561 gates in the client buffer stop the clock of 12,377 of its flip-flops, where the first needed 2,721 gates for 12,569.

Per unit, release 1.0 against the second version:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells 1.0
     - Cells 1.1
     - Cell area 1.0 (um2)
     - Cell area 1.1 (um2)
   * - u_cbuf
     - 83,473
     - 80,391
     - 10,803
     - 10,577
   * - u_align
     - 18,047
     - 15,276
     - 2,491
     - 2,165
   * - u_caltab
     - 4,603
     - 4,155
     - 630
     - 611
   * - u_ohlock0 and u_ohlock1
     - 8,332
     - 5,261
     - 1,252
     - 1,007
   * - u_deint
     - 3,609
     - 3,349
     - 500
     - 484
   * - u_xbar
     - 2,625
     - 2,635
     - 445
     - 445
   * - u_widen
     - 2,231
     - 2,206
     - 396
     - 374
   * - u_ingress0 and u_ingress1
     - 4,140
     - 4,090
     - 676
     - 658
   * - u_regs
     - 1,498
     - 1,371
     - 225
     - 208
   * - Top and u_clkgen
     - 1,614
     - 1,291
     - 91
     - 78
   * - Total
     - 130,172
     - 120,025
     - 17,510
     - 16,606

Flip-flop output polarity
-------------------------

The kit's flip-flops have only an inverted output, and synthesis keeps each register in the polarity of the source, so an inverter stands on most outputs.
Variants of the synthesis script were tried on the 1.0 RTL (register policy, the same-polarity rule, area goal, higher effort, hierarchy kept or not).
None made any register store its complement: synthesis chooses a register's polarity only in a design with a single clock and no clock multiplexer cell, and a single unit (the write crossbar) synthesized alone stored 644 of its 663 registers inverted, and 12 once the scan clock multiplexer stood in its clock path.
On that unit the sign-off's comparison with the RTL failed every complement register without a reset ("644 of 680 outputs differ from the RTL"), while the equivalence run of CI proved it, so even a netlist that took the saving could not be signed off.
The register policy that lets synthesis merge and drop registers gave 122,302 cells on the 1.0 RTL and failed the sign-off's comparison with the RTL on merged registers.
Keeping every register under that policy passed both comparisons and saved 3.0% of cells on the 1.0 RTL, but only 407 cells (119,618) on the 1.1 RTL, so the script is unchanged.

Targets
-------

The release target is at most 96,000 cells at synthesis.
The best figure is 103,509 cells with a gate per entry, which costs the clock power and the tree depth above. The second version gives 120,025, and the released RTL, with the realignment counter's multiplexer back and the gated arrays packed (commit af52600), 120,489 (26,521 inverters, 19,550 AO32, 702 gates).
The target is listed as open in ``signoff/pending`` with these figures.
