=====================================================================================
Run 38: release 1.3's flow at 1.176 ns on the RTL of ``1fb00bf``, the measurement run
=====================================================================================

Run 38 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``aae4c43`` with an empty build folder, on 8 threads.
``aae4c43`` holds the RTL of ``1fb00bf`` (the tracker's late select and the drain's turn held decoded), ``clk`` back at 1.176 ns from ``clk_period``, and release 1.3's flow with one addition: global route writes its final estimate, its worst setup paths at SS and their nets' lengths (``flow/grt_paths.tcl``), so that ``make grt-correlation`` can compare the estimate with the routed extraction.
It was meant to be taken through detailed routing and the ECO's first extraction, and it stopped in the ECO, after that extraction, on a segmentation violation (below).

The RTL at 1.176 ns
===================

``make period-paths`` at 1176 ps read release 1.3's placed and tree-stage databases (run 32) and run 38's, with the platform's SS libraries.
The table gives the worst slack of each class in ps, with the endpoints under 0 ps and their total negative slack; run 38's placed database read -2.7 ps at worst, on the merge from the snoop unit (2 endpoints, -3.3 ps).

==================  =============================  ==============  =====================  ==============
Class               Unit                           Run 32, placed  Run 32, tree           Run 38, tree
==================  =============================  ==============  =====================  ==============
port input          ``rd_ready`` to ``u_tracker``  +2.4            -46.4 (110, -1,821.5)  +2.1 (0)
dependency merge    ``u_snoop`` to ``u_dep``       +5.1            -6.9 (4, -16.9)        -0.3 (1, -0.3)
dependency merge    ``u_array_pipe`` to ``u_dep``  +5.6            +60 or more            +22.5
dependency drain    ``u_dep``                      +3.4            -3.2 (1, -3.2)         +60 or more
clock-gate enables  fill stages                    +3.2            -8.0 (20, -86.6)       +18.5
==================  =============================  ==============  =====================  ==============

Release 1.3's tree stage loses 46.4 ps on ``rd_ready`` to the tracker's read address, 110 endpoints, where the tracker's late select of ``39f7132`` keeps that class at +2.1 ps; so main keeps the RTL of ``1fb00bf`` (the Specification, section RTL freeze).
The synthesized netlist of run 38 is byte-equal to runs 36's and 39's, and it ties ``rd_id[4]``, ``rd_id[5]`` and ``rd_addr[6:0]`` through buffers to one ``TIELOx1`` in the tracker, as release 1.3's netlist (run 32) does; the other constant outputs and unread inputs of the structure check's allow list lie in units that ``39f7132`` and ``1fb00bf`` leave unchanged.

Placement, tree and global route
================================

The tree stage's own report ended at -57.4 ps, on ``scan_en`` to the test enable of a dependency row's clock gate; ``make period-paths`` in shift mode read that class at -67.3 ps (52 endpoints), with 365.4 ps of its 549.7 ps in wires.
Global route's repairs inserted 1,011 buffers for slew and capacitance, 31 for setup and 321 for hold, resized 624 cells (550 of them to SLVT) and cloned 5, and the stage ended at +42.1 ps at SS on ``scan_en`` to ``u_dep_g_row_72__u_row_gate_u_cell_split_4``, with hold at +8.2 ps and no overflow.
Its worst functional class was the merge from the snoop unit at +44.6 ps.
Detailed routing ended with 0 violations, 1,024,675 um of wire and 947,227 vias.

.. image:: images/run38_route.png
   :width: 600

The ECO's first extraction and the stop
=======================================

The ECO's extraction of the routed database read setup at SS at -21.5 ps over 39 endpoints (TNS -351.0 ps), hold at FF at -4.0 ps on 2 endpoints, and 13 pins over the slew limit (worst slack -22.4 ps): 63.6 ps below global route's +42.1 ps.
The ECO then stopped on a segmentation violation in its threshold swap, which it repeats on the same database.
The swap asked the timer for the paths under its margin and then for the paths from ``scan_en`` under ``ECO_SCAN_EN_MARGIN``, and read the first list after the second search, whose search frees the path ends of the one before.
No routed run had used the ``scan_en`` margin since ``5a728f7``; ``e359124`` reads each list before the next search, and the swap then ran on this database (151 cells to swap in its first round).
Run 38 was not taken further, so it has no sign-off verdict.

Global route against the routed extraction
==========================================

``make grt-correlation`` timed global route's worst 200 paths again on the routed database, and each class's worst endpoint over the worst 1000 of each path group, with global route's saved estimate (Estimate), with the routed extraction (Routed), and with the mixes between them that the Flow notes, section Parasitics and margins, describe.
Slacks are in ps at SS; Session is global route's own reading of the class's sampled path less the estimate read back, and Clock tree the estimate's slack less that with only the clock nets routed, so a negative figure is slack that routing the clock nets gives back.

===============================  =============================  ========  ======  =====  =======  ==========
Class                            Unit                           Estimate  Routed  Drop   Session  Clock tree
===============================  =============================  ========  ======  =====  =======  ==========
dependency merge                 ``u_snoop`` to ``u_dep``       +55.5     -13.1   68.6   -10.9    -6.8
dependency merge                 ``u_array_pipe`` to ``u_dep``  +58.6     -0.5    59.1   -9.3     -2.3
dependency drain                 ``u_dep``                      +70.5     -1.7    72.2   -10.3    -0.9
into the dependency unit, other  ``u_select`` to ``u_dep``      +53.5     -21.5   75.0   -6.3     -3.1
entry compares to the select     ``u_select``                   +88.6     -18.1   106.8
tracker read and re-issue        ``u_tracker``                  +76.0     +53.3   22.7
port input                       ``rd_ready`` to ``u_tracker``  +64.7     +62.4   2.3    -4.1     -13.2
``scan_en``                      clock gates of ``u_dep``       +45.7     -7.0    52.7   -3.6     -6.8
``scan_en``                      ``u_tracker``                  +56.0     +32.0   23.9   -9.3     -1.0
===============================  =============================  ========  ======  =====  =======  ==========

The dependency unit's classes fall 59 to 75 ps from the estimate to the routed extraction and the entry compares 106.8 ps, the tracker's and the port classes 2 to 32 ps, and the ``scan_en`` classes 2 to 53 ps.
On the paths' 981 nets, global route's lengths are 18% longer than the routed ones (26,866 against 22,771 um; median per net 0.784), and the extraction gives 21% more capacitance per routed um (0.1828 fF/um against the estimate's 0.1512 over global route's lengths), so the two nearly cancel in the sum (4,163 fF routed against 4,062 fF); the routed wires have 22,201 vias against global route's 12,407.
The drop comes from the path nets' own parasitics at their routed length; routing the clock nets alone gives back 1 to 13 ps on these paths, and the cells did not change between the two databases.
Global route's own reading lies 3.6 to 11.2 ps below its estimate read back on the same database, so the saved estimate does not reproduce the stage's figure exactly; that difference was not traced.

Stage times
===========

Synthesis 1:34, floorplan 0:39, global placement 4:29, placement repair 1:40, detailed placement 2:17, tree 3:38, global route 22:40, detailed route 38:06 (minutes and seconds by each stage's log, on 8 threads, with runs 39 and 40 on the same machine).
