=======================================================
Run 23: release 1.1, make signoff from a clean checkout
=======================================================

Run 23 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``c146f10`` on 8 threads, every stage from synthesis on, with an empty build folder.
``c146f10`` holds the RTL of ``a6f57c1`` and the flow of runs 21 and 22; it changes from run 22's commit only the ``signoff`` recipe of the Makefile, the own checks' target, the floorplan check's count of placed cells, the clock report's count of hold buffers and documents.
``signoff run signoff/pwc.toml --release`` then ran on the same build, with its own output folder.
It is the build of release 1.1.

The verdict of ``make signoff`` is **SIGNOFF PASS**::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passes (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so does the views check, and ``make signoff`` ended with status 0.
The ``--release`` run printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run 23 repeats run 22 figure for figure:

* The databases of synthesis, floorplan, placement and the tree stage have run 22's sha1 (the tree stage's is ``232da35dbccd``).
* The databases of global route and detailed route differ from run 22's in sha1, as run 22's global route database did from run 19's, while the DEF written from run 22's and run 23's detailed route databases are equal byte for byte, and so are their logs but for run times.
* The ECO printed run 21's and run 22's figures line for line (setup -10.5 ps at SS and hold +9.4 ps at FF by its extraction after it, 256 cells inserted, 2,312 nets routed again).
* Every figure of sign-off's report that its record check compares, and every check's result, equals run 22's, so ``--record`` left ``runs/signoff.csv`` unchanged.
* ``make final-image`` and ``make tree-image`` drew run 19's layout picture and run 21's tree picture byte for byte.

.. image:: images/run23_final.png
   :width: 600

.. image:: images/run23_tree.png
   :width: 600

Worst paths
===========

Sign-off's worst path for each mode, corner and check (its ``setup.rpt`` and ``hold.rpt``):

=====  ======  =====  ========  ===================================================================================
Mode   Corner  Check  Slack     Path
=====  ======  =====  ========  ===================================================================================
func   SS      setup  +31.8 ps  ``u_tracker/fill_walk[1]`` to ``u_array_pipe/update_row[43]``
func   TT      setup  +126.0    ``hresetn`` to ``hresp``
func   FF      setup  +147.4    ``hresetn`` to ``hresp``
shift  SS      setup  +2.3      ``scan_en`` to the scan-enable pin of ``u_array_pipe_u_l4_gate_u_cell_split_1``
shift  TT      setup  +95.2     the same
shift  FF      setup  +143.0    the same
both   SS      hold   +25.1     ``scan_in[5]`` to ``u_dep/g_row[178].g_slot[1].group_stored[0]``
both   TT      hold   +17.6     ``g_pair[2].u_fill_stage/beat[165]`` to ``g_pair[2].u_fill_stage/beat[167]``
both   FF      hold   +6.9      ``u_array_pipe/update_row[171]`` to ``u_duplicate_tag``'s macro
=====  ======  =====  ========  ===================================================================================

Clock tree
==========

The clock report on sign-off's parasitics (``make clock-report`` on the final database):

======================  ======  ==============  ==============  ==============
Group of ``clk`` sinks  Sinks   SS min / max    TT max          FF max
======================  ======  ==============  ==============  ==============
free flops              2,293   272.6 / 318.3   251.8           218.2
gated flops             9,221   244.5 / 312.3   247.6           215.4
clock gates             1,454   223.3 / 286.9   230.9           201.5
macros                  11      252.5 / 320.9   256.5           222.7
port registers          1,654   249.0 / 312.3   245.6           212.0
======================  ======  ==============  ==============  ==============

=======================  ======  ==============  ==============  ==============
Group of ``hclk`` sinks  Sinks   SS min / max    TT max          FF max
=======================  ======  ==============  ==============  ==============
free flops               134     135.7 / 142.4   108.5           91.1
gated flops              64      125.2 / 128.7   97.2            81.0
clock gates              4       97.0 / 97.6     73.6            61.2
port registers           126     125.2 / 139.6   105.8           88.4
=======================  ======  ==============  ==============  ==============

The latest sink is ``u_dep_macro/u_macro/clk`` at 320.9 ps at SS, against the specification's 350 ps.
The port registers of ``clk`` lie within 35.1, 28.6 and 25.2 ps of their mean at SS, TT and FF by the clock report's 1,654 registers, and within 30.9 ps at SS by sign-off's, against 58.8 ps.
The worst clock-pin slew is 48.5 ps at SS and 37.1 ps at TT (``u_dep/imprecise[89]``), against 60 ps at TT.
The tree has 682 buffers and inverters, 240 dummy loads and 1,458 clock gates, and the layout holds 5,101 hold buffers (the Flow notes, section Hold buffers).

Sign-off figures
================

==========================================  ==========================================================
Figure                                      Run 23
==========================================  ==========================================================
Power at TT on the workload                 78.01 mW: macros 52.86, clock 10.28, combinational 9.12,
                                            sequential 5.75; leakage 1.69 among them
IR drop, VDD                                2.17%, 15.2 mV, at ``u_dep_macro/u_macro``
IR drop, VSS                                2.16%, 15.1 mV, at ``clkbuf_leaf_119_clk_regs``
Data-net slew and capacitance               within at every corner; worst slew 302.2 ps at SS and 313.0
                                            ps at FF (limit 320), worst load 17.7 fF (limit 23.0)
Cells                                       60,784 synthesized, 71,046 placed, 10,390.1 um2 of standard
                                            cells; utilization 56.4% by sign-off, 56.1% by the floorplan
                                            check, which leaves out the tap cells
Routing, DRC, LVS                           pass; 1,099,179 um of wire, 1,007,132 vias
Grid share, SLVT share                      M6 21.53%, M7 18.34%; SLVT 14.24% (own checks)
Mutants                                     29 of 30 and 18 of 20, survivors 21, 97 and 107 (the
                                            mutants' record)
Views check                                 pass, worst difference 37.0 ps at ``req_valid``'s setup at
                                            SS, FF clock-to-output below SS at 320 of 320 outputs
==========================================  ==========================================================

Stage times
===========

Trials on 3 and 4 threads (run 24) shared the machine for the whole run.

============================  ==========
Stage                         Time
============================  ==========
Synthesis                     1 min 37 s
Floorplan                     1 min 2 s
Placement                     9 min 1 s
Tree stage                    4 min 19 s
Global route                  32 min 50 s
Detailed route                41 min 22 s
ECO                           26 min 55 s
Filler, GDS and final report  5 min 54 s
Sign-off run                  about 20 min
Own checks and views          about 19 min
Whole ``make signoff``        163 min 11 s
``--release`` run             20 min 50 s
============================  ==========

What was not checked
====================

* Which list of the database differs between the route databases of runs 22 and 23 was not traced.
* The lock check had nothing to judge in this checkout, as in runs 21 and 22.
