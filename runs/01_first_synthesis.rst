First synthesis of the complete RTL
===================================

The first synthesis that read every unit of the RTL set the outline.
It ran at the slow corner with LVT, RVT and SLVT mixed, every register kept under its own name, and the module borders kept for grouping only.
The clock of 941 ps was met with 9 ps to spare by the synthesis estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
     - Macro area (um2, Liberty)
   * - u_cbuf
     - 63,996
     - 10,717
     - 8,323.6
     - 5,847.7
   * - u_align (with both deskew buffers)
     - 17,666
     - 3,460
     - 2,477.3
     - 9,104.5
   * - u_caltab
     - 4,733
     - 327
     - 612.7
     -
   * - u_ohlock0
     - 3,910
     - 1,156
     - 596.9
     -
   * - u_ohlock1
     - 3,907
     - 1,156
     - 596.2
     -
   * - u_deint
     - 3,706
     - 840
     - 504.6
     -
   * - u_xbar
     - 2,625
     - 680
     - 444.9
     -
   * - u_widen
     - 2,371
     - 906
     - 401.9
     -
   * - u_ingress1
     - 2,076
     - 541
     - 338.6
     -
   * - u_ingress0
     - 2,057
     - 541
     - 337.3
     -
   * - u_regs
     - 1,508
     - 327
     - 225.8
     -
   * - Top-level glue
     - 1,304
     - 0
     - 69.8
     -
   * - u_clkgen
     - 78
     - 25
     - 12.4
     -
   * - Total
     - 109,937
     - 20,676
     - 14,941.9
     - 14,952.2

The requirements estimate about 48,000 instances and the plan 55,000 to 65,000 cells, 15,400 registers and 10,500 um2.
The netlist has 2.3 times the first figure and 1.7 to 2 times the second, with 34% more registers and 42% more cell area.
Most of the difference is in how the kit stores a register.
The plain flops of the kit have only an inverted output and no enable, and the registers must keep their polarity for the register-by-register checks, so 22,252 INVx1 cells restore the true output and 21,687 AO32x1 cells hold the registers with an enable.
Flops, hold multiplexers and output inverters together make 67,000 of the 110,000 cells.
The client buffer holds 10,717 of the registers, against 6,144 planned for its bank-order queues, and is the unit to look at first if the count must come down.
The limit of the sign-off configuration (96,000 cells, with 1.5 times that allowed in the synthesized netlist) is met.

The outline derived from these figures is in the floorplan guide.
A later synthesis with the full adder barred and a 10% derate in the estimate gave 112,595 cells, 20,721 registers and 15,183 um2.
