=====================================================================================
Run 39: the routing layers' resistance and capacitance from the stack's rules file
=====================================================================================

Run 39 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``a7d0503`` with an empty build folder, on 8 threads, started beside run 38.
``a7d0503`` is run 38's commit with these changes:

* ``flow/stack.py`` writes the routing layers' resistance and capacitance into the platform's ``setRC.tcl`` from the stack's rules file, in place of the kit's values, which the kit's file calls a correlation result of four ten-layer designs (the Flow notes, section Parasitics and margins);
* global route repairs setup to 54 ps (``ROUTE_SETUP_MARGIN``, 40 in release 1.3) and the paths from ``scan_en`` to 13 ps under their bound (``SCAN_EN_ROUTE_MARGIN``), and stops before detailed routing under 16 ps at SS (``ROUTE_GATE_SETUP``);
* the ECO swaps to SLVT up to 30 ps (``ECO_VT_MARGIN``, 10 in release 1.3), and up to 43 ps on paths from ``scan_en`` (``ECO_SCAN_EN_MARGIN``).

The values were set from run 32's routed extraction, before any run of this commit: on release 1.3's routed database the extraction gives 9.3% more capacitance than the kit's values over the same routed lengths, and the same extraction timed with its coupling scaled to the kit's total read the worst setup at SS at +16.4 ps in place of -22.4 ps, 38.8 ps of the 54.5 ps drop from global route's +32.1 ps.

======================  ===========  ==================  ==========  =================  =========================
Layer                   Kit, ohm/um  Rules file, ohm/um  Kit, fF/um  Rules file, fF/um  Rules file, open to dense
======================  ===========  ==================  ==========  =================  =========================
M2                      46.23        29.71               0.1845      0.1828             0.1367 to 0.2289
M3                      36.33        31.29               0.1540      0.1880             0.1351 to 0.2410
M4                      20.31        18.04               0.1894      0.2101             0.1576 to 0.2627
M5                      19.30        18.99               0.1716      0.2074             0.1520 to 0.2627
M6                      11.86        11.88               0.1761      0.1976             0.1432 to 0.2769
M7                      12.53        12.51               0.1470      0.1979             0.1279 to 0.3036
signal, before routing  32.32        20.40               0.1733      0.1973
======================  ===========  ==================  ==========  =================  =========================

The kit's and the rules file's resistance and capacitance of a routed wire, per um; the rules file's capacitance is that of a wire of the layer's width over the layer below and under the layer above (M7: over M6), with its neighbouring tracks half occupied at the minimum spacing, between the open and the dense case given in the last column.
Over run 32's routed nets the extraction reads 0.963 of the rules file's values at the routed lengths by layer (median per net 0.991), 1.093 of the kit's, 1.314 of the open case and 0.745 of the dense case (nets over 5 um, clock nets left out).

Placement, tree and global route
================================

The synthesized netlist is byte-equal to run 38's.
``make period-paths`` read the placed database at +5.5 ps at worst, on the merge from the snoop unit, with the platform's libraries and the rules file's values.
The tree stage's own report ended at +1.0 ps, on ``u_dep/l5_way_groups[2][5]``, and read the paths from ``scan_en`` at +8.4 ps or more.
Global route's repairs inserted 1,208 buffers for slew and capacitance, 69 for setup and 189 for hold, resized 1,052 cells (917 of them to SLVT) and cloned 14.
The stage ended at +32.7 ps at SS on ``scan_en`` to ``u_ahb_regs/ready_state``, with hold at +10.0 ps and no overflow, so it passed its gate of 16 ps; every functional class of its 200 worst paths read +53.3 ps or more.
On that worst path a hold buffer that global route's hold repair had put on ``scan_en``'s port net, before its input buffer, for the hold at FF of registers near the port, added 24.6 ps at SS to every path from ``scan_en``; ``21be087`` keeps hold repairs off the nets of ``scan_en``'s tree that reach more than 64 pins.
Detailed routing ended with 0 violations, 1,000,025 um of wire and 938,474 vias.

.. image:: images/run39_route.png
   :width: 600

The ECO's first extraction and the stop
=======================================

The ECO's extraction read setup at SS at +0.8 ps with no endpoint under 0 ps, hold at FF at -1.5 ps on 1 endpoint, and 80 pins over the slew limit (worst slack -36.1 ps): 31.9 ps below global route's +32.7 ps, where run 38 fell 63.6 ps.
The ECO then stopped on run 38's segmentation violation in its threshold swap, which ``e359124`` fixes, and run 39 has no sign-off verdict.
Global route's estimate, with its lower resistance per um, left more pins for the extraction to read over the slew limit: 80, against 13 in run 38.

Global route against the routed extraction
==========================================

``make grt-correlation`` on run 39, against run 38, in ps at SS; each class's worst endpoint over the worst 1000 of each path group, with global route's saved estimate and with the routed extraction; a class beyond the 1000 endpoints of its group reads over that group's last slack.

===============================  =============================  ============  ================  ==============  ============
Class                            Unit                           Run 38, drop  Run 39, estimate  Run 39, routed  Run 39, drop
===============================  =============================  ============  ================  ==============  ============
dependency merge                 ``u_snoop`` to ``u_dep``       68.6          +72.0             +21.7           50.4
dependency merge                 ``u_array_pipe`` to ``u_dep``  59.1          +70.4             +22.3           48.1
dependency drain                 ``u_dep``                      72.2          +69.4             +34.3           35.1
into the dependency unit, other  ``u_select`` to ``u_dep``      75.0          over +90.3         over +77.5
entry compares to the select     ``u_select``                   106.8                           +62.3
tracker read and re-issue        ``u_tracker``                  22.7          +73.4             +30.6           42.8
port input                       ``rd_ready`` to ``u_tracker``  2.3           +68.7             +49.9           18.9
``scan_en``                      clock gates of ``u_dep``       52.7          +44.7             +0.8            43.9
``scan_en``                      ``u_ahb_regs``                 6.2           +40.8             +26.1           14.7
``scan_en``                      ``u_tracker``                  23.9          +53.5             +48.0           5.4
===============================  =============================  ============  ================  ==============  ============

With the rules file's values the dependency unit's classes fall 35 to 50 ps from the estimate to the routed extraction, against 59 to 75 ps in run 38, while the tracker's read and re-issue and ``rd_ready`` fall 42.8 and 18.9 ps, against 22.7 and 2.3 ps; the worst path of the design falls 31.9 ps against 63.6 ps, and the aim of about 20 ps is not reached.
On the paths' 591 nets, global route's lengths are 23% longer than the routed ones (12,879 against 10,463 um; median per net 0.719), the extraction gives 6% more capacitance per routed um than the estimate gives per global route um (0.1741 against 0.1640 fF/um), and 21% more resistance per um (46.1 against 38.1 ohm/um, with 13,185 vias routed against 7,664).
Over all 200 paths, routing the clock nets alone gives back 5 to 9 ps on the ``scan_en`` paths, whose capture clock arrives 21 to 27 ps earlier at the clock gates by the routed extraction than by global route's own reading; global route's reading lies 4 to 9 ps below its estimate read back.
What is left lies in the path nets at their routed length, as in run 38, where the resistance per um now differs more than the capacitance; the technology LEF and the rules file give no via resistance, the estimate keeps the kit's 17.2 ohm per via on V1 to V3, and the routed wires have 72% more vias than global route's; which part of the extraction's resistance the vias make was not traced.

Stage times
===========

Synthesis 1:37, floorplan 0:39, global placement 4:23, placement repair 1:39, detailed placement 2:04, tree 3:13, global route 23:56, detailed route 35:25 (minutes and seconds by each stage's log, on 8 threads, with runs 38 and 40 on the same machine).
