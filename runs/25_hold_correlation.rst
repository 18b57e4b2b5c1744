Fast-corner hold against sign-off
=================================

The whole sign-off of release 1.1 (build ``rel13``) read the worst hold as +1.8 ps in shift mode at FF, from ``u_xbar.x_data[276]`` into ``u_cbuf.g_bank[4].u_bank.block_data[4]``, and +4.8 ps in func mode at FF.
The routed repair of the same layout had read +5.0 ps and +5.3 ps, and it had repaired hold to 5 ps on that reading.
The layout was timed again in the router, one change at a time, until its figure met the sign-off's.

Method
------

Each session loaded the final database of ``rel13`` with 4 threads and reported every hold endpoint at FF.
The sign-off's own figures come from its timing logs of the whole run and from a new ``signoff run signoff/fxdm.toml --only slack`` on the same layout.
A session that loads the layout as the sign-off does (one mode and corner a session, the sign-off's SPEF, the same constraints) read +4.78 ps and +1.99 ps, within 0.3 ps of the sign-off on each of the 73 func and 331 shift endpoints that it reads under 10 ps.

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - Scenes in one session
     - func FF
     - shift FF
   * - Routed repair's loading
     - router's extraction
     - ss, ff, shift_ss, shift_ff
     - +5.27 ps
     - +5.02 ps
   * - The same, FF scenes alone
     - router's extraction
     - ff, shift_ff
     - +5.27 ps
     - +5.02 ps
   * - The same, with the sign-off's sequential libraries
     - router's extraction
     - all four
     - +5.27 ps
     - +5.02 ps
   * - The same, with the sign-off's SPEF
     - sign-off's
     - all four
     - +4.78 ps
     - +1.99 ps
   * - Sign-off's loading, router's extraction
     - router's extraction
     - one
     - +5.27 ps
     - +5.02 ps
   * - Sign-off's loading
     - sign-off's
     - one
     - +4.78 ps
     - +1.99 ps
   * - Sign-off
     - sign-off's
     - one
     - +4.83 ps
     - +1.84 ps

Cause
-----

Only the parasitics move the figure, and they move it the whole way in either loading.
The router's extraction and the open extractor that the sign-off runs read the same rules file, but they disagree by net size: the router reads a median of 16% more capacitance on signal nets under 2 fF, 4% more above 10 fF, and between 5% less and 10% more on the clock trunks.
The core tree's root nets read 8%, 5% and 2% less (``clknet_core_root`` 9.73 fF against 10.82 fF).
ASAP7 has one RC set, and the sign-off reads one SPEF at every corner, so the corner is not the difference.
Several corners in one session change no hold endpoint at FF in the router's timer, and neither do the libraries or the derates.

On the worst shift path the launch clock comes through the half-rate scan branch and the capture clock through the core tree and a clock gate.
The router's extraction makes the capture clock 1.47 ps earlier and the data 1.29 ps slower, which is most of the 3.02 ps difference.

.. code-block:: text

   u_cbuf.g_bank[4].u_bank.block_data[4]/D from u_xbar.x_data[276], shift mode, FF
                                 router    sign-off   difference
   launch clock at x_data/CLK    181.09      181.45        -0.36
   data arrival                  231.68      230.39        +1.29
   capture clock at block_data   211.92      213.39        -1.47
   library hold time               6.92        7.18        -0.26
   slack                           5.02        1.99        +3.02

Two smaller differences make the router read worse than sign-off.
It times the inputs of a gate that share one net as switching together, which read about 7 ps less hold on 11,884 func endpoints (all above 28 ps at sign-off) and 51.6 ps of worst SS setup against 56.8 ps.
Its port delays count from the register nearest the mean clock arrival at the moment the constraints are read, which moved port hold by up to 2.7 ps.

Fix
---

The release 1.1 flow stays as it is, so that its database can be rebuilt.
The repair of release 1.2 times its scenes as the sign-off does (``flow/eco1_timing.tcl``): it extracts the DEF with the open extractor and the sign-off's via resistances (``flow/eco1_extract.tcl``), reads that SPEF, reads the constraints after it, and times a gate's inputs one at a time (``tools/hooks/pnr_inputs.tcl``).
On the 1.1 layout that session reads +56.81 ps of setup and +19.04 ps of hold at SS, +4.78 ps and +1.99 ps of hold at FF, against the sign-off's +56.85, +19.04, +4.83 and +1.84 ps, and its SPEF equals the sign-off's FF SPEF but for the date line.
The stage stops when the extraction fails or a hook is missing.

Not checked
-----------

Setup at FF, the TT corner, and recovery and removal beyond the worst six endpoints were not compared endpoint by endpoint.
The earlier stages and the hand-off SPEF of release 1.1 still use the router's extraction, so the hand-off SPEF carries the same capacitance error.
Why the two extractors differ was not found: only their totals per net were compared.
