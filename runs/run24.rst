=========================================================
Run 24: where run 22's power goes, and tree-stage trials
=========================================================

Run 24 reads run 22's final database for its power and cells by cause, and then tries changes to the clock tree stage on run 22's placement, each judged at the tree stage and the best at global route.
Every trial starts from run 22's placed database (``3_place.odb``, the same sha1 as runs 19, 22 and 23) in a worktree of its own, on 4 threads (3 for trials 5, 7 and 8).
A replay of run 22's tree stage on 4 threads wrote run 22's database byte for byte (sha1 ``232da35dbccd``), so the tree stage does not depend on the thread count and the trials compare with run 22 directly.

Power and cells by cause
========================

The breakdown loads what sign-off's power check loads on run 22's final database (TT Liberty, TT parasitics, the port loads and the workload's activity) and takes each instance's power from ``sta::instance_power``, the call that the check makes.
Every one of the 180,100 instances matches sign-off's instance table, and the total is sign-off's 78.011 mW.
It is the sum of the instances, 53.611 mW, and the 24.400 mW that sign-off adds for the SRAMs (2.4, 2.0 and 1.2 mW an instance).
The clock cells are found by walking the clock nets from the ``clk`` and ``hclk`` ports through buffers, inverters and clock gates, and each cell is counted once, in the first row that takes it.

========================================  =======  ==========  ===========================  ============  ==========
Cause                                       Cells  Area (um2)  Switching and internal (mW)  Leakage (mW)  Total (mW)
========================================  =======  ==========  ===========================  ============  ==========
Clock tree buffers and inverters              682       159.1                        8.555         0.024       8.579
Clock tree dummy loads (``clkload*``)         240        27.0                        0.174         0.001       0.176
Clock gates (ICGx5, SLVT)                   1,458       467.7                        1.456         0.072       1.528
Registers on the free-running clock         2,427       884.7                        2.592         0.006       2.598
Registers behind a clock gate               9,285     3,384.3                        3.127         0.027       3.154
Hold buffers (``hold*``)                    5,101       371.9                        0.489         0.004       0.493
Placement repair buffers (``place*``)       5,092       525.3                        3.175         0.016       3.192
Long-wire buffers (``wire*``)               1,956       349.7                        1.105         0.010       1.115
Slew buffers (``load_slew*``)                 300        63.4                        0.104         0.003       0.106
Input port buffers (``input*``)               496        36.3                        0.458         0.000       0.458
Output port buffers (``output*``)             300        21.9                        0.059         0.000       0.059
Timing rebuffers (``rebuffer*``)               38         4.4                        0.007         0.001       0.008
Load split buffers (``split*``)                 1         0.1                        0.000         0.000       0.000
Cloned buffers (``clone*``)                    12         3.0                        0.000         0.000       0.001
ECO slew buffers (``eco_slew_buffer_*``)        3         0.6                        0.004         0.000       0.004
Scan port buffers (``scan_*_buffer_*``)        32         2.3                        0.002         0.000       0.002
Other logic, SLVT                           7,495       782.5                        0.974         0.072       1.046
Other logic, LVT                           36,128     3,305.9                        2.601         0.030       2.631
Other logic, RVT                                0         0.0                        0.000         0.000       0.000
Tap, decap and filler cells               109,043    13,104.5                        0.000         0.000       0.000
SRAM macros, by their Liberty                  11    15,050.3                       27.043         1.418      28.461
SRAM macros, sign-off's added power                                                 24.400                    24.400
Total                                     180,100    38,545.0                       76.325         1.685      78.011
========================================  =======  ==========  ===========================  ============  ==========


* The clock tree's 682 buffers are all ``BUFx12_ASAP7_75t_SL``.
  The tree builder puts the clock gates on its macro tree and clusters them at most 4 to a leaf, so 364 leaf buffers drive 1,454 gates, where a register leaf drives about 10 registers.
  The tree to the gates and 9 SRAMs takes 5.28 mW, and the register trees 3.28 mW.
* 663 of the 1,458 clock gates drive fewer than 4 registers (325 drive one).
  With their share of the leaf buffers they take 2.44 mW, to gate registers whose clock pins take 0.05 mW.
  The dependency rows' 256 gates became 870 copies, 553 of them under 4 registers.
* The gates' enables are high under 10% of cycles for 1,205 gates (6,834 registers), 10 to 50% for 105 (966) and 50 to 90% for 148 (1,485), and over 90% for none.
* Of the 2,427 registers on the free-running clocks, 1,806 change in under 1% of cycles, and their clock pins take 1.83 mW (``u_dep``'s slot valid, imprecise and spent flags, 1,024 of them).
* Each SRAM's Liberty view charges its clock pin on every edge whatever ``ce_in`` is, 2.29 mW a macro, while ``ce_in`` is high 55 to 71% of cycles.
* The SLVT cells are 14.2% of the standard cells and leak 68% of their 0.267 mW, while the macros leak 1.418 mW of the 1.685 mW.

Hold buffers by what they pad
=============================

Run 22 holds 5,101 hold buffers (the Flow notes, section Hold buffers, give the count for each stage).
2,493 of the 4,327 that the tree stage inserted pad the write data of the data SRAMs, against 735 on scan inputs and 727 on flop data inputs.
The SRAM models hold every input 50 ps at each corner (55 ps with the derate), and the tree clocked each SRAM from a leaf of the same level as the registers that drive its write data, so each write-data bit needed about 2.6 ``BUFx2``.
The tree stage's hold repair does not cover only a skew that routing will change.
On the 11,693 scan hops, the clock skew from launch to capture at FF moves from the tree stage's placement parasitics to sign-off's by +0.3 ps on average (standard deviation 2.1 ps), by at most 5.8 ps on 99% of hops and by at most 23.0 ps on any.

Trials at the tree stage
========================

======  ===================================================  ==============  ===============  =============
Trial   Change from run 22                                   Hold buffers    Setup TNS / WNS  Clock power
                                                             at the tree     (ps) at the      (mW, estimate)
                                                             stage           tree stage
======  ===================================================  ==============  ===============  =============
0       none, run 22's tree stage on 4 threads               4,327           -282.0 / -31.1   13.93
1       each SRAM clock pin on the net one level above its   4,052           -278.4 / -33.2
        leaf
2       each scan segment's leaf groups in order of clock    3,697           -293.9 / -31.9
        arrival, latest first
3       each SRAM clocked by a buffer of its own from the    1,738           -221.8 / -24.9
        net two levels above its leaf
4       trials 2 and 3                                       1,156           -31.4 / -4.7
5       trial 4, clock gate clusters of fewer than 8         980             -778.1 / -22.6
        registers not cut for span, ``ICGx2`` for clusters
        of up to 4, no dummy loads, up to 8 gates a leaf
6       trial 3 and trial 5's tree changes                   1,973           -774.1 / -22.6
7       trial 6 without the ``ICGx2`` gates                  1,972           -774.1 / -22.6   11.16
8       trial 7 with the tree builder's 4 gates a leaf       2,227           -23.4 / -3.8     12.24
9       trial 7, with clusters left uncut only within 48 um  1,968           -1033.9 / -35.6  11.39
======  ===================================================  ==============  ===============  =============

The clock power column is OpenSTA's clock group at TT on the tree stage's database, with placement parasitics and the default activity, so it compares trials with each other and not with sign-off's figure.

* Trial 1 took the data SRAMs' hold buffers from 2,493 to 1,584, but the 25 fF SRAM pin on the upper net slowed that net's other leaves, and the buffers on scan and data inputs rose by 611.
* Trial 3 gives each SRAM a ``BUFx12`` of its own on the net two levels up, which clocked the SRAMs about 35 ps earlier at SS by the tree stage's estimate (123.8 to 142.4 ps on trial 4, against 155.9 to 179.3 ps) without loading the upper net.
  The write-data buffers fell to 106, and setup improved too, since the SRAMs' reads launch earlier: every SRAM input had at least 224 ps of setup slack at SS in run 22, so none of them is near its limit.
* Trial 2 cut the scan-input buffers from 735 to 318, but it lengthened the scan wires by half (half-perimeter 120.6 to 181.6 mm on trial 4), and on trial 4 global route then added 3,183 slew buffers in 1,061 nets against run 22's 1,813 in 710.
  It costs more cells than it saves, so it was left out after trial 4.
* Trials 5 to 7 split 297 gates into 999 copies instead of 1,458, and trial 5's tree has 469 buffers and no dummy loads, against 682 and 240.
  The gates' larger clusters and leaves move the gated clocks by a few ps, so the scan-input buffers rise (1,271 on trial 6, against 795 on trial 3).
  ``ICGx2`` made no difference (trial 7), and the tree builder's own 4 gates a leaf (trial 8) costs 1.1 mW of clock power and 255 hold buffers, though it reads setup at the tree stage at -23.4 ps of TNS against -774.1 ps.
* The setup misses at the tree stage are repaired at global route, where trial 6 ends at +32.1 ps (below).

Trial 6 at global route
=======================

==========================================  ==============  ==============
Figure at global route                      Run 22          Trial 6
==========================================  ==============  ==============
Wire length                                 1,225,486 um    1,215,255 um
Overflow                                    0               0
Slew buffers, first repair                  1,813 in 710    1,703 in 719
                                            nets            nets
Setup WNS after repair (40 ps margin)       +28.2 ps        +32.1 ps
Hold WNS after repair                       -2.3 ps         -2.6 ps
Hold buffers in the database                4,917           2,638
Clock power (mW, estimate as above)         13.83           11.09
Standard cells, area                        70,790,         67,427,
                                            10,362.1 um2    9,938.5 um2
==========================================  ==============  ==============

Both runs end global route at -2.3 and -2.6 ps of hold on the same fill stage input (``g_pair[3].u_fill_stage/beat[66]``), which the ECO repairs on the routed parasitics.
Trial 6's hold buffers are now mostly on scan inputs (1,583 of 2,638), since the data SRAMs need few.

Trial 9 at global route
=======================

Run 25 failed on the clock slew of trial 6's uncut clusters (its record), so trial 9 cuts a cluster of fewer than 8 registers beyond 48 um (``CLOCK_GATE_MERGE_SPAN``) and leaves out the ``ICGx2`` gates.
The clock report on the global route databases, with parasitics estimated from global routing, read trial 6's worst clock-pin slew at 294.9 ps at TT, where sign-off read 258.8 ps on run 25, so the estimate there serves to judge the clusters.

==========================================  ==============  ==============
Figure at global route                      Trial 6         Trial 9
==========================================  ==============  ==============
Clock gates                                 999             1,232
Wire length                                 1,215,255 um    1,195,570 um
Setup WNS after repair (40 ps margin)       +32.1 ps        +36.3 ps
Hold WNS after repair                       -2.6 ps         +7.6 ps
Hold buffers in the database                2,638           2,537
Clock-pin slew at TT (estimate)             294.9 ps        70.2 ps
Latest gated flop at SS (estimate)          454.0 ps        372.9 ps
Port-register spread at SS (estimate)       18.7 ps         29.2 ps
Clock power (mW, estimate as above)         11.09           11.31
Standard cells, area                        67,427,         67,490,
                                            9,938.5 um2     9,989.1 um2
==========================================  ==============  ==============

Trial 9's worst clock-pin slew, 70.2 ps at TT on ``u_dep/g_row[143].g_slot[0].group_stored[4]``, is still over the specification's 60 ps, and its latest gated flop over the 350 ps cap by this estimate, so 48 um is too long for a dependency row's cluster.
Trial 9 was not routed.

Trials 10 to 12 at global route
===============================

Trials 10 to 12 keep trial 9's SRAM clocking (2 levels up), its 8 gates a leaf and its lack of dummy loads, and bound the clusters left uncut more tightly.
Each ran from run 22's placement to global route on 3 threads, and each figure below is global route's estimate (the clock report and the clock power estimate on the global route database, the shift-mode check of ``scan_en`` with sign-off's shift-mode constraints at SS, parasitics from the global routes).
Run 22's column is its own global route database read the same way.

* Trial 10 leaves clusters of fewer than 8 registers uncut within 32 um.
* Trial 11 cuts every cluster at 24 um, as release 1.1 does, so it shows what the 8 gates a leaf and the missing dummy loads do alone.
* Trial 12 is trial 10 with ``scan_en`` bounded 30 ps tighter than shift mode bounds it, from the tree stage on, since ``scan_en``'s path to a clock gate's test enable was release 1.1's worst in shift mode (+2.3 ps at SS at sign-off, +28.7 ps here).

==========================================  ==============  ==============  ==============  ==============
Figure at global route                      Run 22          Trial 10        Trial 11        Trial 12
==========================================  ==============  ==============  ==============  ==============
Clock gates                                 1,458           1,357           1,458           1,357
Tree buffers, dummy loads                   682, 240        482, 0          495, 0          482, 0
Wire length                                 1,225,486 um    1,190,729 um    1,187,340 um    1,189,895 um
Setup WNS after repair (40 ps margin)       +28.2 ps        +22.7 ps        +25.9 ps        +30.2 ps
Hold WNS after repair                       -2.3 ps         -7.2 ps         +0.2 ps         +2.3 ps
Shift mode, ``scan_en`` at SS               +28.7 ps        +44.5 ps        not read        +51.9 ps
Hold buffers in the database                4,917           2,417           2,326           2,630
Clock-pin slew at TT                        39.4 ps         36.5 ps         37.2 ps         41.0 ps
Latest sink at SS                           335.1 ps        354.9 ps        353.3 ps        374.0 ps
                                            (macro)         (gated flop)    (gated flop)    (gated flop)
Port-register spread at SS                  25.9 ps         35.6 ps         23.1 ps         23.6 ps
Clock power (mW, estimate as above)         13.83           11.69           12.04           11.69
Standard cells, area                        70,790,         67,474,         67,518,         67,669,
                                            10,362.1 um2    10,019.8 um2    10,054.9 um2    10,033.7 um2
==========================================  ==============  ==============  ==============  ==============

* The 32 um bound holds the merged clusters' slew: trial 10's worst clock-pin slew, 36.5 ps at TT, is below run 22's, where trial 9's 48 um read 70.2 ps.
* The latest sink is the same gated flop in trials 10 to 12, ``u_array_pipe/reserve_row[185]``, which run 22 clocks at 331.9 ps.
  With 8 gates a leaf the leaf buffer ``clkbuf_leaf_103_clk`` lies about 84 um from its parent ``clkbuf_4_14__f_clk``, and that branch read 83.8 ps in trial 10 and 102.4 ps in trial 12, whose tree cells stand where trial 10's do (their positions were compared in the tree stage and global route databases); only the branch's global route differs.
  So the latest sink's estimate moves by some 20 ps with the global routes alone, and trial 12's 374.0 ps is over the specification's 350 ps by this estimate.
  Run 22's latest sink read 335.1 ps here and 320.9 ps at sign-off, run 25's 454.0 and 427.5.
* Trial 12's tighter bound on ``scan_en`` gained 7.4 ps on its shift-mode path over trial 10 and added 213 hold buffers.
* Trial 10's settings are main's flow since ``0eef79b``; trials 11 and 12 were not routed.

Threshold voltage by slack on run 22's layout
=============================================

The layout's SLVT cells were swapped back to LVT where timing allows, on sign-off's own inputs, with no change to the layout, since an ASAP7 cell and its twin of another threshold voltage have one outline and one set of pins.
At SS, with sign-off's func-mode constraints and ``scan_en`` timed to shift mode's bound, every SLVT logic cell (registers, latches, clock gates and clock-network cells left out) whose pins all had at least 60 ps of setup slack was swapped, and then the swapped cells on any path under 25 ps were put back, until no path under 25 ps held one.

* Of 24,263 SLVT cells, 14,147 are filler and decap cells, which hold no timing and take no power in sign-off's report, and were left as they are.
  Of the other 10,116, 2,140 are clock gates and tree buffers, which the swap leaves alone, and 7,379 of the 7,976 logic cells had 60 ps on every pin; 543 were put back in three rounds, and 6,836 stayed LVT.
* Setup at SS stayed at +2.3 ps (the ``scan_en`` path, which holds no swapped cell), hold at SS at +25.1 ps, and no pin went over its slew limit at SS or FF (worst slew slack 17.8 ps at SS and 7.0 ps at FF, unchanged).
  Hold at FF went from +6.9 to +7.7 ps, since LVT cells are slower.
* Sign-off's power inputs at TT (its Liberty, parasitics, port loads and the workload's activity) read the standard cells and the SRAMs' Liberty at 53.609 mW before and 53.413 mW after: -0.196 mW, of which -0.061 mW is leakage and -0.123 mW internal power.
  On sign-off's total of 78.01 mW that is 0.25%.

So threshold voltage by slack is safe on this layout but worth about 0.2 mW, as the breakdown above foretold (the SLVT cells leak 0.18 mW in all).
The swap was read in these sessions only and was not written to any database, and the flow does not make it.

Trial 13: a smaller hold margin at the tree stage
=================================================

Trial 13 is release 1.2's flow (trial 10's settings) with the tree stage's hold margin at 6 ps instead of 10 (``HOLD_SLACK_MARGIN``), from run 22's placement to global route on 4 threads; global route and the ECO keep their 10 ps.
The correlation figure above (a scan hop's skew moves by at most 5.8 ps on 99% of hops from placement parasitics to sign-off's) is what the smaller margin rests on.

==========================================  ==============  ==============
Figure at global route                      Trial 10        Trial 13
==========================================  ==============  ==============
Hold buffers after the tree stage           1,921           1,247
Of which end on scan inputs, flop data      803, 343        412, 276
Hold buffers after global route             2,417           2,009
Of which end on scan inputs, flop data      1,050, 344      858, 285
Setup WNS after repair (40 ps margin)       +22.7 ps        +32.6 ps
Hold WNS after repair                       -7.2 ps         +4.8 ps
Shift mode, ``scan_en`` at SS               +44.5 ps        +50.4 ps
Latest sink at SS                           354.9 ps        344.1 ps
Clock-pin slew at TT                        36.5 ps         36.0 ps
Port-register spread at SS                  35.6 ps         35.6 ps
Wire length                                 1,190,729 um    1,187,925 um
==========================================  ==============  ==============

The tree stage inserted 674 fewer hold buffers, and global route's repair, at its 10 ps margin on global route's estimate, put back 266 of them, so trial 13 ends global route with 408 fewer.
By run 27's ECO (166 added), that would leave some 2,180 in the layout, still over the 1,500 of release 1.2's target.
Trial 13 was not routed or signed off, so its hold at sign-off is not known.
