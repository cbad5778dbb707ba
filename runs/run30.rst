=========================================================================
Run 30: the candidate for release 1.3, make signoff from a clean checkout
=========================================================================

Run 30 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``ab0f33f`` on 8 threads, every stage from synthesis on, with an empty build folder.
``ab0f33f`` holds the RTL of ``15043d0`` (full dependency rows first and two spare slots, run 29), release 1.2's flow with release 1.2's single-mode ECO, the bench with the dependency cases, and sign-off's extraction with the seven-layer stack's rules file at every corner.
An earlier start from ``56ce66a``, whose ECO timed the two modes as scenes, was stopped during global route, when a trial of that ECO on run 27's routed database crashed in its last extraction session (the Flow notes, section The mode constraints).

The sign-off run printed::

    SIGNOFF FAIL pwc (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The electrical check failed on slew alone:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 290 s
           fail slew/func/SS: 5 pins over; worst g_pair[0].u_fill_stage/beat[173]$_DFF_P_/D 0.4931 ns (at most 0.32), g_pair[1].u_fill_stage/beat[173]$_DFF_P_/D 0.4349 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst g_pair[0].u_fill_stage/beat[173]$_DFF_P_/D 0.4368 ns (at most 0.32), g_pair[1].u_fill_stage/beat[173]$_DFF_P_/D 0.3726 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst g_pair[0].u_fill_stage/beat[173]$_DFF_P_/D 0.4101 ns (at most 0.32), g_pair[1].u_fill_stage/beat[173]$_DFF_P_/D 0.3432 ns (at most 0.32)

The shift mode failed on the same pins.
The ``--release`` run was not made, since the block did not sign off, and ``runs/signoff.csv`` keeps run 27's figures, those of release 1.2.
Synthesis, floorplan, placement and the tree stage gave run 29's figures for ``15043d0``, which ran on 4 threads (setup -37.5 ps after the tree stage, +32.1 ps and hold +4.7 ps after global route's repairs).

Slew
====

The ECO's extraction before the ECO read 25 pins over the slew limit, the worst 782.4 ps at ``place14272/A``, where run 27's had read 13.
The ECO's repair and its halfway buffers mended 20 of them, and its extraction after the ECO read the 5 that sign-off read:

.. code-block:: text

   g_pair[0].u_fill_stage/beat[173]$_DFF_P_/D  320.00  493.11 -173.11 (VIOLATED)
   g_pair[1].u_fill_stage/beat[173]$_DFF_P_/D  320.00  434.91 -114.91 (VIOLATED)
   wire18932/A                           320.00  344.64  -24.64 (VIOLATED)
   u_dep/load_slew14850/A                320.00  328.74   -8.74 (VIOLATED)
   u_dep/flush_shootdown_pending$_SDFF_PN0_/QN  320.00  328.73   -8.73 (VIOLATED)

The first two pins are the loads of ``net14514``, which the ``BUFx3`` placement buffer ``place14515`` drives from 176.9 um to beat registers at 128.1 um and 78.8 um, on the fill data's path from the east edge; the ECO's reading before it was 581.5 ps at the first one.
The other three are the net of ``u_dep/flush_shootdown_pending``, which drives a slew buffer beside it and a long-wire buffer 71 um away.
The ECO repairs slew on the routed parasitics with its 10% margin and then buffers halfway any net that its repair leaves over the limit, but neither step took ``net14514``, and its extraction after the ECO, which reads the routes that the ECO wrote, is not followed by another repair.
The flow stops for no slew violation before sign-off.

.. image:: images/run30_final.png
   :width: 600

.. image:: images/run30_tree.png
   :width: 600

Worst paths
===========

=====  ======  =====  =========  ==========  ====================================================================
Mode   Corner  Check  Slack      Run 27      Path
=====  ======  =====  =========  ==========  ====================================================================
func   SS      setup  +6.6 ps    +39.2 ps    ``u_array_pipe/evict_valid`` to ``u_dep/drain_slot_group[0][0]``
func   TT      setup  +126.7     +126.1      ``hresetn`` to ``hresp``
func   FF      setup  +149.4     +147.3      ``hresetn`` to ``hresp``
shift  SS      setup  +27.8      +25.5       ``scan_en`` to ``u_dep/s4_early[55]``
shift  TT      setup  +125.0     +106.8      the same
shift  FF      setup  +179.3     +148.3      the same
func   SS      hold   +16.5      +28.7       ``scan_in[4]`` to ``u_array_pipe/reserve_row[138]``
func   TT      hold   +13.5      +17.4       ``u_array_pipe/tag_done_walk[0]`` to ``tag_done_walk[4]``
func   FF      hold   +9.5       +8.9        ``fill_data[27]`` to ``g_pair[2].u_fill_stage/beat[27]``
shift  SS      hold   +12.9      +28.7       ``scan_en`` to ``u_array_pipe/fill_done_valid``
=====  ======  =====  =========  ==========  ====================================================================

Run 27's figures were read with the kit's rules file, which reads 5.5% less wire capacitance; with the stack's file run 27's layout read +13.6 ps in func mode and +5.3 ps in shift mode at SS, and +9.3 ps of hold at FF (run 29's sign-off timing on run 27's final database, the Flow notes, section The ECO).

ECO
===

.. code-block:: text

   eco: before slow setup WNS   -50.0 ps TNS    -185.2 ps, hold WNS     7.8 ps TNS       0.0 ps
   eco: before fast setup WNS   113.7 ps TNS       0.0 ps, hold WNS    -1.1 ps TNS      -1.1 ps
   eco: 106 cells swapped to SLVT; setup WNS 10.8 ps at SS, hold WNS -1.1 ps at FF
   eco: 126 cells inserted, 1 cells resized, 1484 nets routed again, 0 routing violations left
   eco: after  slow setup WNS     6.6 ps TNS       0.0 ps, hold WNS    14.0 ps TNS       0.0 ps
   eco: after  fast setup WNS   149.4 ps TNS       0.0 ps, hold WNS     9.8 ps TNS       0.0 ps
   eco: after pins over their slew limit: 5, over their capacitance limit: 0, worst slew slack -173.1 ps

The ECO's extraction and sign-off now read the same rules file, and the ECO's worst setup at SS after it, +6.6 ps, equals sign-off's in func mode; its hold at FF, +9.8 ps, is 0.3 ps above sign-off's +9.5 ps.
It swapped 106 cells to SLVT (run 27: 173) and inserted 62 hold buffers and 64 slew buffers (19 min 32 s on 8 threads).

Sign-off figures
================

==========================================  ==============================  ==============================
Figure                                      Run 30                          Run 27 (release 1.2)
==========================================  ==============================  ==============================
Power at TT on the workload                 76.390 mW: macros 52.93, clock  75.498 mW: macros 52.84, clock
                                            7.96, combinational 9.64,       8.17, combinational 8.73,
                                            sequential 5.86; leakage 1.67   sequential 5.76; leakage 1.67
IR drop, VDD and VSS                        2.58% at ``wire17535``, 2.17%   2.52%, 2.08%
                                            at a tracker clock gate
Clock-pin slew at TT                        48.4 ps at ``g_pair[1]``'s      33.6 ps
                                            ``beat[94]`` (limit 60)
Port-register spread at SS                  57.6 ps (limit 58.8)            32.2 ps
Cells                                       62,720 synthesized, 69,871      60,784 synthesized, 67,685
                                            placed, 10,247.5 um2            placed, 10,041.4 um2
Utilization by sign-off                     56.1%                           55.6%
Wire                                        1,062,183 um, 986,174 vias,     1,054,681 um, 952,818 vias,
                                            201.1 pF (stack's file)         188.8 pF (kit's file)
Routing, DRC, LVS                           pass, pass, pass (traced)       the same
Coverage, mutants                           100% and 100%; 29 of 30 and     100% and 100%; 29 of 30 and
                                            18 of 20                        18 of 20
Bench goals                                 hit 6, shootdown 5, shortfall   the same, 48 imprecise
                                            0 and 0, 0 imprecise            shootdowns
==========================================  ==============================  ==============================

The power is within this release's bound of 77.0 mW, by 0.61 mW.
The port-register spread at SS is 1.2 ps under its limit, on ``g_pair[1].u_fill_stage/beat[94]``, whose clock pin also has the worst slew.

Clock tree
==========

The clock report on sign-off's parasitics (``make clock-report`` on the final database):

======================  ======  ==============  ==============  ==============
Group of ``clk`` sinks  Sinks   SS min / max    TT max          FF max
======================  ======  ==============  ==============  ==============
free flops              2,340   261.9 / 308.0   244.1           210.4
gated flops             9,221   259.7 / 354.4   279.5           239.9
clock gates             1,247   237.9 / 303.9   242.1           209.3
macros                  11      209.1 / 268.9   211.1           180.0
port registers          1,654   265.2 / 354.4   279.5           239.9
======================  ======  ==============  ==============  ==============

The latest sink is ``g_pair[1].u_fill_stage/beat[94]`` at 354.4 ps at SS, 4.4 ps over the specification's 350 ps, and the project's clock tree check fails on it in both modes::

    CHECK clock_tree FAIL 2 over the limit, first insertion 354.4 ps at g_pair[1].u_fill_stage/beat[94]$_DFF_P_/CLK (clk, slow, func)

Its clock gate, ``g_pair_1__u_fill_stage_u_beat_gate_u_cell_split_5``, is the latest gate at 303.9 ps, so 50.5 ps of the delay lie between that gate and the register, whose clock pin also has the worst slew (48.4 ps at TT) and sets the port-register spread (57.6 ps at SS).
Release 1.2's latest sink was 323.3 ps at SS (run 27).
The tree has 502 buffers, no dummy load and 1,251 clock gates (release 1.2: 482, none and 1,357).

Hold buffers
============

The layout holds 2,677 hold buffers (release 1.2: 2,583), by the Flow notes' count: 1,920 after the tree stage, 2,615 after global route and 2,677 after the ECO (release 1.2: 1,921, 2,417 and 2,583).

Power and cells by cause
========================

The breakdown of run 24 on run 30's final database: all 176,790 instances match sign-off's instance table, and the total is sign-off's 76.390 mW.

========================================  =======  ==========  ==========  ==============
Cause                                       Cells  Area (um2)  Total (mW)  Release 1.2
                                                                           (mW)
========================================  =======  ==========  ==========  ==============
Clock tree buffers and inverters              502       117.1       6.429           6.598
Clock gates (ICGx5, SLVT)                   1,251       401.3       1.528           1.574
Registers on the free-running clock         2,474       901.8       2.651           2.598
Registers behind a clock gate               9,285     3,384.3       3.208           3.158
Hold buffers (``hold*``)                    2,677       195.2       0.421           0.378
Placement repair buffers (``place*``)       6,087       608.8       3.387           3.237
Long-wire buffers (``wire*``)               1,237       248.3       1.264           0.798
Slew buffers (``load_slew*``)                 240        58.1       0.128           0.071
Port, rebuffer, clone and scan buffers        936        72.4       0.525           0.559
Other logic, SLVT                           8,021       852.7       1.161           1.070
Other logic, LVT                           37,161     3,407.3       2.755           2.620
Tap, decap and filler cells               106,908    13,247.2       0.000           0.000
SRAM macros, by their Liberty                  11    15,050.3      28.533          28.436
SRAM macros, sign-off's added power                                24.400          24.400
Total                                     176,790    38,545.0      76.390          75.498
========================================  =======  ==========  ==========  ==============

Of the 0.89 mW more than release 1.2, 0.47 mW are in the long-wire buffers, 0.23 mW in the logic, 0.15 mW in the placement repair buffers and 0.10 mW in the registers, and the clock tree and gates take 0.22 mW less.
The stack's rules file, which reads more wire capacitance than the kit's, is part of every line but the macros'; no breakdown of release 1.2's layout with the stack's file was made.

Own checks
==========

The floorplan (16 chains of 734 to 735 flops), grid share (M6 21.53%, M7 18.34%), SLVT share (10,110 of 69,871 cells, 14.47%), GDS layer, scan shift and reset X checks pass, and the clock tree check fails as above.
The hand-off views were built and read back, and their check passes, with the worst difference 36.7 ps at ``req_valid``'s setup at SS and the FF clock-to-output below SS at 320 of 320 outputs.
``make signoff`` ended with status 2, from the sign-off command and the clock tree check, after 140 min 30 s.

Stage times
===========

============================  ==========
Stage                         Time
============================  ==========
Synthesis                     1 min 36 s
Floorplan                     1 min 4 s
Placement                     8 min 28 s
Tree stage                    4 min 9 s
Global route                  25 min 58 s
Detailed route                34 min 46 s
ECO                           21 min 29 s
Filler, GDS and final report  5 min 26 s
Sign-off run                  about 20 min
Own checks and views          18 min 6 s
============================  ==========

The stage times are those that each stage's log gives; CI's check ran beside the own checks and views.

What is open
============

* The slew of the five pins above, the only failure of the sign-off run.
  The ECO needs a second repair on its own routed extraction, taking the nets that are still over the limit, and a stop before sign-off if any is left; then a clean ``make signoff`` and the ``--release`` run.
* The insertion delay at SS, 354.4 ps against 350 ps, on one fill-stage register behind the latest beat gate of pair 1, which fails the project's clock tree check.
* The port-register spread at SS, 57.6 ps against 58.8, is thin, and so is setup in func mode at SS, +6.6 ps, on the dependency unit's merge path.
* The ECO still times one mode (the Flow notes, section The mode constraints).

Runs 31 and 32 answer the first two items with global route's held tree cells and slew rounds and the ECO's halfway buffers first, and run 32 signs off as release 1.3 (their records).
