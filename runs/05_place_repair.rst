Setup repair at placement
=========================

After the adder change the remaining misses were the ends of scan chains and the credit inputs of the client buffer:

.. code-block:: text

   u_ohlock1 -> port scan_out[13]       1     -76.8
   port eg_credit[19] -> u_cbuf        10     -55.7
   u_cbuf -> u_cbuf                     3     -48.5
   u_ingress1 -> port scan_out[0]       1     -35.1

The last flop of chain 13 drives six functional loads and then a 150 um wire to its scan output.
Electrical repair had buffered that wire for slew alone, so four buffers in a row added 440 ps.
The credit paths start at a 425 ps input budget and go through the credit adder of each client.

Placement now runs setup repair after electrical repair, before detailed placement.
It took 20 s and met every path group.
It swapped the threshold of 38,301 cells, yet SLVT stayed at 4.5% of the standard cells without taps, far below the 35% allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT cells
   * - Before
     - -76.8
     - -1,710.3
     - 132,442
     -
   * - After
     - +34.7
     - 0
     - 132,790
     - 5,459 (4.5%)

The placed timing uses ideal clocks.
The cell counts include the 11,423 tap cells of this floorplan, and the SLVT share leaves them out.
The credit inputs and the client buffer's counters remain the paths with least slack, and they will lose margin once the clock tree adds skew.
