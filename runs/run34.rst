=================================================================
Run 34: one-hot row selects in the dependency unit, stopped
=================================================================

Run 34 is the flow of run 33 on the RTL of ``2bc83c2`` (branch ``dep-paths``, not on main), from a clean checkout, on 8 threads, through the tree stage, where it was stopped.
``2bc83c2`` changed only ``pwc_dep``: the drain's turn held decoded, as ``39f7132`` keeps it, and the merge, the S3 register's imprecise and cleared flags and the L4 row's ways read through one-hot selects, each row number decoded from its own register and chosen by the snoop hit and the eviction after the decode.
The change followed from run 33's table of release 1.3 at 1.111 ns, where the merge paths from the eviction and the snoop hit missed by up to 54.1 ps through the 256-way select.

What it gave
============

* The bench passed unchanged at 1.111 ns with 100% of lines and branches, and the mutants check caught 28 of 30 and 16 of 20, as with release 1.3's RTL at 1.111 ns (the Mutants record).
  A yosys equivalence proof (``equiv_make``, ``equiv_simple`` and ``equiv_induct`` over three cycles) found the one-hot selects equal to release 1.3's unit with the turn held as a row number, and found a copy whose S3 flags took the snoop hit's row on an eviction unequal.
* Synthesis gave 54,973 cells against run 33's 62,731, and 3,297 um2 for ``pwc_dep`` against 3,743 um2: the one-hot read is an AND-OR of 256 terms, smaller than the tree of muxes.
* The placed database read -58.8 ps at SS, against run 33's -4.3 ps.
  The dependency classes were near zero (drain -11.1 ps, merge from the snoop unit -2.6 ps), but the port paths fell: ``rd_ready`` -58.8 ps, ``fill_valid`` to the tracker -56.6 ps and to the fill stages' gates -46.0 ps.
* The tree stage split the 297 clock gates into 2,712 gates of at most 16 registers within 24 um, where run 33 split them into 1,300.
  So each row's group registers no longer lay within one cluster; each register now feeds one bit's AND-OR of 256 terms, which may pull the rows apart along the bits, but the placement was not traced further.
  The tree stage's own report ended at -269.0 ps, with a total of -134,388.6 ps, and ``scripts/period_paths.tcl``'s reading of its database gave -171.5 ps on the fill stages' gate enables, -133.8 ps on the tracker's, -125.9 ps on 205 of the dependency rows' gate enables and -67.3 ps on 255 paths from ``u_select`` into ``u_dep``.

Global route's repair started from that tree and was stopped, since no repair takes back a tree of twice the gates.
The one-hot selects are not kept; ``39f7132`` keeps only the decoded turn (run 35).

Stage times
===========

Synthesis 2 min 49 s, floorplan 1 min 34 s, placement 13 min 54 s and the tree stage 6 min 38 s, with runs 33 and 35 and the bench on the same machine.
