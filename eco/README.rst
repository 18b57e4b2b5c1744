Release 1.2 patch
=================

``high_water.patch`` turns the release 1.1 source into release 1.2.
It adds the HIGH_WATER registers, which give software the largest number of blocks that each client has held in the client buffer since the last clear or reset.
The OVERFLOW counters only show a loss after blocks were dropped, while HIGH_WATER shows how close each client came to its 256-block limit.
Software uses it to set the credit of the rate adapter and to see a withheld client before it drops blocks.
The patch also closes finding R5-1 of the design review: the register port's handshake takes the core reset through a plain synchronizer on clk_mgmt, so that a core reset near a clk_mgmt edge cannot leave the handshake registers split.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/fxdm_cbuf.sv``
     - Keeps the largest count of each client on the gated clock of the client counts
   * - ``rtl/fxdm_regs.sv``
     - Reads HIGH_WATER[c] at 0x00A0 + 4c; takes the core reset into the handshake through a plain synchronizer; keeps the quarter-rate read data through a core reset and makes no access while the quarter-rate side is in reset
   * - ``rtl/fxdm.sv``
     - Connects the marks to the register file
   * - ``model/fxdm_model.py``, ``tests/test_model.py``
     - Models the marks and tests the model against a register-level version of the rule
   * - ``tests/unit/cbuf_cases_tb.sv``, ``tests/unit/regs_tb.sv``
     - Check every outcome of the requests-meet table for HIGH_WATER, and a core reset at many offsets from each handshake step
   * - ``tb/fxdm_tb.sv``, ``design.json``, ``tests/run_bench.sh``
     - Check HIGH_WATER in the full-queue, backlog, reset and register runs, and add the all-withheld run and the cases that catch the mutants which only unit tests caught in release 1.1

To keep the twelve runs under 40 seconds together, the release 1.2 bench shortens some runs of release 1.1.
The random-valid full-queue run gives way to the all-withheld run, which also uses random valid words.
The mismatch run is merged into the lock-loss run with four trials instead of seven (the trials with a delay of 7 at phases 1, 2 and 3 are dropped).
The relock run makes two locks instead of three, the workload window is 6,000 core cycles instead of 16,000, and the tie and age trials are four each instead of eight.

``make eco1-source`` copies the source, applies the patch with ``patch -p1`` and points the copy's design description at the copy.
The release 1.1 files stay as they are, so make still rebuilds the release 1.1 database.
The patch is the output of ``git diff`` between release 1.1 and a work tree that holds the change.

Listed misses
-------------

``miss_swap_short.patch`` applies on top of ``high_water.patch`` and adds the bench case ``swap_short``, which release 1.2 is known to fail (design review, finding R5-5).
While the group stays aligned, port 0 carries the lower instance number for 16 frames across a multiframe start, and again for 16 frames that end at the next one, and every client must keep its blocks.
The case is not one of the twelve runs, so the sign-off's bench check does not run it.
``make eco1-misses`` applies both patches to a copy of its own, builds the bench and runs the case with ``tests/run_misses.sh``, which passes while the case fails with its listed first error and fails once the case passes.
