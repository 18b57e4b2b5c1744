First whole sign-off run
========================

The whole sign-off ran with 3 jobs on the layout that ``make final`` built from a clean build folder at commit 3bc4d3f, the first RTL with the new read-scheduler grant rule.
It is the first run of every check on a routed, filled and streamed layout of the full design.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros
     - pass
   * - bench (16 items), coverage, gatesim (22 items)
     - pass
   * - equiv, rtl, crossings
     - pass; rtl rests on random cycles for 1,412 of 65,756 compare points (the calendar entries and C of the overhead units)
   * - lvs, power, parasitics, corners
     - pass; power and drop are estimates, since the macros have only their stated 1.5 mW
   * - slack (48 items: func and shift at SS, TT and FF)
     - pass
   * - electrical
     - fail: 12 eg_credit inputs meet logic with no buffer
   * - ir
     - fail: VDD 4.85% and VSS 347% of the supply, both at the client-buffer macros
   * - mutants
     - error: the RTL as Yosys reads it failed the bench with no mutant on

The mutant error came from two writes of a 16-bit field at a variable offset (``CLIENT_NUM`` in the register port and the calendar entries in the overhead units), which Yosys writes out as a part-select at a negative offset that the simulator evaluates differently.
Commit 22f3d7e writes them at fixed offsets, with the RTL behaviour unchanged.
A mutant run on that RTL then caught 24 of 30 mutants over all modules, one short of the bar of 85%, and the control draw passed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 703 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 4 (all): rtl/fxdm_align.sv:58: '&oh_lock' stuck at 1, in the logic of u_align.group_mismatch
           note: survivor 27 (all): rtl/fxdm_cbuf.sv:253: 'distinct[k] && credit_limit[k]' stuck at 1

The port buffers were folded into the credit adders by a later repair, and commit 91839b8 keeps them out of repair; that layout has not been signed off.
The VSS drop of 347% points at the client-buffer macros' ground pins reaching the grid through a far path, and the cause is not yet traced.
The clock, constraint, routing and DRC checks of this run had not ended when this record was written, and their results are not in it.
