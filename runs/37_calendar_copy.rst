Calendar copy at every multiframe start
=======================================

Release 1.3 copied the group calendar at a multiframe start only while every part of the tables had been rebuilt since the last input change, and kept the calendar in use for one more multiframe otherwise.
A table input change in the five quarter-rate cycles before a multiframe start therefore put off the switch that C names, and an instance order change while not aligned dropped the ready flag, so a realignment just after it deleted the first multiframe (design review, findings R7-1 and R6-2).

Change
------

Commits 4e21be9 and 76c3403.
``fxdm_caltab`` rebuilds its five parts into a working copy and copies the whole working copy into the output tables in the quarter-rate cycle after every part has been rebuilt from the same inputs.
The entries are kept by instance, entry *m* of port *i* at 2 *m* + *i*, and ``fxdm_deint`` and ``fxdm_regs`` read group slot *s* from entry *s* ^ ``gcal_lower``.
The instance order is no input of the rebuild, so an order change no longer lowers ``gcal_ready``.
The deinterleaver copies the calendar that C names at every multiframe start, and sets its calendar-in-use bit at every copy.

The first form (4e21be9) registered ``gcal_sel`` and ``gcal_lower``.
Bench run ``order_realign`` then misrouted the first multiframe after three of its four realignments.
A trace of the first one:

.. code-block:: text

   edge 17504  u_align.realign 1, lower_on_port1 1, so swap is 1 from edge 17505
   edge 17505  quarter-rate edge: port 1's instance number becomes 0x1E, aligned_qtr still 0,
               so lower1 follows the numbers and goes to 0
   edge 17509  aligned_qtr 1 and lower1 back to swap_qtr, but gcal_lower registers the stale 0
   edge 17511  the deinterleaver copies the multiframe start with gcal_lower 0 (slot pairs swapped)
   edge 17513  gcal_lower is 1 again

Both outputs are now combinational from the quarter-rate copies of the aligned flag and the swap (76c3403), which hold the swap from four core cycles after a realignment at the latest, against six for the first copy.
Synthesis of the source gives 123,634 cells and 24,049 registers (``u_caltab`` 4,882 cells and 654 registers with the output tables), against 123,078 and 23,730 for release 1.3.

Tests
-----

``tests/unit/run_calendar.sh`` judges every multiframe against the calendar that C names at its start, in the instance order of that start, with tables from one set of inputs, the old or the new, no older than the last set that had time to reach the tables.
A copy 4 core cycles or fewer after a change keeps the old tables, one 26 or more after it takes the new, and a deleted multiframe is always an error.
It checks ``gcal_sel`` and ``gcal_lower`` against the inputs at every quarter-rate edge, and ``gcal_ready`` falls exactly one quarter-rate cycle after the inputs become unusable and rises no earlier than 20 core cycles after they become usable and no later than 40 core cycles after that or 24 after the last table input change, whichever comes later.
Seeds 1 and 2 run in 26 to 36 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.3 RTL
     - First form (4e21be9)
     - Release 1.4 RTL
   * - a same number, a unused client
     - 32 errors each: ``goes by calendar A while C names B`` at offsets 6 to 20
     - pass
     - pass
   * - b every start, b every switch, b switch
     - fail: every block deleted at every copy (b every start, 16 errors), or the switch put off at offsets 6 to 20 (b every switch, 24 errors, and b switch)
     - pass
     - pass
   * - b valid with update
     - 1 to 7 errors
     - pass
     - pass
   * - d just before realignment
     - 531 to 561 errors: every offset from 8 to 40 deletes the multiframe
     - pass
     - pass
   * - d just after realignment
     - not run
     - fails: ``goes by calendar A while C names B``, every slot differs
     - pass
   * - setup, a, b in use, b both, b not ready, c swap 1, c swap 0, c swap 1 again
     - pass
     - pass
     - pass

The release 1.3 column comes from a scratch copy of the testbench whose port list was adapted to the release 1.3 units, and its ``gcal_lower`` tied to 0.
Cases d, d after loss and d before realignment fail on release 1.3 by ``gcal_ready falls while the inputs stay usable``.
The testbench was run on mutants of the release 1.4 RTL, each in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - no ``^ gcal_lower`` in the deinterleaver
     - 13 cases of the calendar testbench, and ``tests/unit/run_deint.sh``
   * - no ``^ gcal_lower`` in the register file
     - ``tests/unit/run_regs.sh``
   * - the release 1.3 choice restored (``built_stable | ~gcal_ready``)
     - cases a same number, a unused client, b every start, b every switch and b switch, and ``run_deint.sh``
   * - ready falls on an order change
     - cases d, d after loss, d before realignment and d just before realignment
   * - tables copied at every edge
     - cases a and b both: ``differs from the old tables in slots 0-7 and from the new in slots 8-39``
   * - ``gcal_lower`` tied to 0
     - calendar and deinterleaver testbenches
   * - ``gcal_ready`` rises without waiting for the copy
     - case b valid with update, added for it (it survived the cases before)

``tests/unit/run_deint.sh`` changes the instance order at multiframes 4 and 7, runs most of the stream with ``gcal_lower`` at 1 (8,928 blocks a run depend on the pair order), and writes ``CLIENT_NUM`` with its own value shortly before 23 starts, and fails on release 1.3 by ``cal_in_use 0, expected 1``.
``tests/unit/run_regs.sh`` reads ``CAL_A`` and ``CAL_B`` with ``gcal_lower`` at 0 and 1, and fails on release 1.3 by ``address 0100: read 00000005, expected 0000000b``.

Bench runs
----------

Four runs join existing lines of the bench, which keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3 RTL
     - First form (4e21be9)
     - Release 1.4 RTL
   * - ``client_rewrite``
     - fails: ``lane 1 sends round 1024 slot 0 as client 3, expected client 4``, 8 whole multiframes misrouted
     - pass
     - pass
   * - ``entry_update``
     - fails: multiframe 4 misrouted, and 256 blocks of multiframe 5 on a stale slot 0
     - pass
     - pass
   * - ``entry_update_fixed``
     - fails: ``multiframe 3 delivers 0 blocks, expected 10240``, and multiframe 4
     - pass
     - pass
   * - ``order_realign``
     - fails: all four first multiframes deleted
     - fails: 10,240 blocks misrouted after each of realignments 1 to 3
     - pass

``entry_update`` judges slot 0 of the leading port as old or moved, settled by the first block that shows the choice and held for the whole multiframe, and every other slot exactly.
On the release 1.4 RTL four copies took the old entry and one (at a lead of 96 blocks) the moved one.
The whole bench on the release 1.4 RTL passed its twelve runs in 40.7 s (``make bench``, with layout runs beside it), against about 31 s for the release 1.3 list on an idle machine.

Not tested
----------

The tables are copied only after five quarter-rate cycles without an input change.
Changes more often than that for a long time would hold the old tables and keep ``gcal_ready`` from rising, which the register port's handshake and the overhead's one entry a frame cannot produce (design review, section Release 1.4 findings), and no test drives it.
