==========================
Own checks on bad inputs
==========================

Each of the project's own checks was run once on a bad input kept in ``tests/cases``, and failed there.
The lines below are the checks' own last lines from those runs.
The databases named were those of the flow at the time, before the clock tree.

====================  ==================================  ===========================================================================
Check                 Bad input                           Result
====================  ==================================  ===========================================================================
flow CI check         ``ci_unmatched.sdc``                exit 2, STA-0366 on the unmatched name ``scan_enable``
flow CI check         ``ci_unconstrained.sdc``            exit 2, 15,218 unconstrained endpoints with the scan port delays removed
flow CI check         ``ci_overlapping_macro.tcl``        exit 2, overlapping macros reported
flow CI check         ``ci_unconnected_supply.tcl``       exit 2, a macro's VDD reported unconnected
floorplan check       ``floorplan_turned_macro.tcl``      FAIL on macro orientation, channel width and halo
floorplan check       ``floorplan_top_layer.mk``          FAIL, ``MAX_ROUTING_LAYER`` is M9
floorplan check       ``floorplan_row_in_channel.tcl``    ``FAIL row channel_row enters the channel of pair 0`` (run 10's placed database)
floorplan check       ``floorplan_entry_outside_region``  ``FAIL 1 cells of pair 1 lie outside its region`` (run 10's placed database)
                      ``.tcl``
view check            ``views_fast_from_slow.py``         FAIL with 886 mismatches, FF below SS at 0 of 320 outputs (run 9's views)
view check            ``views_liberty_dropped_pin.py``    FAIL with 2 mismatches, ``rsp_valid`` missing from the SS view (run 9's views)
view check            ``views_lef_flipped_direction.py``  ``CHECK views FAIL 1 mismatches``, ``req_valid`` an output in the abstract (run 9's views)
clock tree            ``clock_tree_late_macro.tcl`` and   ``CHECK clock_tree FAIL 18 over the limit, first insertion 1696.2 ps at
                      ``clock_slew_limit.sdc``            g_entry[0].u_data/u_macro/clk (clk, slow, func)``
grid share            ``grid_share_dense_m7.tcl``         ``FAIL M7 54.25% of tracks taken by the grid, over 25.0%``
SLVT share            ``vt_share_all_slvt.tcl``           ``FAIL SLVT 100.00% of 69493 cells is over 32%``
GDS layers            ``gds_layers_make.py``              ``FAIL 2 shapes on M8, M9, V7 or V8``
scan shift            ``scan_broken_chain.tcl``           ``CHECK scan_shift FAIL 1 of 16 chains pass no pattern``
reset X check         ``reset_sync_unreset.sv``           ``FAIL 400 of 588 samples with an unknown control output``
power by cause        ``power_causes_dropped_instance``   ``FAIL 1 instances of the database are not in the power table`` (run 32's
                      ``.sh``                             sign-off tables)
period classes        ``period_classes_hold_path.sh``     ``period classes: ... holds a min path`` (run 33's placed database)
RTL equivalence       ``rtl_equiv_late_accept.sh``        ``rtl_equiv: FAIL the tracker differs from 8b753d9's``, with 147 of 5,876
                                                          signals unproven (release 1.4's tracker with the read port changed)
route gate            ``route_gate_under.tcl``            ``route repair: setup at SS 15.9 ps, under the gate of 16 ps before detailed
                                                          routing``, and the same stop on ``INF`` and on an empty slack
stack derivation      ``stack_rules_missing_table.sh``    ``stack: no table (4, 'OVER', '3', 'UNDER 5') at width 0.024 in the rules
                                                          file``
correlation study     ``grt_correlation_bad_lengths.sh``  ``grt correlation: ...: cannot read 'grt: u_dep/net8652 13.68 3 6 0 3.42
                                                          10.26 0 0 0'`` (the lengths of release 1.3's global route database, routed
                                                          again in a session of its own)
====================  ==================================  ===========================================================================

On run 5's placed database the floorplan, grid share, SLVT share and scan shift checks pass.
The clock tree and GDS layer checks fail there, because there is no tree and no GDS yet.
The reset X check passes on the RTL.
The first-cycle check of the bench was not shown failing on its own, because other errors masked it in the bad variant that was tried.
The testbench's checks of release 1.5 were each run on release 1.4's RTL, where they must fail, and failed:
the monitor of reads by ``rd_id`` with ``ERROR read with rd_id 12 ... loaded before the last beat of the fill under that rd_id`` in case ``discarded_fill_gaps`` (12 of 21 timings), case ``slow_read_port`` with ``ERROR walk id 30 accepted at 891 waits for its read ... while 18 reads went to other walks, bound 17``, case ``snoop_new_line`` with ``ERROR snoop_new_line: snoop of the new line at 1606 sent mask 0000000000002000 at 1611, expected 0000000000000000`` (5 of 12 timings), and test=config with ``ERROR STATUS read in the data phase of a write to 000 returns 00000001, busy 0`` for each of the four registers.
The first three were run in scratch copies of the bench that ran each case alone, since on release 1.4's RTL test=directed stops at its error limit inside ``snoop_new_line``.
The bench's assertion that ``scan_en`` stays low in functional runs, on which the functional constraints' hold of ``scan_en`` at 0 rests, was shown failing in a scratch copy of the bench that raised ``scan_en`` 5 ns into each run: every run failed with ``scan_en rose in a functional run``.

The clock tree check read 463.5 ps in shift mode against 739.3 ps in func mode at SS on run 9.
In shift mode ``scan_en`` is held at 1 by case analysis, and the timer then disables the CLK to GCLK arc of the kit's clock gate Liberty, so no rising clock reached the 9,900 gated registers and the check left them out without a word.
The check now lifts that case analysis, whose value the tree's delays do not depend on, and fails on any sink without an arrival.
Its func reading came from its own extraction, which lacks the via resistances that sign-off sets, and read 739.3 ps where sign-off's parasitics give 718.6 ps.
It now reads sign-off's parasitics when the sign-off run has written them, and on run 9 reads 718.6 ps in both modes.

Results on run 9
================

``make signoff`` ran every own check on run 9's final database and GDS.

====================  ======  ==================================================================================
Check                 Result  Figure
====================  ======  ==================================================================================
floorplan             pass    core 260.7 x 173.9 um, starting utilization 50.7%, 16 chains of 733 or 734 flops
clock tree            fail    insertion 739.3 ps at SS in func mode to ``g_entry[6].u_entry_match/entry[0]``,
                              over 350 ps at 4 of the 6 corner and mode pairs; the SDC sets no clock slew limit
grid share            pass    M6 21.53%, M7 18.34% of track length, limit 25%
SLVT share            pass    8,600 of 77,593 standard cells, 11.08%, limit 32%
GDS layers            pass    no shape on M8, M9, V7 or V8
scan shift            pass    11,736 scan flops on 16 chains, each passing its pattern
reset X check         pass    588 and 587 samples with no unknown control output, for each order of the resets
====================  ======  ==================================================================================

The floorplan check's placed utilization on the final database (93.9%) counts the filler cells.
The feed-point generator ``scripts/power_sources.tcl`` stops with ``power sources: FAIL no database in SOURCES_ODB`` when it is given no database.

Results on run 11
=================

``make signoff`` ran every own check on run 11's final database and GDS, and then the hand-off views and their check.

====================  ======  ==================================================================================
Check                 Result  Figure
====================  ======  ==================================================================================
floorplan             pass    core 260.7 x 173.9 um, starting utilization 50.7%, 5 channels free of rows, every
                              entry compare and fill stage cell in its pair's region, 16 chains of 733 or 734 flops
clock tree            fail    insertion 454.5 ps at SS to ``g_entry[2].u_entry_match/entry[68]`` in both modes,
                              347.2 ps at TT and 286.2 ps at FF, on sign-off's parasitics; the SDC sets no clock slew limit
grid share            pass    M6 21.53%, M7 18.34% of track length, limit 25%
SLVT share            pass    9,237 of 80,882 standard cells, 11.42%, limit 32%
GDS layers            pass    5,020,809 shapes on M1 to M7, none on M8, M9, V7 or V8
scan shift            pass    11,736 scan flops on 16 chains, each passing its pattern
reset X check         pass    no unknown control output, for each order of the resets
====================  ======  ==================================================================================

The floorplan check's placed utilization on the final database (85.0%) counted the filler cells then; since ``c146f10`` it leaves out filler, decap and tap cells.

Results on run 27
=================

``make signoff`` ran every own check on run 27's final database and GDS, the build of release 1.2, and then the hand-off views and their check.

====================  ======  ==================================================================================
Check                 Result  Figure
====================  ======  ==================================================================================
floorplan             pass    core 260.7 x 173.9 um, starting utilization 50.8%, placed 55.4% (the macros and
                              67,685 standard cells, 10,041.4 um2), 5 channels free of rows, every entry compare
                              and fill stage cell in its pair's region, 16 chains of 731 or 732 flops
clock tree            pass    insertion 323.3 ps at SS to ``u_array_pipe/reserve_row[185]`` in both modes, 259.1 ps
                              at TT and 225.8 ps at FF, on sign-off's parasitics
grid share            pass    M6 21.53%, M7 18.34% of track length, limit 25%
SLVT share            pass    9,795 of 67,685 standard cells, 14.47%, limit 32%
GDS layers            pass    4,684,516 shapes on M1 to M7, none on M8, M9, V7 or V8
scan shift            pass    11,709 scan flops on 16 chains, each passing its pattern
reset X check         pass    no unknown control output, for each order of the resets
views                 pass    worst difference 35.8 ps at ``req_valid``'s setup at SS, FF clock-to-output below SS at
                              320 of 320 outputs
====================  ======  ==================================================================================

Run 26, ``make signoff`` from a clean checkout of ``05858d6``, passed every own check too (insertion 331.4 ps at SS, placed 55.6%, SLVT 14.79%, views within 38.0 ps; its record).

Results on run 23
=================

``make signoff`` ran every own check on run 23's final database and GDS, the build of release 1.1, and then the hand-off views and their check.
Every figure equals run 21's, but the floorplan check's placed utilization, which now counts the macros and the 71,046 standard cells (10,390.1 um2) and leaves out 109,043 filler, decap and tap cells.

====================  ======  ==================================================================================
Check                 Result  Figure
====================  ======  ==================================================================================
floorplan             pass    core 260.7 x 173.9 um, starting utilization 50.8%, placed 56.1%, 5 channels free of
                              rows, every entry compare and fill stage cell in its pair's region, 16 chains of 731
                              or 732 flops
clock tree            pass    insertion 320.9 ps at SS to ``u_dep_macro/u_macro/clk`` in both modes, 256.5 ps at
                              TT, on sign-off's parasitics
grid share            pass    M6 21.53%, M7 18.34% of track length, limit 25%
SLVT share            pass    10,116 of 71,046 standard cells, 14.24%, limit 32%
GDS layers            pass    4,874,805 shapes on M1 to M7, none on M8, M9, V7 or V8
scan shift            pass    11,709 scan flops on 16 chains, each passing its pattern
reset X check         pass    no unknown control output, for each order of the resets
views                 pass    worst difference 37.0 ps at ``req_valid``'s setup at SS, FF clock-to-output below SS at
                              320 of 320 outputs
====================  ======  ==================================================================================

Results on run 21
=================

``make signoff`` ran every own check on run 21's final database and GDS, and then the hand-off views and their check.
Run 19, ``make signoff`` from a clean checkout of the same layout before its later ECO, passed every own check too; its figures are in its record.
Run 22, ``make signoff`` from a clean checkout of ``4908a9f``, passed every own check with run 21's figures (its record).

====================  ======  ==================================================================================
Check                 Result  Figure
====================  ======  ==================================================================================
floorplan             pass    core 260.7 x 173.9 um, starting utilization 50.8%, 5 channels free of rows, every
                              entry compare and fill stage cell in its pair's region, 16 chains of 731 or 732 flops
clock tree            pass    insertion 320.9 ps at SS to ``u_dep_macro/u_macro/clk`` in both modes, 256.5 ps at
                              TT and 222.7 ps at FF, on sign-off's parasitics
grid share            pass    M6 21.53%, M7 18.34% of track length, limit 25%
SLVT share            pass    10,116 of 71,046 standard cells, 14.24%, limit 32%
GDS layers            pass    4,874,805 shapes on M1 to M7, none on M8, M9, V7 or V8
scan shift            pass    11,709 scan flops on 16 chains, each passing its pattern
reset X check         pass    no unknown control output, for each order of the resets
views                 pass    worst difference 37.0 ps at ``req_valid``'s setup at SS, FF clock-to-output below SS at
                              320 of 320 outputs
====================  ======  ==================================================================================

Results on run 15
=================

``make signoff`` ran every own check on run 15's final database and GDS, and then the hand-off views and their check.
The reset X check failed there because Icarus Verilog, which compiles the RTL for it, does not take the whole-array assignment that ``c60a5a5`` added to the dependency unit (256 elaboration errors); ``5dcaa4f`` assigns it slot by slot, and the check then passed on the same run's files.

====================  ======  ==================================================================================
Check                 Result  Figure
====================  ======  ==================================================================================
floorplan             pass    core 260.7 x 173.9 um, starting utilization 50.9%, 5 channels free of rows, every
                              entry compare and fill stage cell in its pair's region, 16 chains of 737 or 738 flops
clock tree            pass    insertion 326.8 ps at SS to ``u_dep_macro/u_macro/clk`` in both modes, 261.6 ps at
                              TT and 227.2 ps at FF, on sign-off's parasitics
grid share            pass    M6 21.53%, M7 18.34% of track length, limit 25%
SLVT share            pass    10,460 of 70,778 standard cells, 14.78%, limit 32%
GDS layers            pass    4,827,362 shapes on M1 to M7, none on M8, M9, V7 or V8
scan shift            pass    11,802 scan flops on 16 chains, each passing its pattern
reset X check         fail,   on ``c60a5a5``: no verdict, since the RTL did not compile; on ``5dcaa4f``: no unknown
                      then    control output, for each order of the resets
                      pass
views                 pass    worst difference 36.4 ps at ``rd_ready``'s setup at SS, FF clock-to-output below SS at
                              320 of 320 outputs
====================  ======  ==================================================================================

Results on run 13
=================

``make signoff`` ran every own check on run 13's final database and GDS, and then the hand-off views and their check.

====================  ======  ==================================================================================
Check                 Result  Figure
====================  ======  ==================================================================================
floorplan             pass    core 260.7 x 173.9 um, starting utilization 50.8%, 5 channels free of rows, every
                              entry compare and fill stage cell in its pair's region, 16 chains of 733 or 734 flops
clock tree            fail    insertion 368.6 ps at SS to ``g_entry[6].u_entry_match/entry[11]`` in both modes,
                              279.5 ps at TT, on sign-off's parasitics
grid share            pass    M6 21.53%, M7 18.34% of track length, limit 25%
SLVT share            pass    8,233 of 69,030 standard cells, 11.93%, limit 32%
GDS layers            pass    4,604,906 shapes on M1 to M7, none on M8, M9, V7 or V8
scan shift            pass    11,739 scan flops on 16 chains, each passing its pattern
reset X check         pass    no unknown control output, for each order of the resets
views                 pass    worst difference 38.4 ps at ``rd_ready``'s setup at SS, FF clock-to-output below SS at
                              320 of 320 outputs
====================  ======  ==================================================================================

The chains were stitched again by leaf net once the tree was built, and the scan shift check passes on them.
