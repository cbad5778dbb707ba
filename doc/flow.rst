=========================
Zipaquira-PWC flow notes
=========================

The block is built by OpenROAD-flow-scripts on ASAP7, driven by the project's ``Makefile``.
The settings are in ``flow/config.mk``, ordered by stage, and each stage's additions are hooks in ``flow/hooks/``.
The flow runs on 8 threads, so that a run from a clean checkout repeats the last one.
This document tells you what the hooks do where the stock flow would not, and what is known of the tool behaviour that they work around.
Every figure names the run that made it, and the runs are described in the Runs record.

Stages and hooks
================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Stage
     - Hook
     - What it adds
   * - Synthesis
     - ``synth.tcl``
     - the scan ports' constraints, and ``scan_en`` timed as shift mode needs it
   * - Floorplan
     - ``floorplan.tcl``, ``macros.tcl``
     - scan flops, the macro rows and channels, the regions at the channel mouths
   * - Power grid
     - ``pdn.tcl``
     - rails on M1 and M2, straps on M5 to M7, the SRAM grid
   * - Global placement
     - ``global_place.tcl``
     - scan chains stitched by location
   * - Placement repair
     - ``repair_place.tcl``
     - setup repair on the placed wires, before detailed placement
   * - Clock tree
     - ``clock_tree.tcl``
     - split clock gates, the SRAM clock pins taken off the tree
   * - Tree repair
     - ``repair_tree.tcl``
     - dropped and branch sinks hung on leaves, the SRAMs on leaves of their own, scan chains regrouped by leaf, timing repair
   * - Global route
     - ``global_route.tcl``, ``route_repair.tcl``
     - the clock on M5 to M7, slew, setup and hold repair on the global routes
   * - ECO
     - ``eco.tcl``, ``eco_check.tcl``
     - on the routed database, the SLVT swap on failing setup paths, slew, capacitance and hold repair, and the changed nets routed
   * - Final report
     - ``final_report.tcl``
     - parasitics read for each corner

The clock tree
==============

The tree is built on the clock ports' nets only.
Each clock gate is split into one gate for each cluster of at most 16 registers within 24 um and placed with its cluster, so each gate drives its cluster as a leaf buffer would.
The SRAM clock pins are taken off the clock net before the tree builder runs, because it would give the macros a tree of their own, clocked well ahead of the flops.
The tree repair hook then hangs each SRAM on a leaf of its own.

Before the tree is built, the clock tree hook records every clock pin left on the ``clk`` and ``hclk`` nets.
After the stock tree stage, the tree repair hook does three things with them:

* It hangs each recorded pin that is on no net on the nearest leaf of its tree, and prints the pin, the leaf and the distance.
* It moves each register that the tree builder left on a branch net to the nearest leaf, since the branch's long wire set its clock slew over the limit in run 13.
* It stops the flow if any register, latch or clock gate clock pin is left without a net.

A leaf is told by what its net drives (no tree buffer), not by its name, because the tree builder named the last level of the ``hclk`` register tree ``clknet_4_N_0_hclk_regs`` in run 16.

A clock pin on no net
---------------------

In runs 14, 15, 16, 19 and 22 the tree builder left exactly one clock gate's clock pin on no net, and run 22 left the same pin as run 19.
In a replay of run 14's tree stage on 4 threads the gate was on ``clk`` after the split, and on no net once the stock stage's own steps (``clock_tree_synthesis``, its clock-net repair and legalization) had run, before the project's hook.
The gates were a split gate of the walk tracker (runs 14 and 15), an unsplit row gate of the dependency unit (run 16) and a split row gate of the dependency unit (``u_dep_g_row_221__u_row_gate_u_cell_split_4``, runs 19 and 22).
Which step inside the tree builder drops the pin was not found, and the hook does not depend on it.
The hook hung the pin 0.6 um (run 16) and 0.5 um (runs 19 and 22) from the leaf's buffer.

If the hook missed such a pin, its last step would stop the flow on it.
Run 14 shows what follows when nothing catches it: the gate's three registers were unclocked, and sign-off's gate simulation, equivalence, rtl, structure, crossings, constrained, power and ir checks failed on them, and the clock report stopped.

Hold buffers
============

The resizer names each hold buffer ``hold`` and a number, placed in the scope of the module whose net it buffers (``u_dep/hold20294``) or at the top level (``hold20294``).
Count them in the final DEF with ``grep -cE '^ *- (\S+/)?hold[0-9]+ ' 6_final.def``, or read ``RESULT count hold_buffers`` of the clock report, which counts the same names.

Run 22's final database holds 5,101 hold buffers, 2,137 at the top level and 2,964 in module scopes.
Earlier records gave 2,137, which counted the top-level names only.

===============================  ====================  =================  ===========================
Stage of run 22                  Resizer's message     Hold buffers in    Added by the stage
                                                       the database
===============================  ====================  =================  ===========================
Tree repair                      4,327                 4,327              4,327
Global route, first repair       222                   4,917              552
Global route, second repair      38                                       38
ECO                              184                   5,101              184
===============================  ====================  =================  ===========================

The first hold repair at global route left 552 buffers in the database, numbered ``hold20289`` to ``hold20848``, all connected, where its message reads "Inserted 222 hold buffers".
Its iteration table's buffer column rises and falls (46, 6 and 77 at iterations 50, 110 and 170), so the message and the table do not count what the repair leaves.
Why the resizer's count falls short was not traced inside the resizer.
No later step removes a hold buffer, and none is resized: every one is ``BUFx2_ASAP7_75t_L`` but 8 that the setup repair at global route swapped to SLVT.

Most of them pad the write data of the data SRAMs, not scan hops.
The SRAM models give every input a hold time of 50 ps at each corner, while a flop's clock to output at FF is about 30 ps, and the SRAMs are clocked from leaves of the same tree as the fill stage's beat registers that drive their write data.
The table counts each hold buffer by the pins that its chain of buffers and inverters ends on, in run 22's databases.

=========================================  ===============  ==============
Chain ends on                              After the tree   Final
=========================================  ===============  ==============
data SRAM write data only                  2,493            2,569
scan input only                            735              894
flop data input only                       727              1,094
logic gates                                190              317
scan input and data SRAM write data        93               107
dependency SRAM write data only            48               48
other mixes                                41               72
total                                      4,327            5,101
=========================================  ===============  ==============

Repeatability
=============

At 8 threads a run from a clean checkout repeats the last one.
Runs 19 and 22 wrote byte-equal databases at every stage from synthesis to the tree stage and at detailed route, and the same synthesized netlist.
Their global route databases differ in sha1 (84,953,186 and 84,953,194 bytes), while the logs agree line for line but for run times.
The DEF, the Verilog netlist and the route guides written from the two databases are equal, so the difference lies in the order of object ids in an internal list of the database and in 8 bytes of its length.
Which list that is was not traced, and detailed routing wrote equal databases from both.
