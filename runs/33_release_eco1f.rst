Release bars on release 1.2, build eco1f
========================================

With the record of the whole run of build ``eco1f`` committed (run record ``32_signoff_eco1f.rst``, commit a5a7daf), the release bars ran in the project's checkout beside the locked limits: ``signoff run signoff/fxdm_eco1.toml -j 8 --release -D flow=build/fxdm``.
It took 2 hours 20 minutes, with a CI run on the machine for 29 minutes of it.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1046 s
           error registers: 1 of 23741 registers' next states are undecided: u_cbuf.g_bank[5].u_bank.more_free [open: tool: ...]
   PASS  routing      5 of 5 items passed, 8374 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL fxdm_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The release bars fail on the equivalence check alone: they count the row ``fxdm_eco1:equiv:registers`` of ``signoff/pending`` as a failure, as they do every open item.
That row is the register ``u_cbuf.g_bank[5].u_bank.more_free``, which the checker leaves undecided, and which the project's cone proof decides equal in all eight banks (run record ``28_cone_proof.rst``).
Every other check passed, the goals among them, and the record check found the figures of this run equal to those of ``runs/signoff.csv``.

An earlier start of the release bars on build ``eco1`` was stopped after 25 minutes, when the layout was to be replaced by build ``eco1f``; its results are not used.
