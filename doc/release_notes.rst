=============================
Zipaquira-PWC release notes
=============================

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
