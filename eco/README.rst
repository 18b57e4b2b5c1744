Release 1.2 engineering change
==============================

Release 1.2 was built as an engineering change on the routed layout of release 1.1.
Its RTL, model and unit tests are now part of the source, and release 1.3 is a whole new layout of that source, so the build and CI no longer run the change.
The files of the change stay here and in ``flow/`` and ``scripts/`` so that release 1.2 can be built again.
They run at commit ef02d82, where ``make eco1`` rebuilds the release 1.1 layout and then the release 1.2 change on it (about 30 minutes on 8 threads).
At later commits the source is no longer release 1.1 and some of the scripts have moved, so they do not run there.

.. list-table::
   :header-rows: 1

   * - File
     - Role in release 1.2
   * - ``high_water.patch``
     - Turns the release 1.1 source into release 1.2: the HIGH_WATER registers and the plain synchronizer of the core reset into the register port (design review, finding R5-1)
   * - ``miss_swap_short.patch``
     - The bench case ``swap_short`` (design review, finding R5-5), kept as a listed miss of release 1.2; it is an ordinary bench run from release 1.3 on
   * - ``flow/eco1.mk``, ``flow/eco1_source.mk``, ``flow/eco1_*.tcl``
     - Patch, insertion, routing and repair stages on the routed release 1.1 database
   * - ``scripts/eco_patch.py``, ``scripts/eco_except.py``, ``scripts/eco_wires.py``
     - The functional patch, the list of removed cells for the sign-off's frozen table, and the count of rerouted nets
   * - ``scripts/cone_proof.py``
     - The cone proof that stood in for the one register that the sign-off's equivalence check left undecided on release 1.2
   * - ``signoff/fxdm_eco1.toml``
     - The sign-off configuration of release 1.2, with its frozen table and goals
   * - ``tests/test_eco_patch.py``, ``tests/test_cone_proof.py``, ``tests/test_run_misses.py``, ``tests/run_misses.sh``
     - Tests of those scripts, which CI no longer runs

The spare cells and the timing of the routed repair as sign-off reads it came from the change and are now part of the main flow (``flow/spares.tcl``, ``flow/timing_scenes.tcl``, ``flow/extract.tcl``).
