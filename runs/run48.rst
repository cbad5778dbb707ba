=====================================
Run 48: the build of release 1.5
=====================================

Run 48 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``7a4c68a`` with an empty build folder, on 8 threads.
``7a4c68a`` is run 45's commit (``161d8b0``) with global routing that weighs each layer's resistance (``7b5d1b2``, from run 47's trials), in the stage's first route, in the incremental routes of its repairs and in the ECO's (``7a4c68a``).
The RTL and the bench are release 1.5's: ``TRACKER_DEPTH`` 32 and the four port faults of release 1.4 mended.

Verdicts
========

``make signoff SIGNOFF_RECORD=--record`` printed::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/pwc.toml --release -j 8 --out build/signoff/release`` on that build printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

in 23 min 30 s, its record check passing against the ``runs/signoff.csv`` that the ``--record`` run wrote (25 items).

Every own check passed (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so did the read-back check of the hand-off views (worst difference 33.9 ps, at ``req_valid``'s setup at SS, limit 50 ps).
The record check wrote 23 figures to ``runs/signoff.csv``, one more than run 41's, the tracker's walks.

The final layout:

.. image:: images/run48_final.png
   :width: 600

Through the tree stage run 48 wrote the same database as runs 45 and 47 read, byte for byte (``4_cts.odb``), so its first global route is run 47's trial 3.

Global route
============

The router needed 26 extra iterations to clear its overflow, as runs 43 and 45 did, and ended with 1,363,346 um of wire and no overflow, the figures of run 47's trial 3.
Global route's repairs inserted 2,227 buffers for slew and capacitance in 894 nets, 120 for setup and 120 for hold, resized 1,583 cells (1,295 of them to SLVT), cloned 14 and swapped the pins of 49, with hold repairs kept off 174 nets of ``scan_en``'s tree.
The stage ended at +55.3 ps at SS on ``rd_ready`` to ``u_tracker/phase[23][2]``, past its gate of 29 ps, with hold at +10.0 ps and no pin over the slew margin; the drain's choice, which ended runs 43 and 45 at -146.1 and -155.6 ps, read +56.5 ps (``u_dep/turn_rows[13]`` to ``u_dep/candidate_in_turn``).
The stage took 70 min 41 s, of which pin access took 4 min 16 s, the router 21 min 49 s and the repairs 42 min; run 45's stage took 2 h 35 min and run 43's 2 h 19 min.

Detailed route and the ECO
==========================

Detailed routing ended with 0 violations after 8 passes (53,160 after the first), 1,173,455 um of wire and 1,251,944 vias, in 45 min 41 s.
The ECO's extraction of the routed database read setup at SS at +3.7 ps, 51.6 ps below global route's +55.3 ps, hold at +2.5 ps at FF and 97 pins over the slew limit (worst slack -45.7 ps).
Its threshold swap took 127 logic cells to SLVT in four rounds and read +19.6 ps at SS; it buffered 38 nets halfway on the routed parasitics, inserted 191 hold buffers and routed 1,971 nets with 0 violations (28 min on 8 threads).
Its extraction after it read setup at SS at +4.0 ps, hold at +2.3 ps at FF and 13 pins over the slew limit (worst slack -7.5 ps), and its check then ran one slew round, which buffered 6 nets.
Between the swap's own reading (+19.6 ps) and that extraction the worst setup path lost 15.6 ps to the ECO's buffers and routes; which edit took it was not traced.
That round inserted 19 cells, with a hold repair after it, and routed 272 nets with 0 violations; the last extraction read setup at SS at +4.2 ps, hold at +9.7 ps at FF and no pin over the slew limit.

Sign-off figures
================

============  =====  ======  ======  ==================================
Check (ps)    SS     TT      FF      Release 1.4 (run 41), SS / TT / FF
============  =====  ======  ======  ==================================
Setup, func   +4.2   +134.0  +154.0  +16.4 / +129.6 / +150.6
Setup, shift  +20.8  +117.7  +165.6  +5.7 / +112.1 / +156.7
Hold, func    +19.8  +15.2   +9.7    +30.6 / +17.9 / +9.8
Hold, shift   +19.8  +15.2   +9.7    +6.3 / +4.3 / +1.7
============  =====  ======  ======  ==================================

* Worst paths: func setup at SS ``u_snoop/count_snoop_hit`` to ``u_dep/drain_slot_group[0][9]``; shift setup at SS ``scan_en`` to ``u_tracker_g_walk_data_10__u_walk_gate_u_cell_split_13``, a clock gate of one tracker walk; hold at FF in both modes ``u_tracker/g_walk_data[17].avpn_stored[15]`` to ``u_tracker/g_walk_data[17].id_stored[0]``, a scan path; hold at SS ``scan_in[7]`` to ``u_dep/g_row[203].g_slot[0].group_stored[0]``.
* Latest sink 327.7 ps at SS, 257.8 ps at TT and 220.9 ps at FF, at ``u_tracker/g_walk_data[6].avpn_stored[31]`` (the project's clock tree check; cap 350 ps); port registers within 29.8 ps of their mean at SS (limit 58.8), 27.5 ps at TT and 26.6 ps at FF; clock-pin slew 49.7 ps at TT (limit 60).
* Slew and capacitance within at every corner, worst slew 288.1 ps at SS against 320 ps, worst capacitance 19.9 fF at FF against 23.04 fF.
* Cells 73,222 synthesized (sign-off's count), 81,258 placed, 12,054.3 um2; utilization 60.0% placed, 54.4% at the start by the floorplan check; SLVT 14.37% (11,673 cells); grid share M6 21.53%, M7 18.34%.
* Routed wire 1,173,550 um and 1,258,444 vias by sign-off; DRC 0 in the judged rules; LVS pass, traced.
* Power at TT on the workload 78.11 mW, against release 1.4's bound of 77.0 mW, which it misses; IR drop VDD 2.34% (16.4 mV), VSS 2.33% (16.3 mV).
* Bench 16 of 16 items, with ``tracker_walks`` 32, hit latency 6 cycles, snoop to shootdown 5, no lookup or snoop shortfall and 0 imprecise shootdowns of 199 on the workload; coverage 100% of lines and branches; mutants 29 of 30 and 18 of 20, with the three survivors of the Mutants record.

Power by cause at TT on the workload (``make power-causes``):

======================================  ===========  ========================
Cause                                   Run 48 (mW)  Release 1.4, run 41 (mW)
======================================  ===========  ========================
Clock tree buffers and inverters        7.562        6.537
Clock gates                             1.651        1.467
Registers on the free-running clock     2.900        2.690
Registers behind a clock gate           3.237        3.192
Hold buffers                            0.512        0.348
Placement repair buffers                3.444        3.064
Long-wire buffers                       1.058        0.594
Slew buffers                            0.101        0.071
Halfway slew buffers                    0.063        0.044
Port, rebuffer, clone and scan buffers  0.519        0.590
Other logic, SLVT                       1.147        1.146
Other logic, LVT                        2.948        2.583
SRAM macros, by their Liberty           28.566       28.515
SRAM macros, sign-off added power       24.400       24.400
Total                                   78.109       75.240
======================================  ===========  ========================

The 2.87 mW over release 1.4 lie in the clock tree (1.03 mW), the long-wire and placement buffers (0.84 mW), the LVT logic (0.37 mW), the registers and clock gates (0.44 mW) and the hold buffers (0.16 mW); the 32 walks add 10,455 synthesized cells.
No change aimed at power was tried.

A trial beside the build
========================

While run 48 ran, run 47's trial procedure routed run 45's tree stage once more with both changes that run 47 measured apart, the clock on M4 to M7 and each layer's resistance weighed (trial 4).
It read, before any repair, 1,366,604 um of wire, -47.1 ps of setup at SS, -2,226.3 ps of TNS, the latest clock pin at 334.4 ps and hold at +3.7 ps, against trial 3's 1,363,346 um, -60.9, -2,783.3, 333.5 and +3.5.
The clock nets' guides come to 13,411 um, with 10 nets over 1.5 times their half perimeter, as in trial 3.
The difference, 13.8 ps before any repair, was not taken further in a build, and the flow keeps the clock on M5 to M7.

Global route against the routed extraction
==========================================

The worst path fell 51.6 ps from global route's reading (+55.3 ps) to the ECO's first extraction (+3.7 ps), where run 41's fell 48.7 ps.
``make grt-correlation`` was not run on run 48, so the drop is not split by class here.

Stage times
===========

Synthesis to the tree stage 23 minutes, global route 70:41, detailed route 45:41, the ECO with its checks 53:53, the final report 5:47 (minutes and seconds by each stage's log, on 8 threads); the whole ``make signoff`` took 241 min 43 s with the own checks and views, beside a CI run and the trial above on 3 threads for part of it.
