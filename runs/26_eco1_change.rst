Release 1.2 change on the routed 1.1 layout
===========================================

Release 1.2 adds the HIGH_WATER registers and the register port's plain synchronizer of the core reset (finding R5-1) as an engineering change on the routed database of release 1.1 (build ``rel13``).
The change was built stage by stage in scratch folders (runs ``p1``, ``r1`` to ``r10``, ``mk1`` to ``mk5``) and then through make into ``build/fxdm/eco1`` (build ``eco1``).
Each decisive run is summarized below.

Finding the logic that differs
------------------------------

The synthesis of the patched copy is not stable across the netlist: about 72,000 gates that keep their names change their cell type, so a plain comparison of the two netlists is useless.
The first patch (``p1``) compared the support of every register's cone and found 132 changed registers, 113 of them unexpected, all in the client buffer's chunk lists, whose cones synthesis had rebuilt with leaves that do not change their function.
A cone whose leaves differ only among leaves that both netlists have is now proved equal to its old cone by a solver, and a cone with the same support is compared by random simulation.
That left the 72 new registers and ``rdata_qtr[0]`` to ``rdata_qtr[8]`` for the HIGH_WATER change alone.

Equivalence failures
--------------------

The first sign-off of a changed layout (``so1`` on ``mk1``) failed equivalence at 10 registers: ``u_cbuf.high_water_count[2][6]`` and ``u_regs.rdata_qtr[0]`` to ``[8]``.
The patch had reused a database gate wherever the 1.1 synthesis held a gate of the same structure under that name, but the routed repair of 1.1 had rebuilt some gates under their old names, so 37 of them no longer computed what their name had computed.
A gate is now reused only if its structure in the database also equals the new cone's, and the patch replays its own edits on the database netlist and proves every patched input against the new netlist before it writes anything.

The second (``so4`` on ``mk4``) failed at all 32 bits of ``rdata_qtr``: the register port fix changes the enable of ``u_rdata_qtr_gate`` to a new function of the same three leaves, which the support comparison took as unchanged.
Every endpoint is now compared by random simulation as well, and after the replay the whole patched database is simulated against the new netlist at every register, gate enable and output.

A third fault was found at integration: the new logic took ``reg_req`` from the port itself, so the port's input buffer lost its loads and was swept.
A port's leaf now maps to the output of its input buffer where it has one.

Placement and repair
--------------------

In the first repair (``r1``) hold repair moved 30 release 1.1 cells by one or two sites to make room for its buffers.
The 1.1 cells are now dont_touch and locked through the whole repair, and setup repair neither moves nor places cells again, so no 1.1 cell moves or changes size.

With the router's own extraction the repair read +5.2 ps of hold at FF where the sign-off's extraction read -3.5 ps on the same database (run record ``25_hold_correlation.rst``).
The repair now times its scenes as the sign-off does, and it repairs hold to 6 ps because that timing can read up to 0.3 ps above the sign-off near the worst ends.

Clock leaves
------------

The first complete change (``eco1a``) hung the 72 marks on the four leaves of ``u_client_blocks_gate``, 18 on each, which doubled each leaf's load (design review, finding R5-2).
Its clock report failed one limit:

.. code-block:: text

   shift ss   clk_scan  port registers 23709, farthest 27.9 ps from the mean (u_cbuf.high_water_count[5][0]$_DFF_P_/CLK)
   FAIL shift ss: clk_scan port register u_cbuf.high_water_count[5][0]$_DFF_P_/CLK is 27.9 ps from the mean arrival, over 25 ps

The marks on those leaves arrived 6 to 8 ps after the client counts beside them, with a clock slew of 105 ps at SS.
Each leaf now gets a twin of its gate on the same clock, enable and test enable, placed among its new registers, and the marks hang on the twins (build ``eco1``).
Its clock report meets every limit: the farthest port register is 20.4 ps from the mean in shift mode at SS, and the worst crossing skew 72.1 ps.

Hand-off parasitics
-------------------

The final stage of release 1.1 writes the SPEF from the router's extraction.
On build ``eco1`` the domain slack report read that SPEF as -0.7 ps of setup at SS from ``u_regs.clear`` into ``u_cbuf.high_water_count[3][7]``, where the change's repair, timed on the sign-off's extraction, read +12.5 ps.
The release 1.2 final stage now writes the SPEF with the sign-off's extractor before the timing views, and the report then reads +20.7 ps on that group, with every group met at both corners.

Nets rerouted
-------------

The release asks for at most 2% of the 1.1 layout's 141,670 routed nets, 2,833, to be rerouted.
The sign-off counts new and removed nets with the nets whose wires changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Nets rerouted after routing
   * - ``mk2``
     - HIGH_WATER alone, as built
     - 2,607
   * - ``r4``
     - Dead cells removed after the incremental global route, nets that lose loads keep their wires
     - 2,566
   * - ``r5``
     - ``r4`` with congestion allowed
     - 2,566
   * - ``r6``
     - ``r4`` with no layer adjustment
     - 2,676
   * - ``r7``
     - ``r4`` without spare cells
     - 2,417
   * - ``r8``
     - ``r4`` with one site of padding on new cells
     - 2,603
   * - ``r9``
     - ``r4`` with congestion allowed and no congestion iterations
     - 2,616
   * - ``mk3``
     - HIGH_WATER alone, after repair
     - 2,747
   * - ``eco1a``
     - HIGH_WATER and the register port fix, after repair
     - 3,575
   * - ``eco1``
     - ``eco1a`` with twin clock gates, after repair
     - 3,276
   * - ``eco1f``
     - ``eco1`` with the patch taking logic by function (run record ``31_functional_patch.rst``), after repair
     - 2,673

Of the 2,566 nets of ``r4``, 849 are new (813 of the patch, 36 spare ties), 306 removed, 743 existing nets that the patch connects to, about 80 scan, enable and clock nets, 133 nets that lost loads, and 518 untouched nets that the detailed router moved around the new cells.
The spare cells cost 149.
The register port fix adds 115 cells and removes 150 more, and its new logic needed 233 setup buffers at its first repair, which takes the count over the target.
The count stayed open in ``signoff/pending`` at 3,276 until the patch took logic from the database by function, which brought it to 2,673 in build ``eco1f`` (run record ``31_functional_patch.rst``).
