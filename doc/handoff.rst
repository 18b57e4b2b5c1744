Khunjerab-FXDM hand-off views
=============================

Khunjerab-FXDM reaches the chip top as a hardened block: a GDS, an abstract, timing views, netlists, parasitics and constraints, all written from the final routed database.
You can use them without this repository's tools, with any timer that reads Liberty, SPEF and SDC.

Building the hand-off
---------------------

``make handoff`` builds the layout if it is not built yet, writes the hand-off constraints, copies the views into ``build/fxdm/handoff/`` and checks them (see `View check`_).
Nothing in that folder is committed.
The make target fails if any check fails, and the check's report stays in ``build/fxdm/handoff_check/check_views.rpt``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fxdm.gds``
     - Layout, top cell ``fxdm``, with the standard cells merged in; the SRAM macros are empty cells of their own name, for you to fill from the macros' layouts
   * - ``fxdm.lef``
     - Abstract: outline, signal pins on M4 and M5, supply pins ``VDD`` and ``VSS`` on M9, and M1 to M9 blocked over the whole block
   * - ``fxdm_ss.lib``, ``fxdm_ff.lib``
     - Timing views (see `Modes and corners`_)
   * - ``fxdm.v``
     - Flat netlist without supply pins, tap and fill cells
   * - ``fxdm_power.v``
     - Flat netlist with the supply pins and tap cells, fill cells left out
   * - ``fxdm.spef``
     - Parasitics of the routed layout, written by the open extractor that the sign-off runs, with the same rules and via resistances (``flow/extract.tcl``)
   * - ``fxdm_func_ss.sdc``, ``fxdm_func_ff.sdc``, ``fxdm_shift_ss.sdc``, ``fxdm_shift_ff.sdc``
     - Constraints of the block, one file for each mode and corner
   * - ``fxdm_scan_chains.txt``
     - The 16 scan chains, with the clock branch, length and first and last register of each

Modes and corners
-----------------

The block has two modes, functional (``func``) and scan shift (``shift``), and is signed off at the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Corner
   * - ``fxdm_ss.lib``
     - Functional: ``scan_mode`` and ``scan_en`` at 0, ``clk_scan`` idle
     - SS, 0.63 V, 100 C
   * - ``fxdm_ff.lib``
     - Functional, as above
     - FF, 0.77 V, 0 C

Each view was written in a session of its own with only its corner's libraries loaded, so no arc takes another corner's delay.
The arcs are related to the two clock ports, ``clk_core`` and ``clk_mgmt``.
Paths to the divided clocks ``clk_half`` and ``clk_qtr`` appear as arcs of ``clk_core``, counted from its next edge.
``clk_scan``, ``scan_en`` and ``scan_mode`` have no arcs, because the functional constraints hold them constant.

In shift mode you must time the block flat.
Read ``fxdm.v`` (or ``fxdm_power.v``) with ``fxdm.spef`` into your chip timing run, and take ``fxdm_shift_ss.sdc`` or ``fxdm_shift_ff.sdc`` as the block's constraints at that corner.
No Liberty view covers shift mode, since in it every register runs on ``clk_scan`` through the scan clock muxes, which the functional views hold off.
Chain 15 runs on the management clock branch and chains 0 to 14 on the core, half-rate and quarter-rate branches, all on ``clk_scan`` in shift mode.

The Liberty views of the SRAM macros are characterized at one operating point only, tt_1.0_25.0 (process 1, 0.7 V, 25 C), and the block is timed at SS and FF with those views unchanged and a macro derate of 0.9 early and 1.1 late.
Every slack of a macro read or input path is therefore an estimate, in the block's sign-off as in your flat timing.
``make handoff-reports`` writes the table Slack of the SRAM macro paths of the final layout, both modes at SS and FF, to ``runs/handoff_macro_paths.rst``.
On build ``r14`` the estimates are at least +127.3 ps of setup (macro inputs at SS) and +9.1 ps of hold (macro inputs at FF), and the read paths have at least +135.3 ps of hold and +522.4 ps of setup (chip integration guide, section Timing).
Time these paths again with views of your SRAM at SS and FF.

Constraints
-----------

The hand-off constraints are the project's constraints for each mode, with every port delay written as a number in ps from the clock edge at its port.
The project's own files count port budgets from the mean clock arrival at the block's registers, through a helper of the sign-off command that your timer does not have.
``scripts/handoff_sdc.tcl`` reads the final database at one corner, finds the register nearest that mean as the helper does, and adds its clock arrival to each budget.
An input's ``-max`` delay takes the register's late arrival and its ``-min`` delay the early one, which is exactly how a timer reads a reference pin.
An output's ``-max`` delay is due against the early arrival and its ``-min`` delay against the late one.
This gives up the clock reconvergence credit that a reference pin earns, so outputs show up to about 20 ps less slack in these files than at sign-off, and never more.
Because the arrivals differ by corner, each corner has its own file.
The first lines of each file name the generator, the source constraints and the database with its checksum, and a comment names the reference register and its arrivals.
To change a constraint, you edit ``constraints/fxdm_func.sdc`` or ``constraints/fxdm_shift.sdc`` and run ``make handoff`` again.

The clock uncertainties, the 5% derates and the exceptions between clock domains are kept as they are, each with its reason.
The views leave the derate out of their delay arcs, so you apply the same 5% derate at the chip top.
``rst_core_n`` also has arcs against ``clk_mgmt``, from the management-side reset synchronizer.
The block bounds that path with a ``set_max_delay -ignore_clock_latency`` and no hold check, since the two clocks are asynchronous, so you should time it the same way and ignore those two arcs.
The views leave out the exceptions that name ``-through`` or ``-to`` points, which can only make them tighter than the block.

View check
----------

``scripts/check_views.py`` runs at the end of ``make handoff`` and fails on any mismatch, a missing view or a line that it cannot read.
It checks:

- the abstract's size against the die of the final DEF, and each pin's name, direction, use, layers and shapes against the DEF's pins;
- the pins of both timing views, and the ports of the abstract and of both netlists, against the ports of ``fxdm.v``, and the supply pins against each other;
- that each hand-off constraints file stands alone, that the SPEF is for ``fxdm``, and that the GDS has the one top cell ``fxdm`` within the die;
- setup, hold and clock-to-output of each timing view against flat timing at the same corner, at a sample of ports.

For the timing, the router times ``fxdm.v`` with ``fxdm.spef`` and the functional hand-off constraints of the corner by the tables alone (``scripts/view_timing.tcl``).
The sample holds, for each clock port, four inputs and four outputs spread over the port names, the inputs with the largest setup and hold, the outputs with the latest and earliest clock-to-output, every input timed against two clocks, and two inputs without arcs.
Each view table is read at the clock and data slews of the flat run and, for outputs, at the 5 fF load plus the pin's own capacitance, with the derate applied.
A figure passes within 10 ps of the flat one.
That is the hold uncertainty of every clock, so a larger error would use up margin that the chip top relies on, while interpolation and rounding stayed within 8.1 ps in build ``r14``.
Arcs between asynchronous clocks, such as those of ``rst_core_n`` against ``clk_mgmt``, are listed in the report but not compared.

``tests/test_check_views.py`` runs the check on a cut-down block in ``tests/cases/check_views/`` and shows it failing on a pin left out of the abstract, a pin on the wrong layer, moved setup and clock-to-output figures, a missing arc or path, unreadable lines and a missing view.
