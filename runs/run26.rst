=======================================================================
Run 26: SRAMs clocked two levels up, make signoff from a clean checkout
=======================================================================

Run 26 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``05858d6`` on 8 threads, every stage from synthesis on, with an empty build folder.
``05858d6`` changes one setting from release 1.1's flow: ``CLOCK_SRAM_LEVELS`` is 2, so each SRAM is clocked by a ``BUFx12`` of its own from the net two levels above its nearest leaf instead of from the leaf (run 24, trial 3).
``signoff run signoff/pwc.toml --release`` then ran on the same build on 6 threads, with its own output folder.
Run 27 shared the machine from its start (7 threads), and run 28 from the ECO on.

The verdict of ``make signoff`` is **SIGNOFF PASS**::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passes (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so does the views check, and ``make signoff`` ended with status 0 after 148 min 13 s.
The ``--release`` run printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Synthesis, floorplan and placement wrote run 22's databases (the placed database's sha1 is ``b501591671ba``), so the tree stage is the first that differs.

.. image:: images/run26_final.png
   :width: 600

.. image:: images/run26_tree.png
   :width: 600

Worst paths
===========

Sign-off's worst path for each mode, corner and check (its ``setup.rpt`` and ``hold.rpt``), with release 1.1's slack (run 23) for comparison:

=====  ======  =====  ========  ==========  =======================================================================
Mode   Corner  Check  Slack     Run 23      Path
=====  ======  =====  ========  ==========  =======================================================================
func   SS      setup  +41.2 ps  +31.8 ps    ``snp_addr[55]`` to ``u_tracker/snoop_copy_valid``
func   TT      setup  +126.7    +126.0      ``hresetn`` to ``hresp``
func   FF      setup  +147.9    +147.4      ``hresetn`` to ``hresp``
shift  SS      setup  +17.4     +2.3        ``scan_en`` to the scan-enable pin of ``u_array_pipe_u_l4_gate_u_cell_split_1``
shift  TT      setup  +116.5    +95.2       ``scan_en`` to ``u_array_pipe_u_l4_gate_u_cell_split_7``
shift  FF      setup  +165.4    +143.0      the same
both   SS      hold   +32.0     +25.1       ``u_array_pipe/grant_row[35]`` to ``u_array_pipe/l0_row[112]``
both   TT      hold   +17.7     +17.6       the same
both   FF      hold   +8.2      +6.9        ``u_dep/g_row[199].g_slot[0].group_stored[5]`` to ``group_stored[4]``
=====  ======  =====  ========  ==========  =======================================================================

Release 1.1's worst hold path at FF ran into the duplicate tag SRAM's write data; with the SRAMs clocked earlier, no SRAM input is among the worst.

Clock tree
==========

The clock report on sign-off's parasitics (``make clock-report`` on the final database):

======================  ======  ==============  ==============  ==============
Group of ``clk`` sinks  Sinks   SS min / max    TT max          FF max
======================  ======  ==============  ==============  ==============
free flops              2,293   267.0 / 327.3   260.3           224.3
gated flops             9,221   251.5 / 331.4   266.3           233.1
clock gates             1,454   227.8 / 305.4   248.5           219.0
macros                  11      203.6 / 261.3   206.2           176.4
port registers          1,654   258.7 / 316.2   253.1           220.1
======================  ======  ==============  ==============  ==============

The latest sink is ``u_array_pipe/reserve_row[185]`` at 331.4 ps at SS, against the specification's 350 ps (release 1.1: 320.9 ps, on ``u_dep_macro``).
The SRAMs are clocked 59.6 ps earlier at SS than in release 1.1 at their latest (261.3 against 320.9 ps).
The port registers of ``clk`` lie within 29.3, 28.6 and 29.2 ps of their mean at SS, TT and FF by the clock report's 1,654 registers, and within 36.7 ps at SS by sign-off's 1,681, against 58.8 ps.
The worst clock-pin slew is 45.9 ps at SS and 34.6 ps at TT (``u_tracker/g_walk_data[9].l2_group_stored[4]``), against 60 ps at TT.
The tree has 693 buffers and inverters (682 and one ``BUFx12`` for each SRAM), 240 dummy loads and 1,458 clock gates.

Hold buffers
============

The layout holds 2,752 hold buffers (release 1.1: 5,101), counted in each stage's database as the Flow notes, section Hold buffers, count them:

===============  ============  ============
Stage            Run 26        Run 22
===============  ============  ============
Tree stage       1,738         4,327
Global route     2,415         4,917
ECO              2,752         5,101
===============  ============  ============

The tree stage's 1,738 equal run 24's trial 3, which made the same change on the same placement.

ECO
===

The ECO's extraction read setup at SS at -25.5 ps and hold at FF at -6.5 ps before it, on 30 hold and 2 setup endpoints; it swapped 46 cells to SLVT, inserted 392 cells and resized one, routed 2,660 nets again to 0 violations, and read +11.0 ps and +7.5 ps after it, with no pin over its slew limit (22 min 38 s on 8 threads).
Release 1.1's ECO read -41.2 and -5.3 ps before it and swapped 185 cells.

Power and cells by cause
========================

The breakdown of run 24 on run 26's final database: all 177,600 instances match sign-off's instance table, and the total is sign-off's 77.742 mW.

========================================  =======  ==========  ==========  =============
Cause                                       Cells  Area (um2)  Total (mW)  Run 22 (mW)
========================================  =======  ==========  ==========  =============
Clock tree buffers and inverters              693       161.7       8.740          8.579
Clock tree dummy loads (``clkload*``)         240        27.0       0.173          0.176
Clock gates (ICGx5, SLVT)                   1,458       467.7       1.524          1.528
Registers on the free-running clock         2,427       884.7       2.597          2.598
Registers behind a clock gate               9,285     3,384.3       3.159          3.154
Hold buffers (``hold*``)                    2,752       200.6       0.391          0.493
Placement repair buffers (``place*``)       5,092       524.2       3.240          3.192
Long-wire buffers (``wire*``)               1,674       298.6       0.757          1.115
Slew buffers (``load_slew*``)                 265        55.7       0.077          0.106
Port, rebuffer, clone and scan buffers        880        66.9       0.561          0.532
Other logic, SLVT                           7,499       783.0       1.069          1.046
Other logic, LVT                           36,124     3,305.2       2.623          2.631
Tap, decap and filler cells               109,200    13,335.0       0.000          0.000
SRAM macros, by their Liberty                  11    15,050.3      28.433         28.461
SRAM macros, sign-off's added power                                24.400         24.400
Total                                     177,600    38,545.0      77.742         78.011
========================================  =======  ==========  ==========  =============

Most of the 0.27 mW saved come from the hold buffers (0.10 mW) and the long-wire and slew buffers (0.39 mW; global route inserted 282 fewer long-wire and 35 fewer slew buffers), less 0.16 mW more in the tree's buffers, 11 of them new.
The clock gates, the registers and the logic are as in run 22.

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 26
==========================================  ==========================================================
Power at TT on the workload                 77.74 mW: macros 52.83, clock 10.44, combinational 8.72,
                                            sequential 5.76; leakage 1.68 among them
IR drop, VDD                                2.32%, 16.2 mV, at ``clkbuf_leaf_183_clk``
IR drop, VSS                                2.15%, 15.0 mV, at ``clkbuf_leaf_119_clk_regs``
Data-net slew and capacitance               within at every corner; worst slew 285.0 ps at SS, 270.0
                                            ps at TT and 271.1 ps at FF (limit 320), worst load 19.5 fF
                                            (limit 23.0)
Cells                                       60,784 synthesized, 68,389 placed, 10,159.7 um2 of standard
                                            cells; utilization 55.9% by sign-off
Routing, DRC, LVS                           pass; 1,052,738 um of wire, 961,147 vias
Grid share, SLVT share                      M6 21.53%, M7 18.34%; SLVT 14.79% (own checks)
Views check                                 pass, worst difference 38.0 ps at ``req_valid``'s setup at
                                            SS, FF clock-to-output below SS at 320 of 320 outputs
==========================================  ==========================================================

Stage times
===========

============================  ==========
Stage                         Time
============================  ==========
Synthesis                     1 min 37 s
Floorplan                     59 s
Placement                     8 min 51 s
Tree stage                    3 min 53 s
Global route                  27 min 23 s
Detailed route                32 min 52 s
ECO                           22 min 38 s
Filler, GDS and final report  5 min 39 s
Sign-off run                  about 25 min
Own checks and views          about 18 min
``--release`` run             26 min 10 s, on 6 threads
============================  ==========
