================================================================
Run 21: SLVT twins and halfway buffers in the ECO, SIGNOFF PASS
================================================================

Run 21 is run 19's synthesis, floorplan, placement, tree stage, global route and detailed route (``make signoff`` from a clean checkout of ``a6f57c1``), taken on from the ECO by ``make signoff SIGNOFF_RECORD=--record`` on 8 threads in a clean checkout of ``ceab32c``, with run 19's results up to ``5_2_route.odb`` copied in.
``ceab32c`` changes, against ``a6f57c1``, only the ECO hook, two scripts that it sources and three ECO settings of ``config.mk`` that no earlier stage reads, besides records and documents (``git diff a6f57c1 ceab32c -- rtl constraints`` is empty); the ECO and every stage after it ran afresh.
Before the sign-off step, the checkout was brought to ``a686b08``, which empties the pending list and adds records; no flow stage reads either.
Its ECO:

* swaps the LVT and RVT logic cells of the paths that miss setup by 10 ps at its extraction to their SLVT twins, which have the same outline and pins, so no cell moves and no net is routed again (``dd2e475``, ``ceab32c``);
* puts a buffer halfway on each net that ``repair_design`` leaves over the slew limit on the routed parasitics (``ede08a4``).

The sign-off verdict is **SIGNOFF PASS**: 27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record have nothing to judge (the run recorded its figures in ``runs/signoff.csv``).
It is not a ``make signoff`` from a clean checkout: run 19 is, and it ended SIGNOFF FAIL.
The stages up to detailed route are run 19's, and the flow repeats exactly at a fixed thread count, but no clean-checkout ``make signoff`` of ``ceab32c`` or later was run.

Run 20, the same take-over at ``dd2e475``, stopped in its ECO: the first command after the swap to SLVT failed with ``[ERROR EST-0104] inconsistent parasitics state``.
``ceab32c`` estimates and reads the routed parasitics again after the swap, as at the ECO's start, and run 21 went through.

.. image:: images/run19_final.png
   :width: 600

.. image:: images/run21_tree.png
   :width: 600

The pictures are drawn as in run 13's record; ``make final-image`` on run 21's final database drew the same picture as on run 19's, byte for byte, so the first is run 19's file.

ECO
===

========================================  ===========================================================
Step                                      Result
========================================  ===========================================================
Extraction before the ECO                 setup -41.2 ps at SS, hold -5.3 ps at FF, 27 pins over the
                                          slew limit (run 19's routed database)
Swap to SLVT, 4 rounds                    185 cells (154, 19, 12, 0); setup -13.4 ps at SS, the rest
                                          on clock gates' scan-enable pins, which sign-off's functional
                                          mode holds
Slew repair                               69 buffers on 74 nets, 1 cell resized; then 3 nets buffered
                                          halfway, among them ``net21048``, which run 19 failed on
Hold repair to 10 ps                      184 hold buffers
Detailed route of the changed nets        2,312 nets routed again, 0 violations, in one round
Extraction after the ECO                  setup -10.5 ps at SS, hold +9.4 ps at FF, 6 pins over the
                                          slew limit, worst by 1.9 ps
Time                                      25 min 37 s on 8 threads; filler and final report 5 min 31 s
========================================  ===========================================================

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 21
==========================================  ==========================================================
Setup slack, func, SS / TT / FF             +31.8 / +126.0 / +147.4 ps
Setup slack, shift, SS / TT / FF            +2.3 / +95.2 / +143.0 ps
Hold slack, func and shift, SS / TT / FF    +25.1 / +17.6 / +6.9 ps
Worst paths                                 setup in shift at SS: ``scan_en`` to the scan-enable pin of
                                            ``u_array_pipe_u_l4_gate_u_cell_split_1``, +2.3 ps; in func
                                            at SS: ``u_tracker/fill_walk[1]`` to
                                            ``u_array_pipe/update_row[43]``, +31.8 ps; hold at FF:
                                            ``u_array_pipe/update_row[171]`` to ``u_duplicate_tag``'s
                                            macro, +6.9 ps
Clock-pin slew at TT                        pass, worst 37.07 ps
Port-register spread at SS                  pass, 30.9 ps (sign-off)
Data-net slew and capacitance               pass at every corner, worst slew 302.2 ps at SS
Power at TT on the workload                 78.01 mW, of which macros 52.86, clock 10.28, leakage 1.69
IR drop                                     VDD 2.17% (15.2 mV), VSS 2.16% (15.1 mV), limit 3%
Cells                                       60,784 synthesized; 71,046 placed; 10,390 um2 of standard
                                            cells, utilization 56.4%
Routing, DRC, LVS                           pass; 1,099,179 um of wire, 1,007,132 vias
Mutants                                     29 of 30 and 18 of 20, survivors 21, 97 and 107 (the
                                            mutants' record)
==========================================  ==========================================================

Clock tree
==========

The clock report on sign-off's parasitics (``make clock-report`` on the final database); the ECO leaves the tree as run 19 built it:

======================  ======  ==============  ==============  ==============
Group of ``clk`` sinks  Sinks   SS min / max    TT max          FF max
======================  ======  ==============  ==============  ==============
free flops              2,293   272.6 / 318.3   251.8           218.2
gated flops             9,221   244.5 / 312.3   247.6           215.4
clock gates             1,454   223.3 / 286.9   230.9           201.5
macros                  11      252.5 / 320.9   256.5           222.7
port registers          1,654   249.0 / 312.3   245.6           212.0
======================  ======  ==============  ==============  ==============

Latest sink 320.9 ps at SS (``u_dep_macro/u_macro/clk``), against 350 ps.
Port-register spread about their mean: 35.1 / 28.6 / 25.2 ps at SS / TT / FF (limit 58.8).
Worst clock-pin slew: 48.5 ps at SS, 37.1 ps at TT.
Cells: 682 tree buffers and inverters, 240 dummy loads, 1,458 clock gates; hold buffers: 4,327 at the tree stage, 222 and 38 at global route and 184 in the ECO, and 2,137 cells named as hold buffers in the final netlist (the difference was not traced).

What changed since run 19
=========================

* Setup at SS in func mode: from -3.75 ps on one endpoint to +31.8 ps; the dependency unit's merge path is off the list of the worst paths.
* Data-net slew: from two pins over on ``net21048`` to none.
* The tightest figure is now setup in shift mode at SS, +2.3 ps on ``scan_en`` to clock gates' scan-enable pins, which the ECO's swap does not see, since the flow times ``scan_en`` against the core clock (-22.7 ps at the ECO's reading, with no cell left to swap).

What to change next
===================

* Run ``make signoff`` from a clean checkout of the current commit, so that the verdict comes from one commit's whole flow.
* Give the scan-enable paths to the clock gates margin in shift mode: they pass by 2.3 ps at SS.
