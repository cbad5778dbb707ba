=============================
Zipaquira-PWC release notes
=============================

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
