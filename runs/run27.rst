=======================================================
Run 27: release 1.2, make signoff from a clean checkout
=======================================================

Run 27 is ``make signoff SIGNOFF_RECORD=--record FLOW_THREADS=7 SIGNOFF_THREADS=7`` from a clean checkout of ``0eef79b`` on 7 threads, every stage from synthesis on, with an empty build folder.
``0eef79b`` holds the RTL of ``a6f57c1`` and changes four settings of the tree stage from release 1.1's flow, each judged at global route on run 22's placement first (run 24, trials 3 and 10):

* ``CLOCK_SRAM_LEVELS`` 2: each SRAM is clocked by a ``BUFx12`` of its own from the net two levels above its nearest leaf, as in run 26.
* ``CLOCK_GATE_MIN_SINKS`` 4 and ``CLOCK_GATE_MERGE_SPAN`` 32: a clock-gate cluster of fewer than 8 registers is left uncut within 32 um.
* ``-macro_clustering_size 8`` and ``-dont_use_dummy_load`` in ``CTS_ARGS``: the tree builder takes up to 8 clock gates on a leaf and puts in no dummy loads.

``signoff run signoff/pwc.toml --release`` then ran on the same build on 8 threads, with its own output folder.
It is the build of release 1.2.
Runs 26 and 28 shared the machine until about the ECO.

The verdict of ``make signoff`` is **SIGNOFF PASS**::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passes (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so does the views check, and ``make signoff`` ended with status 0 after 160 min 14 s.
The ``--release`` run printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Synthesis, floorplan and placement wrote run 22's databases (the placed database's sha1 is ``b501591671ba``), and the tree stage wrote trial 10's (``c3c68f6a2704``), which ran on 3 threads; global route's figures equal trial 10's (setup +22.7 ps, hold -7.2 ps after its repairs), though its database differs in sha1.

.. image:: images/run27_final.png
   :width: 600

.. image:: images/run27_tree.png
   :width: 600

Worst paths
===========

Sign-off's worst path for each mode, corner and check, with release 1.1's slack (run 23):

=====  ======  =====  ========  ==========  =======================================================================
Mode   Corner  Check  Slack     Run 23      Path
=====  ======  =====  ========  ==========  =======================================================================
func   SS      setup  +39.2 ps  +31.8 ps    ``u_snoop/count_snoop_hit`` to ``u_dep/drain_slot_group[0][6]``
func   TT      setup  +126.1    +126.0      ``hresetn`` to ``hresp``
func   FF      setup  +147.3    +147.4      ``hresetn`` to ``hresp``
shift  SS      setup  +25.5     +2.3        ``scan_en`` to the scan-enable pin of ``u_array_pipe_u_l4_gate_u_cell_split_5``
shift  TT      setup  +106.8    +95.2       the same
shift  FF      setup  +148.3    +143.0      the same
both   SS      hold   +28.7     +25.1       ``scan_in[4]`` to ``u_array_pipe/update_row[166]``
both   TT      hold   +17.4     +17.6       ``g_pair[2].u_fill_stage/beat[132]`` to ``beat[145]``
both   FF      hold   +8.9      +6.9        ``g_pair[0].u_fill_stage/beat[165]`` to ``beat[242]``
=====  ======  =====  ========  ==========  =======================================================================

Hold at TT is 0.2 ps below release 1.1's; every other slack is at least as large.

Clock tree
==========

The clock report on sign-off's parasitics (``make clock-report`` on the final database):

======================  ======  ==============  ==============  ==============
Group of ``clk`` sinks  Sinks   SS min / max    TT max          FF max
======================  ======  ==============  ==============  ==============
free flops              2,293   263.1 / 304.3   243.3           211.5
gated flops             9,221   251.6 / 323.3   259.1           225.8
clock gates             1,353   228.7 / 287.3   232.4           204.2
macros                  11      197.2 / 262.2   207.3           177.6
port registers          1,654   256.1 / 318.3   250.1           214.1
======================  ======  ==============  ==============  ==============

The latest sink is ``u_array_pipe/reserve_row[185]`` at 323.3 ps at SS, against the specification's 350 ps (release 1.1: 320.9 ps); global route's estimate had read 354.9 ps on trial 10.
The port registers of ``clk`` lie within 31.6, 26.3 and 24.0 ps of their mean at SS, TT and FF by the clock report's 1,654 registers, and within 32.2 ps at SS by sign-off's 1,681, against 58.8 ps.
The worst clock-pin slew is 44.2 ps at SS and 33.6 ps at TT (``u_dep/g_row[58].g_slot[0].group_stored[4]``, a merged dependency-row cluster), against 60 ps at TT.
The tree has 482 buffers and inverters, no dummy load and 1,357 clock gates (1,353 on ``clk``), against 682, 240 and 1,458 in release 1.1.

Hold buffers
============

The layout holds 2,583 hold buffers (release 1.1: 5,101), by the Flow notes' count, section Hold buffers:

===============  ============  ============  ============
Stage            Run 27        Run 26        Run 22
===============  ============  ============  ============
Tree stage       1,921         1,738         4,327
Global route     2,417         2,415         4,917
ECO              2,583         2,752         5,101
===============  ============  ============  ============

By the pins that each buffer's chain ends on, at the end: 1,099 on scan inputs alone, 345 on flop data inputs alone, 18 on SRAM inputs, and most of the rest on repair buffers and inverters ahead of flops.

ECO
===

The ECO's extraction read setup at SS at -35.3 ps and hold at FF at -14.7 ps before it, with 13 pins over the slew limit; it swapped 173 cells to SLVT, buffered one net halfway, inserted 211 cells and resized one, routed 1,751 nets again to 0 violations, and read +13.6 ps and +9.3 ps after it, with no pin over its slew limit (25 min 9 s on 7 threads).

Power and cells by cause
========================

The breakdown of run 24 on run 27's final database: all 177,032 instances match sign-off's instance table, and the total is sign-off's 75.498 mW.
Release 1.1's column is run 22's breakdown (run 24), whose layout run 23 repeated.

========================================  =======  ==========  ==========  ==============
Cause                                       Cells  Area (um2)  Total (mW)  Release 1.1
                                                                           (mW)
========================================  =======  ==========  ==========  ==============
Clock tree buffers and inverters              482       112.4       6.598           8.579
Clock tree dummy loads (``clkload*``)           0         0.0       0.000           0.176
Clock gates (ICGx5, SLVT)                   1,357       435.3       1.574           1.528
Registers on the free-running clock         2,427       884.7       2.598           2.598
Registers behind a clock gate               9,285     3,384.3       3.158           3.154
Hold buffers (``hold*``)                    2,583       188.3       0.378           0.493
Placement repair buffers (``place*``)       5,092       526.3       3.237           3.192
Long-wire buffers (``wire*``)               1,694       298.5       0.798           1.115
Slew buffers (``load_slew*``)                 266        55.9       0.071           0.106
Port, rebuffer, clone and scan buffers        876        67.0       0.559           0.532
Other logic, SLVT                           7,589       793.2       1.070           1.046
Other logic, LVT                           36,034     3,295.5       2.620           2.631
Tap, decap and filler cells               109,336    13,453.3       0.000           0.000
SRAM macros, by their Liberty                  11    15,050.3      28.436          28.461
SRAM macros, sign-off's added power                                24.400          24.400
Total                                     177,032    38,545.0      75.498          78.011
========================================  =======  ==========  ==========  ==============

* The tree's buffers take 1.98 mW less and the dummy loads 0.18 mW less; the clock gates take 0.05 mW more, since 100 fewer gates drive larger clusters.
  518 gates drive fewer than 4 registers (663 in release 1.1), and with their share of the leaf buffers they take 1.44 mW (2.44 mW).
* The hold buffers take 0.12 mW less, and the long-wire and slew buffers 0.35 mW less; the placement repair buffers, which placement inserts before any of these changes, are as they were.
* The registers and the logic are as they were, and so are the SRAMs.
* Of the 2.51 mW saved, 2.49 mW are outside the macros: 22.66 mW there against 25.15, 9.9% less.

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 27
==========================================  ==========================================================
Power at TT on the workload                 75.498 mW: macros 52.84, clock 8.17, combinational 8.73,
                                            sequential 5.76; leakage 1.67 among them
IR drop, VDD                                2.52%, 17.7 mV, at ``clkbuf_4_6__f_clk_regs``
IR drop, VSS                                2.08%, 14.5 mV, at ``clkbuf_leaf_168_clk``
Data-net slew and capacitance               within at every corner; worst slew 282.0 ps at SS, 262.9
                                            ps at TT and 268.4 ps at FF (limit 320), worst load 18.3 fF
                                            (limit 23.0)
Cells                                       60,784 synthesized, 67,685 placed, 10,041.4 um2 of standard
                                            cells; utilization 55.6% by sign-off, 55.4% by the floorplan
                                            check, which leaves out the tap cells
Routing, DRC, LVS                           pass; 1,054,681 um of wire, 952,818 vias
Grid share, SLVT share                      M6 21.53%, M7 18.34%; SLVT 9,795 of 67,685 cells, 14.47% (own
                                            checks)
GDS layers                                  4,684,516 shapes on M1 to M7, none on M8, M9, V7 or V8
Views check                                 pass, worst difference 35.8 ps at ``req_valid``'s setup at
                                            SS, FF clock-to-output below SS at 320 of 320 outputs
==========================================  ==========================================================

The power is 0.002 mW under release 1.2's target of 75.5 mW.
Outside the macros it is 22.66 mW against release 1.1's 25.15 mW, 9.9% less.
The IR drop on VDD rose from 2.17% to 2.52%, at a tree buffer of the register tree, still within the 3% limit.

Stage times
===========

============================  ==========
Stage                         Time
============================  ==========
Synthesis                     1 min 37 s
Floorplan                     1 min
Placement                     9 min 50 s
Tree stage                    3 min 51 s
Global route                  30 min 13 s
Detailed route                42 min 59 s
ECO                           25 min 9 s
Filler, GDS and final report  5 min 49 s
Sign-off run                  about 22 min
Own checks and views          17 min 35 s
``--release`` run             20 min 44 s, on 8 threads
============================  ==========
