=====================================================================
Run 47: the late clock branch of run 45, and global-route trials
=====================================================================

Run 47 reads run 45's global-route database (``5_1_grt_gated.odb`` with its saved estimate, ``161d8b0``) to find why the drain's choice ended that stage at -155.6 ps at SS, and then routes run 45's tree-stage database (``4_cts.odb``) globally four times, once as the flow does and three times with one routing setting changed, to judge each setting before any build uses it.
No trial repairs timing, and none of them changed the flow on main.

The late branch
===============

The worst path, read back from run 45's saved estimate at SS, launches at ``u_dep/slot_valid[214][1]`` with its clock at 465.0 ps and captures at ``u_dep/candidate_in_turn`` with its clock at 260.4 ps.
Its clock path differs from the other tree paths at one arc:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        5   62.9   25.5   34.1  219.6 ^ clkbuf_3_7_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        6   32.7   54.2  186.3  405.9 ^ clkbuf_5_28_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        7    6.8   20.2   58.7  464.5 ^ clkbuf_leaf_92_clk_regs/Y (BUFx12_ASAP7_75t_SL)

The 186.3 ps arc is mostly wire on ``clknet_3_7_0_clk_regs``, which carries 56.9 fF of wire to five loads.
Its driver is at (206.6, 62.6) um, west of the east tag macro (x = 210 to 243 um, y = 20 to 68 um), and its loads are east of that macro and, for the SRAM clock buffer ``clkbuf_sram_8``, at (244.8, 131.8) um, beside the east data macro.
The pins span 109.4 um as a half perimeter, and the global route of the net is 278.2 um long.
It climbs M7 to y = 93 um, runs up M5 over the east data macro to y = 174 um, along M6 at the top edge of the core to x = 243 um and back down M5 to its loads.
The picture shows the macros, that route (red) and the route of trial 2 below (orange outline), from M4 up.

.. image:: images/run47_clock.png
   :width: 600

``scripts/route_boxes.py`` writes the picture's boxes from a placement's boxes file and the guide files, and ``flow/image.py`` draws them.

The macros block M1 to M4, and run 45 routed the clock on M5 to M7, so a clock net that crosses a macro east to west has M6 as its only layer in that direction.
The router chooses each net's path over all layers first and assigns layers afterwards, so it avoids the congested channels beside the macros even for a net that could never use their lower layers, and finds its room along the top edge of the core.
Over all 561 clock nets of run 45, by the lengths of their guides, the global routes come to 14,610 um against 10,881 um of pin half perimeters, and 23 nets run more than 1.5 times theirs; run 42 had 14 such nets (14,381 against 11,190 um).
The record of runs 43 to 46 gave the same arc as 90.4 ps on 40 um of clock wire, reading the distance between the two buffers rather than the route.

The data path from the launching register's clock pin takes 1,080.8 ps, of which 352.3 ps are in nine long-wire and placement buffers.
With both registers clocked alike it would read about +40 ps before any repair (1,176 ps less 35.0 ps of uncertainty and 19.8 ps of setup time), so most of this class's miss lies in the late clock branch.

Trials
======

Each trial loads ``4_cts.odb`` of run 45, sets the routing layers as the flow's hook does, runs pin access and ``global_route -congestion_iterations 30``, and reads the estimate at SS with the tree stage's constraints and propagated clocks, before any repair.

=====  ==============================  ===========  ==========  ==========  ==========  ===========  ==========
Trial  Change                          Extra iter.  Wire (um)   WNS (ps)    TNS (ps)    Latest clk   Hold (ps)
=====  ==============================  ===========  ==========  ==========  ==========  ===========  ==========
0      none, as the flow routes        26           1,402,989   -847.5      -215,168.1  485.9        -108.9
1      ``-critical_nets_percentage``   26           1,402,989   -847.5      -215,168.1  485.9        -108.9
       10
2      clock on M4 to M7               26           1,405,842   -663.1      -141,127.4  413.7        -58.3
3      ``-resistance_aware``           26           1,363,346   -60.9       -2,783.3    333.5        +3.5
=====  ==============================  ===========  ==========  ==========  ==========  ===========  ==========

WNS, TNS and the latest clock pin are at SS and hold is the worst of both corners, all read before the slew, setup and hold repairs that the flow runs next, so they are far below what the stage ends at.
Trial 0 reproduces run 45's router exactly (the same wire length, and ``clknet_3_7_0_clk_regs`` at the same 278.2 um).
Trial 1 wrote guides equal to trial 0's byte for byte, so the option changed nothing here; why was not traced.
In trial 2 ``clknet_3_7_0_clk_regs`` routes 191.5 um, and the worst path is the drain's choice again, but from ``u_dep/turn_rows[2]``, clocked at 304.8 ps, and every arc of its launching clock path is between 28.9 and 41.7 ps.
The clock nets route to 14,256 um against 14,614 um in trial 0, 18 of them run more than 1.5 times their half perimeter against 23, and the longest against its pins is now ``clknet_leaf_119_clk`` at 183.5 um for 81.5 um.
In trial 3 the router weighs each layer's resistance when it assigns layers: M7 carries 13.9% of its resources against 6.9% in trial 0, M6 46.1% against 41.2%, and M3 and M5 less.
``clknet_3_7_0_clk_regs`` routes 124.8 um, the clock nets 13,401 um with 10 of them over 1.5 times their half perimeter, and the worst path is the drain's choice at -60.9 ps before any repair.

The flow now routes globally as in trial 3 (``ENABLE_RESISTANCE_AWARE``), its only change from run 45's flow, and keeps the clock on M5 to M7.
It has been measured only at the router here: no layout with it has been through global route's repairs, detailed routing or sign-off, and the repairs' incremental routes do not take the option.
Trials 2 and 3 were not combined here; run 48 combined them before any repair (its trial 4) and built the flow of trial 3, with the repairs' incremental routes taking the option too, through sign-off (its record).

Run time
========

Trials 0 to 2 took 30 to 31 minutes each and trial 3 about 45, on 3 threads, beside the others and a build of main through the tree stage, which was not used here.
