===================================================
Run 11: the closure pass, signed off as failing
===================================================

Run 11 is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone, on 8 threads, with the RTL of ``c6c5de1``.
Synthesis to detailed route ran at commit ``5cea761``.
Before the filler step the clone was brought to ``8b3c13c``, which takes the hold ECO out of the filler step (its detailed route did not converge on run 10's database) and adds records.
No earlier stage reads the lines that it changes, so the run is that of ``8b3c13c``.
It shared the machine with run 10's routing and ECO and with a CI run.

The sign-off verdict is **SIGNOFF FAIL**: 23 checks pass, slack, clocks and electrical are open on the pending rows of run 9, and sdc fails on a bound that the pending list did not yet hold.
Lock is not applicable in the clone; antenna is not applicable, since ASAP7 has no antenna rules.
The figures were written to ``runs/signoff.csv`` by ``--record``.

.. image:: images/run11_final.png
   :width: 600

The picture is drawn by ``make final-image`` from the final database: macros blue, flops green, other cells grey, pins red, filler cells left out.
The channels between the macros of each pair keep no rows, and the four blocks under the row are the pairs' regions.

.. image:: images/run11_tree.png
   :width: 600

The tree picture is drawn by ``make tree-image`` from the tree-stage database: free flops green, gated flops orange, port registers red, clock gates purple, tree buffers blue, with a line from each tree driver to its loads.

Flow
====

=======================  ===========  ==================================================================
Stage                    Time         Result
=======================  ===========  ==================================================================
Synthesis                1 min 39 s   60,145 cells, of which 11,738 registers
Floorplan                1 min 5 s    4 regions of 40 x 16 um; the rows of the 5 channels cut
Placement                12 min 24 s  16 chains of 733 or 734 flops, each with its port buffers
Clock tree and repair    11 min 28 s  297 gates split into 1,364; WNS -33.9 ps, TNS -4,309.6 ps at SS;
                                      hold -33.6 ps after 12,051 hold buffers on 11,417 endpoints
Global route and repair  21 min 35 s  no overflow, 1,185,008 um; WNS -182.2 ps, TNS -24,350 ps at SS;
                                      hold -53.8 ps
Detailed route           38 min 48 s  0 violations
Filler and final report  6 min 8 s    the whole flow took 93 minutes on 8 threads
=======================  ===========  ==================================================================

Global route used 46.7% of M2, 42.3% of M3, 44.3% of M4, 21.5% of M5, 35.7% of M6 and 5.4% of M7, with no overflow.

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 11
==========================================  ==========================================================
Setup slack, func, SS / TT / FF             -171.1 / +94.0 / +143.3 ps
Setup slack, shift, SS / TT / FF            +778.4 / +881.4 / +926.4 ps
Hold slack, func and shift, SS / TT / FF    -50.2 / -52.6 / -52.3 ps
Failing endpoints                           933 setup at SS; 42, 106 and 231 hold at SS, TT and FF
Clock latency, mean at the clk port         363.1 ps at SS, 272.7 at TT, 221.6 at FF
registers
Port-register spread, clk                   59.0 ps at SS (5 of 1,679 registers over 58.8), 49.5 at TT, 44.8 at FF
Worst clock-pin slew at TT                  37.6 ps, limit 60 ps
Data-net slew                               255 pins over 320 ps at SS, worst 578.9 ps at ``place8666/A``
Routing                                     0 router violations, 0 opens, 0 shorts, 1,029,991 um of signal wire,
                                            1,035,029 vias, no net above M7
DRC                                         0 in the judged rules, on 98 of the 486 windows that sign-off draws;
                                            45,304 markers in 16 rules that stock blocks also break are not judged
LVS                                         pass, traced as in run 9
Power at TT on the workload                 79.25 mW, of which macros 52.86, clock 11.92, leakage 1.64
IR drop                                     VDD 2.75% (19.3 mV), VSS 2.41% (16.9 mV), limit 3%
Cells                                       60,145 synthesized, 80,882 placed with taps and fill; 11,571.8 um2 of
                                            standard cells, placed utilization 59.0%
Macro area, core, die                       15,050 um2, 260.7 x 173.9 um, 264.9 x 178.2 um (47,209.5 um2)
==========================================  ==========================================================

Worst paths
===========

Setup, func, SS::

   u_select/l6_row[3]$_SDFF_PN0_/QN to u_dep/g_row[17].g_slot[0].group_stored[0]$_DFF_P_/D
   -171.1 ps, 933 of 39,645 endpoints miss, 30.48 ns in all

Hold, func and shift, every corner::

   g_entry[2].u_entry_match/entry[76]$_DFF_P_/QN to g_entry[2].u_entry_match/entry[68]$_DFF_P_/SI
   -50.2 ps at SS, -52.6 ps at TT, -52.3 ps at FF

Slew, func and shift, SS::

   place8666/A (BUFx16f), on net8673: a BUFx10 drives four loads over 124.8 x 31.6 um, 578.9 ps

Causes
======

The setup misses are the dependency rows' group registers.
Each row's two slots load ``push_groups``, which the push decision of the L6 row selects from the row's pending slots, and which then fans out to all 256 rows, 3,072 register inputs.
That path has about 1,000 ps of logic and wire at SS.
In run 9 the gated rows' clocks arrived up to 300 ps after the free L6 registers, which hid most of it; with the branches balanced the capture arrives at about the launch's time, or up to 98 ps before it (run 10's routed database).

The hold misses are scan hops inside the entry regions, between registers of two split gates whose clusters the router left with different wire.
The tree stage repaired hold with placement parasitics, and the hold ECO on the routed database, which would have closed them, was taken out of the flow because its detailed route left 392 violations on run 10.

The slew misses are long nets of the placement buffer trees, such as net8673.
The repair at global route read them under 320 ps from its estimates.

The port-register spread misses by 0.2 ps at SS on five fill-stage registers of pair 1, which hang on one leaf of the gates' tree.

The sdc check fails on the constraint that gives ``scan_en`` the tester's period of 10 ns, where sign-off allows one core period at most.

Clock tree
==========

The figures are the clock report's (``make clock-report``), func mode, late arrival of the active edge.

==========================  ===========================  =====================================
Figure                      Tree stage, placement        Final, sign-off parasitics
                            parasitics
==========================  ===========================  =====================================
Free flops at SS            250.9 to 268.6 ps            372.9 to 424.7 ps
Gated flops at SS           223.2 to 307.1 ps            342.3 to 454.5 ps
Clock gates at SS           154.0 to 269.2 ps            269.5 to 395.7 ps
Macros at SS                198.3 to 268.6 ps            320.9 to 400.4 ps
Port registers at SS        234.7 to 307.1 ps            355.9 to 450.5 ps
clk port-register spread    38.5 ps at SS                51.3 ps at SS by the clock report's set, 59.0 ps
                                                         by sign-off's
Worst clock-pin slew        27.7 ps at TT                42.3 ps at TT by the clock report (register and macro
                                                         pins), 37.6 ps by sign-off (register pins)
Tree buffers                4,400                        4,400
Clock gates                 1,364                        1,364
Hold buffers                11,364                       11,364
==========================  ===========================  =====================================

The clock report's port registers (1,654) leave out the scan ports' registers and take in the reset synchronizer, and sign-off chooses its own set of 1,679, so the two spreads differ.
The tree stage's placement parasitics again read 120 to 150 ps below the final figures.

What to change next
===================

* Register the push decision's groups at L6 and load the rows one cycle later, or decode the row select from L5 as was done for the row's groups, with this record as the reason for the RTL change.
* Time ``scan_en`` in shift mode at the tester's period and hold it at 0 in func mode, in place of the 10 ns bound.
* Make the hold ECO's detailed route converge: its incremental route found pins without access (DRT-1231) in three rounds and left 160 shorts.
* Drive each gate's cluster directly, without the buffer below it, and balance the register tree without padding (run 10's record).
