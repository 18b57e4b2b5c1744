Egress credit paths in the new outline
======================================

The grid of run 15 was built into the new outline with the pooled client buffer and the RTL frozen at 65159de (build ``final1``, commit 625417a).

Setup
-----

It missed setup at the slow corner on the paths from eg_credit to the credit counters and credit limits of the read scheduler:

.. code-block:: text

   routing          ss setup WNS -20.4 ps TNS -225.8 ps
   routed repair    ss setup WNS -13.9 ps TNS -196.1 ps
   u_cbuf.g_client[4].credit[2]$_DFF_P_/D  required 1154.08  arrival 1168.03  slack -13.95

The path starts at the port 425 ps after the mean clock arrival, as the specification budgets it, and the counters stand with the scheduler 60 to 135 um west of the pins (client 4's at x = 240 um, the pins at x = 371 um), so the wire from the pin took two large buffers and about 50 ps before a ten-bit adder and its saturation.

A second build (``final2``, commit b983f96) spaced the M7 pairs 21.6 um apart to free more of M7, and made repair aim 20 ps past zero before routing.
It placed with +31.0 ps, but the tree and routing took the same paths to -25.0 ps, and routed repair left -18.7 ps, so neither change reached the cause.

The credits are now taken into a 24-bit register at the port and added one cycle later (commit 2a578d0, specification section "Credits"), which ends the port paths at that register.
All twelve testbench runs and the client buffer's unit cases pass with it, and a credit can now send a block at cycle *t* + 12 at the earliest, one cycle later than before.

These builds were judged by the flow's own report after routed repair, which read 60 to 66 ps less setup slack than the sign-off's slack check on the layouts of runs 13 and 15, so they may have passed sign-off; they were not run through it.
The register makes the port paths short whatever the placement of the counters, and the eg_credit paths no longer depend on that difference.
