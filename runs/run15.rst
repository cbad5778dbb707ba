==========================================================
Run 15: every clock pin on the tree, and the ECO in route
==========================================================

Run 15 is run 14's synthesis, floorplan and placement (same RTL, ``c60a5a5``, and the same flow for those stages), taken on from the tree stage by ``make signoff SIGNOFF_RECORD=--record`` on 8 threads in the same checkout, brought to ``2ace3ff``.
``2ace3ff`` changes, against run 14's ``5ef9d4c``, only the tree hook, the route-stage settings, the routed-database ECO and the route target (``git diff 5ef9d4c 2ace3ff -- rtl`` is empty, and the synthesis, floorplan and placement settings are unchanged); the tree stage and everything after it ran afresh.
That commit:

* records the clock ports' sinks before the tree is built, hangs any that the tree builder leaves unconnected on the nearest leaf of its tree, and stops the flow if any register, latch or gate clock pin is left without a net;
* repairs setup at global route to 40 ps instead of 20;
* runs the routed-database ECO from ``make route``, so ``make final`` and ``make signoff`` include it; its detailed route first takes the wires off the kept nets that end on a pin at a window edge of the router's first passes, and a route that still meets a pin without access points is begun again in a new session;
* repairs hold in the ECO to 5 ps instead of 0.

The commits after it and before sign-off change the pending list, records and documents, which no stage reads.
``make signoff`` ended **SIGNOFF FAIL**: 25 checks pass, slack is open, and electrical fails only on its pending row, since nothing fails under it any more.
Of the own checks only the reset X check failed: Icarus Verilog, which compiles the RTL for it, does not take the whole-array assignment that ``c60a5a5`` added (256 elaboration errors), so the check gave no verdict.
``5dcaa4f`` assigns that array slot by slot, the same logic, and the reset X check then passed on it.
With the electrical row and the own checks' insertion-delay row removed from the pending list (``ab33b01``, ``8ea4c8f``), ``signoff run signoff/pwc.toml -j 8 --record --out build/signoff/final`` at ``5dcaa4f`` on run 15's layout ended **SIGNOFF OPEN**: 26 checks pass and slack is open on its pending row (about 26 minutes on 8 threads, beside a CI run); its rtl check compares ``5dcaa4f``'s RTL with run 15's final netlist, and passed, and ``runs/signoff.csv`` is written by that run.

.. image:: images/run15_final.png
   :width: 600

.. image:: images/run15_tree.png
   :width: 600

The pictures are drawn as in run 13's record.

Flow
====

=======================  ===========  ==================================================================
Stage                    Time         Result
=======================  ===========  ==================================================================
Synthesis to placement   as run 14    60,878 cells
Clock tree and repair    5 min 24 s   297 gates split into 1,287 of ICGx5 SLVT; the split gate that the
                                      tree builder dropped in run 14 dropped again and was hung on a leaf
                                      1.4 um away; 2 registers moved from branch nets to a leaf; 5,018
                                      hold buffers; WNS -86.1 ps at SS (placement parasitics)
Global route and repair  28 min 6 s   no overflow, 1,188,391 um; setup +27.6 and +32.1 ps after its two
                                      repairs to 40 ps, +10.3 ps after the hold and slew repairs that
                                      follow; hold 70 and 46 buffers, +0.2 ps
Detailed route           36 min 48 s  0 violations
ECO                      20 min 21 s  by its own extraction before: setup -58.5 ps at SS, hold -2.6 ps at
                                      FF, 18 pins over the slew limit; 52 slew buffers, 21 hold buffers,
                                      2 cells resized; 871 nets routed again (146 changed, 630 crossing
                                      the new cells, 95 ending on a pin at a window edge), 0 violations
                                      in one round, 1,102 s; after: setup -57.4 ps, hold +4.9 ps at FF,
                                      2 pins over the slew limit
Filler and final report  5 min 44 s
=======================  ===========  ==================================================================

The ECO's extraction read setup at SS 28.4 ps below sign-off's (-57.4 against -29.0 ps) and two pins over the slew limit where sign-off reads none, as on earlier databases.

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 15
==========================================  ==========================================================
Setup slack, func, SS / TT / FF             -29.0 / +132.9 / +153.1 ps
Setup slack, shift, SS / TT / FF            +24.1 / +122.3 / +170.0 ps
Hold slack, func and shift, SS / TT / FF    +6.8 / +4.3 / -0.2 ps
Failing endpoints                           setup 111 of 26,600 at SS in func, 1.482 ns in all; hold 1 at FF
Clock-pin slew at TT                        pass, worst 47.6 ps
Port-register spread                        pass, 39.0 ps
Data-net slew, capacitance                  pass at every corner
Power at TT on the workload                 77.32 mW, of which macros 52.88, clock 9.54, leakage 1.69
IR drop                                     VDD 2.25% (15.7 mV), VSS 2.36% (16.5 mV), limit 3%
Cells                                       60,878 synthesized; 70,778 placed; 10,322 um2 of standard cells,
                                            placed utilization 56.2%
Routing, DRC, LVS                           pass; 1,058,730 um of wire, 993,490 vias
Insertion delay                             latest sink 326.8 ps at SS, 261.6 at TT, 227.2 at FF, at
                                            ``u_dep_macro/u_macro/clk`` (own check)
Own checks                                  floorplan, clock tree (326.8 ps at SS), grid share (M6 21.53%,
                                            M7 18.34%), SLVT share (14.78%), GDS layers, scan shift and the
                                            views (worst 36.4 ps) pass; the reset X check failed on ``c60a5a5``
                                            and passes on ``5dcaa4f`` (below)
==========================================  ==========================================================

Worst paths
===========

Setup, func, SS::

   u_snoop/count_snoop_hit$_SDFF_PN0_/QN to u_dep/drain_merge[57]$_SDFFE_PP0P_/D, -29.0 ps

The snoop hit register, with which synthesis merged ``s2_hit``, chooses the merge row, whose bits fan out through eight buffers to the 256-way select of the row's pending groups and its decode to 64 bits; by the ECO's extraction, the failing endpoints are the 64 bits of ``drain_merge`` and of ``s3_merge`` and two others.
Run 14 met these paths; the select's buffering and the rows' placement change from run to run, and run 15 read them 29 ps short.

Hold, FF::

   scan_in[4] to u_array_pipe/update_row[157]$_DFF_P_/SI, -0.2 ps, in both modes

What changed since run 14
=========================

* No clock pin is left off the tree: gate simulation, equivalence, rtl, structure, crossings, constraints, power and IR pass.
* The ECO: data-net slew passes at every corner (15 pins over in run 14), hold at FF went from -1.9 to -0.2 ps.
* Insertion delay at SS: 326.8 ps, within 350 ps, the first run to meet it.
* Setup at SS: -29.0 ps against run 14's -8.3 ps, now on ``drain_merge`` and ``s3_merge``; shift mode passes with +24.1 ps.

What to change next
===================

* Read the merge row's pending groups in two steps, as the L6 row's are read: the snoop's set is known at S1 and the drain's candidate row a cycle ahead, so the four ways of the set can be read a cycle early and the way chosen last.
* Give the ECO's hold repair the port paths' input delays as sign-off reads them, since its extraction read +4.9 ps where sign-off read -0.2 ps.
* Record the clock ports' sinks after the SRAM clock pins are taken off the net, so that the new check does not name the SRAM pins, which the SRAM step then hangs on their own leaves.
