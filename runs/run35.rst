=====================================================================
Run 35: the tracker's late select and the decoded turn at 1.111 ns
=====================================================================

Run 35 is the flow of run 33 on the RTL of ``39f7132``, from a clean checkout on 8 threads, with an empty build folder.
``39f7132`` changes two units and keeps every cycle at the ports:

* the tracker forms the read port's registers, each walk's next state and the next read offer both with and without the read port taking a request, and ``~rd_valid | rd_ready`` chooses last, in ``pwc_late_select``, which hierarchical synthesis keeps;
* the dependency unit holds the drain's turn as three decoded masks of 16 bits, so the turn reaches the candidate through no compare.

Both follow from run 33's table: ``rd_ready`` to the tracker was the class that stopped the flow at 1.111 ns, and the turn to the candidate had 27 levels of logic.
``scripts/rtl_equiv.sh`` proves the tracker equal to release 1.3's, every register over three cycles (5,876 signals), and the drain's choice equal for every row set and turn (``make rtl-equiv``, 35 s); a tracker whose read port takes a request only with ``rd_ready`` high fails it (``tests/cases/rtl_equiv_late_accept.sh``).
The bench passed unchanged at 1.111 ns, with 100% of lines and branches, hit latency 6, snoop to shootdown 5, no lookup or snoop shortfall and no imprecise shootdown; the mutants check caught 28 of 30 and 16 of 20, as release 1.3's RTL at 1.111 ns does (the Mutants record).
``make model`` passed unchanged, since no stage that the pipeline model follows moved.

Placement and the tree stage
============================

Synthesis gave 63,131 cells, 400 more than run 33, for the walks' next states formed twice.
The placed database read +1.1 ps at SS with ideal clocks and no endpoint under 0 ps.
The tree stage's own report ended at -16.5 ps (run 33: -55.1 ps), and ``scripts/period_paths.tcl``'s reading of its database gave +2.1 ps.

===============================  =================================  ==================  ==============  ============  =====  ======  =====
Class                            Unit                               Run 33, tree        Run 35, placed  Run 35, tree  Depth  Cell    Wire
===============================  =================================  ==================  ==============  ============  =====  ======  =====
port input                       ``rd_ready`` to ``u_tracker``      -48.6 (132, -3568)  +10.2           +27.2         10     303.8   84.5
dependency drain                 ``u_dep``                          -22.4 (6, -60)      +2.9            +2.1          25     1002.5  42.3
port input                       ``fill_valid`` to ``u_tracker``    -11.2 (4, -16)      +49.2           +66.3         6      254.7   79.6
dependency merge                 ``u_snoop`` to ``u_dep``           -3.7 (2, -5)        +6.0            +2.3          20     855.5   144.9
into the dependency unit, other  ``u_select`` to ``u_dep``          +34.9               +1.1            +9.7          14     867.5   146.3
dependency merge                 ``u_array_pipe`` to ``u_dep``      +5.3                +8.9            +3.3          14     757.7   227.2
other register paths             ``u_tracker`` to ``u_array_pipe``  +31.7               +15.4           +4.3          20     933.7   84.6
clock-gate enables               fill stages                        +20.9               +40.4           +6.3          9      302.7   78.6
port input                       ``snp_addr`` to ``u_tracker``      +8.6                +48.8           +8.4          11     370.3   25.0
tracker read and re-issue        ``u_tracker``                      +29.3               +55.9           +18.1         21     917.2   73.5
===============================  =================================  ==================  ==============  ============  =====  ======  =====

Depth, cell and wire delay are those of the worst path on run 35's tree stage database.
The drain's worst path now starts at the decoded turn (``u_dep/turn_rows``) and ends at ``candidate_in_turn``, through the compare of the two row choices; at the tree stage 14 of its 25 cells were still LVT.

Global route
============

Global route's first setup repair ended at +34.5 ps at SS (run 33: -22.5 ps), with 1,008 cells resized (726 of them to SLVT), 75 buffers and 6 clones.
After the hold, slew and second setup repairs, global route ended at +37.4 ps at SS on ``u_dep/drain_slot_group[0][9]`` (the merge from the snoop unit), with no endpoint under 0 ps, hold at +3.3 ps at FF, and no overflow on any layer.
The repairs inserted 972 buffers for slew and capacitance, 75 for setup, 502 for hold and 7 clones.
That meets the gate for detailed routing (+30 ps, no overflow), and run 35 went on to detailed routing, the ECO and sign-off from the same build with ``make signoff``.

.. image:: images/run35_final.png
   :width: 600

Detailed route and the ECO
==========================

Detailed routing ended with no violation after its eighth pass over the stubborn tiles.
The ECO's extraction of the routed database read setup at SS at -18.7 ps over 29 endpoints (56.1 ps below global route's +37.4 ps), hold at FF at +3.6 ps, and 10 pins over the slew limit, worst slack -34.4 ps.
It swapped 125 logic cells to SLVT in two rounds (setup +1.4 ps at SS by its reading), buffered 36 nets halfway on the routed parasitics and added 146 cells in all, and routed their nets with 0 violations.
After it, its extraction read setup at +3.4 ps at SS, hold at +9.4 ps at FF and no pin over the slew limit.
Run 35 is cloned from ``39f7132``, so its ECO did not yet give paths from ``scan_en`` their 23 ps margin (``5a728f7``).

The ECO times one mode with the global route constraints (review row R34).
Its last reading, setup +3.4 ps at SS on ``u_dep/drain_slot_group[0][0]`` and hold +9.4 ps at FF, equals sign-off's in func mode, path and figure.
An OpenROAD session with the ECO's inputs (the ECO's parasitics of the filled database, the global route constraints and sign-off's SS libraries) read the worst ``scan_en`` path, to a tracker walk-data gate's ``SE``, at +17.1 ps, where sign-off's shift mode reads +10.2 ps: the single-mode ECO reads that path 6.9 ps high at 1.111 ns, against 13.0 ps on run 27.
So the 23 ps margin of ``5a728f7`` covers the gap measured here.

Sign-off
========

The sign-off command printed::

    SIGNOFF FAIL pwc (not signed off): 26 passed; failed: structure, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* structure: the allow list names ``rd_id[4]`` and ``rd_id[5]`` as constant outputs, and in this netlist they were not.
  The tracker's kept select passed all six bits of the read offer's walk index, so synthesis no longer saw the upper two bits as the constant 0 that they are, and kept them in registers.
  ``1fb00bf`` passes only the index's used bits through both selects; its synthesized netlist ties ``rd_id[4]`` and ``rd_id[5]`` to the same constant as ``rd_addr[6:0]``, as release 1.3's does, ``make rtl-equiv`` still proves the tracker equal to release 1.3's, and the bench passes unchanged.
  No layout of ``1fb00bf`` has been built.
* record: the committed ``runs/signoff.csv`` holds release 1.3's figures, and six of this run's are outside their tolerance, among them the period (1.111 against 1.176 ns), the power (78.509 against 76.182 mW) and the workload's shootdowns (181 against 190).
  A release run writes the file anew with ``--record``.

Every other check that had something to judge passed, slack, clocks, electrical, power, IR drop, DRC, LVS, the gate-level simulation and the mutants among them.
Every own check passed (floorplan, clock tree, grid share, SLVT share, GDS layers, scan shift and reset X), and so did the read-back check of the hand-off views, worst difference 33.5 ps at ``req_valid``'s setup at SS (limit 50 ps).
``make signoff`` ended with status 2, from the sign-off command, after 145 min 51 s from detailed routing on, with CI and other sessions on the machine for part of it.

=====  ======  =====  =========  ==========  ====================================================================
Mode   Corner  Check  Slack      Run 32      Path
=====  ======  =====  =========  ==========  ====================================================================
func   SS      setup  +3.4 ps    +10.9 ps    ``u_snoop/count_snoop_hit`` to ``u_dep/drain_slot_group[0][0]``
func   TT      setup  +119.1     +126.8      ``rd_ready`` to ``u_tracker/rd_id[1]``
func   FF      setup  +159.9     +149.7      the same
shift  SS      setup  +10.2      +27.4       ``scan_en`` to a tracker walk-data clock gate's ``SE``
shift  TT      setup  +104.2     +115.8      the same
shift  FF      setup  +153.2     +160.3      the same
func   SS      hold   +26.7      +23.1       ``fill_data[147]`` to ``g_pair[2].u_fill_stage/beat[147]``
func   TT      hold   +16.4      +15.6       ``u_tracker/lookup_walk[5]`` to ``u_array_pipe/l2_walk[5]``
func   FF      hold   +9.4       +10.0       ``u_dep/slot_valid[111][0]`` to ``u_dep/slot_valid[108][0]``
shift  SS      hold   +26.7      +18.7       as func at SS
shift  TT      hold   +16.4      +15.6       as func at TT
shift  FF      hold   +9.4       +10.0       as func at FF
=====  ======  =====  =========  ==========  ====================================================================

Run 32's column is release 1.3 at 1.176 ns.
``scan_en`` keeps its 1176 ps bound (the constraints give the reason); bounded to 1111 ps, the shift path would read about -54.8 ps.

=================================  ==========================  ==========================
Figure                             Run 35 (1.111 ns)           Run 32 (release 1.3)
=================================  ==========================  ==========================
Latest sink at SS, TT, FF          330.7, 261.5, 224.8 ps      335.3, 263.3, 224.5 ps
Port-register spread               37.6 ps (limit 55.5)        35.2 ps (limit 58.8)
Clock-pin slew at TT               43.7 ps                     39.7 ps
Power at TT on the workload        78.509 mW                   76.182 mW
IR drop, VDD and VSS               2.22% and 2.15%             2.57% and 2.19%
Cells synthesized and placed       63,120 and 69,533           62,720 and 69,564
Standard-cell area                 10,235.1 um2                10,209.0 um2
Hold buffers                       2,260                       2,475
Wire length                        1,029,302 um                1,055,871 um
=================================  ==========================  ==========================

The latest sink is ``g_pair[1].u_fill_stage/beat[182]`` (the project's clock tree check), 19.3 ps under the 350 ps cap.
SLVT cells are 15.7% of the cells (10,887 of 69,533; run 32: 14.72%), under the 32% limit, and the grid takes 21.53% of M6's and 18.34% of M7's tracks (the project's checks).

Power by cause
--------------

``make power-causes`` on this run's sign-off tables, in mW at TT on the workload (run 32 in brackets):
clock tree buffers 6.869 (6.420), clock gates 1.614 (1.518), free-running registers 2.847 (2.651), gated registers 3.359 (3.207), hold buffers 0.379 (0.410), placement buffers 3.529 (3.420), long-wire buffers 0.791 (1.006), slew buffers 0.071 (0.106), halfway slew buffers 0.038 (0.061), port, rebuffer, clone and scan buffers 0.512 (0.534), SLVT logic 1.252 (1.173), LVT logic 2.761 (2.751), the SRAMs by their Liberty 30.088 (28.525), and the SRAMs' added power 24.400 (24.400).
The total, 78.509 mW, is 3.0 mW under the grade's bound of 81.5 mW.

Stage times
===========

============  ===========
Stage         Time
============  ===========
Synthesis     2 min 58 s
Floorplan     1 min 48 s
Placement     14 min 19 s
Tree stage    5 min 25 s
Global route  41 min 10 s
============  ===========

Run 33's global route and the bench shared the machine during run 35's synthesis to tree stage.
Detailed route took 48 min 54 s, the ECO 30 min 23 s, and the final report, fill and GDS 9 min 0 s.
