====
Runs
====

Every run is on ASAP7 with the seven-layer stack, at the 1.176 ns core clock from the first run to run 32, at 1.111 ns from run 33 to run 37 and at 1.176 ns again from run 38 on, with 16 scan chains, clock gates, 5% derate and 35 ps setup uncertainty.
For runs 1 to 5, slack figures are the flow's own reports at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, read after detailed placement, and hold is the fast-corner figure before any hold repair.

===  =============  ==============  ============  ============  ========  ========  =========  ===  ================  ===========
Run  RTL            Stage reached   Cells synth.  Cells placed  WNS (ps)  TNS (ps)  Hold (ps)  DRC  Overflow          Utilization
===  =============  ==============  ============  ============  ========  ========  =========  ===  ================  ===========
1    a38efd8, 32    detailed place  87,356        89,800        -222.7    -278,648  -13.6      n/a  not routed        61.4%
2    18:19 RTL, 32  global place    69,443        none          none      none      none       n/a  not routed        none
3    18:19 RTL, 32  detailed place  69,443        70,200        -64.7     -6,188    -13.5      n/a  not routed        56.5%
4    aed1ec9, 16    detailed place  60,480        60,544        -402.0    -61,308   -12.9      n/a  not routed        53.4%
5    aed1ec9, 16    detailed place  60,480        60,544        -42.1     -146.9    -13.0      n/a  not routed        53.4%
6    ea50527, 16    global route    60,480        none          -23.6     -661.5    -102.2     n/a  0 (second route)  none
7    ea50527, 16    global route    60,480        none          -82.4     -7,057    -269.6     n/a  0                 none
8    2d2323b, 16    sign-off        60,175        78,131        -56.5     -2,149    -351.3     0    0                 57.2%
9    2d2323b, 16    sign-off        60,175        77,593        -54.3     -4,145    -264.6     0    0                 57.2%
10   2d2323b, 16    global route    60,175        none          -34.8     -4,198    -35.3      n/a  0                 53.7%
11   c6c5de1, 16    sign-off        60,145        80,882        -171.1    -30,480   -52.3      0    0                 59.0%
12   09b8599, 16    sign-off        61,012        see record    -134.1    -3,053    +1.6       0    0                 see record
13   f020e95, 16    sign-off        60,535        see record    -50.0     -158      +0.3       0    0                 see record
14   c60a5a5, 16    sign-off        60,878        70,660        -8.3      -27.3     -1.9       0    0                 56.2%
15   c60a5a5, 16    sign-off        60,878        70,778        -29.0     -1,482    -0.2       0    0                 56.2%
16   5dcaa4f, 16    clock tree      60,672        61,732        +0.3      0         none       n/a  not routed        54%
17   4cf40a0, 16    placement       73,454        none          none      none      none       n/a  not routed        none
18   4cf40a0, 16    placement       73,454        75,779        -418.9    -110,683  none       n/a  not routed        56%
19   a6f57c1, 16    sign-off        60,784        71,044        -3.8      -3.8      +6.6       0    0                 56.4%
20   a6f57c1, 16    ECO (stopped)   60,784        none          none      none      none       n/a  0                 none
21   a6f57c1, 16    sign-off        60,784        71,046        +2.3      0         +6.9       0    0                 56.4%
22   a6f57c1, 16    sign-off        60,784        71,046        +2.3      0         +6.9       0    0                 56.4%
23   a6f57c1, 16    sign-off        60,784        71,046        +2.3      0         +6.9       0    0                 56.4%
24   a6f57c1, 16    global route    60,784        none          +32.1     0         -2.6       n/a  0                 none
25   a6f57c1, 16    sign-off        60,784        67,613        -9.9      -32.2     -0.5       0    0                 55.4%
26   a6f57c1, 16    sign-off        60,784        68,389        +17.4     0         +8.2       0    0                 55.9%
27   a6f57c1, 16    sign-off        60,784        67,685        +25.5     0         +8.9       0    0                 55.6%
28   a6f57c1, 16    sign-off        60,784        68,378        +8.0      0         +8.3       0    0                 55.9%
29   15043d0, 16    global route    62,731        none          +32.1     0         +4.7       n/a  0                 none
30   15043d0, 16    sign-off        62,720        69,871        +6.6      0         +9.5       0    0                 56.1%
31   15043d0, 16    global route    62,720        none          none      none      none       n/a  none              none
32   15043d0, 16    sign-off        62,720        69,564        +10.9     0         +10.0      0    0                 56.0%
33   15043d0, 16    global route    62,731        none          -21.8     -1,656    +6.8       n/a  0                 none
34   2bc83c2, 16    clock tree      54,973        none          -269.0    -134,389  none       n/a  not routed        none
35   39f7132, 16    sign-off        63,120        69,533        +3.4      0         +9.4       0    0                 56.0%
36   1fb00bf, 16    global route    62,778        none          +14.6     0         +10.0      n/a  0                 none
37   0f60435, 16    placement       76,473        none          -93.1     -23,509   none       n/a  not routed        56%
38   1fb00bf, 16    detailed route  62,778        none          -21.5     -351.0    -4.0       0    0                 none
39   1fb00bf, 16    detailed route  62,778        none          +0.8      0         -1.5       0    0                 none
40   1fb00bf, 16    global route    62,778        none          none      none      none       n/a  not routed        none
41   1fb00bf, 16    sign-off        62,767        68,028        +5.7      0         +1.7       0    0                 55.6%
42   1fb00bf, 32    global route    72,146        none          -20.8     -25.1     +2.4       n/a  0                 57%
43   ea4e7a6, 32    global route    73,222        none          -146.1    -592.5    -21.1      n/a  0                 57%
44   ea4e7a6, 32    placement       73,222        none          none      none      none       n/a  not routed        none
45   ea4e7a6, 32    global route    73,222        none          -155.6    -697.2    -12.2      n/a  0                 57%
46   f3126e7, 32    placement       72,934        none          none      none      none       n/a  not routed        57%
47   ea4e7a6, 32    global route    73,222        none          -60.9     -2,783    +3.5       n/a  0                 59%
48   ea4e7a6, 32    sign-off        73,222        81,258        +4.2      0         +9.7       0    0                 60.0%
===  =============  ==============  ============  ============  ========  ========  =========  ===  ================  ===========

The RTL column gives the commit, or the working state of that time where none was made, and ``TRACKER_DEPTH``.
For runs 1 to 5, placed cells leave out 6,739 tap and end cells.
Run 6 is timed with a built tree and placement parasitics, and its hold figure is after hold repair.
Its slack figures are those of the tree stage, and its overflow that of the second global route, which had none.
Run 7 gives the figures of its global route after setup repair, and its hold figure at the start of hold repair there.
Runs 8 and 9 give the sign-off run's figures on the final layout with extracted parasitics: setup at SS (TNS as the sum of the misses), hold at FF, the judged DRC markers, the global route's overflow, and the utilization of the placed standard cells and macros in the core.
Their placed cells count taps, end cells and filler cells.
Run 10 takes run 9's synthesis through the new floorplan and tree to global route; its figures are those of global route after setup repair at SS, and its hold figure is at SS there, before any repair on the routed database.
Its utilization is the placed one, and its three tree-stage variants are in its record.
Run 11 gives the sign-off run's figures as runs 8 and 9 do, and so do runs 12 to 15, whose hold figures are at FF, where they are least.
The placed cell counts and utilization of runs 12 and 13 are in their records; those of runs 14 and 15 are sign-off's.
Run 14's verdict is SIGNOFF FAIL, since the tree builder left one split clock gate unclocked (its record); run 15 takes run 14's placement on from the tree stage.
Run 16 stopped in the tree stage, on the tree hook's fault that its record describes; its figures are those of placement's last repair, with the placed cells counted without taps and end cells and the flow's own utilization of the placed cells.
Run 17 was stopped during placement, and run 18 after it; run 18's figures are OpenSTA's on its placed database (SS, placement parasitics, ideal clocks), counted as run 16's.
Run 19 is ``make signoff`` from a clean checkout and gives the sign-off run's figures as runs 8 to 15 do; its verdict is SIGNOFF FAIL (its record).
Runs 20 and 21 take run 19's stages up to detailed route on from the ECO, with a later ECO; run 20 stopped in the ECO, and run 21 gives its sign-off run's figures, whose worst setup is in shift mode (+31.8 ps in func mode), with the verdict SIGNOFF PASS.
The mutants' record, ``mutants.rst``, gives the reasoning for each surviving mutant.
Run 22 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``4908a9f``, with SIGNOFF PASS and run 21's sign-off figures.
Run 23 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``c146f10``, the build of release 1.1, with SIGNOFF PASS and the figures of runs 21 and 22.
Run 24 breaks run 22's power and cells down by cause and tries changes to the tree stage on run 22's placement; its row gives trial 6 at global route, after the repairs there, with setup at the route estimate (its record).
Run 25 takes run 24's trial 6 through routing and sign-off, with SIGNOFF FAIL on clock-pin slew, the port-register spread, setup in shift mode and hold at SS (its record); its hold figure is at SS, where it is least, and its utilization is sign-off's.
Run 26 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``05858d6``, with the SRAMs clocked two levels up, and SIGNOFF PASS; its worst setup is in shift mode (+41.2 ps in func mode).
Run 27 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``0eef79b``, the build of release 1.2, with SIGNOFF PASS; its worst setup is in shift mode (+39.2 ps in func mode).
Run 28 takes run 26's routed database through the ECO with the threshold-voltage recovery on, and through sign-off, whose verdict is SIGNOFF FAIL on the record check alone, since its checkout's ``signoff.csv`` held release 1.1's figures (its record).
Run 29 measures the dependency drain on the bench's workload and takes two versions of its change to global route in builds of their own; its row gives ``15043d0``'s global route after the repairs there, with setup at the route estimate (its record).
Run 30 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``ab0f33f``, the candidate for release 1.3, with SIGNOFF FAIL on the slew of five pins, and the project's clock tree check fails on the insertion delay at SS (its record); its sign-off extracts with the seven-layer stack's rules file.
Run 31 tries global route's slew rounds and held tree cells and the ECO's changes on run 30's databases (its record); its own run from a clean checkout of ``77e16e4`` was cut in global route when its machine was shut down, and its row gives no figures.
Run 32 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``8b753d9``, the build of release 1.3, with SIGNOFF PASS from it and from the ``--release`` run on its build; its worst setup is in func mode (+27.4 ps in shift mode).
Run 33 times release 1.3's databases at 1.111 ns and takes release 1.3's RTL and flow at 1.111 ns to global route, which ends at -21.8 ps at SS on ``rd_ready`` to the tracker (its record); its row gives global route after the repairs there.
Run 34 takes one-hot row selects in the dependency unit (``2bc83c2``, not on main) to the tree stage, where it was stopped on the tree stage's own report of -269.0 ps; its row gives that report.
Run 35 takes ``39f7132``, the tracker's late select and the decoded turn, through global route at +37.4 ps to routing and sign-off at 1.111 ns, with SIGNOFF FAIL on the structure check's allow list and the record check alone (its record); its row gives the sign-off run's figures.
Run 36 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``765a3e5``, with the RTL of ``1fb00bf``, stopped as detailed routing began, since global route ended at +14.6 ps at SS, under the gate of about +30 ps (its record); its row gives global route after the repairs there.
Run 37 takes ``0f60435`` (not on main), the dependency unit's row select by each of three rows, to placement, where it was stopped at -93.1 ps with ideal clocks (its record); its utilization is that at the start of placement.
Run 38 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``aae4c43``, release 1.3's flow at 1.176 ns on the RTL of ``1fb00bf`` with global route's estimate saved, the measurement run; its ECO stopped on a segmentation violation after its first extraction, whose figures its row gives (global route +42.1 ps at SS).
Run 39 is the same from ``a7d0503``, with the routing layers' resistance and capacitance from the stack's rules file and the new margins; its ECO stopped the same way, and its row gives the ECO's first extraction (global route +32.7 ps at SS).
Run 40, from ``21be087`` (hold repairs off ``scan_en``'s trunk), was stopped in global route when runs 38 and 39 found the ECO's fault, and run 41 builds its flow with the fix.
Run 41 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``e359124``, the build of release 1.4, with SIGNOFF PASS from it and from the ``--release`` run on its build; its worst setup is in shift mode (+16.4 ps in func mode) and its worst hold in shift mode at FF (its record).
Run 42 takes ``c38020d``, release 1.4 with ``TRACKER_DEPTH`` 32, to global route, which stopped at its gate (its record); its cells are Yosys's count, and its row gives global route after the repairs there.
Run 43 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``ea4e7a6``, release 1.5's RTL on release 1.4's flow, stopped at the gate before detailed routing; run 44, from ``827f488``, was stopped in placement, and run 45 is the same build from ``161d8b0``, with the reference registers chosen with the wires estimated and the gate at 29 ps (their record, ``run43.rst``); their cells are sign-off's count.
Run 46 takes ``f3126e7`` (not on main), release 1.5 without the round-robin offers, to placement, to measure their wire; its cells are Yosys's count.
Run 47 routes run 45's tree-stage database globally in four trials and reads the late clock branch of run 45's global route (its record); its row gives trial 3, routed with each layer's resistance weighed, read after the router and before any repair, so its slacks are not comparable with the other global-route rows.
Run 48 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``7a4c68a``, the build of release 1.5, with global routing that weighs each layer's resistance, and SIGNOFF PASS from it and from the ``--release`` run on its build; its worst setup is in func mode (+20.8 ps in shift mode) and its worst hold at FF in both modes (its record).
``signoff.csv`` holds the recorded figures of run 48, written by its ``make signoff SIGNOFF_RECORD=--record``; run 41's, those of release 1.4, run 32's, those of release 1.3, and run 27's, those of release 1.2, are in the history.
Run 30's ``--record`` wrote its figures in its own checkout, and they were not committed, since it did not sign off.
It is generated, so do not edit it by hand.
The records of the runs that decided something are in this folder.
