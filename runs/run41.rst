====================================
Run 41: the build of release 1.4
====================================

Run 41 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``e359124`` with an empty build folder, on 8 threads.
``e359124`` is run 39's flow (``a7d0503``: the routing layers' resistance and capacitance from the stack's rules file and the new margins) with two changes: hold repairs at the tree stage, global route and the ECO keep off the nets of ``scan_en``'s tree that reach more than 64 pins (``21be087``), and the ECO's threshold swap reads each list of failing paths before the next search (``e359124``), the fault that stopped runs 38 and 39.
Run 40, from ``21be087``, was stopped in global route when that fault was found, and run 41 replaces it.
The RTL is ``1fb00bf``'s, and the bench is release 1.3's, as the lock holds it.

Verdicts
========

``make signoff SIGNOFF_RECORD=--record`` printed::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/pwc.toml --release -j 8 --out build/signoff/release`` on that build printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

in 19 min 43 s, its record check passing against the ``runs/signoff.csv`` that the ``--record`` run wrote.
Every own check passed (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so did the read-back check of the hand-off views (worst difference 33.7 ps, at ``req_valid``'s setup at SS, limit 50 ps).
The record check wrote 22 figures to ``runs/signoff.csv``.

Through the tree stage run 41 wrote the same databases as runs 39 and 40, byte for byte (global placement, detailed placement and the tree stage), and CI's run of ``e6e04d7``, whose flow is the same, wrote the same global placement; so builds of one commit repeat at 8 threads, and the spread between them is 0 ps through the tree stage.

Global route and detailed route
===============================

Global route's repairs inserted 1,207 buffers for slew and capacitance, 69 for setup and 187 for hold, resized 1,008 cells (878 of them to SLVT) and cloned 12, with hold repairs kept off 130 nets of ``scan_en``'s tree.
The stage ended at +57.6 ps at SS on ``scan_en`` to ``u_dep/g_row[247].g_slot[0].group_stored[5]``, with no overflow, past its gate of 16 ps; the path from ``scan_en`` to ``u_ahb_regs/ready_state``, run 39's worst at +32.7 ps, read +70.0 ps without the hold buffer on the port's net.
Hold ended at +0.6 ps at FF on ``u_tracker/snoop_copy_bits[40]/SE``, the register near the port that run 39's buffer had served.
Detailed routing ended with 0 violations, 1,000,044 um of wire and 938,132 vias.

The ECO
=======

The ECO's extraction of the routed database read setup at SS at +8.9 ps on ``scan_en`` to the test enable of a dependency row's clock gate (48.7 ps below global route's +57.6 ps), hold at -4.8 ps at SS and -6.6 ps at FF on ``u_tracker/snoop_copy_bits[40]/SE``, and 83 pins over the slew limit (worst slack -55.7 ps).
Its threshold swap took 52 logic cells to SLVT in one round and gained nothing on the worst path, which holds only buffers; it buffered 41 nets halfway on the routed parasitics, inserted 114 hold buffers and routed 1,586 nets with 0 violations (1,030 s on 8 threads).
The hold repair left ``u_tracker/snoop_copy_bits[40]/SE`` at -6.6 ps at FF (RSZ-0064); a session on the routed database with the guard changed to leave out the nets that drive a scan-enable pin themselves repaired 113 endpoints and left the same one at -6.6 ps, so the guard does not hold it.
The ECO's extraction after it read setup at SS at +16.4 ps, hold at -4.7 ps at SS and -6.6 ps at FF on that one endpoint, and no pin over the slew limit.

The ECO against sign-off (review row R34)
-----------------------------------------

The ECO times one mode, the global route SDC's, with ``scan_en`` free; sign-off times ``scan_en`` in shift mode only.
The ECO's column is a session with the ECO's database and extraction, alone and with ``scan_en`` held at 0 as sign-off's func mode holds it.

===========  =================================  ==============  =========================
Reading      The ECO's inputs                   Sign-off, func  Sign-off, shift
===========  =================================  ==============  =========================
Setup at SS  +16.4                              +16.4 (func)    +5.7 (shift, ``scan_en``)
Setup at FF  +150.6                             +150.6 (func)   +156.7 (shift)
Hold at SS   +19.5 with ``scan_en`` at 0; -4.7  +30.6 (func)    +6.3 (shift, ``scan_en``)
Hold at FF   +9.8 with ``scan_en`` at 0; -6.6   +9.8 (func)     +1.7 (shift, ``scan_en``)
===========  =================================  ==============  =========================

With ``scan_en`` at 0 the ECO's inputs read func mode's setup at SS and FF and its hold at FF to the tenth of a ps.
Func mode's hold at SS reads 11.1 ps higher at sign-off, on paths above the ECO's 10 ps hold margin, which the ECO does not repair; the port budgets there count from reference pins chosen at the tree stage in the ECO's constraints and on the final layout at sign-off, and the gap was not traced further.
On ``scan_en``'s paths sign-off's shift mode reads the hold 8.3 ps (FF) and 11.0 ps (SS) above the ECO, and the setup at least 10.7 ps below it, since the ECO's worst, +16.4 ps, is a functional path; ``ECO_SCAN_EN_MARGIN`` (43 ps, the aim and run 27's 13.0 ps gap) covers that gap, but no logic cell on those paths was left to swap.

Sign-off figures
================

============  =====  ======  ======  ==================================
Check (ps)    SS     TT      FF      Release 1.3 (run 32), SS / TT / FF
============  =====  ======  ======  ==================================
Setup, func   +16.4  +129.6  +150.6  +10.9 / +126.8 / +149.7
Setup, shift  +5.7   +112.1  +156.7  +27.4 / +115.8 / +160.3
Hold, func    +30.6  +17.9   +9.8    +23.1 / +15.6 / +10.0
Hold, shift   +6.3   +4.3    +1.7    +18.7 / +15.6 / +10.0
============  =====  ======  ======  ==================================

* Worst paths: func setup at SS ``u_snoop/s2_way[1]`` to ``u_dep/drain_slot_valid[1]`` (the merge from the snoop unit); shift setup at SS ``scan_en`` to ``u_dep_g_row_103__u_row_gate_u_cell_split_4``; func hold at FF ``u_array_pipe/l0_row[28]`` to ``u_array_pipe/l0_row[16]``; shift hold at SS and FF ``scan_en`` to ``u_tracker/snoop_copy_bits[40]``.
* Latest sink 334.3 ps at SS, 262.0 ps at TT and 223.9 ps at FF, at ``g_pair[0].u_fill_stage/beat[218]`` (the project's clock tree check; cap 350 ps); port registers within 43.0 ps of their mean at SS (limit 58.8), 35.8 ps at TT and 32.4 ps at FF; clock-pin slew 39.4 ps at TT (limit 60).
* Slew and capacitance within at every corner, worst slew 302.2 ps at FF against 320 ps.
* Cells 62,767 synthesized (sign-off's count), 68,028 placed, 10,051.0 um2; SLVT 15.56% (10,586 cells); hold buffers 1,928; grid share M6 21.53%, M7 18.34%.
* Power at TT on the workload 75.24 mW (bound 77.0); IR drop VDD 2.13% (14.9 mV), VSS 2.05% (14.3 mV).
* Mutants 29 of 30 and 18 of 20, with release 1.3's three survivors (the Mutants record); bench 16 of 16, coverage 100% of lines and branches.

Power by cause at TT on the workload (``make power-causes``):

======================================  ===========  ========================
Cause                                   Run 41 (mW)  Release 1.3, run 32 (mW)
======================================  ===========  ========================
Clock tree buffers and inverters        6.537        6.420
Clock gates                             1.467        1.518
Registers on the free-running clock     2.690        2.651
Registers behind a clock gate           3.192        3.207
Hold buffers                            0.348        0.410
Placement repair buffers                3.064        3.420
Long-wire buffers                       0.594        1.006
Slew buffers                            0.071        0.106
Halfway slew buffers                    0.044        0.061
Port, rebuffer, clone and scan buffers  0.590        0.534
Other logic, SLVT                       1.146        1.173
Other logic, LVT                        2.583        2.751
SRAM macros, by their Liberty           28.515       28.525
SRAM macros, sign-off added power       24.400       24.400
Total                                   75.240       76.18
======================================  ===========  ========================

The placement, long-wire, slew and halfway buffers take 0.82 mW less than release 1.3's and the LVT logic 0.17 mW less, while the clock tree takes 0.12 mW more.

Global route against the routed extraction
==========================================

``make grt-correlation`` on run 41, in ps at SS, each class's worst endpoint over the worst 1000 of each path group:

=========================  =============================  ========  ======  ====
Class                      Unit                           Estimate  Routed  Drop
=========================  =============================  ========  ======  ====
dependency merge           ``u_snoop`` to ``u_dep``       +72.1     +20.7   51.4
dependency merge           ``u_array_pipe`` to ``u_dep``  +74.5     +36.3   38.2
dependency drain           ``u_dep``                      +69.4     +28.6   40.8
tracker read and re-issue  ``u_tracker``                  +73.4     +29.4   44.0
``scan_en``                clock gates of ``u_dep``       +66.3     +8.9    57.4
``scan_en``                entry compares                 +81.7     +30.6   51.1
=========================  =============================  ========  ======  ====

The worst path of the design fell 48.7 ps from global route's reading to the ECO's first extraction, where run 39 fell 31.9 ps and run 38 63.6 ps; by class the functional drops lie within 10 ps of run 39's, and the ``scan_en`` paths to the dependency rows' clock gates fall 57.4 ps, 13.5 ps more than in run 39.

The aim
=======

Release 1.4 aimed at +30 ps of setup at SS in each mode and +10.0 ps of hold at every corner, and reaches +16.4 ps in func mode and +5.7 ps in shift mode, and hold +9.8 ps at FF in func mode and +1.7 ps at FF in shift mode; it signs off, and the aim is missed in both modes.
Func mode has 5.5 ps more setup margin than release 1.3 (+10.9 ps); shift mode has 21.7 ps less (+27.4 ps), and shift mode's hold 8.3 ps less at FF.
What limits each:

* Shift mode's setup is the ``scan_en`` tree to the dependency rows' clock gates, whose routed nets read 57.4 ps slower than global route's estimate of them, with no logic cell for the ECO to swap.
* Shift mode's hold is ``u_tracker/snoop_copy_bits[40]``, a register near the ``scan_en`` port whose clock arrives late; the hold repairs could not add its delay at the routed stage, and the hold buffer on the port's net that held it in run 39 cost every ``scan_en`` path 24.6 ps.
* Func mode's setup is the merge from the snoop unit, which falls 51.4 ps from the estimate to the routed extraction.

Stage times
===========

Global route 21:29, detailed route 32:41, the ECO 19:09, the final report 5:30 (minutes and seconds by each stage's log, on 8 threads); the whole ``make signoff`` took 133 min 15 s, with the own checks and views.
