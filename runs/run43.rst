=====================================================================
Runs 43 to 46: release 1.5's candidates, stopped at global route
=====================================================================

Run 43 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``ea4e7a6`` on 8 threads, with an empty build folder, meant as the build of release 1.5.
``ea4e7a6`` holds release 1.5's RTL (a tracker of 32 walks, reads held until a fill's last beat, round-robin read and re-issue offers, the taken mark of a shootdown read's responses, STATUS.busy over a register write), its testbench and the shift mode's clock relation, on release 1.4's flow.
Run 44 was the same from ``827f488``, with the port budgets' reference registers chosen with the wires estimated, and was stopped in placement when the gate's change below was made.
Run 45 is the same from ``161d8b0``, which adds that change: the gate before detailed routing at 29 ps, and global route's database saved before the gate.
Run 46 takes ``f3126e7`` (not on main), release 1.5 with the tracker of ``514e861``, which has no round-robin offers, to placement only.

Run 43
======

Synthesis gave 73,233 cells by Yosys's statistics (sign-off's size check: 73,222), against run 42's 72,146 on release 1.4's RTL at the same depth.
Placement filled 57% of the core and the tree stage 59%; the tree stage inserted 2,720 hold buffers and ended at -65.1 ps on a path from ``scan_en``.
Global routing needed 26 extra iterations to clear its overflow, where run 42 needed 9, and ended with 1,406,628 um of wire (run 42: 1,299,801 um) and no overflow.
Its repairs inserted 3,031 buffers for slew and capacitance, 351 for setup and 16 for hold, and resized 4,027 cells (3,314 of them to SLVT), and both setup repairs stopped with RSZ-0062.
The stage ended at -146.1 ps at SS (TNS -592.5 ps) and -21.1 ps of hold at FF, under the gate of 49 ps, after 2 h 19 min, so the run stopped before detailed routing.

The worst classes of the stage's saved paths (slack at SS in ps):

=========================================================  =======  =====
Class                                                      Worst    Paths
=========================================================  =======  =====
the drain's choice, ``u_dep`` to ``candidate_in_turn``     -146.1   1
the drain's choice, ``u_dep`` to ``candidate_row``         -120.6   4
dependency merge, ``u_array_pipe`` to the drain's copy     -9.2     5
dependency merge, ``u_array_pipe`` to the S3 copy          -4.0     3
tracker read port address                                  +10.7    26
``scan_en`` to clock gates and dependency rows             +18.3    18
=========================================================  =======  =====

Two faults make the worst path.
Its launching register, ``u_dep/slot_valid[216][0]`` at (248.0, 37.4) um, is clocked at 429.0 ps at SS, against 272.2 ps at the capturing ``u_dep/candidate_in_turn``, and 90.4 ps of that lies on the 40 um of clock wire from ``clkbuf_3_7_0_clk_regs`` to ``clkbuf_5_29_0_clk_regs``, a level that the tree stage skipped.
Its data path, 1,057 ps from the clock pin, runs through the drain's choice over the 256 rows, whose cells lie between x = 115 and x = 249 um, and crosses that span four times on long-wire buffers.
The drain's choice was not among run 42's 200 worst paths at global route, the last of which read +59.9 ps.

Runs 45 and 46
==============

Run 45's synthesis and placement equal run 43's (the same RTL and placement flow, with the same detailed placement's wire length), and its global routing needed the same 26 extra iterations to end with 1,402,989 um of wire.
Its tree stage, with the reference registers chosen on the placement's wires, inserted 2,761 hold buffers.
Global route's first setup repair began at -457.3 ps on ``u_dep/candidate_in_turn`` (run 43: -468.8 ps), and the stage ended at -155.6 ps at SS (TNS -697.2 ps) and -12.2 ps of hold, under the gate of 29 ps, after 2 h 35 min; it saved ``5_1_grt_gated.odb`` before the gate, as it now does.
The worst classes are run 43's: the drain's choice to ``candidate_in_turn`` at -155.6 ps and to ``candidate_row`` at -146.4 ps, the merge from ``u_array_pipe`` to ``l5_way_groups`` at -19.6 ps, and the merge from ``u_snoop`` at +2.1 ps.
The worst path's launching register, ``u_dep/slot_valid[214][1]``, is clocked at 466.3 ps at SS against 261.4 ps at the capturing register.
``fill_data`` to the fill stages, which run 42 read at -20.8 ps against a late reference register, reads +34.0 ps with the register chosen on the global routes.

Run 46 measures whether the round-robin offers cost the extra wire.
Detailed placement's wire length, by each run's log:

==========================  ==========================================  ============  ===========
Run                         RTL                                         Cells         Wire (um)
==========================  ==========================================  ============  ===========
42                          release 1.4 at a depth of 32                72,146        882,884
43, 45                      release 1.5                                 73,233        923,422
46                          release 1.5 without round-robin offers      72,934        945,480
==========================  ==========================================  ============  ===========

Without the round-robin offers the placement holds 299 cells fewer and 22,058 um more wire, so the offers are not the source of the rise, and placements of nearly equal netlists differ by about 4% in wire at this utilization.
What made run 42's global route need a third of run 43's extra iterations was not traced further.

Run times
=========

Run 43: synthesis 2:13, floorplan 0:47, global placement 6:25, placement repair 2:44, detailed placement 4:17, tree stage 6:25, global route 2:19:23 (18:13 in the router), beside runs 42, 45 and 46 and CI.
Run 45, 3 h 5 min in all beside run 43, run 46 and CI: synthesis 3:05, floorplan 1:17, global placement 7:09, placement repair 2:55, detailed placement 5:17, tree stage 8:32, global route 2:34:46 (24:41 in the router).
