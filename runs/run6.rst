=================================
Run 6: clock tree, first attempts
=================================

Run 6 starts from run 5's placed database and builds the clock tree with the project's hooks.
The tree uses LVT BUFx12 cells, the SRAMs' clock pins are taken off the macro tree and hung on the register tree afterwards, and the SDC is read again with the tree built before timing repair.

The first attempt used the tree builder's stock balancing.
It padded the register branches with about 230 ps of delay buffers, so insertion reached about 500 ps, and the worst setup path to ``u_select/rsp_data[23]`` stayed at -188.9 ps through 30 minutes of repair of 816 endpoints.
The run was stopped.

The second attempt built the tree with ``-no_insertion_delay`` and repaired setup on the worst 10% of endpoints.

::

   tns max -664.4
   u_tracker/secondary[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1359.6 1383.0  -23.5 (VIOLATED)
   g_entry[4].u_entry_match/entry[88]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  483.6  332.3 -151.2 (VIOLATED)

=====================  ==================  ==================
Figure                 Run 5 (placement)   Run 6 (tree)
=====================  ==================  ==================
WNS at SS (ps)         -42.1, ideal        -23.6
TNS at SS (ps)         -146.9, ideal       -661.5
Hold at SS / FF (ps)   none / -13.0        -151.8 / -102.2
Hold buffers           none                5,410
=====================  ==================  ==================

The hold misses are on the scan inputs of the gated entry-compare flops, where the tree reaches the flop late behind its clock gate and the scan path from the previous flop is short.
Repair left some of them (RSZ-0064).
Insertion delay at SS was 293 to 312 ps at the macros and 244 to 309 ps at the clock gates, but up to 505 ps at the gated entry-compare flops, over the 350 ps limit.

The first global route overflowed by up to 186 tracks a tile, on 5,303 tiles, after seven extra iterations.
The overflow sat on the first nets of the 300 gated branches, which all carried the tree builder's double-spacing rule.
The rule is now kept on the root trunks only (``clk``, ``hclk`` and their first nets).

The second global route, with that change and without the flow's incremental repair, had no overflow (M2 35.7%, M4 39.0% and M6 41.9% of capacity used) and took 8.4 minutes.
Its timing was worse, at -471.6 ps WNS and -442,761 ps TNS at SS, because the skipped repair left long wires with input slews up to 668 ps against a limit of 320 ps, worst in ``u_dep`` and the fill stages.
A third global route with slew and setup repair fixed 209 slew violations with 360 buffers, reaching -294.1 ps after slew repair and -88.7 ps during setup repair, when it was stopped for time before hold repair.
Its worst endpoints were the enable pins of ``u_dep``'s row clock gates (``g_row[40]`` ENA), behind 1.24 ns of enable logic from ``l6_row``.
Of the congested tiles of the first route, 9,522 entries named ``data_rdata`` nets, in the strip west of the data row.
No run has reached detailed routing yet.

The first change for the next run is in the RTL: one more register on the wire from the far data pairs to the response register, which the plan's spare hit latency allows, and fewer, larger clock-gate groups in the entry compare, so that the gated branches are shallower.
