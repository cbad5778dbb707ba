========================================================
Run 13: the shootdown mask's found flag, and the ECO
========================================================

Run 13 is ``make signoff SIGNOFF_RECORD=--record`` with the RTL of ``f020e95``, which forms the L5 response's bit of the shootdown mask from registers and gates it last with a found flag that the dependency unit takes from the eight entry matches.
It began as a trial of that change: synthesis to global route ran on 4 threads in a fresh checkout of ``65f6fec``, which is run 12's flow at ``292fcc6`` with the RTL change.
Its global route read setup -5.6 ps at SS where run 12's had read -120.5 ps, so the main line took the change in by the merge ``f020e95``, whose message gives the reason, and the same checkout, brought to ``c904222``, went on from detailed route on 8 threads.
Detailed route finished, and the routed-database ECO, then in the default flow, repaired 20 nets over the slew limit on the routed parasitics with 15 buffers; its detailed route hit pins without access points twice (DRT-1231), began again each time, and stayed at about 4,000 violations for four passes.
It was stopped, ``09f6669`` took the ECO out of the default flow again, and the checkout, brought to ``98fce07``, ran the filler step and sign-off from the routed database of ``c904222``.
The commits between ``65f6fec`` and ``98fce07`` change the ECO, its settings, the pending list, documents and records, which no stage before the filler step reads, and the ECO left nothing behind in the filler step that ran.

The sign-off verdict is **SIGNOFF OPEN**: 24 checks pass, and slack, clocks and electrical are open on their pending rows.
Lock is not applicable in that checkout, and antenna is not applicable, since ASAP7 has no antenna rules.
The figures were written to ``runs/signoff.csv`` by ``--record``.

.. image:: images/run13_final.png
   :width: 600

The picture is drawn by ``make final-image`` from the final database: macros blue, flops green, other cells grey, pins red, filler cells left out.

.. image:: images/run13_tree.png
   :width: 600

The tree picture is drawn by ``make tree-image`` from the tree-stage database, coloured as in run 12's record.

Flow
====

=======================  ===========  ==================================================================
Stage                    Time         Result
=======================  ===========  ==================================================================
Synthesis                about 2 min  60,546 cells (4 threads)
Floorplan                1 min 13 s   as run 12 (4 threads)
Placement                11 min 25 s  (4 threads)
Clock tree and repair    7 min 43 s   297 gates split into 1,136; chains regrouped by leaf net, 4,473 hops
                                      between clock nets before and 2,174 after; WNS -55.1 ps at SS;
                                      hold +10.0 ps after 4,523 hold buffers on 2,334 endpoints (4 threads)
Global route and repair  26 min 27 s  no overflow, 1,111,084 um; slew repair 769 buffers on 353 nets and
                                      66 on 39; setup -5.9 and -5.6 ps after its two setup repairs; hold
                                      362 and 24 buffers (4 threads)
Detailed route           35 min 7 s   0 violations, 976,594 um, 923,962 vias (8 threads)
Filler and final report  5 min 23 s   no ECO
=======================  ===========  ==================================================================

Global route used 44.7% of M2, 40.8% of M3, 42.1% of M4, 19.8% of M5, 32.7% of M6 and 5.0% of M7, with no overflow.

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 13
==========================================  ==========================================================
Setup slack, func, SS / TT / FF             -50.0 / +126.5 / +148.2 ps
Setup slack, shift, SS / TT / FF            -0.9 / +131.8 / +183.1 ps
Hold slack, func and shift, SS / TT / FF    +2.8 / +6.3 / +0.3 ps
Failing endpoints                           18 of 26,323 at SS in func, 158.4 ps in all; 1 of 39,197 in shift
Port-register spread                        within the limit at every corner (36.8 ps at SS by the clock
                                            report's set of 1,654 registers)
Worst clock-pin slew at TT                  93.8 ps at ``u_dep/s4_mask[3]``, 1 of 11,742 pins over 60 ps
Data-net slew                               2 pins over 320 ps at SS, worst 347.8 ps at ``output831/A`` and
                                            330.4 ps at ``u_tracker/_10782_/Y``; none at TT and FF
Constraints                                 pass
Routing, DRC, LVS                           pass
Power at TT on the workload                 74.79 mW, of which macros 52.89, clock 7.41, leakage 1.59
IR drop                                     VDD 2.26% (15.8 mV), VSS 1.99% (13.9 mV), limit 3%
Cells                                       60,535 synthesized by sign-off's count; 10,070 um2 of standard cells,
                                            placed utilization 56%
Insertion delay at SS                       free flops 291.4 to 357.4 ps, gated flops 288.6 to 368.6, clock
                                            gates 265.0 to 324.2, macros 298.9 to 353.4, port registers
                                            299.5 to 363.4 (clock report, sign-off's parasitics)
Tree buffers, clock gates, hold buffers     632 (and 224 dummy loads), 1,136, 2,159 cells named as hold
                                            buffers in the final netlist
Own checks                                  clock tree fails (368.6 ps at SS); floorplan, grid share (M6 21.53%,
                                            M7 18.34%), SLVT share (11.93%), GDS layers, scan shift, reset X
                                            check and the views (worst 38.4 ps) pass
==========================================  ==========================================================

Worst paths
===========

Setup, func, SS::

   u_select/l5_row[0]$_DFF_P_/QN to u_dep/l6_groups[1][3]$_DFF_P_/D, -50.0 ps

The L5 row's select fans out through three buffers to the 256-way select of the row's groups, the read-ahead of the L6 row's groups, about 600 ps of AND and OR stages; the launching register sits behind its clock gate, 33.5 ps after the capturing one.
The other failing endpoints are ``s4_mask`` (worst -17.3 ps), ``s3_merge`` (-8.6 ps) and ``drain_merge`` (-3.5 ps), the last two through the 256-way select of the pending groups of the row that a shootdown or a drain takes.

Setup, shift, SS::

   scan_en to g_pair[1].u_fill_stage/beat[90]$_DFF_P_/SE, -0.9 ps, against the bound of one core period

Hold passes in both modes at every corner, by 0.3 ps at FF.

The one clock pin over the slew limit, ``u_dep/s4_mask[3]``, hangs on the fifth-level branch net ``clknet_5_11_0_clk_regs`` beside ten leaf buffers, 62 um from the branch's driver, as ``u_dep/sd_mask[47]`` did in run 12.

What changed since run 12
=========================

* The shootdown mask's found flag is formed in the dependency unit and applied last: run 12's -134.1 ps on ``s4_mask`` became -17.3 ps, and the worst setup -50.0 ps, on 18 endpoints against 138.
* Slew: 2 pins over the limit at SS against 18, with no ECO; the worst nets moved with the placement.

What to change next
===================

* Read the L6 row's groups ahead from a row select decoded one stage earlier, and give the pending groups' 256-way select of the shootdown and the drain the same treatment, or hold the dependency rows' registers together near the dependency unit.
* Hang every register that the tree builder put on a branch net on the nearest leaf once the tree is built.
* Make the routed-database ECO survive a restart of its detailed route, or avoid the restart, so that it can repair the last slews and hold on the routed parasitics.
* Give ``scan_en``'s tree the 1 ps it misses in shift mode at the fill stages' registers.

