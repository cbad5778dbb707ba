====================================================
Runs 4 and 5: depth 16 and setup repair at placement
====================================================

Run 4 placed the RTL of aed1ec9 at ``TRACKER_DEPTH`` 16 (60,480 synthesized cells, 11,724 flops, 297 clock gates).

::

   wns max -402.0
   tns max -61308.4
   Startpoint: g_entry[6].u_entry_match/match
   Endpoint: u_select/rsp_data[*]

The worst path is the plan's first-match convergence.
Entry 6's match register lies at x = 178 um and the response register at the west edge.
The flow's placement stage buffers only for slew and load, and it strung about 15 buffers in series on that wire, about 700 ps.
A ``repair_timing`` step outside the flow took the path to -3 ps in 78 seconds.

Run 5 adds that repair as the flow's own hook after detailed placement (``flow/hooks/repair_place.tcl``).

=================  =========  =========
Figure             Run 4      Run 5
=================  =========  =========
WNS (ps)           -402.0     -42.1
TNS (ps)           -61,308    -146.9
Hold, FF (ps)      -12.9      -13.0
SLVT share         none       13.6%
Placement time     881 s      about 1,300 s
=================  =========  =========

Worst setup slack is now within the -59 ps target of the trial netlist.
The remaining paths are the same convergence to ``u_select/rsp_data[34]`` (-42 ps), ``u_dep/s4_mask`` (-26 ps) and ``scan_en`` to the scan-enable pins of entry 4 (-7 ps).
The plan's spare latency allows one more register on the wire from the far pairs, which is the first RTL change to make if routing loses this margin.
The 16 chains hold 732 or 733 flops each, and chain 15 passes from ``clk`` through a lockup latch to the 198 ``hclk`` flops.
Hold has not been repaired yet, since clocks are still ideal.
The project's own checks on run 5's database give the grid 21.5% of the M6 tracks and 18.3% of the M7 tracks (a track counts as taken where a strap or its spacing blocks it), and SLVT 8,263 of 60,544 cells (13.65%).

.. image:: images/run5_place.png
