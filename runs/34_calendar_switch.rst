Calendar switch at a multiframe start
=====================================

Two defects of the release 1.2 RTL lay between the calendar tables and the deinterleaver's copy at a multiframe start (design review, findings R6-1 and R5-5).
``fxdm_caltab`` rebuilds the group calendars in five parts, one a quarter-rate cycle, and ``fxdm_deint`` copied all 40 slots at a multiframe start from whatever the tables held, so a change of ``CLIENT_NUM`` in the rebuild window split the multiframe between the old and the new numbers.
The tables also took the instance order from the numbers as they arrive, while the lanes keep the order of the last realignment.

Change
------

Commit c1ac8a1.
The calendar tables mark every part stale when an input changes and report ``gcal_stable`` once every part has been rebuilt.
The changes come as one-cycle flags from their sources: ``client_num_written`` from ``fxdm_regs`` at a ``CLIENT_NUM`` write, ``cal_changed`` from each ``fxdm_ohlock`` when a calendar frame brings an entry that differs from the one held, and a change of order inside ``fxdm_caltab``.
At a multiframe start the deinterleaver takes the new table only while it is stable or not ready, and keeps the calendar in use with its calendar-in-use bit otherwise.
The first layout had that choice on the enable of the table gates, which put a quarter-rate register on a half-rate gate enable with 81.8 ps of skew at SS, over the 80 ps limit (clock report of the first build of this change).
The gates now open at every multiframe start and the choice is data to the table registers.
While aligned, the order comes from the swap through a quarter-rate flip-flop, and equal numbers keep the calendar ready.

Synthesis of the source gives 123,078 cells and 23,730 registers, against 121,859 and 23,719 for release 1.2 (``u_caltab`` 4,169 cells and 335 registers, ``u_ohlock0`` and ``u_ohlock1`` 3,447 and 3,438 cells with the entry compare).

Tests
-----

The unit testbench ``tests/unit/run_calendar.sh`` drives the widening, calendar and deinterleaver units together and judges every multiframe from the deinterleaver's output.
A multiframe passes when all its slots go by one calendar that existed, and it may keep the old one only if the tables changed within 24 core cycles before the copy.
It runs in 18 to 27 s for seeds 1 and 2.
Built with the release 1.2 port lists (a define of the testbench, run by hand on a copy of the released ``fxdm_caltab`` and ``fxdm_deint``), seed 1 gave 1,409 errors in 252,320 checks:

.. code-block:: text

   multiframe 44, copied at core cycle 5906, differs from the calendar in use before in slots 8-15
     and from the newest calendar in slots 0-7,16-39 (last change at core cycle 5900)
   multiframe 230, copied at core cycle 29342, differs from the calendar in use before in slots 24
     and from the newest calendar in slots 9
   gcal_ready 0 while aligned (instance numbers 2 and 7, swap 1)

The split showed at every offset from 6 to 20 core cycles before the copy.
A single calendar entry lies in one part and so never splits a copy, but one entry on each instance, a quarter-rate cycle apart, did.
With the change every case passes for seeds 1 to 12: changes 6 to 20 core cycles before the copy take effect one multiframe later, and those 22 or more before it at once.

Mutants of the change, each built by hand and run with seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``gcal_stable`` tied high
     - cases a and b both
   * - stable one part early
     - case a
   * - order from the numbers while aligned
     - case c
   * - order from the swap always
     - cases c and d
   * - equal numbers drop ready while aligned
     - case c
   * - no ``client_num_written`` in the stale mark
     - case a
   * - neither ``cal_changed`` in the stale mark
     - case b both
   * - calendar-in-use bit copied when the table is kept
     - case b switch
   * - valid bits copied when the table is kept
     - cases b switch and b in use
   * - copy ignores ``gcal_ready``
     - case b not ready
   * - only ``cal_changed1`` left out
     - survived the first testbench; caught by the sweep outcome check
   * - order change left out of the stale mark
     - survives

A single entry lies in one part, so leaving out one instance's flag never lets a copy take a table that no input state gave.
It does let a copy take such a change before its part was due, and the testbench now requires every single change from 6 to 20 core cycles before a copy to wait a multiframe and every earlier one to be taken at that copy, which the mutant fails (``sweep b in use: a change 6 core cycles before the copy of multiframe 146 gave N, expected D``).
The order-change mutant cannot change an output: an order change drops the ready flag until a whole rebuild has passed, and the deinterleaver copies a calendar that is not ready at once, so the stale mark decides no copy that the ready flag does not already decide.

The top-level bench patch adds ``client_switch``: instances 6 and 7 with every calendar entry on client number X, ``CLIENT_NUM[0]`` and ``CLIENT_NUM[1]`` at X, and writes of X and Z in turn to ``CLIENT_NUM[0]`` with the access edge at each of the 24 core cycles before a multiframe start reaches the deinterleaver.
The bench places the edges from the ports alone, and a probe build checked every predicted access and copy edge against the design.
``swap_short_skew``, ``equal_short`` and ``equal_short_skew`` join ``swap_short``, which is now an ordinary run.
On the release 1.2 RTL each fails:

.. code-block:: text

   client_switch     [cycle 50813] lane 0 sends round 4864 slot 8 as client 0, expected client 1
                     (16 of 24 trials, the offsets 6 to 21)
   swap_short        [cycle 8971] CAL_A[0] reads 00000009, expected 0000000b
   swap_short_skew   [cycle 9316] CAL_A[0] reads 00000009, expected 0000000b
   equal_short       [cycle 8875] port 1 with instance number 12: STATUS 000009ff, expected 000029ff
                     multiframes 4 and 5 deliver 0 of 10240 blocks
   equal_short_skew  [cycle 9221] STATUS 00000bff, expected 00002bff

With the change all 12 bench runs pass; in ``client_switch`` 4 trials take the new numbers at the first multiframe start and 20 at the next, and none splits or loses a block.
The sign-off's bench check on the change read ``PASS bench 17 of 17 items passed`` with a note that the runs took 40 s in all.

Open and not run
----------------

The unit case ``d just before realignment`` is a listed miss (finding R6-2): an order change while not aligned drops the ready flag for a rebuild, and a realignment within it deletes the first multiframe after it.
Keeping the old table there instead would misroute that multiframe.
The reference model takes one static calendar and one set of client numbers and has no realignment, so the change alters none of its outputs and it is unchanged.
No four-state or gate-level simulation of the change was run apart from the sign-off's own checks.
