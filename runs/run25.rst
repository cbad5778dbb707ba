================================================
Run 25: the power trials taken to sign-off, FAIL
================================================

Run 25 takes trial 6 of run 24 through detailed routing, the ECO, the final report and a whole sign-off run, on 4 threads for the flow and 8 for sign-off.
Trial 6 starts from run 22's placement and changes the tree stage only: each SRAM is clocked by a buffer of its own from the net two levels above its leaf, a clock gate cluster of fewer than 8 registers is not cut for its span, clusters of up to 4 registers get an ``ICGx2``, and the tree builder puts up to 8 gates on a leaf and inserts no dummy loads.
When run 25 was made, the flow of trial 6 was kept on main behind settings that defaulted to release 1.1's flow (``CLOCK_SRAM_LEVELS`` 2, ``CLOCK_GATE_MIN_SINKS`` 4, ``CLOCK_GATE_MERGE_SPAN`` above the die's size, ``CLOCK_GATE_SMALL_SINKS`` 4 and ``-dont_use_dummy_load -macro_clustering_size 8`` in ``CTS_ARGS`` give trial 6).
With the defaults, the tree stage on run 22's placement wrote run 22's database byte for byte (sha1 ``232da35dbccd``), on 4 threads.
Release 1.2 (run 27) sets ``CLOCK_SRAM_LEVELS`` 2, ``CLOCK_GATE_MIN_SINKS`` 4, ``CLOCK_GATE_MERGE_SPAN`` 32, no ``ICGx2`` and the same ``CTS_ARGS``; run 27 took the first of the fixes below and run 26 the second, and the third was not made.

The verdict is **SIGNOFF FAIL**::

    SIGNOFF FAIL pwc (not signed off): 24 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks and the views were not run.

.. image:: images/run25_final.png
   :width: 600

What failed
===========

* Clock-pin slew: 258.8 ps at TT on ``u_dep/g_row[222].g_slot[0].group_stored[5]``, 211 of 11,712 pins over 60 ps.
  The dependency row's gate drives a cluster of 6 registers that spans 157.5 by 45.1 um, because a cluster of fewer than 8 registers is no longer cut for its span and the row's registers lie far apart.
  The same long gated clocks put one port register 84.3 ps from the mean arrival at SS, against 58.8 ps, and the latest gated flop 427.5 ps from the root at SS, over the specification's 350 ps cap (the clock report on sign-off's parasitics).
* Setup in shift mode at SS: -9.9 ps on 7 endpoints, ``scan_en`` to the scan-enable pin of ``u_tracker_g_walk_data_6__u_walk_gate_u_cell_split_9``.
* Hold at SS: -0.5 ps on one endpoint, ``scan_in[5]`` to ``u_dep/g_row[178].g_slot[1].group_stored[0]``.
* Data-net slew at FF: 33 pins over 320 ps, worst 334.6 ps on ``u_dep/_35126_/A2``, and the ECO's extraction read 39 pins over after its repair.
* The record check fails because the figures moved from ``runs/signoff.csv``, as a trial's would.

Figures against release 1.1
===========================

===========================================  ====================  ====================
Figure                                       Run 23 (release 1.1)  Run 25
===========================================  ====================  ====================
Power at TT on the workload                  78.01 mW              74.62 mW
Macros                                       52.86 mW              52.85 mW
The rest                                     25.15 mW              21.77 mW
Clock                                        10.28 mW              7.26 mW
Combinational                                9.12 mW               8.76 mW
Sequential                                   5.75 mW               5.76 mW
Leakage                                      1.69 mW               1.66 mW
Standard-cell area                           10,390.1 um2          9,960.6 um2
Placed cells                                 71,046                67,613
Hold buffers in the final layout             5,101                 2,767
Clock gates, tree buffers, dummy loads       1,458, 682, 240       999, 469, 0
Setup at SS, func and shift                  +31.8, +2.3 ps        +8.2, -9.9 ps
Hold at SS, TT, FF                           +25.1, +17.6, +6.9    -0.5, +3.5, +2.9
Clock-pin slew at TT                         37.07 ps              258.8 ps
Port-register spread at SS                   30.9 ps               84.3 ps
IR drop, VDD and VSS                         2.17%, 2.16%          2.39%, 1.99%
Wire length                                  1,099,179 um          1,074,791 um
===========================================  ====================  ====================

Run 25's hold buffers came 1,973 at the tree stage, 665 at global route and 129 in the ECO.
The power of everything but the macros fell by 3.38 mW (13.4%), most of it in the clock, and the area by 429.5 um2 (4.1%), so the power target of 75.5 mW is met and the area target of 9,870 um2 is not.
These figures come with a failing clock, so they are not yet a result.

What to change next
===================

* Bound the span of the clusters that are not cut, so that a gate never drives registers far apart: the dependency rows' gates need a span limit near the 24 um that release 1.1 keeps, or a buffer, rather than none.
* Keep ``CLOCK_SRAM_LEVELS`` at 2, which took the SRAMs' write-data hold buffers from 2,493 to 106 at the tree stage and improved setup there (run 24, trial 3), and judge it at sign-off alone.
* Repair the scan-enable net's slew and timing in the ECO in shift mode, and read the mode constraints and the kit's rules file there (the Flow notes, section The ECO), so that its reading is within a few ps of sign-off's.

Stage times
===========

========================  ==========
Stage                     Time
========================  ==========
Tree stage                4 min 35 s
Global route              32 min 48 s
Detailed route            65 min 39 s
ECO                       35 min 14 s
Final report              5 min 45 s
Sign-off run              about 20 min on 8 threads
========================  ==========

Run 23 and the ``--release`` run shared the machine for most of it.
