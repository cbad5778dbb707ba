=====================================================================
Run 33: release 1.3 timed at 1.111 ns, and the flow at 1.111 ns
=====================================================================

Run 33 has two parts.
The first times release 1.3's own databases (run 32, ``8b753d9``) at a ``clk`` period of 1.111 ns, with no flow stage, and groups the failing endpoints by path class and unit.
The second is the flow of release 1.3 at 1.111 ns from a clean checkout of ``849c8a0``, with the RTL, bench and flow settings of release 1.3 and only the period changed, through global route on 8 threads.

Release 1.3's databases at 1.111 ns
===================================

``scripts/period_paths.tcl`` read each database in an OpenROAD session with the libraries that sign-off's timing session read at SS, the functional constraints with ``clk_period`` set to 1111, and the scan ports' constraints, and wrote every setup endpoint under a window with its worst path.
``scripts/period_classes.py`` grouped the paths by class and unit and measured the worst path of each group.
The databases were timed three ways:

* the placed database (``3_place.odb``) with the placement estimate and ideal clocks, as the placement stage times it,
* the tree stage's database (``4_cts.odb``) with the placement estimate and the built tree, as the tree stage's repair times it,
* the final database with sign-off's extracted parasitics at SS (``parasitics/SS.spef``).

The same sessions at 1.176 ns read +2.4 ps on the placed database and +10.9 ps on the final one, the figures of run 32's record and sign-off.
On the tree stage's database they read -46.4 ps at 1.176 ns, where the flow's own report at the end of the tree stage read -37.5 ps, so the tree column reads about 9 ps low.
Global route's column is left out: a session that routed the repaired database again read -120.1 ps at 1.176 ns, where the flow's repair had ended at +32.1 ps, so it did not stand for the flow's global routes.

=============  =================  ====================  ====================
Database       Worst setup at SS  Total negative slack  Endpoints under 0 ps
=============  =================  ====================  ====================
Placed         -62.6 ps           -8,736.6 ps           201
Tree stage     -111.4 ps          -17,067.4 ps          320
Final, routed  -54.1 ps           -8,798.0 ps           459
=============  =================  ====================  ====================

Failing endpoints by class, functional mode
-------------------------------------------

Each cell gives the worst slack in ps, and where endpoints fail, their count and total negative slack.
Depth, cell and wire delay are those of the worst path on the final database, in ps.
Classes whose worst slack is over 60 ps at every stage are left out of the table.
The data macro's read to the entry compares has +517.9 ps or more on the final database (``g_entry[5].u_data`` to ``g_entry[5].u_entry_match/match``), and no path from a macro comes within 250 ps of failing.

=========================================  =================================  ==================  ====================  ==================  =====  =====  =====
Class                                      Unit                               Placed              Tree stage            Final               Depth  Cell   Wire
=========================================  =================================  ==================  ====================  ==================  =====  =====  =====
port input, tracker read and re-issue      ``rd_ready`` to ``u_tracker``      -62.6 (155, -6726)  -111.4 (163, -11612)  -33.7 (137, -2261)  9      314.6  119.2
clock-gate enables (from ``fill_valid``)   fill stages                        -61.8 (2, -117)     -73.0 (32, -2045)     -47.5 (31, -826)    9      285.3  138.5
dependency merge                           ``u_snoop`` to ``u_dep``           -59.9 (27, -1171)   -71.9 (29, -1550)     -42.0 (10, -348)    16     925.3  145.8
dependency drain                           ``u_dep``                          -61.6 (5, -244)     -68.2 (5, -272)       -46.3 (245, -4396)  27     994.3  93.9
dependency merge                           ``u_array_pipe`` to ``u_dep``      -59.4 (2, -118)     +47.6                 -54.1 (27, -848)    18     803.7  289.0
clock-gate enables (from the reset)        ``u_tracker``                      over 150            -55.0 (83, -1525)     +2.9                10     819.7  182.6
port input                                 ``fill_data`` to fill stages       over 150            +132.7                -39.7 (3, -69)      6      323.0  142.8
port input, snoop compare across tracker   ``snp_addr`` to ``u_tracker``      +76.2               -23.4 (1, -23)        -39.0 (1, -39)      11     419.7  29.1
port input                                 ``fill_valid`` to ``u_tracker``    -37.1 (10, -361)    +14.6                 +58.3               7      237.3  107.5
port input                                 ``req_valid`` to ``u_tracker``     +23.4               -19.5 (1, -20)        +26.4               11     444.8  46.0
port input, snoop compare across tracker   ``snp_valid`` to ``u_tracker``     +61.7               -11.1 (6, -20)        -2.9 (5, -11)       6      313.4  94.4
into the dependency unit, other            ``u_select`` to ``u_dep``          +47.0               +15.1                 +0.4                14     772.3  262.1
tracker read and re-issue                  ``u_tracker``                      +88.8               +24.2                 +4.5                19     921.5  102.3
entry compares to the select and response  ``u_select``                       +85.6               +55.7                 +11.1               13     792.1  187.3
other register paths                       ``u_tracker`` to ``u_array_pipe``  +46.3               +26.5                 +45.8               20     905.8  85.7
=========================================  =================================  ==================  ====================  ==================  =====  =====  =====

Shift mode
----------

Shift mode's clocks are the tester's, 10 ns, so the period reaches only the bound on ``scan_en`` (``set_max_delay 1176`` in the scan ports' constraints).
With that bound set to 1111 ps in a scratch copy of the constraints, the final database read -37.6 ps at SS, a total of -1,759.1 ps over 127 endpoints: ``scan_en`` to the clock gates' test enables and the scan inputs, worst at a tracker walk-data gate's ``SE`` (6 levels, 273.6 ps of cells and 250.2 ps of wire), then ``u_array_pipe`` -30.2, ``u_dep`` -29.0, ``u_snoop`` -26.2, ``u_select`` -12.2, ``u_ahb_regs`` -10.0, ``u_cfg_sync`` -1.5 and the fill stages -1.2 ps.
At 1176 ps sign-off reads +27.4 ps on the same path.
The tester switches ``scan_en`` only between edges of its own 10 ns clocks, so the bound keeps 1176 ps, with that reason beside it in the constraints.

What limits each class
----------------------

* Dependency drain: the path from the turn register ``u_dep/drain_turn`` to the candidate register ``u_dep/candidate_row`` has 27 levels of logic, 994.3 ps of cells against 93.9 ps of wire, and 23 of its 27 cells are SLVT already (the other four are buffers and a NOR2).
  Neither a lower threshold voltage nor placement can take 46 ps off it; the compares of the row number with each block and position lie on it.
* Dependency merge: the eviction (``u_array_pipe/evict_valid``) and the snoop hit's set and way (``u_snoop/s2_set``, ``s2_way``) choose the merge row, whose bits then select one of 256 rows.
  The worst path has 18 levels, 803.7 ps of cells and 289.0 ps of wire; three placement buffers in a row (BUFx4f, BUFx16f, BUFx4f) carry the merge row's bit to the select, and the select's AO32x2 alone takes 103 ps at a slew of 114.5 ps.
* ``rd_ready`` to the tracker: on the tree stage's database the path runs from the pin on the east edge (x = 265 um) through a NOR2 and a chain of four BUFx12f across the die to an OR5x2 at x = 10 um, where the read load meets the port group's logic, and back to the ``rd_addr`` registers at x = 143 um.
  The registers it reaches are clocked at 217 to 257 ps at SS, while the port budgets count from the mean arrival of all ``clk`` registers, 287.2 ps, so the capture edge comes 30 to 70 ps early.
  The routed layout of run 32 reads the free-running flops at 262.9 to 308.6 ps and the gated flops at 274.6 to 335.3 ps (run 32's record), so the gap narrows after routing.
* ``fill_valid`` to the fill stages' beat gates: the port's 590 ps budget leaves 521 ps in the block, and the path crosses from the east pins to the tracker's fill logic and back to the pair's gate, 9 levels, 285.3 ps of cells and 138.5 ps of wire.
* ``fill_data`` and ``snp_addr``: the port budgets keep their figures in ps, so each loses the whole 65 ps; ``fill_data`` to pair 0's beat register crosses 200 um from the east pins.

The flow at 1.111 ns
====================

The flow of release 1.3 ran from a clean checkout of ``849c8a0`` with an empty build folder, on 8 threads, through global route.
Synthesis mapped for 1111 ps (``-D 1111``, read from the constraints) and gave 62,731 cells, the same count as run 32, which mapped for 1176 ps.

Placement's own repair now aims at 1111 ps, and the placed database read -4.3 ps at SS (ideal clocks, 12 endpoints under 0 ps, all ``rd_ready`` to the tracker), well inside the 5% of the period (-55.5 ps) that the tree stage needs.
The tree stage's own report ended at -55.1 ps; ``scripts/period_paths.tcl``'s reading of its database gave -48.6 ps.

=========================  ===============================  ==============  ==================  =====  ======  =====
Class                      Unit                             Placed          Tree stage          Depth  Cell    Wire
=========================  ===============================  ==============  ==================  =====  ======  =====
port input                 ``rd_ready`` to ``u_tracker``    -4.3 (12, -17)  -48.6 (132, -3568)  11     318.9   135.9
dependency drain           ``u_dep``                        +7.4            -22.4 (6, -60)      26     1051.2  29.6
port input                 ``fill_valid`` to ``u_tracker``  +1.6            -11.2 (4, -16)      7      307.9   123.9
dependency merge           ``u_snoop`` to ``u_dep``         +8.7            -3.7 (2, -5)        21     829.7   191.2
dependency merge           ``u_array_pipe`` to ``u_dep``    +7.4            +5.3                13     844.5   157.4
port input                 ``snp_addr`` to ``u_tracker``    +47.9           +8.6                9      370.0   32.8
port input                 ``snp_valid`` to ``u_tracker``   +30.0           +14.7               6      323.5   78.3
clock-gate enables         ``u_tracker``                    over 150        +15.3               7      722.6   171.2
clock-gate enables         ``u_dep``                        over 150        +15.5               9      839.3   117.5
clock-gate enables         fill stages                      +74.5           +20.9               8      263.9   91.9
tracker read and re-issue  ``u_tracker``                    +52.1           +29.3               17     882.4   112.5
=========================  ===============================  ==============  ==================  =====  ======  =====

Depth, cell and wire delay are those of the worst path on the tree stage's database.
The ``rd_ready`` paths reach the walks' phase, secondary and rerun flags and the read port's registers; the tree clocks those registers at 217 to 257 ps at SS, 30 to 70 ps before the mean of all ``clk`` registers, 287.2 ps, from which the port's budget counts.

Global route's first setup repair ended at -22.5 ps on ``u_tracker/secondary[4]``, with 1,043 cells resized (734 of them to SLVT), 150 buffers and 20 clones, and its worst slack stood at that figure from about its 380th iteration to its last, the 1,150th.
The repair rounds that follow (hold, slew, setup again, hold again, slew again and the slew rounds) ended global route at -21.8 ps at SS on the same endpoint, a total of -1,656.0 ps, hold at +6.8 ps, and no overflow on any layer (33.35% of the routing resources used).
Global route's repairs resized 1,199 cells (833 of them to SLVT), and inserted 1,143 buffers for slew and capacitance, 158 for setup, 492 for hold and 21 clones.
That misses the +30 ps that detailed routing needs, so run 33 was not routed further: the flow alone does not reach 1.111 ns, and ``rd_ready`` to the tracker is the class that stops it.

Stage times
-----------

============  ===========
Stage         Time
============  ===========
Synthesis     3 min 38 s
Floorplan     2 min 13 s
Placement     19 min 2 s
Tree stage    7 min 34 s
Global route  55 min 50 s
============  ===========

Other runs shared the machine throughout (the bench, run 34, run 35 and the analysis sessions), so these times are not comparable with run 32's.

Placement buffers in the dependency unit
----------------------------------------

Release 1.3's placement (run 32) put 2,763 buffers in ``u_dep`` against release 1.2's 2,064, and run 33's placement at 1.111 ns put 3,235.
Each placement buffer of run 33's placed database was traced back through the buffers ahead of it to the first cell that is not one.
The largest trees carry the select bits of the dependency unit's wide reads: 141 buffers under the bit that merges ``s2_way[0]`` with the eviction's and the candidate's rows, the lowest select bit of the merge's 256-way read, 35 under the next bit from ``s2_set[1]``, and 78 and 27 under ``l4_row[2]`` and ``l4_row[3]``, the L4 row's 64-way set select.
Release 1.2's placed database is not on this machine, so which path drew the 699 more buffers of release 1.3 was not traced.

Run 32's run time
=================

Run 32 took 224 min 19 s where run 30 took 140 min 30 s on a machine of the same kind.
Every stage took longer, by 1.42 times (the ECO) to 1.85 times (synthesis): synthesis 1 min 36 s against 2 min 58 s, floorplan 1 min 4 s against 1 min 52 s, placement 8 min 28 s against 14 min 47 s, the tree stage 4 min 9 s against 6 min 34 s, global route 25 min 58 s against 42 min 27 s and detailed route 34 min 46 s against 52 min 26 s.
Run 32's RTL had 3% more cells than run 30's (62,720 against 60,784 synthesized), and run 32's synthesis, which runs on one thread, used 156 s of CPU time in 158 s.
The same synthesis of ``8b753d9``, run again beside run 33 on the same kind of machine, used 176 s of CPU time in 193 s.
A single-threaded stage that does 3% more work but takes 1.85 times as long points to the machine, not the work: the cores of run 32's machine ran slower, or were shared, than run 30's.
Run 30's logs were lost with its machine, so its CPU times, the router's iterations and the repair counts could not be set beside run 32's; run 32's detailed route ended after 4 optimization iterations with no violation, and its global route repairs inserted 1,016, 141 and 39 slew buffers and 304 hold buffers.
