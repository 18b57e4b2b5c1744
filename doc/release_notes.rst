Khunjerab-FXDM release 1.0
==========================

Khunjerab-FXDM demaps one 200G FlexE group, carried as two 100G instances over OTN, into up to eight client queues that the rate adapter drains against credits.
It is one flat ASAP7 block with 22 SRAM macros, clocked at 1062.5 MHz, with its half-rate and quarter-rate clocks divided on the block, and the line chip carries eight of them.
Release 1.0 is the block as it is handed to chip integration.

The layout of the release is build ``final3``, which ``make final`` built in a clean checkout of commit 2a578d0.
That commit registers eg_credit at the port and is the last change to the RTL, the constraints and the flow, and every figure of the layout in these notes and in the chip integration guide comes from it.
Later commits change only documents, run records and pictures, the testbench, the sign-off's list of open items and the options of ``make signoff``, so they leave the layout and its views as they are.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - The RTL, frozen at commit 2a578d0 (specification, section RTL freeze)
   * - ``tb/``, ``model/``, ``sim/``
     - The self-checking top-level testbench, the Python reference model, and the cell and SRAM models for simulation
   * - ``tests/``
     - Unit testbenches, the reset, divider edge and scan shift checks on netlists, and the tests of the project's own checks
   * - ``constraints/``
     - Constraints of the functional and shift modes
   * - ``flow/``, ``scripts/``, ``tools/``
     - Floorplan, power grid, scan, placement, clock tree, routing and ECO scripts, the project's own checks and reports, and the synthesis script and settings of each tool
   * - ``signoff/``
     - Configuration, limits and open items of the sign-off command
   * - ``doc/``
     - The specification, the interface description, the floorplan description, the design review, the hand-off views description, the chip integration guide and these notes
   * - ``runs/``
     - The run table and the record of each run that decided something

Hand-off views
--------------

You receive a GDS, an abstract, timing views at SS and FF for the functional mode, two flat netlists, the parasitics, constraints for each mode and corner, and the list of scan chains.
The hand-off views description gives each file, the modes and corners that it covers and how the constraints are written, and the chip integration guide gives the outline, pins, grid, clocks and resets that you build the chip around.

You build the views from a clean checkout with three targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make final``
     - Clock trees, routing, routed repair, fill, GDS and the views in ``build/fxdm/final/``
   * - ``make handoff``
     - The views and the hand-off constraints in ``build/fxdm/handoff/``, checked against the layout, with the check's report in ``build/fxdm/handoff_check/``
   * - ``make handoff-reports``
     - The tables Divider edges after every reset and Slack between clock domains in ``runs/``, from the final layout

``make handoff`` runs ``make final`` first where the layout is not built yet (hand-off views description, section Building the hand-off).

Verification
------------

The checks below were run on build ``final3`` or on the RTL of commit 2a578d0.
The whole sign-off of build ``final3`` is reported in the next section.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Source
   * - Top-level testbench, twelve runs, and the client buffer's unit testbench with its 15 cases
     - Every run and case passes
     - RTL of commit 2a578d0, with the testbench of that commit and of commit 3707581 (their commit messages), and the run record Egress credit paths in the new outline
   * - Flow's timing after routed repair
     - Setup +29.4 ps and hold +20.6 ps at SS, hold +3.5 ps at FF, shift-mode hold +0.6 ps at FF, and +38.7 ps at the shift-mode removal check of rst_core_n into the clk_mgmt-side reset synchronizer
     - Build ``final3``
   * - Clock report, both modes at SS and FF
     - Every limit met: clk_core insertion 339.0 ps at SS against 350 ps, skew at most 37.8 ps within a clock and 66.5 ps at crossings, port registers within 20.7 ps of the mean
     - Build ``final3``, chip integration guide, section Clocks
   * - Slack between clock domains
     - Every path group meets setup and hold at SS and FF, the tightest being hold from clk_half to clk_core at FF with 31.3 ps
     - Build ``final3``, table Slack between clock domains
   * - Divider edge check after six reset cases
     - No missed edge on the RTL or the final netlist
     - Build ``final3``, table Divider edges after every reset
   * - View check of ``make handoff``
     - Abstract, netlists, views and constraints agree with the layout, and 90 figures at each corner lie within 7.1 ps (SS) and 3.6 ps (FF) of flat timing, against 10 ps
     - Build ``final3``

Sign-off
--------

Release 1.0 is **signed off**.
``make signoff`` on build ``final3`` printed ``SIGNOFF PASS fxdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, with worst setup +120.7 ps and worst hold +9.1 ps over both modes at SS, TT and FF, a static drop of 1.70% on VDD and 1.53% on VSS, no DRC marker beyond a stock block's in 145 of 722 windows (and none with ``--seed 2``), and 160.1 mW at the workload.
The project's own checks that it runs afterwards passed, and its figures are in ``runs/signoff.csv`` (run record ``runs/17_signoff_release.rst``).
``signoff run --release`` was not run, since it compares its figures with that record and a whole run takes about three and a half hours here.
``signoff/pending`` is empty.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Client withheld on a five-slot bank pattern (design review, case R3-1)
     - With one client on 35 slots and a second on slots 0, 8, 16, 24 and 32, the second, once withheld to 256 blocks and given credit, cannot drain while the first runs at its full rate, and loses the blocks that arrive beyond its 256. The first loses none.
     - At the full rate the banks have only a quarter of their reads to spare, and at equal window positions a window of five or more positions is read first, so the client whose credit kept pace keeps its reads (specification, section Client buffer).
   * - Surviving mutants (design review, section Mutants that survive)
     - Mutants 92 and 101 survive the testbench
     - Mutant 92 only adds macro writes that no output can see. Mutant 101 is the design with its rotating order one half-rate cycle later, a phase that the interface leaves free.
   * - ``signoff run --release`` was not run
     - The release bars, under which nothing may be open, are not applied to this release
     - A release run compares its figures with a record written by an earlier whole run, and a whole run takes about 2.7 hours
   * - DRC sampling
     - The sign-off's DRC deck checks 130 of the die's 648 windows
     - The sign-off's DRC check runs its deck on a sample of windows that its seed draws, so the other 518 windows are not checked
   * - Dynamic IR drop
     - Not analysed
     - Only the static drop is checked, with ideal supplies on the M9 pins
   * - Lock check
     - Not applicable outside the project's own checkout
     - The check compares the limits with a locked copy that is kept outside the repository, so in another checkout it has nothing to compare with
