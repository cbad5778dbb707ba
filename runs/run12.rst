========================================================================
Run 12: the L6 row read ahead, scan_en by mode and the clock ports' tree
========================================================================

Run 12 is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone, on 8 threads, with the RTL of ``09b8599``.
Synthesis to placement ran at ``09b8599``, the clock tree at ``1c1cd3c`` and global route onward at ``f6a27a3``.
Between them, ``1c1cd3c`` changes the tree builder's arguments, which only the tree stage reads, and the global route hook's legalizer reach, and ``f6a27a3`` adds the last repair passes of the global route hook; the rest are documents and records.

Two tries stopped before the one recorded here:

* At ``09b8599`` the tree builder still built a tree below each split gate and padded the register tree to match it: 4,172 tree buffers and insertion up to 304.0 ps at SS at the tree stage (placement parasitics).
  The same placement with the tree on the clock ports' nets only read up to 231.3 ps with 667 tree buffers, so the tree stage was run again that way.
  The first global route had also stopped: the legalizer could not place one slew repeater, ``wire18081``, within its default reach of 27 um (DPL-0036).
* At ``1c1cd3c`` global route read setup -20.7 ps after its setup repair, and -137.2 ps after the hold and slew passes had legalized and rerouted their cells.
  The run was stopped in detailed route, and ``f6a27a3`` repairs setup and hold once more after the last slew pass.

The sign-off verdict is **SIGNOFF FAIL**: 23 checks pass, slack, clocks and electrical are open, and sdc fails only because the pending row for the old 10 ns bound on ``scan_en`` has nothing under it any more.
The figures were written to ``runs/signoff.csv`` by ``--record`` and are replaced by run 13's.

.. image:: images/run12_final.png
   :width: 600

The picture is drawn by ``make final-image`` from the final database: macros blue, flops green, other cells grey, pins red, filler cells left out.

.. image:: images/run12_tree.png
   :width: 600

The tree picture is drawn by ``make tree-image`` from the tree-stage database: free flops green, gated flops orange, port registers red, clock gates purple, tree buffers blue, with a line from each tree driver to its loads.
Each gate now drives its cluster directly, so the blue lines end at the gates and at the free flops' leaves.

Flow
====

=======================  ===========  ==================================================================
Stage                    Time         Result
=======================  ===========  ==================================================================
Synthesis                1 min 50 s   61,023 cells
Floorplan                1 min 34 s   as run 11
Placement                14 min 56 s  setup +0.0 ps at placement after repair, ideal clocks
Clock tree and repair    7 min 42 s   297 gates split into 1,275; chains regrouped by leaf net, 4,355 hops
                                      between clock nets before and 2,272 after; WNS -48.2 ps at SS;
                                      hold +10.0 ps after 5,095 hold buffers on 2,242 endpoints
Global route and repair  24 min 47 s  no overflow, 1,134,427 um; slew repair 865 buffers on 369 nets,
                                      hold 242 and 19 buffers; setup -120.5 ps and hold +8.6 ps at the end
Detailed route           34 min 22 s  0 violations, 998,985 um, 931,573 vias
Filler and final report  5 min 45 s   no ECO (the flow at ``f6a27a3`` has none)
=======================  ===========  ==================================================================

Global route used 45.9% of M2, 41.3% of M3, 44.3% of M4, 19.4% of M5, 34.4% of M6 and 4.2% of M7, with no overflow.

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 12
==========================================  ==========================================================
Setup slack, func, SS / TT / FF             -134.1 / +125.3 / +155.9 ps
Setup slack, shift, SS / TT / FF            +12.6 / +126.6 / +184.6 ps
Hold slack, func and shift, SS / TT / FF    +14.6 / +11.4 / +1.6 ps
Failing endpoints                           138 of 26,462 setup endpoints at SS in func, 3.05 ns in all; no hold
Port-register spread                        within the limit at every corner
Worst clock-pin slew at TT                  82.6 ps at ``u_dep/sd_mask[47]``, 1 of 11,742 pins over 60 ps
Data-net slew                               18 pins over 320 ps at SS, worst 475.5 ps at ``place13412/A`` and
                                            440.9 ps at ``g_pair[1].u_fill_stage/beat[41]/D``; 2 at TT and FF
Constraints                                 every bound within one core period; the stale pending row fails
Routing, DRC, LVS                           pass
Power at TT on the workload                 75.04 mW
IR drop                                     VDD 2.18% (15.2 mV), VSS 2.21% (15.5 mV), limit 3%
Cells                                       61,012 synthesized by sign-off's count; 10,173.8 um2 of standard cells,
                                            placed utilization 56%
Insertion delay, own check                  375.9 ps at SS, 287.1 at TT, 236.4 at FF (limit 350 at SS)
Grid share, SLVT share                      M6 21.53%, M7 18.34%; SLVT 11.42%
==========================================  ==========================================================

Worst path
==========

Setup, func, SS::

   g_entry[0].u_entry_match/match$_SDFF_PN0_/QN to u_dep/s4_mask[39]$_SDFF_PN0_/D, -134.1 ps

The match flag of entry 0 goes to the select logic at the west edge, where the L5 found flag is formed, then to the dependency unit in the middle of the die, out to the OR with the macro's read data near the dependency macro in the east, and back to the ``s4_mask`` registers, which sit between that macro and the shootdown port at the west edge.
It takes 1,251 ps from the launching clock pin to the D pin through 22 cells, nine of which drive 14 to 36 fF, the load of a long wire.
Run 11's sign-off read the same kind of path, to ``s4_mask[35]``, at +54.5 ps; why it now misses was not looked into beyond this path.

The 138 failing endpoints are 13 ``s4_mask`` registers (worst -134.1 ps), 64 ``drain_merge`` and 58 ``s3_merge`` registers (worst -28.6 and -23.2 ps, through the 256-way select of a row's pending groups), two ``rsp_data`` registers (-29.5 ps) and one ``l6_groups`` register (-2.3 ps).

What changed since run 11
=========================

* The RTL of ``09b8599`` reads the L6 row's pending slots and imprecise flag one cycle ahead, and writes the response's group into the free slot whatever the push decides. Run 11's setup miss on the dependency rows (-171.1 ps) is gone: the rows' group registers are no longer among the failing endpoints.
* ``scan_en`` is held low in func mode and bounded to one core period in shift mode; sdc passes apart from the stale row.
* The chains are stitched again by leaf net once the tree is built, and the tree stage repairs hold to 10 ps: 5,095 hold buffers against run 11's 12,051, and hold passes at every corner on the routed database.
* The tree is built on the clock ports' nets only: insertion 375.9 ps at SS against 454.5 ps, and the port-register spread passes.
* Global route repairs slew with a 20% margin and repairs setup and hold again after its slew passes: 18 data pins over the slew limit at SS against 255.

What to change next
===================

* Form the L5 response's shootdown bit from registers and gate it last with a found flag taken in the dependency unit from the eight matches (``f020e95``, built by run 13).
* Repair slew on the routed parasitics in the ECO, where the global route's estimates read the last 18 pins under the limit.
* Find why ``u_dep/sd_mask[47]``'s clock pin reads 82.6 ps at TT, alone of 11,742.
