===============================================================
Run 29: the dependency drain under the workload, and its change
===============================================================

Run 29 measures why the workload sends imprecise shootdowns, chooses a change to the dependency unit from the figures, and judges it on the bench, at synthesis and at placement before any routing.
Every bench figure below comes from ``scripts/dep_probe.sh``, which builds the bench with a probe bound into ``pwc_dep`` (``scripts/dep_probe/pwc_dep_probe.sv``) and counts in the workload's 3,000-cycle measuring window and the first-use run's window.
The probe is not part of the RTL or of the bench that sign-off runs.
Release 1.2's figures come from a checkout of ``0eef79b``, the new ones from ``0504b83``, both with Verilator's seed 1.

The drain under the workload
============================

==============================================  =======================  =======================
Figure, test=workload window                    Release 1.2              ``0504b83``
==============================================  =======================  =======================
Found responses a cycle                         0.650                    0.650
Pushed into a free slot of the row              1,472                    1,807
Duplicates of a pending group                   96                       133
Dropped, because the row was already flagged    334                      0
Rows that went imprecise                        49                       0
Into a spare slot (or duplicate of one)         (none)                   11
Rows with one slot taken, mean and peak         18.4, 41                 35.1, 72
Rows with both slots taken, mean and peak       3.8, 15                  0.9, 6
Drain starts a cycle                            0.395                    0.394
Drains merging one group, two groups            939, 245                 650, 533
Macro cycles: shootdown read, row clear         56, 168                  56, 168
Macro cycles: drain write, drain read, idle     1,184, 1,184, 408        1,183, 1,183, 410
Full rows, cycles to their drain, mean and      46.1, 137                5.1, 66
longest
Full rows drained within 8 cycles               27 of 248                464 of 535
Pending rows, cycles to their drain, mean and   55.5, 216                84.6, 510
longest
Imprecise shootdowns                            48 of 188                0 of 190
==============================================  =======================  =======================

The drain is not short of macro cycles: the macro is idle in 408 of the window's 3,000 cycles, and a drain start is held off by a shootdown read in 30 cycles and by a row clear in 231.
In release 1.2 it is short of merges.
It takes rows in turn, and 939 of its 1,184 visits merge a single group, so a row that fills waits 46 cycles on average for its turn, and 49 rows get a third new group within that wait.
A flagged row then drops every later group until its shootdown, 334 responses in the window.

In the first-use run every row gets a group every 128 cycles, the drain runs at 0.495 rows a cycle, and no row goes imprecise with either RTL.

The choice
==========

Each variant below was run on the whole bench; every run passed with each.

===================================================  ==============  =======================
Drain order and spare slots                          Imprecise,      Full rows, cycles to
                                                     workload        their drain (mean)
===================================================  ==============  =======================
in turn, no spare slots (release 1.2)                48              46.1
full rows first, in turn after 1 drain out of turn   27              14.4
full rows first, in turn after 3                     6               5.3
full rows first, in turn after 7                     8               3.6
in turn after 1, two spare slots                     10              22.5
in turn after 1, four spare slots                    5               29.8
in turn after 3, two spare slots (``0504b83``)       0               5.1
===================================================  ==============  =======================

Taking full rows first makes most visits merge two groups and cuts the wait of a full row to a few cycles, but the guard that bounds every row's wait costs some of that when it comes after every drain out of turn.
With full rows first alone, 6 to 8 rows still go imprecise, each within 12 cycles of filling, one of them at the very edge where its drain started.
Two spare slots take those groups.
A spare slot is taken by the drain at its read, one edge after the row's own slots, so a group that reaches a row at its drain's start is kept too.
The guard after three drains out of turn bounds a row's wait at 1,028 drain starts (the Specification, section Sizes and margins).

Synthesis and placement
=======================

The flow was run to placement from ``0504b83`` in a build of its own on 4 threads, with release 1.2's tree stage and settings (15 min 25 s).

=========================================  ===============  ===============
Figure                                     Release 1.2      ``0504b83``
                                           (run 27)
=========================================  ===============  ===============
Cells synthesized, of them in ``u_dep``    60,795, 28,870   62,527, 30,602
Cell area at synthesis                     22,699.7 um2     22,900.1 um2
Design area after placement                24,270 um2       24,577 um2
Setup at placement (SS, ideal clocks),     -0.56, -2.34 ps  -4.66, -4.66 ps
worst and total
=========================================  ===============  ===============

The change adds 1,732 cells, all in the dependency unit: the second row select of 256 full flags, the spare slots with their compares, and the wider push decision.
Placement's worst path is release 1.2's, from ``u_snoop/count_snoop_hit`` through the merge row's choice to ``u_dep/drain_slot_group``, 4.1 ps worse, and no path of the new logic is among the worst.
It is within 5% of the period (58.8 ps), so the change went on to routing.

Global route
============

Both RTL versions were taken through the tree stage and global route in builds of their own, on 4 threads, with release 1.2's settings.

=============================================  ===============  ===============  ===============
Figure at the end of global route              Release 1.2      ``0504b83``      ``15043d0``
                                               (run 27)
=============================================  ===============  ===============  ===============
Setup at SS after the tree stage's repair      -1.1 ps          -24.3 ps         -37.5 ps
Setup at SS, worst                             +22.7 ps         -172.2 ps        +32.1 ps
Hold, worst                                    -7.2 ps          -3.4 ps          +4.7 ps
Hold buffers, tree stage and global route      1,921 and 496    1,371 and 249    1,920 and 106
Wire, global route                             1,190,729 um     1,250,525 um     1,174,069 um
Overflow                                       0                0                0
=============================================  ===============  ===============  ===============

On ``0504b83`` global route's repair put 1,567 buffers on slew violations, and legalizing them moved cells by up to 127 um out of the crowded band of the dependency rows, so the worst path (``g_entry[0].u_entry_match/match`` to ``u_select/rsp_data[69]``) ran across the die and back three times.
Its placement had already put twice as many buffers in ``u_dep`` as release 1.2's (4,210 against 2,064), and global route's setup repair ended at -13.3 ps on ``u_dep/candidate_row``, behind the compare of the two row choices that sat ahead of the candidate's 8-bit choice.
Which of the new paths drew placement's extra buffers was not traced.
``15043d0`` moves that compare beside the choice, and its placement put 2,763 buffers in ``u_dep`` and met setup at SS (0.0 ps worst, 0.0 ps total).
Its worst path after the tree stage runs from ``rd_ready`` across the die to the tracker's read address and back, and global route's repair brought the worst setup to +32.1 ps, above release 1.2's +22.7 ps, so ``15043d0`` is the RTL that run 30 builds.
