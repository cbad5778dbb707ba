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
clock tree            ``clock_tree_late_macro.tcl`` and   ``CHECK clock_tree FAIL 18 over the limit, first insertion 1696.2 ps at
                      ``clock_slew_limit.sdc``            g_entry[0].u_data/u_macro/clk (clk, slow, func)``
grid share            ``grid_share_dense_m7.tcl``         ``FAIL M7 54.25% of tracks taken by the grid, over 25.0%``
SLVT share            ``vt_share_all_slvt.tcl``           ``FAIL SLVT 100.00% of 69493 cells is over 32%``
GDS layers            ``gds_layers_make.py``              ``FAIL 2 shapes on M8, M9, V7 or V8``
scan shift            ``scan_broken_chain.tcl``           ``CHECK scan_shift FAIL 1 of 16 chains pass no pattern``
reset X check         ``reset_sync_unreset.sv``           ``FAIL 400 of 588 samples with an unknown control output``
====================  ==================================  ===========================================================================

On run 5's placed database the floorplan, grid share, SLVT share and scan shift checks pass.
The clock tree and GDS layer checks fail there, because there is no tree and no GDS yet.
The reset X check passes on the RTL.
The first-cycle check of the bench was not shown failing on its own, because other errors masked it in the bad variant that was tried.
