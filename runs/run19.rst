===================================================================
Run 19: the merged slots registered, from a clean checkout
===================================================================

Run 19 is ``make signoff`` from a clean checkout of ``a6f57c1`` on 8 threads, with the RTL of ``a6f57c1``: the drain and S3 registers take the merged row's two pending slots, valid bits and groups, and decode them to the 64-bit mask after the edge (the Specification, section RTL freeze).
Its flow has the tree hook of ``2eb8601`` (leaves told by what their nets drive), the ECO hold margin of 10 ps and the timing views without input drives.
``make signoff`` ran without ``SIGNOFF_RECORD=--record``.

The sign-off verdict is **SIGNOFF FAIL**: 25 checks pass; electrical and record fail, and slack is open.

* electrical: two pins of one net over the slew limit at every corner, ``wire21048/A`` at 400.8 ps at SS and ``g_pair[1].u_fill_stage/beat[184]$_DFF_P_/D`` at 340.7 ps, against 320 ps.
  The net, ``net21048``, runs about 110 um from a BUFx10 wire buffer of the route stage to another wire buffer and the fill-stage register; the ECO's extraction read both pins over before and after its repair (446.3 and 383.1 ps before), so the ECO's ``repair_design``, which judges a buffer's reach by estimated parasitics, left the net alone.
* record: the recorded figures of ``runs/signoff.csv``, written by run 15, differ from run 19's (setup slack -0.00375 against -0.028955 ns, wire length 1,099,500 against 1,058,700 um, excepted endpoints 14,121 against 14,043), since this run did not record its own.
* slack: setup -3.75 ps at SS in func mode, on one of 26,585 endpoints, ``u_array_pipe/evict_valid`` to ``u_dep/drain_slot_valid[1]``, through the merge row's choice and the 256-way select; hold passes at every corner.

Every own check passes, and so does the views check.

.. image:: images/run19_final.png
   :width: 600

Flow
====

=======================  ===========  ==================================================================
Stage                    Time         Result
=======================  ===========  ==================================================================
Synthesis                1 min 34 s   60,795 cells (sign-off counts 60,784)
Floorplan                1 min 9 s
Placement                8 min 50 s   +1.5 ps after placement's repair, worst on
                                      ``u_tracker/read_offer_walk[3]``
Clock tree and repair    4 min 15 s   one split gate of the dependency unit dropped by the tree builder
                                      and hung on a leaf 0.5 um away; 1 register moved from a branch net;
                                      4,327 hold buffers; WNS -31.1 ps at SS (placement parasitics), on
                                      clock gates' scan-enable pins
Global route and repair  30 min 5 s   no overflow; setup +28.2 ps after its repairs; hold buffers 222
                                      and 38
Detailed route           38 min 18 s  0 violations
ECO                      24 min 43 s  by its own extraction before: setup -41.2 ps at SS, hold -5.3 ps
                                      at FF, 27 pins over the slew limit; 70 slew buffers on 76 nets,
                                      184 hold buffers, 1 cell resized; 2,291 nets routed again,
                                      0 violations; after: setup -40.0 ps, hold +8.5 ps at FF, 11 pins
                                      over the slew limit
Filler and final report  5 min 39 s
Sign-off run             19 min       about, on 8 threads, beside other runs
=======================  ===========  ==================================================================

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 19
==========================================  ==========================================================
Setup slack, func, SS / TT / FF             -3.8 / +126.0 / +147.4 ps
Setup slack, shift, SS / TT / FF            +3.6 / +94.6 / +141.7 ps
Hold slack, func and shift, SS / TT / FF    +26.4 / +17.6 / +6.6 ps
Failing endpoints                           setup 1 of 26,585 at SS in func, 3.75 ps in all; hold none
Clock-pin slew at TT                        pass, worst 37.07 ps
Port-register spread at SS                  pass, 30.9 ps (sign-off), 35.1 ps by the clock report's set
Data-net slew                               2 pins over at every corner, worst 400.8 ps at SS
Power at TT on the workload                 78.0 mW
IR drop                                     VDD 2.17% (15.2 mV), VSS 2.16% (15.1 mV), limit 3%
Cells                                       60,784 synthesized; 71,044 placed (sign-off's count);
                                            10,390 um2 of standard cells, utilization 56.4%
Routing, DRC, LVS                           pass; 1,099,500 um of wire
Own checks                                  floorplan, clock tree (320.8 ps at SS), grid share (M6 21.53%,
                                            M7 18.34%), SLVT share (13.98%), GDS layers, scan shift, reset X
                                            and the views (worst 37.0 ps, at ``req_valid``'s setup at SS)
                                            pass
==========================================  ==========================================================

Clock tree
==========

The clock report on sign-off's parasitics (``make clock-report`` on the final database):

======================  ======  ==============  ==============  ==============
Group of ``clk`` sinks  Sinks   SS min / max    TT max          FF max
======================  ======  ==============  ==============  ==============
free flops              2,293   272.4 / 318.2   251.7           218.1
gated flops             9,221   244.3 / 312.5   247.6           215.3
clock gates             1,454   223.2 / 286.9   230.9           201.5
macros                  11      252.2 / 320.8   256.4           222.6
port registers          1,654   248.8 / 312.5   245.9           212.0
======================  ======  ==============  ==============  ==============

Port-register spread about their mean: 35.1 / 28.6 / 25.3 ps at SS / TT / FF (limit 58.8).
Worst clock-pin slew: 48.5 ps at SS, 37.1 ps at TT.
Cells: 682 tree buffers and inverters, 240 dummy loads, 1,458 clock gates, 2,137 cells named as hold buffers in the final netlist.

What changed since run 15
=========================

* Setup at SS: from -29.0 ps on 111 endpoints to -3.75 ps on one; the decode to 64 bits is off the merge path, whose worst start is now the eviction flag, not the snoop hit.
* Hold at FF: from -0.2 to +6.6 ps, with the ECO's hold margin at 10 ps.
* Data-net slew: two pins over on one long net that the ECO's repair left alone (none in run 15).

What to change next
===================

* Buffer, in the ECO, the nets that ``repair_design`` leaves over the slew limit on the routed parasitics (``ede08a4``).
* Repair the last setup miss on the routed database without moving cells: the logic cells of the failing paths have SLVT twins of the same outline and pins (``dd2e475``).
