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
   * - Stack
     - ``flow/stack.py``
     - the seven-layer technology LEF, tracks and rules file, and the routing layers' resistance and capacitance from that rules file
   * - Global route
     - ``global_route.tcl``, ``route_repair.tcl``
     - the clock on M5 to M7, layers assigned with their resistance weighed, slew, setup and hold repair on the global routes with the tree's cells held in place and ``scan_en``'s bound tightened, halfway buffers on the nets left over the slew margin, the final estimate and its worst paths written for ``make grt-correlation``, and the gate before detailed routing
   * - ECO
     - ``eco.tcl``, ``eco_check.tcl``
     - on the routed database, the SLVT swap on failing setup paths, halfway buffers on the routed parasitics, slew, capacitance and hold repair (kept off ``scan_en``'s trunk, as at the tree stage and global route), the changed nets routed, and a slew round if the ECO's database still reads a pin over the limit
   * - Final report
     - ``final_report.tcl``
     - parasitics read for each corner

The clock tree
==============

The tree is built on the clock ports' nets only.
Each clock gate is split into one gate for each cluster of at most 16 registers within 24 um and placed with its cluster, so each gate drives its cluster as a leaf buffer would.
A cluster of fewer than twice ``CLOCK_GATE_MIN_SINKS`` (4) registers is cut for its span only beyond ``CLOCK_GATE_MERGE_SPAN`` (32 um), since a gate copy for a few registers costs more clock power than their longer wire; run 25 left such clusters uncut at any span, and one dependency row's gate then drove 6 registers over 157 um at 258.8 ps of clock slew.
The tree builder takes up to 8 gates on a leaf (``-macro_clustering_size 8``) and puts in no dummy loads (``-dont_use_dummy_load``).
The SRAM clock pins are taken off the clock net before the tree builder runs, because it would give the macros a tree of their own, clocked well ahead of the flops.
The tree repair hook then gives each SRAM a ``BUFx12`` of its own, driven from the net ``CLOCK_SRAM_LEVELS`` (2) levels above the leaf nearest to the SRAM, so the SRAMs are clocked ahead of the registers that write them; at 0 it hangs each SRAM on a leaf of its own, as release 1.1 did.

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
Run 27's, the build of release 1.2, holds 2,583: 1,921 from the tree stage, 496 from global route and 166 from the ECO, counted in its databases as below.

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

Release 1.2 clocks each SRAM two levels up, and the data SRAMs' write data then needs almost none: of run 27's 2,583, 1,099 chains end on scan inputs alone, 345 on flop data inputs alone, 18 on SRAM inputs, and most of the rest on repair buffers and inverters ahead of flops.

Global route
============

The global route hook repairs slew, setup and hold on the global routes three times over, and legalizes the new cells after each repair.
Each legalization holds the registers, clock gates and tree buffers where the tree stage left them (status ``LOCKED``), so that only the new cells and the logic move.
The stage's first route and each legalization's incremental route weigh each layer's resistance when they assign layers (``ENABLE_RESISTANCE_AWARE``), and so do the ECO's incremental routes.
Without it, on run 45's tree-stage database, the router sent a clock net that crosses the east tag macro 278.2 um round the macros for 109.4 um of pins, and with it 124.8 um (run 47).
On that same tree-stage database, run 48's global route stage ended at +55.3 ps at SS after 70 min 41 s, where run 45's had ended at -155.6 ps after 2 h 35 min.
In run 30, where nothing was held, the legalizations moved 371 registers and 26 clock gates of pair 1's region by more than 2 um, although the region was 42% full.
One copy of pair 1's beat gate then drove registers spread over 28.7 um in place of the 7.9 um that it was built for, and its latest register's insertion delay, 354.4 ps at SS, broke the 350 ps of the Specification.
Which step of the legalizer moved the region's cells was not traced.
With the tree's cells held, global route on the same tree-stage database kept every copy of that gate on its own cluster, 7.9 um for the same copy (run 31, trial 1).

``repair_design`` judges how far a buffer reaches by Steiner estimates, while the global routes between the pair regions run two to three times the nets' bounding box: in run 30 a fill beat from a ``BUFx2`` to two fill stages 49 and 98 um away had 313 um of routed wire.
Run 30's repair therefore left 20 pins over the slew limit by global route's own estimate, worst 675.0 ps at ``place14272/A``.
After the last ``repair_design``, up to ``ROUTE_SLEW_ROUNDS`` (3) rounds buffer each net still over the slew margin (``ROUTE_SLEW_MARGIN``, 20% of the limit) halfway, by the ECO's procedure (``flow/eco_slew.tcl``), and legalize the buffers.
On run 30's tree-stage database the rounds buffered 4 nets, then 1, then none, and global route's estimate then read no pin over the limit, with setup at +32.1 ps and hold at +4.4 ps, against run 30's +32.1 and +4.7 ps (run 31, trial 1).
Run 32 read the same figures from a clean checkout, the ECO's extraction of its routed database then read 4 pins over the limit, worst slack -11.7 ps, where run 30's had read 25, and its latest sink at SS was 335.3 ps by sign-off's parasitics.

The ECO
=======

The ECO runs on the detailed-routed database, before the filler cells.
It extracts the routed wires in a session of its own, with the seven-layer stack's rules file, which sign-off also reads at every corner, and times both corners with them and the global route stage's SDC.
It swaps the logic cells of paths that miss setup to their SLVT twins, which have the same outline and pins, so no cell moves and no wire changes.
It then buffers halfway each net over the slew margin on the routed parasitics, repairs slew and capacitance, buffers halfway any net that the repair leaves over the slew limit, repairs hold, and routes the changed nets again.
The halfway buffers go first because ``repair_design`` estimates each net that it changes from then on: in run 30 it took a fill beat that read 581.5 ps on the routed parasitics, the net still read 493.1 ps after the ECO's route, and no step read it over the limit in between.
The same ECO on run 30's routed database buffered 69 nets first, and its extraction afterwards read no pin over the limit, worst slew 291.7 ps against 320 (run 31, trial 2).
In run 32 the ECO buffered 49 nets first, and its extraction after it read no pin over the limit, worst slew slack +23.5 ps, which is sign-off's 296.5 ps at SS, so the check hook's slew round did not run there.
The check hook extracts the ECO's database in a session of its own, and if a pin still reads over the limit it buffers the nets over the margin once more, places and routes them as the ECO does (``flow/eco_route.tcl``), writes the database again and extracts it again.
It prints how many pins are left over the limit, and sign-off's electrical check judges them.
With ``ECO_VT_RECOVER_MARGIN`` above 0 it also swaps SLVT logic cells whose pins all have that much setup slack back to LVT, right after its swap of failing paths to SLVT.
It is 0, since run 28 lost 25.4 ps of setup at SS for 0.188 mW with it at 60 ps.

========================  ========================  ======================================================================
Setting                   Value                     What it sets
========================  ========================  ======================================================================
``ECO_VT_MARGIN``         30 ps                     setup slack, at the ECO's extraction, below which cells are swapped
``ECO_SCAN_EN_MARGIN``    43 ps                     the same on paths from ``scan_en``
``ECO_VT_ROUNDS``         4                         rounds of the swap, each timing the paths again
``ECO_SLEW_MARGIN``       10%                       slew and capacitance margin of the repair, of the limit
``ECO_SLEW_BUFFER``       ``BUFx10_ASAP7_75t_L``    the halfway buffer
``ECO_HOLD_MARGIN``       10 ps                     hold slack, at the ECO's extraction, to which hold is repaired
``ECO_ROUNDS``            3                         routing rounds, each after a pin without access points
========================  ========================  ======================================================================

The global route SDC leaves ``scan_en`` free in func mode, so the ECO times the scan-enable paths in that one mode, with the shift mode's bound, and the port budgets count from the reference pins chosen at global route.
The tree stage chooses them with the placement's wires estimated and global route chooses them again on its own estimate: chosen before any wire was estimated, run 42's reference register read 64.6 ps above the mean clock arrival at global route, and every input path there read that much too slow.
Sign-off times ``scan_en`` in shift mode only, with the reference pins chosen on the final layout.

The mode constraints
--------------------

An ECO that times each mode with sign-off's constraints was built and tried on run 27's routed database, and it is not in the flow.
Its extraction session read each mode of ``signoff/pwc.toml`` (func and shift) at SS and FF as a mode of its own with one scene, after the routed parasitics, so that the port budgets counted from reference pins chosen on the routed layout.
It chose the same 173 swaps as the flow's ECO, and the four shift-mode endpoints left under the margin (``scan_en`` to clock-gate enables) hold no logic cell to swap.
Its repair session could not hold the mode scenes, because the placement estimator keeps layer tables only for the scenes that exist when the design is loaded, and ``set_layer_rc`` with the four scenes added stopped on an assertion, so its slew and hold repair kept the global route SDC.
Its last extraction session, which reads the scenes on the ECO's database, stopped on a segmentation violation after the ECO had routed its nets (2,143 s on 4 threads), and the extraction session had stopped the same way twice with the kit's rules file, so the flow keeps the single-mode ECO.
Two details of the timer shaped it: scenes that share one set of parasitics share its reduced net models as well, so each scene had to read the SPEF under its own name, and the helper ``/opt/signoff/sdc.tcl`` keeps one record of the input delays with a reference pin for the whole session, so the record had to be cleared before each mode's constraints.
The code is in the history, from ``b9b4b1e`` to ``6a020e2``, and ``ab0f33f`` takes it out.

The extraction rules
--------------------

``flow/stack.py`` drops the rule tables above M7 from the kit's rules file and sets its ``LayerCount`` to 7, the number of routing layers in the stack's LEF.
OpenRCX files the table of a wire between a wire below and a wire above at an index counted with the rules file's ``LayerCount``, and looks it up with the database's count of routing layers.
On the seven-layer database it therefore reads the kit's file (``LayerCount`` 10) with the tables of other layer pairs for M3 to M6 wires over anything but M1, and with empty tables, which add nothing, for four pairs such as M3 between M2 and M6.
It reads the stack's file with the tables of the right pairs.
A stack file whose over-under tables are replaced by the kit's tables at the same index (``tests/cases/rcx_kit_as_read.py``) reads the kit's file's figures to the last digit on run 22's and run 27's layouts, so this indexing accounts for the whole difference.
Test wires on each layer (``tests/cases/rcx_single_wires.tcl``) read equal with both files alone, beside others, and over or under crossing wires, and differ only between crossing wires, by 16% to 78% on M3 to M6.
``flow/stack.py`` stops if the two counts disagree.

==========  ===================  ===================  ============
Layer       Kit's file (pF)      Stack's file (pF)    Difference
==========  ===================  ===================  ============
M2          31.710               32.140               +1.4%
M3          39.717               45.961               +15.7%
M4          48.167               49.328               +2.4%
M5          19.259               20.408               +6.0%
M6          31.654               31.780               +0.4%
M7          3.993                3.994                0.0%
Vias        14.327               15.555               +8.6%
All         188.828              199.165              +5.5%
==========  ===================  ===================  ============

The figures are the wire capacitance of run 27's final layout by layer (``tests/cases/rcx_layer_split.py``), which has no signal wire on M1.
Until release 1.2 sign-off extracted with the kit's file, which read setup at SS +39.2 ps in func mode and +25.5 ps in shift mode on run 27's layout, where the stack's file reads +13.6 and +5.3 ps.
From run 30 on, sign-off, the ECO, the final report and the SPEF views all read the stack's file.

Its readings against sign-off's
-------------------------------

On run 27's final database the ECO's session, run on its own, gave these slacks in ps.
Run 27's worst startpoint to ``u_array_pipe/update_row[43]`` is ``u_tracker/fill_walk[2]``, and the table gives the endpoint's slack.
Sign-off's column is release 1.2's run, which read the kit's file, and the ECO's columns are sessions of the flow's ECO and of the ECO with the mode constraints described above.

==========================================================  ========  ===============  ===============  ===============
Path on run 27's final database                             Sign-off  Release 1.2's    The mode          The mode
                                                                      ECO, kit's file  constraints,      constraints,
                                                                                       kit's file        stack's file
==========================================================  ========  ===============  ===============  ===============
Setup at SS to ``u_array_pipe/update_row[43]``, func        +115.50   +115.50          +115.50          +102.23
Setup at SS, ``scan_en`` to the scan-enable pin of          +60.89    +72.41           +60.54           +41.15
``u_array_pipe_u_l4_gate_u_cell_split_1``, shift
Hold at FF, ``u_array_pipe/update_row[171]`` to             +66.81    +66.81           +66.81           +70.85
``u_duplicate_tag``'s macro
Hold at FF, ``fill_data[162]`` to                           +27.82    +20.81           +27.72           +28.58
``g_pair[3].u_fill_stage/beat[162]``
Worst setup at SS, func                                     +39.16    +37.00           +39.16           +13.57
Worst setup at SS, shift                                    +25.48                     +25.13           +4.12
Worst hold at FF                                            +8.89     +8.89            +8.89            +9.31
==========================================================  ========  ===============  ===============  ===============

The flow's ECO has one mode, the global route SDC's, so its worst setup at SS covers both modes' paths and it times the scan-enable path in that mode.
With the same rules file as sign-off, the mode constraints brought the ECO's session within 0.4 ps of sign-off on every path and worst slack of the table.
Sign-off's timing with the stack's file on run 27's final database read +13.57 ps in func mode and +5.35 ps in shift mode at SS, and +9.31 ps of hold at FF, against the last column's +13.57, +4.12 and +9.31.
The flow's ECO, with the stack's file, reads the scan-enable path of the table 13.0 ps above the mode constraints (+54.16 against +41.15 ps), so on scan-enable paths its swap margin of 10 ps can stand for no margin at all at sign-off.

Since ``5a728f7`` the ECO's threshold swap takes paths from ``scan_en`` to a margin of the swap's own margin and this 13.0 ps gap (``ECO_SCAN_EN_MARGIN``), until the ECO times the mode constraints (review rows R34 and R44): 23 ps with the swap at 10 ps, and 43 ps since the swap aims at +30 ps (section Parasitics and margins).

Parasitics and margins
======================

Placement and global route time the design with wire parasitics estimated from each layer's resistance and capacitance per um, which the platform's ``setRC.tcl`` sets.
The kit's values are, by the file's own comment, a correlation result of four ten-layer designs.
Since ``a7d0503``, ``flow/stack.py`` writes the routing layers' values from the stack's rules file instead, at build time: the resistance is the rules file's value at the layer's width, and the capacitance that of a wire of the layer's width over the layer below and under the layer above (M7: over M6), with its neighbouring tracks half occupied at the layer's minimum spacing.
The signal wires before routing take the mean of the six routing layers, and the clock wires M5, as the tree stage already did; M1, which carries no signal wire, and the vias keep the kit's values, since the rules file gives no via resistance.

===========================  ============  ===================  ===========  ==================
Layer                        Kit (ohm/um)  Rules file (ohm/um)  Kit (fF/um)  Rules file (fF/um)
===========================  ============  ===================  ===========  ==================
M2                           46.23         29.71                0.1845       0.1828
M3                           36.33         31.29                0.1540       0.1880
M4                           20.31         18.04                0.1894       0.2101
M5                           19.30         18.99                0.1716       0.2074
M6                           11.86         11.88                0.1761       0.1976
M7                           12.53         12.51                0.1470       0.1979
signal wires before routing  32.32         20.40                0.1733       0.1973
===========================  ============  ===================  ===========  ==================

The half-occupied neighbours lie between the open case (no neighbour) and the dense case (a neighbour on both sides at the minimum spacing), which the rules file gives too.
Over run 32's routed nets (release 1.3's layout, nets over 5 um, clock nets left out), the extraction reads 1.093 of the kit's capacitance at the routed lengths by layer, 0.963 of the rules file's half-occupied values, 1.314 of the open case and 0.745 of the dense case.
On the same database, the extraction timed with its coupling scaled so that its total equals the kit's values read the worst setup at SS at +16.4 ps in place of -22.4 ps, so the kit's capacitance accounted for 38.8 ps of the 54.5 ps drop from global route's +32.1 ps.
The signal wires' resistance before routing, 20.4 ohm/um, lies below the mean of run 32's routed nets with their vias, 36.4 ohm/um, so placement's estimate of a long net is optimistic in resistance; the kit's 32.3 ohm/um was closer, and this stays open.

Global route against the routed extraction
------------------------------------------

Global route writes its final estimate as SPEF, its worst 200 setup paths at SS of each path group as the timer's JSON report and their nets' lengths by layer (``flow/grt_paths.tcl``), since a later session that routes the saved database again reads it differently.
``make grt-correlation`` (``scripts/grt_correlation.sh``) reads them with the routed database before the ECO and times the worst 200 paths again through the same pins, and each class's worst endpoint over the worst 1000 of each path group, with these parasitics:

* the estimate: global route's SPEF for every net,
* the clock nets routed and every other net estimated,
* the clock nets routed and each path net's estimate scaled by its routed length over its global route length,
* the clock nets and the path nets routed,
* the routed extraction, the ECO's first reading.

The differences between them split the drop into the session (global route's own reading against its estimate read back), the clock tree, the lengths, the parasitics per routed length, and the rest; it also gives each path's stage delays, the path nets' capacitance, resistance, lengths and vias, and the cells that changed between the two databases.

=====================================  ===============  ===============
Figure                                 Run 38 (kit)     Run 39 (rules)
=====================================  ===============  ===============
Global route, worst setup at SS        +42.1 ps         +32.7 ps
ECO's first extraction, worst          -21.5 ps         +0.8 ps
Drop of the worst                      63.6 ps          31.9 ps
Dependency unit's classes, drop        59 to 75 ps      35 to 50 ps
Tracker's and port classes, drop       2 to 32 ps       19 to 43 ps
``scan_en`` classes, drop              2 to 53 ps       -1 to 66 ps
Path nets, routed over global length   0.848            0.812
Path nets, capacitance per um          0.1512 / 0.1828  0.1640 / 0.1741
Path nets, resistance per um           38.6 / 39.4      38.1 / 46.1
Path nets, vias                        12,407 / 22,201  7,664 / 13,185
=====================================  ===============  ===============

The pairs are global route's estimate against the routed extraction, capacitance in fF/um and resistance in ohm/um, each over its own lengths; the runs' records give every class.
Global route's tiles make its lengths 15% to 23% longer than the routed ones, and with the kit's values the extraction gives 21% more capacitance per routed um, so the sums nearly agree while the paths that the lengths do not inflate read slow after routing.
With the rules file's values the capacitance per um agrees within 6%, the drop of the worst path halves and the dependency unit's classes fall 11 to 37 ps less, while the tracker's classes fall 16 to 20 ps more; what is left lies in the path nets at their routed length, where the extraction gives 21% more resistance per um than the estimate (run 39) and the routed wires have about 1.7 times global route's vias, and in the clock tree, which the extraction reads 21 to 27 ps earlier at the clock gates on the ``scan_en`` paths of run 39.
The technology LEF gives no via resistance and the rules file none either, and which part of the extraction's resistance the vias make was not traced; the estimate counts the kit's 17.2 ohm per via on V1 to V3.
Global route's own reading lies 4 to 11 ps below its estimate read back on the same database (runs 38 and 39), which was not traced either.

The margins
-----------

The flow aims its repairs above sign-off's slack, and the constraints and the hand-off SDC keep 1.176 ns.

========================  =======  ======================================================================================================================================================
Setting                   Value    Reason
========================  =======  ======================================================================================================================================================
``ROUTE_SETUP_MARGIN``    54 ps    the aim of +30 ps at sign-off, 15.7 ps of drop left by run 32's scaled extraction and 7.9 ps by which run 32's repair ended under its margin
``SCAN_EN_ROUTE_MARGIN``  13 ps    the gap by which the flow's functional timing read the ``scan_en`` path above sign-off's shift mode on run 27
``SCAN_EN_HOLD_REACH``    64 pins  hold repairs keep off the nets of ``scan_en``'s tree that reach more pins (run 39's hold buffer on the port's net cost every ``scan_en`` path 24.6 ps)
``ROUTE_GATE_SETUP``      29 ps    the bar (0 ps) plus the drop measured after the fix (48.7 ps, run 41), less the ECO's threshold swap on a functional path (20.1 ps, run 35), plus the spread between builds of one commit (0 ps)
``ECO_VT_MARGIN``         30 ps    the aim, since the ECO's last reading equals sign-off's func mode (run 35)
``ECO_SCAN_EN_MARGIN``    43 ps    the aim and the 13.0 ps gap of run 27 on paths from ``scan_en``
========================  =======  ======================================================================================================================================================

With the guard, global route ended hold at +0.6 ps at FF on ``u_tracker/snoop_copy_bits[40]/SE``, a register near the ``scan_en`` port, and the ECO's hold repair could not add its delay (RSZ-0064), also with a guard that leaves out the nets that drive a scan-enable pin themselves, so that hold reads +1.7 ps at FF in shift mode at sign-off (run 41).
``ROUTE_GATE_SETUP`` was 16 ps in release 1.4's build, set before run 39 measured the drop after the fix; the worst path then fell 31.9 ps (run 39) and 48.7 ps (run 41), and the threshold swap gained 20.1 ps on run 35's dependency merge, so main's gate is 29 ps.
Global route writes its database and constraints (``5_1_grt_gated.odb``, ``5_1_grt_gated.sdc``) before the gate, so that a stopped build keeps the stage for study.

The core period
===============

The functional constraints set ``clk_period`` once, 1176 ps (850 MHz), and ``clk``'s period, ``rst_n``'s bound and the crossings' bounds in func mode take it.
The flow reads the same line for synthesis: ORFS takes the first ``set clk_period`` of ``SDC_FILE`` as ABC's delay target.
``scripts/period_paths.tcl`` reads a database with ``clk_period`` replaced, so that one layout can be timed at another period (``make period-paths``); at placement and the tree stage it takes the platform's SS libraries, as the flow's stages do, and at the final stage sign-off's.
Runs 33 to 37 timed the 900 MHz grade (1111 ps), which was not reached; the README and the release notes keep that history.
At 1111 ps the mapped netlist of release 1.3's RTL had the same 62,731 cells as at 1176 ps (run 33), so the target did not change the mapping; placement's and global route's repairs, which time the constraints, are where the period acts.

Repeatability
=============

At 8 threads a run from a clean checkout repeats the last one.
Runs 19 and 22 wrote byte-equal databases at every stage from synthesis to the tree stage and at detailed route, and the same synthesized netlist.
Their global route databases differ in sha1 (84,953,186 and 84,953,194 bytes), while the logs agree line for line but for run times.
The DEF, the Verilog netlist and the route guides written from the two databases are equal, so the difference lies in the order of object ids in an internal list of the database and in 8 bytes of its length.
Which list that is was not traced, and detailed routing wrote equal databases from both.
Runs 39, 40 and 41, three builds of the same RTL whose flows differ only in the hold repairs' guard on ``scan_en``'s tree and in the ECO, wrote byte-equal databases at global placement, detailed placement and the tree stage, beside one another on one machine, and CI's run of ``e6e04d7`` wrote the same global placement.
