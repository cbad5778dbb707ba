==================================================
Run 18: three row selects, stopped after placement
==================================================

Run 18 is ``make signoff`` from a clean checkout of ``2eb8601`` on 8 threads, with the RTL of ``4cf40a0``: a row select of its own for each row that a merge can take (the snoop hit's, the eviction's and the drain candidate's), the three masks chosen last.
It was stopped after placement, at the start of the tree stage, since placement's timing was far from any that routing could close.
Run 17, the same RTL from ``4cf40a0``, had been stopped during placement for the tree hook's fault of run 16 (run 16's record).

Figures
=======

==========================================  ====================  ====================
Figure                                      Run 16 (``5dcaa4f``)  Run 18 (``4cf40a0``)
==========================================  ====================  ====================
Cells synthesized                           60,672                73,454
Cells of the dependency unit, placed        28,147                42,514
Area of the dependency unit's cells         3,987 um2             5,343 um2
Setup at the end of placement's repair      +0.3 ps               -385.9 ps
==========================================  ====================  ====================

OpenSTA on run 18's ``3_place.odb`` (SS, placement parasitics, ideal clocks) read -418.9 ps and -110.7 ns of TNS, on 748 endpoints, all in the dependency unit and the tracker:

============================  =========  ==========
Endpoints                     Count      Worst (ps)
============================  =========  ==========
``u_dep/candidate_row``       4          -418.9
``u_dep/slot_valid``          512        -228.6
``u_dep/s3_merge``            64         -207.9
``u_dep/drain_merge``         64         -195.4
``u_dep/drain_row``           8          -155.2
``u_tracker/rd_addr``         57         -34.7
others                        39         -197.2
============================  =========  ==========

Diagnosis
=========

Each of the 3,584 slot flops now feeds three 256-way selects as well as the row's pending flag and the L6 row's read, and the dependency unit's cells grew by half.
Its cells spread over the core's width as before (5% to 95% of them between x = 11 and 253 um, against 21 and 256 um in run 16), so the extra selects lengthened every wire that gathers from the rows: the worst path, from ``u_dep/drain_turn[2]`` through the pending blocks and rows to ``u_dep/candidate_row[0]``, spends most of its 1,540 ps in buffers and gates driving long wires (a NAND2x1 at 210 ps slew).
The merge registers, which the change was meant to speed up, read -207.9 ps.

What followed
=============

``a6f57c1`` undoes the three selects and takes the decode to 64 bits off the merge path instead: the drain and S3 registers take the merged row's two slots, valid bits and groups, and decode them after the edge.
On run 15 the decode and the drain's enable took about 0.11 to 0.15 ns of the failing path's 1.13 ns from the snoop hit register.
