==============================================================
Run 32: release 1.3, make signoff from a clean checkout
==============================================================

Run 32 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``8b753d9`` on 8 threads, every stage from synthesis on, with an empty build folder.
``8b753d9`` holds run 30's RTL (``15043d0``) and bench, the sign-off configuration with the seven-layer stack's rules file at every corner, and the flow of ``77e16e4`` and ``d5fb6d5``: global route holds the tree's cells in place and ends with slew rounds, and the ECO buffers the slow nets of its routed parasitics first and has its check hook run a slew round if a pin is left over the limit (run 31's record).
``8b753d9`` differs from ``d5fb6d5`` only in the Flow notes and the design review.
Continuous integration (``.ci/run``) ran beside it on the same machine until about the tree stage.

The sign-off run printed::

    SIGNOFF PASS pwc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/pwc.toml --release -j 8 --out build/signoff/release`` on the same build printed::

    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so did the read-back check of the hand-off views.
``make signoff`` ended with status 0 after 224 min 19 s.
The ``--release`` run took 30 min 9 s beside the own checks and views, and its record check passed against the ``runs/signoff.csv`` that the ``--record`` run had just written in the same checkout, which is the file now committed.
Every sign-off check that had something to judge passed, setup, hold, slew and the clocks among them, with the figures below.

.. image:: images/run32_final.png
   :width: 600

.. image:: images/run32_tree.png
   :width: 600

Worst paths
===========

=====  ======  =====  =========  ==========  ====================================================================
Mode   Corner  Check  Slack      Run 30      Path
=====  ======  =====  =========  ==========  ====================================================================
func   SS      setup  +10.9 ps   +6.6 ps     ``u_array_pipe/evict_valid`` to ``u_dep/drain_slot_group[0][9]``
func   TT      setup  +126.8     +126.7      ``hresetn`` to ``hresp``
func   FF      setup  +149.7     +149.4      ``hresetn`` to ``hresp``
shift  SS      setup  +27.4      +27.8       ``scan_en`` to a tracker walk-data clock gate's ``SE``
shift  TT      setup  +115.8     +125.0      the same
shift  FF      setup  +160.3     +179.3      the same
func   SS      hold   +23.1      +16.5       ``u_dep/g_row[72].g_slot[0].group_stored[3]`` to
                                             ``u_dep/g_row[190].g_slot[1].group_stored[2]``'s scan input
func   TT      hold   +15.6      +13.5       the same
func   FF      hold   +10.0      +9.5        ``u_dep/g_row[182].g_slot[1].group_stored[3]`` to
                                             ``u_dep/g_row[183].g_slot[0].group_stored[3]``'s scan input
shift  SS      hold   +18.7      +12.9       ``scan_en`` to ``u_array_pipe/fill_done_valid``
shift  TT      hold   +15.6      +13.5       as func at TT
shift  FF      hold   +10.0      +9.5        as func at FF
=====  ======  =====  =========  ==========  ====================================================================

The tracker's clock gate is ``u_tracker_g_walk_data_13__u_walk_gate_u_cell_split_17``.
Of the register-to-register paths alone, setup at TT is +134.6 ps (``fill_valid`` to a fill stage's beat gate) and at FF +179.2 ps (``rd_ready`` to ``u_tracker/rd_addr[47]``).
Release 1.2 (run 27) read +39.2 and +25.5 ps of setup at SS in func and shift mode, with the kit's rules file, which reads 5.5% less wire capacitance (the Flow notes, section The ECO).

Slew and the ECO
================

Global route's repair found 497, 77 and 22 slew violations in its three passes, and its slew rounds then buffered 4 nets, then 1, then none, as in run 31's trial 1.
The ECO's extraction of the routed database read 4 pins over the slew limit, worst slack -11.7 ps, where run 30's read 25, worst 782.4 ps.

.. code-block:: text

   eco: before slow setup WNS   -22.4 ps TNS     -46.7 ps, hold WNS    14.0 ps TNS       0.0 ps
   eco: before fast setup WNS   149.7 ps TNS       0.0 ps, hold WNS     4.2 ps TNS       0.0 ps
   eco: before pins over their slew limit: 4, over their capacitance limit: 0, worst slew slack -11.7 ps
   eco: 95 cells swapped to SLVT; setup WNS 11.9 ps at SS, hold WNS 4.2 ps at FF
   eco: 49 nets buffered on the routed parasitics
   eco: 0 nets buffered after repair_design
   eco: 112 cells inserted, 0 cells resized, 1214 nets routed again, 0 routing violations left
   eco: after  slow setup WNS    10.9 ps TNS       0.0 ps, hold WNS    13.4 ps TNS       0.0 ps
   eco: after  fast setup WNS   149.7 ps TNS       0.0 ps, hold WNS     9.1 ps TNS       0.0 ps
   eco: after pins over their slew limit: 0, over their capacitance limit: 0, worst slew slack 23.5 ps
   eco: no pin over its slew limit

The check hook's slew round did not run, since no pin was left over the limit, so ``d5fb6d5``'s hold repair in that round was not exercised.
The ECO's worst setup at SS after it, +10.9 ps, equals sign-off's in func mode, its hold at FF, +9.1 ps, is 0.9 ps under sign-off's +10.0 ps, and its worst slew slack, +23.5 ps, is sign-off's 296.5 ps at SS against 320 ps.
It swapped 95 cells to SLVT (run 30: 106) and took 30 min 28 s on 8 threads with its extractions.

Sign-off figures
================

==========================================  ==============================  ==============================
Figure                                      Run 32                          Run 27 (release 1.2)
==========================================  ==============================  ==============================
Power at TT on the workload                 76.182 mW: macros 52.92, clock  75.498 mW: macros 52.84, clock
                                            7.94, combinational 9.46,       8.17, combinational 8.73,
                                            sequential 5.86; leakage 1.67   sequential 5.76; leakage 1.67
IR drop, VDD and VSS                        2.57% (18.0 mV) at              2.52%, 2.08%
                                            ``wire17535``, 2.19% (15.3 mV)
                                            at a clock-tree buffer
Clock-pin slew at TT                        39.7 ps at a tracker register   33.6 ps
                                            (limit 60)
Port-register spread at SS                  35.2 ps (limit 58.8)            32.2 ps
Data-net slew, worst                        296.5 ps at SS (limit 320)      282.0 ps
Cells                                       62,720 synthesized, 69,564      60,784 synthesized, 67,685
                                            placed, 10,209.0 um2            placed, 10,041.4 um2
Utilization by sign-off                     56.0%                           55.6%
Wire                                        1,055,871 um, 981,705 vias,     1,054,681 um, 952,818 vias,
                                            199.8 pF (stack's file)         188.8 pF (kit's file)
Routing, DRC, LVS                           pass, pass, pass (traced)       the same
Coverage, mutants                           100% and 100%; 29 of 30 and     100% and 100%; 29 of 30 and
                                            18 of 20                        18 of 20
Bench goals                                 hit 6, shootdown 5, shortfall   the same, 48 imprecise
                                            0 and 0, 0 imprecise of 190     of 188
                                            shootdowns
==========================================  ==============================  ==============================

The power is within this release's bound of 77.0 mW by 0.82 mW.

Clock tree
==========

The clock report on sign-off's parasitics (``make clock-report`` on the final database, with ``CLOCK_SPEF`` at sign-off's parasitics):

======================  ======  ==============  ==============  ==============
Group of ``clk`` sinks  Sinks   SS min / max    TT max          FF max
======================  ======  ==============  ==============  ==============
free flops              2,340   262.9 / 308.6   244.1           210.3
gated flops             9,221   274.6 / 335.3   263.3           224.5
clock gates             1,247   247.8 / 296.8   234.3           201.5
macros                  11      221.2 / 269.5   211.4           180.1
port registers          1,654   265.8 / 333.7   261.3           222.7
======================  ======  ==============  ==============  ==============

The latest sink is ``g_entry[4].u_entry_match/entry[87]`` at 335.3 ps at SS, 14.7 ps under the specification's 350 ps (run 30: 354.4 ps, release 1.2: 323.3 ps).
The latest clock gate is one of pair 1's beat gates at 296.8 ps, where run 30's was at 303.9 ps.
The tree has 502 buffers, no dummy load and 1,251 clock gates, as in run 30, since the tree stage is run 30's.

Hold buffers
============

The layout holds 2,475 hold buffers (release 1.2: 2,583, run 30: 2,677), by the Flow notes' count: 1,920 after the tree stage, 2,413 after global route and 2,475 after the ECO (release 1.2: 1,921, 2,417 and 2,583, run 30: 1,920, 2,615 and 2,677).

Power and cells by cause
========================

The breakdown of run 24, now ``make power-causes`` (``scripts/power_causes.tcl`` and ``scripts/power_causes.py``), takes each instance's power from sign-off's instance table (``build/signoff/pwc/power/instances.tsv``) and each instance's cause from sign-off's final database.
All 176,962 instances of the table are in the database and the other way round, and the total is sign-off's 76.182 mW, the instances' 51.782 mW and the 24.400 mW that sign-off adds for the SRAMs.
The clock cells are found by walking the clock nets from the ``clk`` and ``hclk`` ports through buffers, inverters and clock gates, and the registers are split by whether a clock gate lies on that walk.

========================================  =======  ==========  ==========  ==============
Cause                                       Cells  Area (um2)  Total (mW)  Release 1.2
                                                                           (mW)
========================================  =======  ==========  ==========  ==============
Clock tree buffers and inverters              502       117.1       6.420           6.598
Clock gates (ICGx5, SLVT)                   1,251       401.3       1.518           1.574
Registers on the free-running clock         2,474       901.8       2.651           2.598
Registers behind a clock gate               9,285     3,384.3       3.207           3.158
Hold buffers (``hold*``)                    2,475       180.4       0.410           0.378
Placement repair buffers (``place*``)       6,087       608.5       3.420           3.237
Long-wire buffers (``wire*``)               1,123       221.5       1.006           0.798
Slew buffers (``load_slew*``)                 225        54.3       0.106           0.071
Halfway slew buffers (``route_slew*``,         54        11.0       0.061  not split
``eco_slew*``)
Port, rebuffer, clone and scan buffers        906        69.0       0.534           0.559
Other logic, SLVT                           8,100       860.1       1.173           1.070
Other logic, LVT                           36,834     3,388.8       2.751           2.620
Tap, decap and filler cells               107,635    13,296.6       0.000           0.000
SRAM macros, by their Liberty                  11    15,050.3      28.525          28.436
SRAM macros, sign-off's added power                                24.400          24.400
Total                                     176,962    38,545.0      76.182          75.498
========================================  =======  ==========  ==========  ==============

Of the 0.68 mW more than release 1.2, 0.21 mW are in the long-wire buffers, 0.23 mW in the logic, 0.18 mW in the placement repair buffers, 0.10 mW in the registers and 0.09 mW in the SRAMs, and the clock tree and gates take 0.23 mW less.
Release 1.2's breakdown had no row for halfway buffers, and its few ``eco_slew*`` buffers are in its other rows.
The stack's rules file, which reads more wire capacitance than the kit's, is part of every line but the macros', and no breakdown of release 1.2's layout with the stack's file was made.

Own checks
==========

The floorplan (16 chains of 734 to 735 flops, placed utilization 55.7% without filler, decap and tap cells), clock tree (latest sink 335.3 ps at SS, 263.3 ps at TT, 224.5 ps at FF), grid share (M6 21.53%, M7 18.34%), SLVT share (10,237 of 69,564 cells, 14.72%), GDS layer (no shape on M8, M9, V7 or V8), scan shift and reset X checks pass.
The hand-off views were built and read back, and their check passes, with the worst difference 36.2 ps at ``req_valid``'s setup at SS, the worst clock-to-output difference 24.9 ps at ``req_ready`` at SS, and the FF clock-to-output below SS at 320 of 320 outputs.
Each timing view was written in a run of its own for its corner.

Stage times
===========

============================  ==========
Stage                         Time
============================  ==========
Synthesis                     2 min 58 s
Floorplan                     1 min 52 s
Placement                     14 min 47 s
Tree stage                    6 min 34 s
Global route                  42 min 27 s
Detailed route                52 min 26 s
ECO, with its extractions     30 min 28 s
Filler, GDS and final report  9 min 7 s
Sign-off run                  31 min 37 s
Own checks and views          31 min 46 s
============================  ==========

The stage times are those that each stage's log gives.
They are longer than run 30's on every stage (global route 25 min 58 s, detailed route 34 min 46 s there), on a machine of the same kind that was replaced between the two runs.
CI's run shared it until about the tree stage, so the stages from global route on had the machine to themselves, and the cause of the difference was not traced.
