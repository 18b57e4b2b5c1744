Logic taken by function in the release 1.2 patch
================================================

Build ``eco1`` rerouted 3,276 nets of the release 1.1 layout, against the release 1.2 target of 2,833 (2% of its 141,670 routed nets).
Sorting those nets by what happened to them showed where the count came from (the second column is the result of the change below):

.. list-table::
   :header-rows: 1

   * - Rerouted nets
     - Build ``eco1``
     - Build ``eco1f``
   * - New (patch, repair buffers, spare ties, twin gates)
     - 1,073
     - 898
   * - Removed with the old next-state logic
     - 458
     - 367
   * - Kept, with other pins
     - 1,165
     - 911
   * - Kept, same pins, wires moved by the detailed router
     - 580
     - 497
   * - All
     - 3,276
     - 2,673

Most of the first three rows follow from the size of the patch.
The patch script reused a database gate only where its structure equalled the new netlist's, but the synthesis of the patched copy restructures the read multiplexer of ``u_regs`` and the next-state logic of ``rdata_qtr``, so the patch rebuilt those cones from their registers and ports: 382 of its 929 cells went to ``rdata_qtr`` alone, for a change of 9 of its 32 bits and of its reset.

Change
------

``scripts/eco_patch.py`` now simulates the database and the new netlist on the same 512 random patterns at the leaves.
Before it builds a gate of the new netlist, it looks up a database net with the same value, or with the complement, and takes that net (through one new inverter for a complement) once the solver proves the two functions equal.
A value that simulates alike but does not prove equal is refused, and the final proof of every patched register against the new netlist stays as it was.

.. code-block:: text

   changed registers: 104
   cells added: 728
   gates reused from the database: 521
   nets taken by function: 117, as a complement: 7, candidates refuted: 140
   cells removed: 367

Results
-------

Build ``eco1f`` is ``make eco1-final`` at commit 4d5ebba, 6 threads, on the same release 1.1 database and the same synthesis of the patched copy as build ``eco1``.
A scratch layout of the same patch with other cell names gave the same counts at every stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build ``eco1``
     - Build ``eco1f``
   * - Patch cells added / removed
     - 929 / 458
     - 728 / 367
   * - Cells added at placement (with 1,044 spare cells and 4 twin gates)
     - 1,977
     - 1,776
   * - Nets rerouted after the detailed route
     - 3,112
     - 2,468
   * - Worst setup at SS before repair
     - -220.3 ps
     - -246.0 ps
   * - Cells added by repair
     - 104
     - 130
   * - Nets rerouted after repair
     - 3,276
     - 2,673
   * - Worst setup at SS / hold at FF, func and shift, after repair
     - +12.5 / +6.8 / +6.2 ps
     - +20.2 / +6.8 / +6.1 ps

Nets taken from the database can lie farther from the new logic than a new gate placed beside it, which shows in the worse setup before repair and the 26 more repair cells.

Not adopted
-----------

The 580 nets that the detailed router moved without a change of pins were put back to their release 1.1 wires on the repaired database of build ``eco1``, and the router's DRC check was run again after each pass, giving back the routed wire of every net named by a new marker.
After five passes 115 nets kept their release 1.1 wires with no marker, and the count fell from 3,276 to 3,161.
The other 463 sit where the new nets now run.
The patch change alone meets the target, so the flow has no such step.

The router's own command that brings a database to a new netlist was also tried on the release 1.1 database with the synthesis of the patched copy.
It matched registers by name and kind only, replaced 27,393 cells and changed the pins of 48,526 nets, so it was not used.

The same script was run on the fix of finding R5-5 (design review), from the synthesis of the fixed patched copy against the database of build ``eco1f``, with the prefix ``eco2``.
Its first attempt, with the prefix ``eco1``, failed its own simulation of the patched database, because the new cells took the names of the release 1.2 cells; the script now stops on a name that the database already holds.
The second attempt built the patch but stopped at the final proof of one changed register, where the solver gave no answer within its 120 s, so no patch size is claimed for that fix.
The patch that rebuilt whole cones for the same fix on build ``eco1`` had proved every register; whether the taken nets are what slows this proof was not checked.
