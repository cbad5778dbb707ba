=============================
Zipaquira-PWC release notes
=============================

Release 1.5
===========

Release 1.5 hands over the block as run 48 in the Runs record built it, from a clean checkout of ``7a4c68a`` with an empty build folder on 8 threads: ``clk`` at 1.176 ns (850 MHz), the tracker at 32 walks, the four port faults of release 1.4 mended, the shift mode's clock relation stated and timed, the flow to GDS on ASAP7 with the metal stack cut to M1 to M7, and the hand-off views that the same ``make signoff`` built and read back.
The README names the release commit and the verdicts of both sign-off runs on that build.

What is signed off
------------------

The block is signed off.
On run 48's build, ``make signoff SIGNOFF_RECORD=--record`` printed::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/pwc.toml --release -j 8 --out build/signoff/release`` printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

in 23 min 30 s on 8 threads; its record check passed against ``runs/signoff.csv``.
Every own check passes (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so does the read-back check of the hand-off views, worst difference 33.9 ps at ``req_valid``'s setup at SS against 50 ps.
The pending list is empty, and ``runs/signoff.csv`` holds run 48's figures, which its ``--record`` wrote.
``make signoff`` took 241 min 43 s on 8 threads, beside other runs.
Main after ``7a4c68a`` changes records and documents only.

What changed and why
--------------------

* A walk's read waits until the last beat of any fill under its index has been taken (``514e861``): release 1.4 read again under one ``rd_id`` before a discarded fill had ended when the fabric left 4 to 6 idle cycles between beats.
* The read and re-issue offers go round robin from the walk that each served last (``d76d950``): release 1.4 took the lowest waiting index, so a walk at a high index could wait without bound behind a read port that took few of its offers.
* A response that one shootdown read has taken from the dependency pipeline is taken by no other (``357ce71``): release 1.4's snoop of a line just filled could send a bit of the line that the fill evicted.
* STATUS.busy counts a register write in its data phase (``247c9ce``): release 1.4 returned busy = 0 to a STATUS read right behind a write.
* ``TRACKER_DEPTH`` is 32 (``ceda4ab``), as the requirements ask; the testbench prints ``FIGURE tracker_walks 32``, and only ``rd_id[5]`` is constant.
* In shift mode the tester pulses ``clk`` and ``hclk`` from one clock with their rising edges together, and the last chain's hop through its lockup latch is timed for setup and hold (``5a99819``); the integration notes state the relation.
* The port budgets' reference registers are chosen with the wires estimated (``827f488``), and the gate before detailed routing is 29 ps (``161d8b0``).
* Global routing weighs each layer's resistance when it assigns layers, in every global route of the flow (``7b5d1b2``, ``7a4c68a``): without it a clock net that crosses the east tag macro ran 278.2 um round the macros for 109.4 um of pins, and runs 43 and 45 stopped at the gate before detailed routing (run 47).
* The testbench adds the ``rd_id`` monitor and a directed case for each fault, each seen to fail on release 1.4's RTL; no run, check or assertion was dropped or loosened.

Figures
-------

===================================  ========================  ================================
Figure                               Release 1.5 (run 48)      Release 1.4 (run 41)
===================================  ========================  ================================
Tracker walks                        32                        16
Setup at SS, func / shift            +4.2 / +20.8 ps           +16.4 / +5.7 ps
Setup at TT, func / shift            +134.0 / +117.7 ps        +129.6 / +112.1 ps
Setup at FF, func / shift            +154.0 / +165.6 ps        +150.6 / +156.7 ps
Hold at SS / TT / FF, func           +19.8 / +15.2 / +9.7 ps   +30.6 / +17.9 / +9.8 ps
Hold at SS / TT / FF, shift          +19.8 / +15.2 / +9.7 ps   +6.3 / +4.3 / +1.7 ps
Power at TT on the workload          78.11 mW                  75.24 mW
Latest sink at SS / TT / FF          327.7 / 257.8 / 220.9 ps  334.3 / 262.0 / 223.9 ps
Port registers about their mean, SS  29.8 ps                   43.0 ps
Clock-pin slew at TT                 49.7 ps                   39.4 ps
Cells synthesized / placed           73,222 / 81,258           62,767 / 68,028
Standard-cell area                   12,054.3 um2              10,051.0 um2
SLVT share                           14.37%                    15.56%
Hold buffers                         3,085                     1,928
IR drop VDD / VSS                    2.34% / 2.33%             2.13% / 2.05%
Mutants caught                       29 of 30, 18 of 20        29 of 30, 18 of 20
===================================  ========================  ================================

Power by cause against release 1.4 is in the README, section Release 1.5, and in run 48's record.

Thin margins
------------

* Setup in func mode at SS, +4.2 ps, on ``u_snoop/count_snoop_hit`` to ``u_dep/drain_slot_group[0][9]``.
* Hold at FF, +9.7 ps in both modes, between two registers of one tracker walk on a scan path.
* The IR drop on VDD, 2.34% against 3%, and the latest sink at SS, 327.7 ps against the 350 ps cap.

Targets missed
--------------

* Power at TT on the workload, 78.11 mW, misses release 1.4's bound of 77.0 mW by 1.11 mW; the clock tree takes 1.03 mW more than release 1.4's and the long-wire and placement buffers 0.84 mW more. It is one build's figure, and no change aimed at power was tried.
* 73,222 synthesized cells against the plan's about 48,000 (the limit is 96,000), and a starting utilization of 54.4% against 50% in the outline fixed for 16 walks.
* Release 1.4's aim of +30 ps of setup at SS in each mode and its target of +10.0 ps of hold at every corner: +4.2 ps in func mode and +9.7 ps of hold at FF.

Limitations
-----------

The Specification's section Known limitations lists them.
Release 1.5 changes what is seen at the ports only where the Interface states it for the faults that it mends; the hit latency (6 cycles) and snoop to shootdown (5 cycles) are release 1.4's.

Release 1.4
===========

Release 1.4 hands over the block as run 41 in the Runs record built it, from a clean checkout of ``e359124`` with an empty build folder on 8 threads: ``clk`` at 1.176 ns (850 MHz), the RTL of ``1fb00bf``, the flow to GDS on ASAP7 with the metal stack cut to M1 to M7, and the hand-off views that the same ``make signoff`` built and read back.
The README names the release commit and the verdicts of both sign-off runs on that build.

What is signed off
------------------

The block is signed off.
On run 41's build, ``make signoff SIGNOFF_RECORD=--record`` printed::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/pwc.toml --release -j 8 --out build/signoff/release`` printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

in 19 min 43 s on 8 threads; its record check passed against ``runs/signoff.csv``.
Every own check passes (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so does the read-back check of the hand-off views, worst difference 33.7 ps at ``req_valid``'s setup at SS against 50 ps.
The pending list is empty.
``make signoff`` took 133 min 15 s on 8 threads.
``runs/signoff.csv`` held run 41's figures, which its ``--record`` wrote, until run 48's replaced them.

What changed and why
--------------------

* ``clk`` at 1.176 ns again, from ``clk_period`` in the functional constraints, with ``rst_n``, the func-mode crossings, ``design.json``'s ``clk`` and the equal-clock fabric reset run following; ``scan_en`` keeps 1176 ps. Main had run at 1.111 ns for the 900 MHz grade, which was not reached (below).
* The RTL of ``1fb00bf``: the tracker's late select and the drain's decoded turn, proven equal to release 1.3's RTL. At 1.176 ns release 1.3's tree stage loses 46.4 ps on ``rd_ready`` to the tracker (110 endpoints), where ``1fb00bf``'s reads +2.1 ps (run 38).
* The routing layers' resistance and capacitance for placement and global route come from the stack's rules file at build time: with the kit's values the routed extraction gave 21% more capacitance per routed um than global route's estimate and the worst path fell 63.6 ps after routing (run 38); with the rules file's it fell 31.9 ps (run 39).
* Global route repairs setup to 54 ps and the paths from ``scan_en`` to 13 ps under their bound; hold repairs keep off the nets of ``scan_en``'s tree that reach more than 64 pins, since run 39's hold buffer on the port's net cost every ``scan_en`` path 24.6 ps; the ECO swaps to SLVT up to 30 ps (43 ps from ``scan_en``).
* The ECO's threshold swap reads each list of paths before its next search; runs 38 and 39 stopped on a segmentation violation there, the first routed runs with ``5a728f7``'s ``scan_en`` margin.
* Global route saves its estimate and worst paths, ``make grt-correlation`` compares them with the routed extraction, and ``make period-paths`` times placement and the tree stage with the platform's libraries.

Figures
-------

===================================  ========================  ========================
Figure                               Release 1.4 (run 41)      Release 1.3 (run 32)
===================================  ========================  ========================
Setup at SS, func / shift            +16.4 / +5.7 ps           +10.9 / +27.4 ps
Setup at TT, func / shift            +129.6 / +112.1 ps        +126.8 / +115.8 ps
Setup at FF, func / shift            +150.6 / +156.7 ps        +149.7 / +160.3 ps
Hold at SS / TT / FF, func           +30.6 / +17.9 / +9.8 ps   +23.1 / +15.6 / +10.0 ps
Hold at SS / TT / FF, shift          +6.3 / +4.3 / +1.7 ps     +18.7 / +15.6 / +10.0 ps
Power at TT on the workload          75.24 mW                  76.18 mW
Latest sink at SS / TT / FF          334.3 / 262.0 / 223.9 ps  335.3 / 263.3 / 224.5 ps
Port registers about their mean, SS  43.0 ps                   35.2 ps
Clock-pin slew at TT                 39.4 ps                   39.7 ps
Cells synthesized / placed           62,767 / 68,028           62,720 / 69,564
Standard-cell area                   10,051.0 um2              10,209.0 um2
SLVT share                           15.56%                    14.72%
Hold buffers                         1,928                     2,475
IR drop VDD / VSS                    2.13% / 2.05%             2.57% / 2.19%
Mutants caught                       29 of 30, 18 of 20        29 of 30, 18 of 20
===================================  ========================  ========================

Power by cause against release 1.3 is in the README, section Release 1.4, and in run 41's record.

Thin margins
------------

* Setup in shift mode at SS, +5.7 ps, on ``scan_en`` to a dependency row's clock gate: 21.7 ps less than release 1.3's.
* Hold in shift mode, +1.7 ps at FF, +4.3 ps at TT and +6.3 ps at SS, on ``scan_en`` to ``u_tracker/snoop_copy_bits[40]``, a register near the port; the routed hold repair could not add its delay (RSZ-0064).
* Hold in func mode at FF, +9.8 ps, between two array-pipeline registers on a scan path.
* Setup in func mode at SS, +16.4 ps, on the dependency merge from the snoop unit.
* The latest sink at SS, 334.3 ps, is 15.7 ps under the 350 ps cap.

The aim and the targets missed
------------------------------

Release 1.4 aimed at +30 ps of setup at SS in each mode and at +10.0 ps of hold at every corner in both modes, and misses both after three attempts (runs 38, 39 and 41); it is cut at SIGNOFF PASS with these figures.
Func mode's setup is 5.5 ps over release 1.3's; shift mode's setup is 21.7 ps under it and its hold 8.3 ps under it at FF.
What limits them: the ``scan_en`` tree's routed nets read 57.4 ps slower than global route's estimate and hold no logic cell for the ECO to swap; the register near the ``scan_en`` port needs a hold delay that costs every ``scan_en`` path when it sits on the tree's trunk and that the routed repair did not add on its branch; the merge from the snoop unit falls 51.4 ps from the estimate to the routed extraction.
Global route's estimate still reads the worst path 31.9 to 48.7 ps high (runs 39 and 41), against the aim of about 20 ps; the rest lies in the resistance per routed um with its vias, the clock tree and 4 to 11 ps between global route's reading and its saved estimate (the Flow notes, section Parasitics and margins).

Limitations
-----------

The Specification's section Known limitations lists them; release 1.4 adds none to the design, whose RTL keeps every cycle of release 1.3 at the ports.
The bench is release 1.3's, as locked; at 1.176 ns it catches release 1.3's 29 of 30 and 18 of 20 mutants with the three survivors argued in the Mutants record.

Faults found in release 1.4
---------------------------

These faults were found at release 1.4's ports after it was cut.
Release 1.5 mends them (above), and release 1.4's layout still has them.
The Design review record gives each with its failing case (rows R57 to R62).

* A walk whose fill was discarded at its first beat can read again under the same ``rd_id`` before the last beat of that fill, when the fabric leaves 4 to 6 idle cycles between beats; send the beats of a fill back to back, or accept a read under an ``rd_id`` whose fill is still arriving.
* The read offer takes the lowest waiting walk index, so behind a read port that takes few of its offers a walk at a high index can wait without bound; keep ``rd_ready`` high whenever the fabric can take a read.
* A snoop of a line just filled can send one bit of the line that the fill evicted, in a shootdown that the new line does not owe; the L2 TLB then drops one set group needlessly, which is safe.
* A STATUS read in the data phase of a register write returns busy = 0; poll STATUS once more before you rely on busy = 0.
* The release holds 16 walks, where the requirements ask for 32.
* The last scan chain passes from ``clk`` to ``hclk`` through a lockup latch that needs both clocks from one tester clock, with their rising edges together, which release 1.4's shift constraints and integration notes do not state.

The 900 MHz grade (not released)
================================

This section is the history of the 900 MHz work between releases 1.3 and 1.4.

Release 1.4 was first to run ``clk`` at 1.111 ns (900 MHz) at SS with release 1.3's function and bench.
After four attempts no layout at 1.111 ns passed sign-off, and release 1.4 was then cut at 1.176 ns (above).

* What changed on main: the period from one variable in the functional constraints, with ``rst_n`` and the func-mode crossings following it and ``scan_en`` and shift mode's crossings keeping 1176 ps with their reasons; the tracker's ``rd_ready`` choosing last among outcomes formed ahead of it and the drain's turn held decoded (``39f7132``, ``1fb00bf``), both proven equal to release 1.3's RTL; the ECO's 23 ps margin on paths from ``scan_en``.
* Why: release 1.3's layout read -54.1 ps at SS at 1.111 ns, and its flow at that period stopped global route at -21.8 ps on ``rd_ready`` to the tracker (run 33 in the Runs record).

============  =======================================  ==========================================
Attempt       What changed                             Result
============  =======================================  ==========================================
1 (run 33)    release 1.3's RTL and flow at 1.111 ns   global route -21.8 ps at SS; stopped
2 (run 34)    one-hot row selects in the dependency    tree stage -269.0 ps, with 2,712 split
              unit (``2bc83c2``, not on main)          clock gates; stopped
3 (run 35)    the tracker's late select and the        global route +37.4 ps, routed +3.4 ps at
              decoded turn (``39f7132``)               SS; SIGNOFF FAIL on the structure check's
                                                       allow list and the record
3 (run 36)    the same with ``rd_id[4:5]`` constant    global route +14.6 ps, under the gate of
              (``1fb00bf``), from a clean checkout     about +30 ps; stopped
              of ``765a3e5``
4 (run 37)    the dependency unit's row select by      placed -93.1 ps with ideal clocks, 13,695
              each of three rows (``0f60435``, not on  more cells; stopped
              main)
============  =======================================  ==========================================

Best figure: run 35's routed layout meets setup at 1.111 ns, +3.4 ps at SS in func mode and +10.2 ps in shift mode, with hold +9.4 ps at FF, the latest sink at 330.7 ps at SS, 78.51 mW at TT on the workload against the grade's bound of 81.5 mW, and IR drop 2.22% and 2.15%.
Its sign-off verdict was SIGNOFF FAIL on the structure check, whose allow list has ``rd_id[4]`` and ``rd_id[5]`` constant where that netlist held them in registers, and on the record check, which compared with release 1.3's figures.
``1fb00bf`` makes them constant again, and its clean build (run 36) ended global route at +14.6 ps where run 35's ended at +37.4 ps.

What limits it:

* At 1.111 ns the dependency merge from the snoop unit, the merge from the array pipeline, the drain's candidate and the tracker's read port address end global route within about 20 ps of each other (run 36).
  The worst path runs from the snoop hit through the merge row's select bits, fanned out by a 74-load buffer, into the 256-way select of a row's slots: 20 cells, half of them buffers, with 833 ps of cells and 239 ps of wire.
* The repair at global route settles that path 23 ps apart in two builds whose RTL differs only in the tracker's read offer (runs 35 and 36).
* The ECO's first reading of a routed layout falls 55 to 82 ps below global route's, and its threshold swap gained 20.1 ps on run 35 before no cell was left to swap, so detailed routing starts only from about +30 ps at global route.
* Selecting the row's slots by each of the three rows (run 37) moves the slack to the drain and the merge from the array pipeline, whose wires lengthen as the candidate and eviction rows each drive a second 256-way tree.

The merge feeds the drain's copy of the row's slots and the S3 copy of the shootdown read, which run 36's own timing session read 2.2 ps apart.
The S3 copy lies on the 5 cycles from a snoop hit to the shootdown mask, which the locked bench keeps.
A further attempt would retime the merge across these registers without moving those cycles, in the pipeline model first where it moves a stage that the model follows, or would place the dependency unit so that its wires shorten.

At 1.111 ns the bench missed three mutants that it caught at 1.176 ns, 28 of 30 and 16 of 20 against release 1.3's 29 of 30 and 18 of 20 with the same draw (the Mutants record).

Release 1.3
===========

Release 1.3 hands over the block as run 32 in the Runs record built it, from a clean checkout of ``8b753d9`` with an empty build folder on 8 threads: the RTL of ``15043d0``, the flow to GDS on ASAP7 with the metal stack cut to M1 to M7, and the hand-off views that the same ``make signoff`` built and read back.
It makes the workload's shootdowns precise, and its layout is extracted with the seven-layer stack's rules file at every corner.
The README names the release commit and the verdicts of both sign-off runs on that build.

What is signed off
------------------

The block is signed off.
On run 32's build, ``make signoff SIGNOFF_RECORD=--record`` printed::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/pwc.toml --release -j 8 --out build/signoff/release`` printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passes (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so does the read-back check of the hand-off views.
The pending list is empty.
``make signoff`` took 224 min 19 s on 8 threads and the ``--release`` run 30 min 9 s on 8 threads, beside the own checks and views.
The ``--release`` run's record check passed against ``runs/signoff.csv``, which run 32's ``--record`` wrote.
The commits on main after ``8b753d9`` change only records, documents and the power breakdown by cause (``make power-causes``), which no flow stage or check reads.

Figures
-------

=================================  ================================  ================================
Figure                             Run 32 (release 1.3)              Run 27 (release 1.2)
=================================  ================================  ================================
Setup slack at SS, func and shift  +10.9 and +27.4 ps                +39.2 and +25.5 ps (kit's rules
                                                                     file)
Setup slack at TT, func and shift  +126.8 and +115.8 ps              +126.1 and +106.8 ps
Setup slack at FF, func and shift  +149.7 and +160.3 ps              +147.3 and +148.3 ps
Hold slack at SS, TT and FF        func +23.1, +15.6 and +10.0 ps,   +28.7, +17.4 and +8.9 ps, both
                                   shift +18.7, +15.6 and +10.0 ps   modes
Insertion delay at SS              335.3 ps                          323.3 ps (limit 350)
Clock-pin slew at TT               39.7 ps                           33.58 ps (limit 60)
Port-register spread at SS         35.2 ps                           32.2 ps (limit 58.8)
Data-net slew, worst               296.5 ps at SS                    282.0 ps at SS (limit 320)
Power at TT on the workload        76.18 mW: macros 52.92, clock     75.50 mW: macros 52.84, clock
                                   7.94, combinational 9.46,         8.17, combinational 8.73,
                                   sequential 5.86; leakage 1.67     sequential 5.76; leakage 1.67
Static IR drop, VDD and VSS        2.57% and 2.19%                   2.52% and 2.08%
Cells                              62,720 synthesized, 69,564        60,784 synthesized, 67,685
                                   placed, 10,209.0 um2              placed, 10,041.4 um2
Hold buffers in the layout         2,475                             2,583
Clock tree                         502 buffers, no dummy load,       482 buffers, no dummy load,
                                   1,251 clock gates                 1,357 clock gates
Routing, DRC, LVS                  0 violations, 0 in the judged     the same
                                   rules, pass (traced)
Wire                               1,055,871 um, 981,705 vias,       1,054,681 um, 952,818 vias,
                                   199.8 pF (stack's file)           188.8 pF (kit's file)
Grid share of M6 and M7            21.53% and 18.34%                 21.53% and 18.34%
SLVT share                         14.72%                            14.47%
Hand-off views                     read back within 36.2 ps          read back within 35.8 ps
=================================  ================================  ================================

Release 1.2's timing was read with the kit's rules file, which reads 5.5% less wire capacitance.
With the stack's file run 27's layout reads +13.6 ps in func mode and +5.3 ps in shift mode at SS, and +9.3 ps of hold at FF (the Flow notes, section The ECO).
The power breakdown by cause is in run 32's record: of the 0.68 mW more than release 1.2, 0.23 mW are in the logic, 0.21 mW in the long-wire buffers, 0.18 mW in the placement repair buffers, 0.10 mW in the registers and 0.09 mW in the SRAMs, and the clock tree and gates take 0.23 mW less.

The outline, the pins, the power grid and the seven-layer stack are release 1.2's.

Changes since release 1.2
-------------------------

The function
^^^^^^^^^^^^

In release 1.2, 48 of the workload's 188 shootdowns carried all 64 set groups, where the line owed about 5.5, so 2,808 groups were dropped from the L2 TLB needlessly and walked again.
Run 29's probe of the dependency drain on the workload found the cause: the drain took rows in turn, 939 of its 1,184 visits merged a single group, a full row waited 46 cycles on average for its turn, and 49 rows got a third new group in that wait.
The dependency macro was not the limit, since it was idle in 408 of the window's 3,000 cycles.

* ``0504b83`` has the drain take full rows first, with the row in turn after three drains out of turn, and gives the group that would flag a full row one of two spare slots shared by all rows.
  A pending row is taken within 1,028 drain starts, which an assertion in ``pwc_dep`` checks (the Specification, section Dependency slots).
* ``15043d0`` chooses the candidate row by the full row's valid flag and the skip count alone, the same order of drains, after global route of ``0504b83`` left setup at SS at -13.3 ps on ``u_dep/candidate_row`` (run 29).

Run 29 chose this change among seven drain orders and spare-slot counts, each run on the whole bench.
Full rows first alone left 6 to 8 rows imprecise, and spare slots alone 5 to 10.

=================================================  ==============  ==============
Bench run test=workload                            Release 1.2     Release 1.3
=================================================  ==============  ==============
Shootdowns                                         188             190
Imprecise shootdowns, all 64 set groups            48              0
Set groups a precise mask carries, mean            3.69            4.03
Set groups dropped needlessly                      2,808           0
Full rows, cycles to their drain, mean             46.1            5.1
Drains that merge two groups                       245 of 1,184    533 of 1,183
=================================================  ==============  ==============

The first-use run sends no imprecise shootdown with either release.
Hit latency (at most 6 cycles), snoop to shootdown (at most 5) and the lookup and snoop shortfall (0 and 0) are release 1.2's.
The bench gained the directed cases ``dependency_full_first``, ``dependency_spare_overflow``, ``dependency_spare_snoop``, ``dependency_spare_eviction``, ``dependency_wait_bound`` and ``dependency_drain_order``, among them a row given more groups than it can hold that still goes imprecise and sends all 64 bits, and it prints the workload's mask figures.
Coverage stays at 100% of lines and branches, and the mutants caught at 29 of 30 and 18 of 20, with the survivors argued in the mutants record.
The change costs 1,936 synthesized cells (62,720 against 60,784).

Extraction
^^^^^^^^^^

Sign-off, the flow's ECO, the final report and the SPEF views extract with the seven-layer stack's rules file at every corner.
OpenRCX files a rules file's over-under tables by its ``LayerCount`` and looks them up by the database's count of routing layers, so on the seven-layer database it read the kit's file with other layer pairs' tables, 5.5% less wire capacitance on run 27's layout and 15.7% less on M3, and read the stack's file with the right ones (the Flow notes, section The ECO).
``flow/stack.py`` keeps its derivation and stops if the two counts disagree.

The flow
^^^^^^^^

* Global route holds the registers, clock gates and tree buffers in place at each legalization, and ends with up to three rounds of halfway buffers on the nets over its 20% slew margin (``77e16e4``, review rows R37 and R38).
* The ECO buffers halfway each net over its 10% slew margin on the routed parasitics before its ``repair_design``, and its check hook runs one more slew round, with hold repair, if its extraction after the ECO still reads a pin over the limit (``77e16e4``, ``d5fb6d5``).
* Both answer run 30, the first build of this RTL, which failed sign-off on the slew of five pins (worst 493.1 ps at SS against 320) and the project's clock tree check on 354.4 ps of insertion delay at SS against 350 (run 30's record).

The ports
^^^^^^^^^

``hreadyout`` and ``hresp`` stay gated by ``hresetn`` in ``pwc_ahb_regs``, so that the slave is ready with OKAY from the moment ``hresetn`` falls, as AHB-Lite asks.
The Specification names the two exceptions to outputs from registers, and the Interface document and the integration notes give both arcs with the Liberty views' delays at each corner.

The targets of this release and how far each got:

==============================  ===============  ===============  ==================================================
Target                          Release 1.2      Release 1.3      Verdict
==============================  ===============  ===============  ==================================================
Imprecise shootdowns on         48 of 188        0 of 190         met; test=first_use sends none with either
test=workload, at most 5                                          release
Hit latency at most 8, snoop    6, 5, 0 and 0    6, 5, 0 and 0    met
to shootdown at most 6, no
lookup or snoop shortfall
Coverage and mutants at least   100%, 100%; 29   the same         met
release 1.2's                   of 30, 18 of 20
Power at TT on the workload,    75.50 mW         76.18 mW         met, by 0.82 mW
at most 77.0 mW
Setup at SS after placement,    -0.56 ps (run    +2.4 ps (run     met, by the detailed placement report with ideal
within 5% of the period (58.8   29)              32)              clocks; the tree stage then reads -37.5 ps, and
ps) before routing                                                global route's repair +32.1 ps
SIGNOFF PASS from a clean       pass, pass       pass, pass         met (run 32)
checkout and from --release
Same outline, pins, grid and    yes              yes              met
stack
Stack's rules file within 1%    none             kept as is       the kit's file is the one misread (R33): on the
of the kit's on M1 to M7 wires                                    seven-layer database the extractor takes its
                                                                  tables for other layer pairs, and the stack's
                                                                  file, read with the right ones, is kept and
                                                                  used by sign-off, the ECO and the views
ECO timing func and shift with  single mode      single mode      not met (R34); an ECO with mode scenes read
the mode SDCs, within 2 ps of                                     sign-off's worst slacks within 0.4 ps and chose
sign-off on the correlation                                       the same 173 swaps as the single-mode ECO on run
table's paths                                                     27's routed database, but its sessions failed,
                                                                  so release 1.3's ECO swapped 95 cells with the
                                                                  single-mode timing
``hreadyout`` and ``hresp``     combinational    documented       the two arcs given with the Liberty views'
arcs from ``hresetn``           from             arcs             delays (R35), kept so that the slave is ready
                                ``hresetn``                       with OKAY as soon as ``hresetn`` falls
==============================  ===============  ===============  ==================================================


Thin margins
------------

============================  ==============  ========================================================
Figure                        Run 32          Where it is thin
============================  ==============  ========================================================
Setup in func mode at SS      +10.9 ps        ``u_array_pipe/evict_valid`` to the dependency drain's
                                              slot group, the merge path that has held the worst
                                              functional slack since release 1.1. The ECO's reading
                                              equals sign-off's there.
Hold at FF                    +10.0 ps        A dependency row's group register to the next row's
                                              scan input. The ECO repairs hold to 10 ps at its
                                              extraction, which read +9.1 ps here.
Insertion delay at SS         335.3 ps        14.7 ps under the 350 ps cap, at an entry compare's
                                              register; global route's estimate of a sink moves by
                                              some 20 ps with the routes alone (review row R31).
Power at TT on the workload   76.18 mW        0.82 mW under this release's bound of 77.0 mW, with the
                                              SRAMs' power resting on their Liberty views and the
                                              added per-macro figures.
============================  ==============  ========================================================

Known limitations
-----------------

* The ECO still times one mode, with the global route SDC and the tree stage's reference pins (review row R34).
  An ECO that timed each mode of the sign-off configuration at SS and FF as a scene of its own read sign-off's worst slacks within 0.4 ps on run 27's final database and chose the same 173 swaps on run 27's routed database, but its repair session could not hold the scenes and its last extraction session stopped on a segmentation violation, so it is not in the flow.
* Which step of global route's legalizer moved pair 1's registers in run 30, in a region 42% full, was not traced, and release 1.3 holds the tree's cells in place instead.
* A line that gets a fifth new group before its drain, with both spare slots taken, still goes imprecise.
  The workload and first-use runs send none, but a storm of snoop hits or fills that holds the drain off can still flag lines, and a pending row is bounded in drain starts, not in cycles.
* Release 1.2's limitations stand otherwise (below), with 2,475 hold buffers and 76.18 mW at TT, of which the macros take 52.92 mW.

Release 1.2
===========

Release 1.2 hands over the block as run 27 in the Runs record built it, from a clean checkout of ``0eef79b`` with an empty build folder on 7 threads: the RTL of ``a6f57c1``, the flow to GDS on ASAP7 with the metal stack cut to M1 to M7, and the hand-off views that the same ``make signoff`` built and read back.
It takes power and area out of release 1.1 without giving a signed-off figure away.
The README names the release commit and the verdicts of both sign-off runs on that build.

What is signed off
------------------

The block is signed off.
On run 27's build, ``make signoff SIGNOFF_RECORD=--record`` printed::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/pwc.toml --release`` printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passes (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so does the read-back check of the hand-off views.
The pending list is empty.
``make signoff`` took 160 min 14 s on 7 threads and the ``--release`` run 20 min 44 s on 8 threads.
The ``--release`` run's record check passed against ``runs/signoff.csv``, which run 27's ``--record`` wrote.
The commits on main after ``0eef79b`` that record release 1.2 change only records and documents, and the ECO's threshold-voltage recovery, which is off.

=================================  ================================  ================================
Figure                             Run 27 (release 1.2)              Run 23 (release 1.1)
=================================  ================================  ================================
Setup slack at SS, func and shift  +39.2 and +25.5 ps                +31.8 and +2.3 ps
Setup slack at TT, func and shift  +126.1 and +106.8 ps              +126.0 and +95.2 ps
Setup slack at FF, func and shift  +147.3 and +148.3 ps              +147.4 and +143.0 ps
Hold slack at SS, TT and FF        +28.7, +17.4 and +8.9 ps, both    +25.1, +17.6 and +6.9 ps, both
                                   modes                             modes
Insertion delay at SS              323.3 ps                          320.9 ps (limit 350)
Clock-pin slew at TT               33.58 ps                          37.07 ps (limit 60)
Port-register spread at SS         32.2 ps                           30.9 ps (limit 58.8)
Data-net slew, worst               282.0 ps at SS                    313.0 ps at FF (limit 320)
Power at TT on the workload        75.50 mW: macros 52.84, clock     78.01 mW: macros 52.86, clock
                                   8.17, combinational 8.73,         10.28, combinational 9.12,
                                   sequential 5.76; leakage 1.67     sequential 5.75; leakage 1.69
Power outside the macros           22.66 mW                          25.15 mW
Static IR drop, VDD and VSS        2.52% and 2.08%                   2.17% and 2.16%
Cells                              60,784 synthesized, 67,685        60,784 synthesized, 71,046
                                   placed, 10,041.4 um2              placed, 10,390.1 um2
Hold buffers in the layout         2,583                             5,101
Clock tree                         482 buffers, no dummy load,       682 buffers, 240 dummy loads,
                                   1,357 clock gates                 1,458 clock gates
Routing, DRC, LVS                  0 violations, 0 in the judged     the same
                                   rules, pass (traced)
Wire                               1,054,681 um, 952,818 vias        1,099,179 um, 1,007,132 vias
Grid share of M6 and M7            21.53% and 18.34%                 21.53% and 18.34%
SLVT share                         14.47%                            14.24%
Hand-off views                     read back within 35.8 ps          read back within 37.0 ps
=================================  ================================  ================================

The function is release 1.1's: the RTL, the bench and its figures (hit latency at most 6 cycles, shootdown latency at most 5, no lookup or snoop shortfall, 48 imprecise shootdowns on the workload), coverage (100% of lines and branches) and mutants (29 of 30, and 18 of 20 in the control logic) are unchanged.

Changes since release 1.1
-------------------------

Only the tree stage changed, by four settings, each justified by a line of run 24's breakdown of release 1.1's power and cells:

* Each SRAM is clocked by a ``BUFx12`` of its own from the net two levels above its nearest leaf (``CLOCK_SRAM_LEVELS`` 2).
  Clocked from a leaf, the SRAMs needed 2,493 hold buffers on their write data at release 1.1's tree stage, since their models hold every input 50 ps; clocked two levels up, where run 27's clock report at SS has their clock pins at 197.2 to 262.2 ps against the gated flops' 251.6 to 323.3 ps, they need almost none, and every SRAM input had over 224 ps of setup slack at SS.
  Run 26 made this change alone and signed off at 77.74 mW, 10,159.7 um2 and 2,752 hold buffers.
* Clock-gate clusters of fewer than 8 registers are left uncut within 32 um (``CLOCK_GATE_MIN_SINKS`` 4, ``CLOCK_GATE_MERGE_SPAN`` 32), which gives 1,357 gates instead of 1,458.
  Release 1.1 split 663 gates to fewer than 4 registers each, whose leaf-buffer share took 2.44 mW to gate registers whose clock pins take 0.05 mW.
* The tree builder takes up to 8 clock gates on a leaf (``-macro_clustering_size 8``) instead of its 4, which halves the leaves of the gates' tree, and it puts in no dummy loads (``-dont_use_dummy_load``).
  The tree has 482 buffers instead of 682, and sign-off's clock group fell from 10.28 to 8.17 mW.
* Run 25 had made the last two changes with no span bound on the merged clusters, and one dependency row's gate then drove 6 registers over 157 um, at 258.8 ps of clock slew; the 32 um bound holds the worst clock-pin slew at 33.6 ps at TT.

The targets of this release and how far each got:

==========================  ===============  ===============  ==================================================
Target                      Release 1.1      Release 1.2      Verdict
==========================  ===============  ===============  ==================================================
Power at TT, at most        78.01 mW         75.50 mW         met, by 0.002 mW (75.498 mW). Outside the macros
75.5 mW                                                       it fell by 9.9% (25.15 to 22.66 mW), short of the
                                                              10% that the target was set from.
Hold buffers, at most       5,101            2,583            missed; the three attempts are below
1,500
Cell area, at most          10,390.1 um2     10,041.4 um2     missed; the three attempts are below
9,870 um2
Shift-mode setup at SS, at  +2.3 ps          +25.5 ps         met
least release 1.1's
==========================  ===============  ===============  ==================================================

Attempts at the hold-buffer target, each from run 22's placement (runs 24 to 27):

* Scan groups ordered by clock arrival, latest first, so that each hop between leaves launches late and captures early (run 24, trial 2): the scan-input buffers fell from 735 to 318 at the tree stage, but the scan wires grew by half and global route added 1,370 more slew buffers than it saved, so it was dropped.
* SRAMs clocked two levels up (run 26): 5,101 to 2,752, signed off.
* Fewer, merged clock gates and no dummy loads on top (runs 25 and 27): 2,767 (run 25, not signed off) and 2,583 (run 27).

What limits it: 1,921 of run 27's 2,583 buffers were inserted at the tree stage, 496 at global route and 166 by the ECO.
Of the 2,583, 1,099 end their chain on a scan input, 345 on a flop's data input and 18 on an SRAM input, and most of the rest on repair buffers and inverters ahead of flops, so the scan hops between leaves are now the main cause.
The tree stage repairs hold to 10 ps on top of the SDC's 10 ps of uncertainty; run 24's correlation figure (the skew of a scan hop moves by at most 5.8 ps on 99% of hops from placement to sign-off) allows a smaller margin there, and run 24's trial 13, at 6 ps, ended global route with 2,009 instead of 2,417, since global route's own 10 ps repair put back 266 of the 674 saved; it was not routed or signed off, and at run 27's ECO count it would still hold some 2,180.

Attempts at the area target:

* Run 25 (merged gates with no span bound): 9,960.6 um2, but not signed off.
* Run 26 (SRAMs two levels up): 10,159.7 um2.
* Run 27 (release 1.2): 10,041.4 um2.

What limits it: the changes reach only the tree stage and what follows it, while the 5,092 placement repair buffers (526.3 um2) are inserted before it; the 1,694 long-wire buffers of global route take 298.5 um2 and the 1,357 clock gates, all ``ICGx5``, 435.3 um2 (run 27's breakdown). Sizing the gates for their load went only as far as ``ICGx2`` for clusters of up to 4 registers, in run 25, which was not signed off; release 1.2 has none.

Threshold voltage by slack was tried after the release settings were fixed: swapping SLVT logic cells with setup to spare back to LVT saved 0.196 mW on release 1.1's layout by sign-off's own inputs (run 24), and 0.188 mW in the ECO on run 26's routed database (run 28), where sign-off read setup at SS 25.4 ps lower in func mode and 9.4 ps lower in shift mode. It is in the flow but off (``ECO_VT_RECOVER_MARGIN`` 0).

Thin margins
------------

============================  ==============  ========================================================
Figure                        Run 27          Where it is thin
============================  ==============  ========================================================
Power at TT on the workload   75.498 mW       0.002 mW under this release's own target of 75.5 mW.
                                              The activity comes from the bench's workload run, and
                                              the SRAMs' power rests on their Liberty views and the
                                              added per-macro figures.
Hold at FF                    +8.9 ps         A fill stage's beat register to another. The ECO
                                              repairs hold to 10 ps at its extraction, which reads
                                              hold at FF up to 2.8 ps above sign-off (the Flow
                                              notes, section The ECO).
Insertion delay at SS         323.3 ps        26.7 ps under the 350 ps cap; global route's estimate
                                              of the same sink moved by some 20 ps with the routes
                                              alone (run 24, trials 10 and 12).
============================  ==============  ========================================================

Known limitations
-----------------

* Release 1.1's limitations stand (below), but for the hold buffers, dummy loads and power, which are now 2,583, none and 75.50 mW, of which the macros take 52.84 mW.

Release 1.1
===========

Release 1.1 hands over the block as run 23 in the Runs record built it, from a clean checkout of ``c146f10`` with an empty build folder on 8 threads: the RTL of ``a6f57c1``, the flow to GDS on ASAP7 with the metal stack cut to M1 to M7, and the hand-off views that the same ``make signoff`` built and read back.
The README names the release commit and the verdicts of both sign-off runs on that build.

What is signed off
------------------

The block is signed off.
On run 23's build, ``make signoff SIGNOFF_RECORD=--record`` printed::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/pwc.toml --release`` printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passes (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so does the read-back check of the hand-off views.
The pending list is empty.
``make signoff`` took 163 min 11 s and the ``--release`` run 20 min 50 s, on 8 threads each.
The figures equal those of runs 21 and 22, so none moved, and the ``--release`` run's record check passed against ``runs/signoff.csv``.
The commit that records release 1.1 on main after ``c146f10`` changes only records and documents.

==================================  ==================================================
Figure                              Run 23
==================================  ==================================================
Setup slack at SS, func and shift   +31.8 and +2.3 ps (TT +126.0 and +95.2, FF +147.4
                                    and +143.0)
Hold slack at SS, TT and FF         +25.1, +17.6 and +6.9 ps, both modes
Insertion delay at SS               320.9 ps to the dependency SRAM (limit 350)
Clock-pin slew at TT                37.07 ps (limit 60)
Port-register spread at SS          30.9 ps (limit 58.8)
Data-net slew                       within at every corner, worst 313.0 ps at FF
Hit latency, shootdown latency      6 and 5 cycles (limits 8 and 6)
Lookup and snoop shortfall          0 and 0
Coverage of lines and branches      100% and 100%
Mutants caught                      29 of 30, and 18 of 20 in the control logic
Cells                               60,784 synthesized, 71,046 placed, 10,390.1 um2
Outline                             die 264.9 x 178.2 um, 47,209.5 um2; core 260.7 x
                                    173.9 um
Routing, DRC, LVS                   0 violations, 0 in the judged rules, pass (traced)
Static IR drop                      VDD 2.17%, VSS 2.16% at 78.01 mW
Power at TT on the workload         78.01 mW, of which macros 52.86, clock 10.28 and
                                    leakage 1.69
Grid share of M6 and M7             21.53% and 18.34%
SLVT share                          14.24%
Hand-off views                      read back within 37.0 ps of the block
==================================  ==================================================

Changes since release 1.0
-------------------------

Release 1.0 was run 11, which missed setup at SS by 171.1 ps, hold by about 52 ps, the insertion delay by 104.5 ps and the port-register spread by 0.2 ps.
Each change below was made for a figure of a run, and the runs are described in the Runs record.

The RTL changed in five steps, listed with their reasons in the Specification, section RTL freeze:

* ``09b8599`` reads the L6 row's slot valid bits and imprecise flag one cycle ahead, and writes a response's group into the free slot whether it pushes or not (run 11, -171.1 ps at SS through two 256-way row selects).
* ``f020e95`` forms the L5 response's bit of the shootdown mask from registers, gated last by a found flag (run 12, -134.1 ps at SS from the entry compares to ``s4_mask``).
* ``c60a5a5`` reads the L6 row's groups in two steps and registers the L5 response's group and hit flag in S4 (run 13, -50.0 ps at SS through the 256-way select to ``l6_groups``).
* ``5dcaa4f`` assigns the way-ordered view of the rows' groups slot by slot, the same logic, because Icarus Verilog does not take a whole unpacked array's assignment (run 15's reset X check).
* ``a6f57c1`` has the drain and S3 registers take the merged row's pending slots and decode them after the edge (run 15, -29.0 ps at SS to ``drain_merge`` and ``s3_merge``). It undoes ``4cf40a0``, whose three row selects took synthesis from 60,672 to 73,454 cells in run 18.

The bench passes on each step with the same figures (hit latency at most 6 cycles, shootdown latency at most 5).

The flow changed as follows:

* The clock gates are split into one ICGx5 for each cluster of at most 16 registers within 24 um, the tree is built on the clock ports' nets only, of SLVT buffers and gates, and the SRAMs are hung on leaves of their own (runs 12 to 14); the latest sink at SS went from 454.5 ps in run 11 to 320.9 ps in run 23.
* The tree repair hook hangs on a leaf every register that the tree builder leaves on a branch net, and every clock pin that it leaves on no net (runs 13 to 16), as the Flow notes, section The clock tree, describe.
* The scan chains are regrouped by leaf net once the tree is built, and ``scan_en`` is timed in shift mode within one core period (run 11's hold misses on hops between branches, and its 10 ns bound on ``scan_en``).
* Global routing repairs slew, setup to 40 ps and hold twice, after each reroute (runs 11, 13 and 14).
* The ECO on the routed database swaps the logic cells of paths that miss setup by 10 ps at its extraction to their SLVT twins, which move no cell and no wire, repairs slew and capacitance with a halfway buffer on any net that the repair leaves over the limit, repairs hold to 10 ps, and routes the changed nets (runs 15, 19 and 21).
* The Liberty views are written without the inputs' driving cells, which the model writer counted into every arc.

The checks and records changed as follows:

* ``make -n signoff`` no longer runs the sign-off command.
* The floorplan check's placed utilization leaves out filler, decap and tap cells (56.1% on run 23 instead of 85.0%).
* The clock report counts the hold buffers in module scopes as well (5,101 on run 23, where 2,137 were reported before).

Thin margins
------------

============================  ==============  ========================================================
Figure                        Run 23          Where it is thin
============================  ==============  ========================================================
Setup in shift mode at SS     +2.3 ps         ``scan_en`` to the scan-enable pins of the clock gates.
                                              The flow times ``scan_en`` against the core clock, so
                                              its repair and the ECO's swap see this path, but no cell
                                              on it was left to swap.
Hold at FF                    +6.9 ps         ``u_array_pipe/update_row[171]`` to the duplicate tag
                                              SRAM's write data, whose model holds 50 ps. The ECO
                                              repairs hold to 10 ps at its extraction, which reads
                                              hold at FF up to 2.8 ps above sign-off (the Flow
                                              notes, section The ECO).
============================  ==============  ========================================================

Known limitations
-----------------

* The limitations of the design that the Specification lists in its section Known limitations, among them no fairness between re-issued walks, a latency bound that holds only after a storm of snoops ends, and 41 to 48 imprecise shootdowns on the workload, each of which drops all 64 set groups of the L2 TLB, about 91% of them needlessly (the README, section Imprecise shootdowns).
* The design is 60,784 synthesized cells against the plan's 48,000.
* The clock ratio: the ``clk`` period must be at most the ``hclk`` period (the Specification, section Transfer to clk).
* The SRAMs have typical models only, so their timing is the same at every corner, and the Liberty views cover func mode only (the Integration notes, section Hand-off views).
* ASAP7 has no LVS deck and no antenna rules, so LVS is traced from the GDS to the cells' pins, and antenna is not checked.
* 5,101 hold buffers and 240 dummy loads of the clock tree are in the layout, and the power at TT on the workload is 78.01 mW, of which the macros take 52.86 mW.

Release 1.0
===========

Release 1.0 hands over the block as run 11 in the Runs record built it: the RTL of ``c6c5de1``, the flow to GDS on ASAP7 with the metal stack cut to M1 to M7, and the hand-off views that ``make views`` builds from run 11's final database.
The README names the release commit and the verdicts of the sign-off runs on it.

What is signed off
------------------

Nothing is signed off: only the verdict SIGNOFF PASS of the ``signoff`` command signs the block off, and release 1.0 does not reach it.

What passes
-----------

These sign-off checks pass on run 11: design, bench, coverage, mutants, rtl, equiv, gatesim, structure, crossings, placement, size, grid, macros, routing, drc, lvs, parasitics, corners, power, ir, exceptions, constrained and goals.
The own checks of floorplan, grid share, SLVT share, GDS layers, scan shift and reset X pass.
The read-back check of the hand-off views passes on pins, directions, the abstract, the GDS and clock-to-output, and fails on one setup figure (below).

==================================  ==================================================
Figure                              Run 11
==================================  ==================================================
Hit latency, shootdown latency      6 and 5 cycles (limits 8 and 6)
Lookup and snoop shortfall          0 and 0
Coverage of lines and branches      100% and 100%
Mutants caught                      30 of 30, and 18 of 20 in the control logic
Outline                             die 264.9 x 178.2 um, 47,209.5 um2; core 260.7 x 173.9 um
Routing, DRC, LVS                   0 violations, 0 in the judged rules, pass (traced)
Static IR drop                      VDD 2.75%, VSS 2.41% at 79.25 mW
Grid share of M6 and M7             21.53% and 18.34%
Clock-pin slew at TT                37.6 ps
==================================  ==================================================

What is open
------------

==============================  ============================================================================
Item                            Run 11
==============================  ============================================================================
Setup at SS                     -171.1 ps on 933 endpoints, the dependency rows' group registers
Hold                            -50.2, -52.6 and -52.3 ps at SS, TT and FF, scan hops between split gates
Insertion delay at SS           454.5 ps against 350 ps (own check)
Port-register spread at SS      59.0 ps against 58.8 ps, 5 of 1,679 registers
Data-net slew                   255 pins over 320 ps at SS, on long nets of the placement buffer trees
Constraints                     a 10 ns bound on ``scan_en``, over one core period
Hand-off views                  the SS Liberty view's setup at ``scan_en``, 66.5 ps under the block's, over the
                                check's 50 ps tolerance
==============================  ============================================================================

Each item stands in the pending list of the sign-off configuration, with its cause and the attempts made, and the record of run 11 gives the worst paths and what to change next.
The block closes timing at TT and FF, and in shift mode at every corner, but not in func mode at SS.

Known limitations
-----------------

* The limitations of the design that the Specification lists in its section Known limitations, among them no fairness between re-issued walks, a latency bound that holds only after a storm of snoops ends, and 41 to 48 imprecise shootdowns on the workload, each of which drops all 64 set groups of the L2 TLB.
* The clock ratio: the ``clk`` period must be at most the ``hclk`` period (the Specification, section Transfer to clk).
* The Liberty views cover func mode only, read up to 43 ps optimistic against the block's own timing at SS, and the SRAMs have typical models only (the Integration notes, section Hand-off views).
* The hold ECO on the routed database (``make eco``) repairs hold, but its detailed route does not converge, so the flow leaves it out.
* ASAP7 has no LVS deck and no antenna rules, so LVS is traced from the GDS to the cells' pins, and antenna is not checked.
