Whole sign-off of the first 1.1 layout
======================================

``make signoff`` ran in a clean checkout of commit 0b08e88, beside the locked limits, at 8 threads and 3 jobs (build ``rel11``).
Its ``make final`` gave the layout of build ``r13`` byte for byte (the same final DEF and synthesis netlist).

The comparison with the RTL stopped with an error after 288 s:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 288 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/fxdm_caltab.sv:53: ERROR: syntax error, unexpected TOK_ID

The check reads the RTL through its own flow, which maps every array that the reader takes as a memory to registers.
Eleven kinds of arrays were left as memories: the bank-order queues, the chunk lists with their head and tail registers, the grants, the deskew staging entries and the held overhead words.
Each is an unpacked array whose entries release 1.1 loads on different gated clocks, so the reader saw one memory with a write port on each clock, which the mapping leaves alone; a two-entry array written on two clocks showed the same in a small trial.
The second reader that the check tries cannot parse a function return in the calendar tables, which release 1.0 had too, so that message only follows the first.

These arrays are now packed (commit af52600), which changes no register's value or timing; with them packed, the same reading of the RTL leaves no memory, and the unit testbenches and the 12 bench runs pass.
The run was stopped once the next whole run started, so that one whole run would go at a time.
By then these checks had passed or had nothing to judge:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  crossings    9 of 9 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  placement    4 of 4 items passed, 634 s
   PASS  lvs          7 of 7 items passed, 1074 s
   PASS  bench        17 of 17 items passed, 1261 s

The crossings check accepted the gates in front of the register port's held words and read data, whose enables follow from the synchronized handshake, with the existing entries.
