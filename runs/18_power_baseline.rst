Power baseline of release 1.0
=============================

The source run is the release 1.0 layout, build final3 at commit 2a578d0, with its sign-off run of 2026-12-25. The figures come from that run's power table, its activity file and its report, read with ``scripts/power_breakdown.py`` and ``scripts/enable_activity.py``. Nothing was rebuilt and no RTL, constraint or flow file was changed.

How the figure is made
----------------------

The sign-off times the final netlist at TT with the extracted parasitics and the activity of the workload run (``+test=workload +seed=1``, 25,905 core cycles at 0.941 ns, 24,376 ns in all, reset and lock-up included). The power table sums to 127.14 mW. The sign-off then adds the specification's 1.5 mW per macro (``macro_mw`` in the limits) to each of the 22 macros, so the report shows 160.14 mW.

.. code-block:: text

   "power_mw": 160.13854249213804,
   "internal_power_mw": 103.04353803243843,
   "switching_power_mw": 21.068582005092132,
   "leakage_power_mw": 3.026423221932794,
   "clock_power_mw": 13.73204839637765,
   "sequential_power_mw": 28.99388088431465,
   "macro_power_mw": 99.31833803839983,

   [power]
   macro_mw.fakeram7_64x256 = 1.5
   macro_mw.fakeram7_256x34 = 1.5

The clock and sequential figures are the cells that the sign-off lists in ``power/clocks.log`` (``GROUP clock`` for every cell with a clock on an output, ``GROUP sequential`` for every register). The script uses the same lists, so its clock tree and flip-flop rows match the report exactly.

Power by kind
-------------

=====================  =======  =============  ==========
Kind                   Cells    Internal (mW)  Total (mW)
=====================  =======  =============  ==========
macro fakeram7_256x34  16       45.92          48.17     
macro fakeram7_64x256  6        17.20          18.14     
flip-flops             23645    27.65          28.99     
clock tree cells       1133     5.75           13.73     
other buffers          24271    2.92           7.80      
inverters              35450    0.44           4.43      
other logic            51419    2.35           4.33      
AO32                   25990    0.81           1.54      
fill, tap and decap    968445   0.00           0.00      
table total            1130375                 127.14    
=====================  =======  =============  ==========

Power by unit
-------------

===================  ======  ==========
Unit                 Cells   Total (mW)
===================  ======  ==========
u_cbuf.g_bank[]      20991   55.23     
u_align              17681   24.98     
top: clock tree      1125    13.72     
u_cbuf.g_client[]    7080    8.78      
top: repair buffers  14657   7.79      
u_cbuf rest          53015   5.46      
top: hold buffers    18688   2.46      
u_ingress1           2071    1.59      
u_ingress0           2050    1.57      
u_widen              2235    1.28      
u_deint              3566    0.89      
u_xbar               2604    0.88      
u_ohlock1            4155    0.72      
u_ohlock0            4152    0.71      
top: logic           1436    0.46      
top: port buffers    301     0.25      
u_caltab             4564    0.22      
u_regs               1484    0.10      
u_clkgen             75      0.07      
top: fill            956734  0.00      
top: tap             11711   0.00      
===================  ======  ==========

Reconciliation with the sign-off figure
---------------------------------------

==================================  ======
Item                                mW    
==================================  ======
instance table                      127.14
of it macros                        66.32 
added, 22 macros at 1.500 mW        33.00 
power_mw in report.json             160.14
macro_power_mw in report.json       99.32 
clock_power_mw in report.json       13.73 
sequential_power_mw in report.json  28.99 
==================================  ======

Enable activity of register groups
----------------------------------

The enable activity was taken from the netlist activity. For each flip-flop with an enable (suffix ``$_DFFE_PP_``), the script follows its D pin to the recirculation AO32, finds the AND term that holds the flop's own output (through the inverter on QN), and reads the duty of that term's other input, the hold condition. The enable activity is one minus that duty. Duty is a fraction of time, which equals the fraction of clock cycles because the enable changes only on its clock's edge. The Check column is the duty of the load term's enable input where it is the inverse of the hold net. It agrees wherever it exists.

Two groups were also checked by reading the design. Every client queue entry is written once per push to it, and the run checks 54,584 blocks over eight clients and 256 entries, so 27 writes in 25,905 cycles (0.0010), as measured. The bank read register ``read_data`` loads once per bank read, and its enable duty (0.2634) equals the duty of the macros' ``we_in`` pin (0.2635), which is read from a different net.

The Resolved column counts the flops whose AO32 could be traced. Note that a value of 0.50 (0.4985 or 0.5015) is the duty of the core-cycle phase term only. The rest of the enable sits in that term's logic, so these values are an upper bound, and their savings are a lower bound. ``u_cbuf.hold_data``, ``at_floor``, ``below_floor`` and the ingress ``last_tail`` registers have no AO32 recirculation and were not measured.

The saving of a gate is the group's clock-pin power times one minus its enable activity, less the gate's own clock power. The clock-pin energy of a flop is 1.145 fJ per cycle, measured on the queue flops, whose enable is asserted in 0.1% of cycles. The kit's TT Liberty gives 0.606 fJ for SDFHx1 from its worst single CLK table at 20 ps, so the gate energies were scaled by the same 1.89. One ICGx4 (1.756 fJ per cycle before scaling, 3.32 fJ after, the largest of ICGx1 to ICGx4) is assumed for every 32 flops, and its energy is charged in every cycle. The leaf buffers that a gate would also stop are not counted.

.. code-block:: text

   reading /var/cache/fxdm-build/final3/signoff/fxdm/layout/final.v
   read 161930 instances
   read activity of 666227 pins
   clock energy per cycle: SDFHx1 0.606 fJ, ICGx1 1.404 fJ, ICGx2 1.527 fJ, ICGx3 1.647 fJ, ICGx4 1.756 fJ
   measured queue flop clock energy 1.145 fJ per cycle, scale 1.89
   unresolved: u_cbuf.g_bank[].u_bank.at_floor
   unresolved: u_cbuf.g_bank[].u_bank.below_floor
   unresolved: u_cbuf.hold_data
   unresolved: u_ingress0.last_tail
   unresolved: u_ingress1.last_tail
   43 groups of 64 or more enabled flip-flops

=========================================  =====  ========  ===========  ======  ======  ===============  =====  ===========
Group                                      Flops  Resolved  Clock (MHz)  Enable  Check   Clock pins (mW)  Gates  Saving (mW)
=========================================  =====  ========  ===========  ======  ======  ===============  =====  ===========
u_cbuf.g_client[].queue                    6144   5803      1062.7       0.0010  0.0010  7.473            192    6.789      
u_cbuf.g_bank[].u_bank.next_chunk          1280   794       1062.7       0.0002  0.0002  1.557            40     1.416      
u_align.u_deskew0.g_macro[].fetch_entry    675    138       1062.7       0.1231  nan     0.821            22     0.642      
u_align.u_deskew1.g_macro[].fetch_entry    675    368       1062.7       0.1231  0.1231  0.821            22     0.642      
u_align.u_deskew1.g_macro[].stage_entry    675    221       1062.7       0.1694  nan     0.821            22     0.604      
u_align.u_deskew0.g_macro[].stage_entry    675    208       1062.7       0.1724  0.1577  0.821            22     0.602      
u_cbuf.g_bank[].u_bank.read_data           544    484       1062.7       0.2634  0.2634  0.662            17     0.427      
u_cbuf.g_bank[].u_bank.tail_chunk          320    252       1062.7       0.0041  0.0037  0.389            10     0.352      
u_cbuf.g_bank[].u_bank.head_chunk          320    14        1062.7       0.0090  nan     0.389            10     0.350      
u_cbuf.g_bank[].u_bank.free                256    84        1062.7       0.0043  0.0048  0.311            8      0.282      
u_cbuf.g_bank[].u_bank.block_data          544    251       1062.7       0.4985  nan     0.662            17     0.272      
u_cbuf.g_bank[].u_bank.tail_offset         256    182       1062.7       0.0363  nan     0.311            8      0.272      
u_ohlock0.held_word                        192    192       1062.7       0.0092  0.0092  0.234            6      0.210      
u_ohlock1.held_word                        192    192       1062.7       0.0092  nan     0.234            6      0.210      
u_cbuf.g_bank[].u_bank.head_offset         192    190       1062.7       0.0364  0.0596  0.234            6      0.204      
u_widen.held                               286    285       1062.7       0.5015  nan     0.348            9      0.142      
u_cbuf.g_bank[].u_bank.chunk_count         256    255       1062.7       0.5015  nan     0.311            8      0.127      
u_align.pair_data                          272    4         1062.7       0.5742  nan     0.331            9      0.109      
u_cbuf.g_client[].prefetch                 192    36        1062.7       0.4985  nan     0.234            6      0.096      
u_cbuf.push_bank                           192    50        1062.7       0.4985  nan     0.234            6      0.096      
u_cbuf.g_client[].window                   192    22        1062.7       0.5312  0.5015  0.234            6      0.088      
u_ohlock0.cal_a                            320    319       265.6        0.0039  0.0040  0.097            10     0.088      
u_ohlock0.cal_b                            320    308       265.6        0.0039  0.0039  0.097            10     0.088      
u_ohlock1.cal_a                            320    286       265.6        0.0039  0.0040  0.097            10     0.088      
u_ohlock1.cal_b                            320    301       265.6        0.0039  0.0040  0.097            10     0.088      
u_cbuf.rate                                80     79        1062.7       0.0108  nan     0.097            3      0.086      
u_deint.table_client                       120    85        531.3        0.0005  nan     0.073            4      0.066      
u_cbuf.arrival_sum                         80     79        1062.7       0.5015  nan     0.097            3      0.038      
u_regs.client_num                          128    128       265.6        0.0030  0.0030  0.039            4      0.035      
u_cbuf.client_blocks                       72     47        1062.7       0.5015  nan     0.088            3      0.033      
=========================================  =====  ========  ===========  ======  ======  ===============  =====  ===========

Gating the 6,144 queue flops saves about 6.8 mW, and the chunk lists (next_chunk, head, tail, free) about 2.4 mW more. A gate pays for itself wherever the enable is below about 0.9 of cycles (ICG energy 3.32 fJ against 32 x 1.145 fJ). The smallest group worth a gate, at 0.1 mW of saving or more, is ``u_align.pair_data`` (272 flops, 0.11 mW). Below that, the calendar tables (``cal_a``, ``cal_b``) save 0.09 mW each because they run on clk_qtr, and ``u_regs.client_num`` saves 0.035 mW.

Macros
------

The two macro Liberty files charge a fixed 1.345 pJ on each clock edge, with no condition on ``ce_in``, plus 128.9 uW of leakage. A macro therefore costs 1.345 pJ x 2.125e9 edges per second, about 2.86 mW, whether it is accessed or not. The data and control pins add 0.013 pJ per edge.

==========================  =====  ===========  ==========  ================
Macro                       Count  Access       Table (mW)  Gated clock (mW)
==========================  =====  ===========  ==========  ================
fakeram7_64x256 (deskew)    6      0.158        3.02        0.58
fakeram7_256x34 (bank)      16     0.526-0.529  3.01        1.63
==========================  =====  ===========  ==========  ================

Access is the duty of ``ce_in``, a fraction of core cycles.

Gating a macro's clock in the cycles when ``ce_in`` is low would save about 2.4 mW per deskew macro and 1.35 mW per bank macro, about 36 mW of the 66.3 mW of table power. This rests on the abstract macro model, whose clock energy does not depend on access, so it is an estimate. The 33 mW that the sign-off adds per macro does not change with gating. Note that ``ce_in`` and ``we_in`` of the deskew macros have the same duty, so in this run the deskew macros appear to be written and not read. That was not followed up.

What was not measured
---------------------

- No RTL simulation with a monitor was run. The enable activity is the netlist activity of the sign-off run.
- The gated-clock savings do not count the clock tree buffers that the gates would also stop, nor the change in tree structure.
- The scaling of the ICG energy by the measured flop energy is an assumption.
- The enable of groups whose AO32 hold term is only the core-cycle phase was not resolved further.
