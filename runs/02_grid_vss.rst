Power grid cut off on VSS
=========================

The first floorplan at the final outline (349.92 um by 174.96 um) stopped in the grid check:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 11423 cell and 22 block pins.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The part that was cut off was the whole lower grid of VSS, so no via stack from the M8 straps down to the M5 straps had been made on that net, while VDD stayed connected.
The M8 straps then started 5.4 um above the core edge, where each VDD strap lay over an M6 pair and the stacks had to pass M6 straps of both nets.
Why the grid generator dropped every VSS stack at that offset was not traced further, and the same settings had passed on a smaller trial outline.

The M8 straps now start 1.3 um above the core edge, inside the 4.7 um gap between M6 pairs, and keep the 21.6 um pitch, which is four M6 pitches, so no stack lands on an M6 strap.
Both nets then passed the grid check with every shape connected, and they have done so in every run since.
The static drop of the grid has not been measured yet.
