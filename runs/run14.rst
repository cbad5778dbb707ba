=====================================================================
Run 14: the two-step group read and an SLVT tree, with one lost clock
=====================================================================

Run 14 is ``make signoff SIGNOFF_RECORD=--record`` on 8 threads in a checkout of ``5ef9d4c``, with the RTL of ``c60a5a5``.
That RTL reads the L6 row's groups in two steps, registers the S4 mask's late bit as a group and a hit flag, and selects the merge row by the snoop hit last (the Specification, section RTL freeze).
The flow builds the clock tree of SLVT buffers and gates, hangs registers that the tree builder leaves on branch nets on a leaf, repairs setup at global route to 20 ps and repairs slew once more after the last timing repair.
Two commits were taken in before sign-off: ``0ee296a`` (the Specification) and ``3d3e0bf`` (the bench case ``dependency_read_ahead`` and a bench fix), neither read by any flow stage.

The sign-off verdict is **SIGNOFF FAIL**: 16 checks pass; gate simulation, equivalence, rtl, structure, crossings, constrained, power and ir fail, clocks fails only on its pending row, which nothing failed under any more, and slack and electrical are open.
Every failure but the last two comes from one cause: the tree builder left the clock pin of the split clock gate ``u_tracker_g_walk_data_13__u_walk_gate_u_cell_split_19`` on no net.
In a replay of the tree stage on run 14's placement on 4 threads, which gave the same result, the gate was on ``clk`` after the split and on no net once the stock tree stage's own steps (``clock_tree_synthesis``, its clock-net repair and legalization) had run, before the project's repair hook; why the tree builder drops it was not found.
Its three registers, ``u_tracker/g_walk_data[13].avpn_stored[22]``, ``[34]`` and ``[40]``, were unclocked, so gate simulation read wrong responses and the equivalence, structure, crossings and constraint checks named them.
Power and IR stopped with an error, since their workload simulation on the final netlist failed the same way.
Run 15 hangs any clock pin that the tree builder leaves unconnected on the nearest leaf of its tree, and stops if one is left.
The own checks and views were stopped: the clock report stops on the unclocked registers, so run 14 has no insertion figures.

.. image:: images/run14_final.png
   :width: 600

.. image:: images/run14_tree.png
   :width: 600

The pictures are drawn as in run 13's record.

Flow
====

=======================  ===========  ==================================================================
Stage                    Time         Result
=======================  ===========  ==================================================================
Synthesis                1 min 52 s   60,878 cells by sign-off's count
Floorplan                1 min 10 s   as run 13
Placement                10 min 28 s
Clock tree and repair    6 min 6 s    297 gates split into 1,287 of ICGx5 SLVT; 2 registers moved from
                                      branch nets to a leaf; chains regrouped, 4,938 hops between clock
                                      nets before and 2,545 after; 5,018 hold buffers; WNS -133.2 ps at
                                      SS on scan_en to the split gate whose clock was lost, which the
                                      timing read as unclocked
Global route and repair  29 min 1 s   no overflow, 1,192,034 um; slew repair 1,197 buffers on 468 nets,
                                      98 on 55 and 32 on 22; setup +12.8 and +16.1 ps after its two
                                      repairs to 20 ps; hold 126 and 24 buffers, +3.7 ps
Detailed route           37 min 56 s  0 violations, 993,650 vias
Filler and final report  5 min 52 s   no ECO
=======================  ===========  ==================================================================

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 14
==========================================  ==========================================================
Setup slack, func, SS / TT / FF             -8.3 / +110.6 / +153.5 ps
Setup slack, shift, SS / TT / FF            +1.1 / +102.4 / +151.3 ps
Hold slack, func and shift, SS / TT / FF    +9.9 / +6.1 / -1.9 ps
Failing endpoints                           setup 7 of 26,592 at SS in func, 27.3 ps in all; hold 3 at FF
Mean clock arrival at SS                    262.2 ps at clk's registers (run 13: 326.5 ps at its port
                                            registers)
Clock-pin slew, port-register spread        pass (worst clock-pin slew 41.1 ps, spread 58.6 ps against
                                            58.8)
Data-net slew                               15 pins over 320 ps at SS, 2 at TT and FF, worst 428.4 ps at
                                            ``g_pair[0].u_fill_stage/beat[63]/D``
Cells                                       60,878 synthesized; 70,660 placed; 10,300 um2 of standard cells,
                                            placed utilization 56.2%
Routing, DRC, LVS                           pass; 1,055,863 um of wire
==========================================  ==========================================================

Worst paths
===========

Setup, func, SS::

   u_array_pipe/l4_row[2]$_DFF_P_/QN to u_dep/l5_way_groups[0][4]$_DFF_P_/D, -8.3 ps

The first step of the new group read, the 64-way select by the L4 row's set, is now the worst path; run 13's paths to ``l6_groups``, ``s4_mask``, ``s3_merge`` and ``drain_merge`` pass.
Global route's estimate read +16.1 ps after its repair to 20 ps, 24.4 ps above sign-off's figure.

Hold, FF::

   fill_data[245] to g_pair[3].u_fill_stage/beat[245]$_DFF_P_/D, -1.9 ps

Three port paths into the fill stages miss hold at FF.

The slew misses are long data nets, such as the BUFx5 at x = 196 um that drives ``beat[63]`` of three fill stages up to 134 um away; global route's repair left them within its margin, and the routed wires read slower.

What changed since run 13
=========================

* The dependency unit's selects: run 13's 18 failing endpoints pass, and setup at SS went from -50.0 to -8.3 ps in func mode and from -0.9 to +1.1 ps in shift mode.
* The SLVT tree: the mean clock arrival at SS fell from 326.5 to 262.2 ps; on run 13's placement the tree stage's latest sink read 187.4 ps against 223.7 ps with LVT (placement parasitics).
* No register is left on a branch net; the clock-pin slew passes.

What to change next
===================

* Hang the clock pins that the tree builder leaves unconnected on a leaf, and stop the flow if any is left (run 15).
* Repair setup at global route to a larger margin, since its estimate read 24 ps above sign-off's.
* Run the routed-database ECO in the default flow for the data-net slews and the hold misses at FF.
