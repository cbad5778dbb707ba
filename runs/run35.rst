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
The tree stage's own report ended at -16.5 ps (run 33: -55.1 ps), and this session's reading of its database gave +2.1 ps.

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
That meets the gate for detailed routing (+30 ps, no overflow), and run 35 went on to detailed routing, the ECO and sign-off from the same build.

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
