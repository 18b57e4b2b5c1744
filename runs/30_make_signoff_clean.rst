Whole sign-off of both releases from a clean checkout
=====================================================

``make signoff SIGNOFF_JOBS=8`` ran in a clean clone of commit 6eb73a4, beside the locked limits so that the lock was compared, from an empty ``build/``, at make's default of 8 threads (6 for the release 1.2 layout stages).
It built release 1.1, applied the release 1.2 change, ran both sign-off configurations with ``--record``, and ran the project's own checks on both layouts.
It took 4 hours 2 minutes 42 seconds and exited 0: the release 1.1 build and the change about 23 minutes, the release 1.1 sign-off 1 hour 49 minutes, the release 1.2 sign-off 1 hour 45 minutes, and the own checks the rest.
The CI run of commit ba2b38b shared the machine with it for 25 minutes.

Rebuilt layouts
---------------

The rebuilt release 1.1 final DEF, netlist and SPEF are byte for byte those of build ``rel13``, and its synthesis netlist too.
The rebuilt release 1.2 synthesis netlist, patch, repaired database, final DEF and final netlist are byte for byte those of build ``eco1``; its SPEF differs only in the date line.
The GDS files of both releases have the same sizes as before and differ in 1,548 and 1,566 bytes, all within the first 3.2 MB, where the structure headers carry their dates; they were not compared shape by shape.
Both sign-off runs wrote the same figures to ``runs/signoff.csv`` as the runs of ``rel13`` and ``eco1`` (the file is unchanged).

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fxdm_eco1 (not signed off): 27 passed; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1 is open on its cell target alone (``fail synth_cells: 1.2049e+05 (at most 96000)``), as in the run of build ``rel13``.
Release 1.2 is open on the nets rerouted (``fail nets_rerouted: 3276 (at most 2833)``) and on the undecided register ``u_cbuf.g_bank[5].u_bank.more_free`` of the equivalence check, both listed in ``signoff/pending``.
In the whole run of build ``eco1`` the equivalence row was added after the check had reported, so that run printed ``SIGNOFF FAIL``; this run reads the row from the start.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - Clock report
     - every limit met, farthest port register 20.5 ps (shift, SS)
     - every limit met, farthest port register 20.4 ps (shift, SS)
   * - Domain slack
     - every path group met at both corners
     - every path group met at both corners
   * - Reset and divider edge checks
     - pass
     - pass
   * - Scan shift
     - 16 chains
     - 16 chains, 23,703 flops
   * - Cone proof of ``more_free``
     - not applicable
     - 8 of 8 proved equal, bank 5 in 70 s

Not run: ``signoff run signoff/fxdm_eco1.toml --release``. The release bars allow nothing open, and two items are open.
