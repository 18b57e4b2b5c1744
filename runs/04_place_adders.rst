Placement with ripple-carry counters
====================================

With the scan ports settled, the client buffer's own paths were the worst:

.. code-block:: text

   Startpoint: u_cbuf.push_count[3][0]$_DFFE_PP_
   Endpoint: u_cbuf.g_client[3].count[7]$_DFFE_PP_
        6.2  170.6  221.0  401.4 ^ u_cbuf._072760_/CON (FAx1_ASAP7_75t_L)
        5.7  169.5  149.6  642.7 ^ u_cbuf._072763_/CON (FAx1_ASAP7_75t_L)
                            -218.7   slack (VIOLATED)

Synthesis had built the per-client count update as a chain of eight FAx1 full adders.
That cell's carry output has a slew of 170 ps at the slow corner, and it comes in one size only, so placement repair cannot speed it up.
The synthesis estimate had also met the clock with 9 ps to spare, without the 5% derates of the constraints.

The full adder is now on the dont-use list, and the synthesis estimate carries a 10% derate.
Synthesis then builds the sums from plain gates, for 250 um2 (1.7%) more cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cell area (um2)
   * - Before
     - -218.7
     - -5,508.7
     - 17,478
   * - After
     - -76.8
     - -1,710.3
     - 17,676
