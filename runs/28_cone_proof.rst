Cone proof of the undecided equivalence point of release 1.2
=============================================================

Build ``eco1`` (the release 1.2 layout of ``runs/27_signoff_eco1.rst``), unchanged.

Sign-off again
--------------

``signoff run signoff/fxdm_eco1.toml --only equiv -j 8`` with sign-off 1.6d, on the same build, in 184 s:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 184 s
           error registers: 1 of 23741 registers' next states are undecided: u_cbuf.g_bank[5].u_bank.more_free [open: tool: ...]

The newer sign-off still leaves the same register undecided, so the row ``fxdm_eco1:equiv:registers`` stays in ``signoff/pending``.

What the register holds
-----------------------

``more_free`` of each client buffer bank is ``free_count > reserve``: a count of the 32 free-chunk bits compared with a reserve summed over the eight clients' shortfalls below their floor.
The release 1.1 cone, which the layout keeps, and the new synthesis build those sums differently, and sums of many bits are a known hard case for a SAT proof with a conflict budget.

Own proof
---------

``scripts/cone_proof.py`` cuts a register's data cone in two netlists at registers, clock gates, macros and ports, which both share by name, and joins the two cones into one miter.
ABC's ``iprove`` (rewriting, fraiging, SAT and BDDs, with no conflict budget) decides it under a time limit; a time-out, an undecided result or a missing register fails.
``make eco1-cone-proof``, which ``make eco1-checks`` and so ``make signoff`` run, proves ``more_free`` of all eight banks between the final netlist and the new synthesis:

.. code-block:: text

   u_cbuf.g_bank[0].u_bank.more_free/D: equal, 65 leaves, 1228 nodes, 0 s (miter0.blif)
   ...
   u_cbuf.g_bank[5].u_bank.more_free/D: equal, 65 leaves, 1240 nodes, 97 s (miter5.blif)
   ...
   cone proof: 8 of 8 registers proved equal

It took 2 minutes.
The same script, given the release 1.1 synthesis and the new one, finds ``u_regs.rdata_qtr[3]``, which the change does alter (finding R5-1: no reset), different, and proves bank 5's ``more_free`` equal in 97 s; ``tests/test_cone_proof.py`` sees it fail on a changed cone, a missing register, a missing solver and a time-out.

The proof covers the next state of those eight registers with every other register, port and macro output taken as shared.
The rest of the equivalence check (23,740 registers, outputs, clocks, resets, macros, loops) passed in the sign-off's own run.
