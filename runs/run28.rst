=================================================================
Run 28: threshold voltage by slack in the ECO, on run 26's routes
=================================================================

Run 28 asks whether the ECO can swap SLVT logic cells back to LVT where setup allows, as run 24 did on release 1.1's layout with sign-off's own inputs, and what sign-off then reads.
It takes run 26's detailed-routed database (a copy of its build up to detailed routing) through the ECO, the filler cells, the GDS and the final report, and then the whole sign-off run, on 4 threads while runs 26 and 27 shared the machine.
Its checkout is ``05858d6``, run 26's commit, with the ECO's threshold-voltage recovery added (``eco_vt_recover`` in ``flow/eco_vt.tcl``, called from the ECO hook) and set to a margin of 60 ps and a floor of 25 ps (``ECO_VT_RECOVER_MARGIN``, ``ECO_VT_RECOVER_FLOOR``).
The recovery runs right after the ECO's swap of failing paths to SLVT: it swaps every SLVT logic cell whose pins all have 60 ps of setup slack at the ECO's extraction, then puts back the swapped cells of every path under 25 ps, for up to ``ECO_VT_ROUNDS`` (4) rounds.

The ECO's lines::

    eco: 46 cells swapped to SLVT; setup WNS 0.3 ps at SS, hold WNS -6.5 ps at FF
    eco: threshold recovery, 7254 SLVT logic cells with 60 ps on every pin go to LVT
    eco: threshold recovery round 1, 543 cells put back to SLVT, setup WNS 0.3 ps
    eco: threshold recovery round 2, 19 cells put back to SLVT, setup WNS 0.3 ps
    eco: threshold recovery round 3, 6 cells put back to SLVT, setup WNS 0.3 ps
    eco: threshold recovery round 4, 5 cells put back to SLVT, setup WNS 0.3 ps
    eco: 6681 cells swapped back to LVT; setup WNS 0.3 ps at SS, hold WNS -6.8 ps at FF
    eco: 381 cells inserted, 1 cells resized, 2610 nets routed again, 0 routing violations left
    eco: after  slow setup WNS     2.6 ps TNS       0.0 ps, hold WNS    18.7 ps TNS       0.0 ps
    eco: after  fast setup WNS   147.8 ps TNS       0.0 ps, hold WNS     7.4 ps TNS       0.0 ps

Run 26's ECO, on the same database without the recovery, read +11.0 ps of setup at SS after it.

The sign-off run printed::

    SIGNOFF FAIL pwc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares with the checkout's ``runs/signoff.csv``, which at ``05858d6`` holds release 1.1's figures, and it failed on the cell area (10,159 against 10,390 um2) and the wire length; every other check passed.

==========================================  ================  ================
Figure at sign-off                          Run 28            Run 26
==========================================  ================  ================
Power at TT on the workload                 77.554 mW         77.742 mW
Of which combinational, leakage             8.528, 1.623 mW   8.717, 1.684 mW
Setup at SS, func mode                      +15.8 ps          +41.2 ps
Setup at SS, shift mode                     +8.0 ps           +17.4 ps
Hold at SS, TT and FF                       +31.6, +17.8,     +32.0, +17.7,
                                            +8.3 ps           +8.2 ps
Cells placed, area                          68,378,           68,389,
                                            10,159.5 um2      10,159.7 um2
SLVT share                                  not read          14.79%
==========================================  ================  ================

Run 28's tree is run 26's (693 buffers, 240 dummy loads, 1,458 clock gates), and sign-off read its clock-pin slew at 34.6 ps at TT and its port-register spread at 36.8 ps at SS, as on run 26; the clock report and the project's own checks were not run on it.
Its layout holds 2,735 hold buffers (run 26: 2,752), and the IR drop reads 2.32% on VDD and 2.14% on VSS.
Sign-off's power groups: macros 52.83 mW, clock 10.44, combinational 8.53, sequential 5.76, as run 26's but for the combinational group; the breakdown by cause was not made for this run, and its layout differs from run 26's only in the ECO's cells and the masters of the swapped cells, so no picture of its own is kept.

Run 28's worst setup path in func mode runs from ``rd_ready`` to ``u_tracker/rerun_flag[4]``, and in shift mode from ``scan_en`` to ``u_array_pipe_u_l4_gate_u_cell_split_1``'s scan-enable pin.

Diagnosis
=========

The recovery saved 0.188 mW, as run 24's 0.196 mW foretold, but it took 25.4 ps of setup at SS in func mode and 9.4 ps in shift mode.
Its fourth and last round still put 5 cells back, so the put-back had not converged and some paths under the floor kept swapped cells; the ECO's own reading after it, +2.6 ps against run 26's +11.0 ps, shows the same loss before sign-off.
The hold repair, the routing of the changed nets and the ECO's extraction (16 to 20 ps pessimistic on setup, the Flow notes, section The ECO) then came on top.

Fix that followed
=================

None in a release: 0.19 mW is 0.25% of the power, and release 1.2 meets its power target without it.
The recovery is kept in the flow with ``ECO_VT_RECOVER_MARGIN`` 0, which skips it, so the ECO does what it did in runs 26 and 27.
A later run could give the put-back its own round limit and stop only when no path under the floor holds a swapped cell.
