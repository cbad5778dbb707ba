=====================================================================
Run 42: release 1.4's RTL at a tracker depth of 32, to global route
=====================================================================

Run 42 is ``make global-route`` from a clean checkout of ``c38020d``, on 8 threads, with an empty build folder.
``c38020d`` is release 1.4 (``e359124``'s flow and ``1fb00bf``'s RTL) with ``TRACKER_DEPTH`` set to 32, which the requirements ask for, and nothing else changed.
It measures what the depth alone costs before the fixes of release 1.5, and it was stopped by the gate before detailed routing.

Cells and placement
===================

Yosys's statistics give 72,146 cells at a depth of 32.
Placement took the design to 25,881 um2 of cells and macros, 57% of the core, and the tree stage to 26,420 um2 (58%); release 1.4's run 41 placed 55.6%.
The tree stage's hold repair inserted 5,463 buffers and stopped at -14.0 ps on ``u_tracker/g_walk_data[2].hash_stored[13]/SE`` (RSZ-0064), from 2,099 endpoints under its margin, most of them scan inputs of the tracker's walk registers.

.. image:: images/run42_place.png
   :width: 600

Global route
============

Global route needed 9 extra iterations and ended with no overflow, 36.7% of the routing resources used (M2 49.3%, M4 49.6%, M7 6.7%).
Its repairs ended at -20.8 ps at SS, under the gate of 49 ps, so the run stopped before detailed routing.
The worst classes of its saved paths (``5_1_grt_paths.json``, slack at SS in ps, paths in the worst 200 of the group):

==================================================  =======  =====
Class                                               Worst    Paths
==================================================  =======  =====
``fill_data`` to the fill stages' beat registers    -20.8    6
``u_snoop`` to ``u_dep`` (dependency merge)         +20.3    16
entry compares to ``u_select`` (response)           +23.5    5
``u_array_pipe`` to ``u_dep`` (dependency merge)    +30.3    21
``fill_valid`` to the fill stages' beat gates       +33.0    14
``req_valid`` to ``u_tracker``                      +40.5    20
==================================================  =======  =====

The ``fill_data`` path crosses 200 um from its east pin to pair 0's beat register, behind two hold buffers that the tree stage put on the port's net, and its budget counts from a reference register that the constraints choose near the mean clock arrival.
The tree stage chose that register before any wire was estimated, where ``u_dep/g_row[172].g_slot[1].group_stored[1]`` read 160.8 ps at SS against a mean of 162.4 ps.
A session on run 42's tree-stage database, routed globally as the flow does, read the same register at 378.8 ps against a mean of 314.2 ps on the global routes, so every input path lost 64.6 ps at global route and every output path gained as much.
Sign-off chooses its own reference on the final layout, so it would not have seen this; the flow now chooses the register with the wires estimated at the tree stage and again on the global routes (``827f488``).
Without it, the internal classes still end global route 20 to 30 ps under the gate, against release 1.4's +57.6 ps (run 41).

Run times
=========

Synthesis 1:51, floorplan 0:46, global placement 6:50, placement repair 2:11, detailed placement 3:55, tree stage 6:19, global route 64:24 (of it 5:33 in the router and the rest in its repairs), 88 minutes in all, beside the testbench and synthesis runs of the same work.
