===================================================
Run 10: regions at the mouths and split clock gates
===================================================

Run 10 takes run 9's synthesis and its database after scan replacement (the RTL of ``2d2323b``) through floorplan, placement, the clock tree and global route, with the floorplan, clock and scan changes of commits ``f16d008``, ``5ccddb0`` and ``8441dfa``.
It judges them at the tree stage, and then at global route, before the final run builds them from the RTL.
Three variants ran side by side on 4 threads each, and one went on to global route on 8 threads.

=======  ============================================  =============================================================
Variant  Setting                                       Outcome
=======  ============================================  =============================================================
10a      exclusive regions, split gates, tree built    The tree builder made one tree for the 1,226 gate clock pins and one for
         on the clock ports' nets only                 the 2,320 free flops, with no gate buffered below. Setup repair at the
         (``-clk_nets "clk hclk"``)                    tree stage found 1,838 failing endpoints and stayed at -55.9 ps on
                                                       ``u_dep/g_row[60].g_slot[0].group_stored`` for 1,340 passes; stopped
                                                       after 20 minutes
10b      as 10a with inclusive regions                 the same placement and tree as 10a; stopped
10c      exclusive regions, split gates, the stock     taken on to global route, and now the flow's setting
         tree below each gate, balanced
10d      10a's tree rebuilt on 10a's placed            insertion at SS 157.1 to 224.6 ps by placement parasitics, against
         database, with no repair after it             10c's 226.6 to 285.3 ps; clk port registers within 43.0 ps of their
                                                       mean; before any repair the worst setup is -121.6 ps at
                                                       ``u_dep/s4_mask[35]``, launched from a leaf with 129.9 ps of wire
                                                       delay, and -120.3 ps on the fill stages' gating checks
=======  ============================================  =============================================================

Each variant first stopped twice.
Global placement diverged (GPL-0307) as in run 2: the placer counted the four channel blockages and the one east of the dependency macro, 5,490.6 um2, as fixed area inside each 637 um2 region, which then read -4.5% utilization.
With the rows of the channels cut instead of blocked, each region reads no fixed area and 34.4% utilization, and placement converges.
Detailed placement then failed its region check on 35 cells, because the regions' side edges fell between sites; they are now on site edges.

.. image:: images/run10_tree.png
   :width: 600

The picture is drawn by ``make tree-image`` from 10c's tree-stage database: macros grey, free flops green, gated flops orange, port registers red, clock gates purple, tree buffers blue, with a line from each tree driver to its loads.
The four blocks under the row are the pairs' regions, full of the fill stages' port registers.

Flow of 10c
===========

=======================  ===========  ==================================================================
Stage                    Time         Result
=======================  ===========  ==================================================================
Floorplan                30 s         4 regions of 40 x 16 um, 1,191 cells each; 312 rows cut in each channel
Placement                15 min 3 s   placed utilization 53.7%; 16 chains of 733 or 734 flops
Clock tree and repair    16 min 13 s  297 gates split into 1,230; WNS -23.0 ps, TNS -734 ps at SS; hold -24.9 ps
                                      after 12,140 hold buffers
Global route and repair  24 min 31 s  no overflow, 1,162,894 um; WNS -34.8 ps, TNS -4,197.8 ps at SS; hold -35.3 ps
=======================  ===========  ==================================================================

Global route used 45.5% of M2, 41.8% of M3, 43.8% of M4, 21.9% of M5, 34.1% of M6 and 5.4% of M7, with no overflow.

Clock tree of 10c
=================

The figures are the clock report's (``make clock-report``), func mode, late arrival of the active edge.

==========================  ===========================  ============================  ======================
Figure                      Tree stage, placement        Global route, route guides    Run 9, final, sign-off
                            parasitics                                                 parasitics
==========================  ===========================  ============================  ======================
Free flops at SS            226.6 to 267.6 ps            369.3 to 437.7 ps             252.4 to 319.0 ps
Gated flops at SS           227.4 to 285.3 ps            355.6 to 445.4 ps             340.2 to 718.6 ps
Clock gates at SS           157.3 to 263.4 ps            278.6 to 405.8 ps             236.6 to 318.5 ps
Macros at SS                171.7 to 267.6 ps            306.9 to 442.3 ps             285.5 to 312.5 ps
Port registers at SS        226.6 to 281.9 ps            368.5 to 445.4 ps             262.1 to 516.3 ps
clk port-register spread    28.9 ps at SS                47.3 ps at SS, 36.0 at TT     142.1 ps at SS
Worst clock-pin slew        27.8 ps at TT                65.7 ps at SS                 636.4 ps at TT
Tree buffers                4,045                        4,045                         1,895
Clock gates                 1,230                        1,230                         298
Hold buffers                11,533                       11,533                        12,821
==========================  ===========================  ============================  ======================

Gated and free flops now arrive together at every stage, and the port registers stay within the 58.8 ps of the Specification at global route.
Insertion delay is not met: 445.4 ps at SS at global route against 350 ps.
The clk path to a free flop runs through ten BUFx12 stages: three delay buffers that pad the register tree to the gates' tree, a root buffer, five levels of the H-tree and a leaf.
The gates' tree has one delay buffer, five levels and a leaf, and each gate drives its cluster through one more buffer.
The tree stage's placement parasitics read 140 to 160 ps below global route, so a tree stage that meets 350 ps by its own figures does not meet it after routing.

Hold buffers are on the scan chains, not on the tree: of the 11,533 left after the tree stage, 8,872 drive only scan inputs, 1,529 a scan input and a logic input, 523 only D pins and 533 only logic inputs.
Each chain hop is a direct wire from one flop's QN to the next one's SI, which misses hold at FF by less than the 20 ps margin that the tree stage repairs to.

Worst paths of 10c at global route
==================================

Setup, func, SS::

   fill_valid (input, 590 ps) to g_pair_3__u_fill_stage_u_beat_gate_u_cell_split_7/ENA, clock-gating check
   -56.7 ps before the route repair, in a session that reads the tree's constraints again

The gates' clock arrives at 290 ps while the fill port's budget counts from the port registers' mean of about 433 ps, so a gate's enable from a port loses the 140 ps of the buffer below the gate.
After the route repair the worst setup path is ``u_dep/drain_merge[56]``, -34.8 ps.

Hold, func, SS::

   u_tracker/free_list[3][3]$_SDFFCE_PN0P_/SI, -35.3 ps

Other checks
============

``signoff run --only equiv,structure,crossings`` on 10c's global-route database first failed: Yosys refused the netlist because each split gate and its clock net had one name.
With the nets renamed, equiv, structure and crossings pass; commit ``579cf43`` names the nets apart.
The floorplan check passes on 10c's placed database, and fails on a row laid across a channel and on an entry register moved out of its region (the Own checks record).

What to change next
===================

* Take the buffer below each gate out of the tree, so that a gate drives its cluster directly, and balance the register tree to the gates without padding. That saves the three delay buffers and one stage, about 150 ps at SS, and gives back to the gating checks of the fill stages, whose enables come from the fill port, the 140 ps that the buffer below each gate takes from them. Variant 10a built such a tree but left the two trees unbalanced, which its setup repair could not close.
* Use fewer, larger leaf clusters and a stronger trunk buffer, so that the H-tree has four levels rather than five.
