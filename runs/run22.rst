=====================================================
Run 22: make signoff from a clean checkout, PASS
=====================================================

Run 22 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``4908a9f`` on 8 threads, every stage from synthesis on, with an empty build folder.
``4908a9f`` holds the RTL of ``a6f57c1`` and the flow of run 21 (``ceab32c``); the commits after ``ceab32c`` change only the pending list and records.

The sign-off verdict is **SIGNOFF PASS**: 27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record have nothing to judge.
Every own check passes (floorplan, clock tree at 320.9 ps, grid share, SLVT share at 14.24%, GDS layers, scan shift, reset X), and so does the views check (worst 37.0 ps at ``req_valid``'s setup at SS); ``make signoff`` ended with status 0.

Run 22 repeats runs 19 and 21:

* Each stage database from synthesis to the tree stage has the sha1 that the flow's logs gave for run 19's, and the synthesized netlist is byte for byte run 19's.
* The global route log is run 19's line for line but for run times (repairs, overflow, wire length, vias and slack), while its database's sha1 differs; what differs in it was not traced.
  The detailed route database, ``5_2_route.odb``, has run 19's sha1 again (``e82bcba98d9220e96675``).
* The ECO printed run 21's figures line for line (185 cells swapped to SLVT, 3 nets buffered halfway, setup -10.5 ps at SS and hold +9.4 ps at FF by its extraction after it).
* The sign-off figures that ``--record`` wrote to ``runs/signoff.csv`` are run 21's, figure for figure, so the committed file is unchanged; the slack of each mode and corner is run 21's (its record).

The figures, the clock tree and the pictures are those of run 21's record.

Stage times
===========

============================  ==========
Stage                         Time
============================  ==========
Synthesis to detailed route   78 min 24 s
ECO                           25 min 2 s
Filler and final report       5 min 28 s
Sign-off run                  about 20 min on 8 threads
============================  ==========
