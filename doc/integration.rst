===============================
Zipaquira-PWC integration notes
===============================

``pwc`` is a hard block with one instance beside each core's MMU, 32 on the die.
It connects to the core's TLB miss queue and L2 TLB on its west edge, and to the coherent fabric and the configuration bus on its east edge.
The ports, fields, registers and ordering rules are in the Interface document.
This document gives what you must provide around the block and what it hands over to you.
Its measured figures are release 1.5's, signed off at 850 MHz (``clk`` at 1.176 ns) by run 48; release 1.5 is the release to integrate.

Every measured figure names the run that made it, and the runs are described in the Runs record.
Figures that rest on the typical-only SRAM models or on the estimated macro powers are marked as estimates.

Clocks
======

==========  ================  ===============  ========================================================
Clock       ``func``          ``shift``        Pin
==========  ================  ===============  ========================================================
``clk``     1.176 ns          10 ns            south edge, M5, within 4 um of the middle, about x = 132.5 um
``hclk``    2.5 ns            10 ns            south edge, M5, within 4 um of the middle, about x = 132.5 um
==========  ================  ===============  ========================================================

In the ``func`` mode the two clocks are asynchronous to each other, and every crossing between them goes through a synchronizer or a held register.
The exact pin positions of a build are in its abstract view.

The insertion delay on ``clk`` is at most 350 ps at SS to every flop, clock gate and macro clock pin.
The chip's L2 TLB and fabric interface trees are matched to this cap.
The port budgets count from the mean clock arrival at the block's port registers, so match your trees to the mean of each corner in the table below.
Sign-off holds every port register within 5% of its clock's period of that mean, which is 58.8 ps on ``clk`` and 125 ps on ``hclk``.

The table gives the insertion delay at the port registers of run 48's final layout (release 1.5), with sign-off's parasitics.
The minimum, maximum and mean are the clock report's (``make clock-report``), over its own set of 1,760 ``clk`` and 126 ``hclk`` registers on port paths.
The last column is sign-off's mean clock arrival over its own set of registers on port paths.
The port budgets count from the clock pin of the register that sign-off picks as nearest that mean (named in each corner's effective SDC), so match your trees to that column; on run 13 that register's arrival lay within 6.0 ps of the mean.
The two sets differ in the registers of the scan ports and of the reset synchronizer, and the two tools read arrivals differently, so the columns do not nest.

==========  ======  ==============  ==============  ==============  ====================
Clock       Corner  Minimum (ps)    Maximum (ps)    Mean (ps)       Sign-off mean (ps)
==========  ======  ==============  ==============  ==============  ====================
``clk``     SS      255.4 (run 48)  318.4 (run 48)  292.0 (run 48)  270.0 (run 48)
``clk``     TT      196.3 (run 48)  248.9 (run 48)  224.7 (run 48)  208.2 (run 48)
``clk``     FF      164.1 (run 48)  213.8 (run 48)  188.8 (run 48)  175.2 (run 48)
``hclk``    SS      128.7 (run 48)  139.2 (run 48)  133.5 (run 48)  126.7 (run 48)
``hclk``    TT      97.6 (run 48)   106.6 (run 48)  101.6 (run 48)  96.7 (run 48)
``hclk``    FF      81.1 (run 48)   89.4 (run 48)   84.8 (run 48)   81.0 (run 48)
==========  ======  ==============  ==============  ==============  ====================

The block meets its 350 ps cap: on run 48 the latest sink reads 327.7 ps at SS, at ``u_tracker/g_walk_data[6].avpn_stored[31]`` (the project's clock tree check), where release 1.4's read 334.3 ps (run 41).
Its port registers lie within the bound at every corner (spread 36.6 ps at SS by the clock report's set, 29.8 ps by sign-off's).
Release 1.5's means at SS lie within 3.0 ps of release 1.4's on both clocks, by the clock report and by sign-off's means.
Release 1.2 clocks the SRAMs earlier than release 1.1 did (262.2 ps at SS at the latest, against 320.9), which matters only inside the block.

Clock ratio
-----------

The ``clk`` period must be at most the ``hclk`` period.
After ``hresetn``, the configuration transfer waits seven ``hclk`` cycles for the acknowledge of a request that the reset cut short, and that acknowledge comes back later when ``clk`` is slower.
A transfer that started before it arrived would take it as its own.
The Specification, section Transfer to clk, derives the latest acknowledge from the two periods and the crossing bound, one ``clk`` period in the functional constraints.

====================  ==========  ===========  ===========  ===================  ==========  ========
Clocks                ``clk``     ``hclk``     Crossings    Latest acknowledge   Settle      Margin
====================  ==========  ===========  ===========  ===================  ==========  ========
850 MHz               1.176 ns    2.5 ns       1.176 ns     8.38 ns              17.5 ns     9.12 ns
limit, equal periods  2.5 ns      2.5 ns       1.176 ns     12.35 ns             17.5 ns     5.15 ns
====================  ==========  ===========  ===========  ===================  ==========  ========

The settle still covers a ``clk`` period of up to 5.07 ns, but that figure leaves out flop delays and clock skew, so keep to the rule.
If you throttle the core clock, keep its period at or below the ``hclk`` period.
In the ``shift`` mode both clocks run at 10 ns, which is within the rule.
Pulse both clock ports from one tester clock, with their rising edges together.
The last scan chain passes from its last ``clk`` flop through a lockup latch, which passes the bit at the fall of ``clk``, to its first ``hclk`` flop, which takes it at the rise of ``hclk``.
The ``shift`` constraints time that hop for setup and hold with the two clocks in that relation, and two independent tester clocks can take a wrong or metastable bit there, on the chain that holds every AHB-Lite and synchronizer flop.

Resets
======

===========  ==================================  =====================================  ===========================================
Reset        Minimum length                      Condition                              Timing
===========  ==================================  =====================================  ===========================================
``rst_n``    4 ``clk`` cycles (4.704 ns)         ``clk`` running                        asserted at any time, released through the
                                                                                        block's own synchronizer
``hresetn``  1 ``hclk`` cycle                    ``clk`` running, period at most        synchronous to ``hclk``, with the AHB-Lite
                                                 ``hclk``'s                             budget
===========  ==================================  =====================================  ===========================================

The two resets are independent.
You can assert them together, each for at least its minimum length, and release them in either order.
The requester, the L2 TLB and the fabric interface on ``clk`` must be reset by the same ``rst_n`` as the block, because ``rst_n`` drops every walk and every outstanding read without a response or a shootdown.
After ``rst_n``, ``req_ready`` rises only when the reset invalidation has run (to the 68th ``clk`` edge after ``rst_n`` rises), the registers have arrived from ``hclk`` and, if CTRL.enable is 1, the enable's own invalidation has run.
After ``hresetn``, the slave samples an address phase at the first ``hclk`` edge, and the reset values reach the core side after the seven settling cycles.
In test mode (``test_mode`` high), the block's synchronized core reset follows ``rst_n`` directly.

Port budgets
============

The budgets are external delays, counted from the mean clock arrival at the port registers.
Every minimum delay is 0 ps.
The timing assumes that a BUFx4_ASAP7_75t_L drives every input, the clocks included, and that 5 fF loads every output.
The ``shift`` mode keeps the functional budgets against its 10 ns clocks.

==============================================================  ========  ============  =============
Ports                                                           Clock     ``func``      ``shift``
==============================================================  ========  ============  =============
request, response, shootdown                                    ``clk``   470 ps        470 ps
snoop, fill, read request                                       ``clk``   590 ps        590 ps
AHB-Lite, ``hresetn``                                           ``hclk``  1,125 ps      1,125 ps
``scan_in``, ``scan_out[14:0]``                                 ``clk``   470 ps        470 ps
``scan_en``                                                     ``clk``   held low      470 ps, bound
                                                                                        1,176
``scan_out[15]``, after the ``hclk`` flops                      ``hclk``  470 ps        470 ps
``rst_n``                                                       none      bound 1,176   held high
``test_mode``                                                   none      held low      held high
==============================================================  ========  ============  =============

``hreadyout`` and ``hresp`` also follow ``hresetn`` through one gate, so that the slave is ready with OKAY as soon as ``hresetn`` falls.
Time the arcs from ``hresetn`` to these two outputs in the fabric's reset path, with the delays that the Interface document gives in its section Resets at the ports (at SS about 118 ps to ``hreadyout`` and 131 ps to ``hresp``, with 5 fF, on run 32's views).

``rst_n`` is bounded to one core cycle from the pin, with no clock latency and no hold check, because it is released through a synchronizer.
``scan_en`` is held low in the ``func`` mode, and must stay low in functional operation.
The ``shift`` mode times it as the tester switches it between shift and capture: its paths are bounded to one core cycle at every flop with the clock latencies counted, which is tighter than the tester's clock needs.

Pins
====

Pins on the west and east edges are on M4, and pins on the south edge are on M5.
The south edge positions are given from the middle of the die's 264.9 um width.

==================================================  ====  =====================================  =====
Ports                                               Pins  Edge                                   Layer
==================================================  ====  =====================================  =====
request, response, shootdown, ``rst_n``             357   west                                   M4
snoop, fill, read request, AHB-Lite, ``hresetn``    489   east                                   M4
``clk``, ``hclk``                                   2     south, within 4 um of the middle       M5
``scan_in``, ``scan_en``                            17    south, 6 um to 40 um west of the       M5
                                                          middle
``scan_out``, ``test_mode``                         17    south, 6 um to 40 um east of the       M5
                                                          middle
==================================================  ====  =====================================  =====

The supply pins VDD and VSS are on M7 only, as described under Power.

Obligations of the requester and the L2 TLB
===========================================

* Never have two walks with one ``id`` outstanding.
* Hold a slot for each walk that you issue, because ``rsp_valid`` has no ready and can come in any cycle.
* Set no time limit on a walk. A walk whose group is snooped again and again can be rerun many times, and nothing bounds its latency (see the Specification, section Known limitations).
* Drive the reserved request bit to zero, and give in ``l2_group`` the set group that will hold the translation.
* Take ``sd_valid`` in any cycle, and drop every translation in each set group whose bit is set in ``sd_mask``.
* Apply a shootdown to every translation built from a response that arrived in the same or an earlier cycle, including one that is still being installed. The block sends the response no later than the shootdown that covers it, and relies on this rule for the rest.

Obligations of the fabric
=========================

* Answer each read request with one fill of four beats, beat 0 first, with ``fill_id`` equal to the read's ``rd_id``, and never interleave two fills.
* Send no fill for an ``rd_id`` that has no outstanding read.
* Expect a group to be read again under the same ``rd_id`` after its fill. When a snoop reruns a walk that waits for its fill, the block accepts and ignores the beats of that fill, and the walk's next lookup can read the line again.
* Send a snoop for every store to, and every invalidate of, a line of the page table after its data for a read may already have been taken. Snoops to other addresses are harmless, and a snoop can arrive in any order against the fill of the same line.
* Keep ``snp_valid``, ``rd_ready`` and ``fill_valid`` to the handshake rules of the Interface document.
* On the AHB-Lite bus, expect wait states on counter reads and the two-cycle ERROR response of AHB-Lite.

Software
========

The page table must be aligned to its size, that is to 2^SIZE groups of 128 bytes, because the block ORs the hash into the origin.
To set up the block, or to change the table, follow this sequence:

#. Write CTRL.enable to 0.
#. Read STATUS until idle is 1. Every accepted walk has then returned its response.
#. Write ORIGIN_LO, ORIGIN_HI and SIZE, and change the table in memory as needed.
#. Flush the L2 TLB.
#. Write CTRL.enable to 1.

On the enable, the block invalidates its tags, with ``req_ready`` and ``snp_ready`` low for 66 to 70 cycles, after one shootdown of all 64 set groups if it held any line.
Each write is sent to the core side as soon as no transfer is outstanding, so a change of several registers made while the block is enabled can be applied in parts between walks.
Make such changes only while the block is disabled.
A counter read while the core side is in reset gets an ERROR response, and STATUS.core_reset shows when that is the case.

Power
=====

The supply nets are VDD and VSS, at 0.7 V at the typical corner.
The block's grid runs from M1 and M2 rails through M5 and M6 straps to straps on M7, which carry its supply pins.
The VDD and VSS straps on M7 are 0.544 um wide and alternate 4 um apart, with each rail repeating every 8 um.

You feed each rail at points on its own M7 straps, on a 40 um lattice for that rail.
The VSS lattice is offset from the VDD lattice by half a pitch, 20 um in x and in y.
Each lattice point is moved in x onto the nearest strap of its rail, which gives these points in the block's coordinates:

======  ======  ==================================  ==========================
Rail    Points  x (um)                              y (um)
======  ======  ==================================  ==========================
VDD     28      16.106 + 40 k, for k from 0 to 6    20, 60, 100, 140
VSS     24      36.106 + 40 k, for k from 0 to 5    40, 80, 120, 160
======  ======  ==================================  ==========================

The sign-off configuration lists exactly these points as the power sources of its IR drop analysis, so the drop below holds only when the chip feeds every one of them.
The drop of your own grid up to the feed points adds to the block's drop, so share the limit between the two levels.
The points are generated from the floorplan database by ``scripts/power_sources.tcl`` (``SOURCES_ODB=2_floorplan.odb openroad -no_splash -exit scripts/power_sources.tcl``), and they must be generated again if the grid moves.
The IR analysis adds 2.4 mW for each data macro, 2.0 mW for each tag macro and 1.2 mW for the dependency macro, which are estimates.

===================================  ============================================  =========================
Figure                               Measured                                      Limit
===================================  ============================================  =========================
Grid share of M6 tracks              21.53% (run 48)                               25%
Grid share of M7 tracks              18.34% (run 48)                               25%
Static IR drop, VDD                  2.34%, 16.4 mV (run 48), estimate             3%, 21 mV
Static IR drop, VSS                  2.33%, 16.3 mV (run 48), estimate             3%, 21 mV
Power at TT on the workload          78.11 mW (run 48), estimate                   none
Of which macros, clock, leakage      52.97, 9.21 and 1.72 mW (run 48), estimate    none
===================================  ============================================  =========================

The grid share is the share of each layer's track length that the straps take, measured by the project's grid share check.
The power is taken at the typical corner with the activity of the testbench's workload run.

Seven-layer stack
=================

The block is built on ASAP7 with M8, M9 and their vias removed, and the GDS has no shape on M8, M9, V7 or V8.
Build the chip on the same derived stack, so that the kit's rule decks apply to both.

``make stack`` derives it from the installed kit into ``build/flow/platform/asap7``, and every flow target runs it first.
It runs ``python3 flow/stack.py --out build/flow/platform/asap7 --top M7``, and runs again only when the script has changed.
To derive the stack for the chip, run the script yourself with your own ``--out`` folder.
``--kit`` names the platform to start from, by default ``$FLOW_HOME/platforms/asap7``.

The script prints a line for each of these steps:

#. It copies the platform to the output folder.
#. It removes from the technology LEF every layer, via and via rule that names a layer above M7, and stops if the LEF still names one.
#. It removes the track and RC lines above M7 from ``make_tracks.tcl`` and ``setRC.tcl``.
#. It removes the extraction rule tables above metal 7 from ``rcx_patterns.rules``.
#. It sets ``MAX_ROUTING_LAYER`` to M7, and the pin layers to M4 and M5, in ``config.mk``, and stops if a setting is missing.
#. It writes ``stack.txt``, which names the kit that it started from.

It adds nothing to the kit.

Hand-off views
==============

``make views`` writes every hand-off view into ``build/views/``, after emptying that folder.
It reads the final database and GDS in ``build/flow/results/asap7/pwc/base`` and the parasitics that the sign-off run extracted in ``build/signoff/pwc/parasitics``, so run it after ``make signoff`` or after its sign-off run.
It runs two jobs at once by default (``VIEWS_THREADS``), and each corner's timing view is written in an OpenROAD session of its own, with only that corner's Liberty loaded.
The timing views are written with the inputs' driving cells left out of the functional constraints: ``write_timing_model`` counts a clock port's driving cell into every arc, and a parent that drives the pin with its own cell would count it twice (on run 15's layout, leaving it out took ``rd_id[1]``'s clock-to-output at FF from 374.6 to 366.2 ps by the check below).
A parent's own drivers set the inputs' slews.
The SDC views keep the constraints as sign-off reads them.
``make check-views`` reads every view back with the tool that consumes it and ends with ``CHECK views PASS`` or ``CHECK views FAIL``.
``make signoff`` builds the views and runs this check after the sign-off run.

The check holds each view to these rules:

* The pins of the abstract and of each timing view equal the netlist's ports, with their directions.
* Every signal pin of the abstract is on M4 or M5 at an edge, and VDD and VSS are on M7 alone and cover every feed point.
* The abstract has obstructions on M1 to M7, and the GDS has one top cell within the abstract's outline and no shape on M8, M9, V7 or V8.
* Each timing view's clock-to-output and setup at the ports agree within 50 ps with the block timed from its netlist and parasitics at that corner, with the inputs' driving cells left out in both.
* The FF view's clock-to-output is below the SS view's at every output.

On run 48 the check passed: the worst difference at SS was 33.9 ps, at ``req_valid``'s setup, the worst clock-to-output difference 27.7 ps, at ``rd_id[4]``, and the FF view was below the SS view at all 321 timed outputs.
Each timing view is written in an OpenROAD session of its own for its corner.
Run 11's views missed the tolerance at ``scan_en``'s setup by 16.5 ps, when the functional constraints still timed ``scan_en``; they now hold it low, so the views carry no ``scan_en`` arc.

.. list-table::
   :header-rows: 1
   :widths: 30 12 38 20

   * - File in ``build/views/``
     - Size (run 48)
     - Content
     - Read by
   * - ``gds/pwc.gds``
     - 165.5 MB
     - final layout, streamed with the platform's layer map
     - KLayout, the kit's DRC deck
   * - ``gds/asap7.lyt``, ``gds/asap7.lyp``
     - 5 and 90 KB
     - the platform's layer map and layer properties
     - KLayout
   * - ``lef/pwc.lef``
     - 138 KB
     - abstract with the outline, signal pins on M4 and M5, supply pins on M7 and obstructions over the whole outline on M1 to M7
     - OpenROAD
   * - ``netlist/pwc.v``
     - 14.0 MB
     - final Verilog netlist with the scan chains, without taps, fillers and decaps
     - OpenSTA, OpenROAD, gate simulation
   * - ``netlist/pwc_physical.v``
     - 18.4 MB
     - the same netlist with the physical-only cells
     - LVS tools
   * - ``lib/pwc_SS.lib``, ``pwc_TT.lib``, ``pwc_FF.lib``
     - 0.65 MB each
     - timing view of each corner in the ``func`` mode
     - OpenSTA, OpenROAD
   * - ``spef/pwc_SS.spef``, ``pwc_TT.spef``, ``pwc_FF.spef``
     - 208.9 MB each
     - parasitics that the sign-off run extracted from the final layout, one file for each corner
     - OpenSTA
   * - ``sdc/pwc_func.sdc``, ``sdc/pwc_shift.sdc``
     - 0.40 and 2.27 MB
     - constraints of each mode with the scan ports, as the sign-off run reads them, written at SS
     - OpenSTA
   * - ``stack/lef/asap7_tech_1x_201209.lef``
     - 18 KB
     - technology LEF for M1 to M7
     - OpenROAD
   * - ``stack/setRC.tcl``
     - 1 KB
     - layer and via resistance and capacitance for M1 to M7
     - OpenROAD
   * - ``stack/rcx_patterns.rules``
     - 60 KB
     - extraction rules for M1 to M7
     - OpenROAD (OpenRCX)
   * - ``stack/make_tracks.tcl``
     - 1 KB
     - routing tracks for M1 to M7
     - OpenROAD
   * - ``stack/config.mk``
     - 10 KB
     - platform settings, with M7 as top routing layer and pins on M4 and M5
     - OpenROAD-flow-scripts
   * - ``stack/stack.txt``
     - 69 bytes
     - the kit that the stack was derived from
     - kept as a record
   * - ``stack/stack.py``
     - 11 KB
     - the stack set-up script
     - Python 3

Note these caveats when you read the views:

* The netlist escapes the slash inside flat names that the clock tree builder made under kept modules (``\/``), while the SPEF names them plainly and divides its hierarchy with ``|``. Make the escaped slashes plain after you link the netlist, and set the path divider to ``|`` while you read the SPEF, as the view scripts do, or those nets get no parasitics.
* The timing views cover the ``func`` mode only. Time scan shift with the netlist, the SPEF and the ``shift`` constraints.
* The timing views differ from the block's own timing by up to 33.9 ps at SS on run 48, within the check's 50 ps tolerance, and read optimistic by up to 43 ps on run 9, because a view lumps the wire at each port into a pin capacitance and leaves the derate off part of each path. Keep that margin on paths through the block's ports, or time the chip with the netlist and SPEF.
* The written constraints give every port delay against the clock pin of the port register nearest the mean arrival, so they hold only with this netlist.
* The three SPEF files hold the same extraction, because ASAP7 has one set of extraction rules.
* The stack's ``rcx_patterns.rules`` is the kit's file with the tables above M7 dropped and ``LayerCount`` set to 7, the number of routing layers in the stack's LEF. OpenRCX finds the table of a wire between a wire below and a wire above by the database's count of routing layers, so on this block it reads the stack's file with the right tables and the kit's file with the tables of other layer pairs. On run 27's final layout the kit's file reads 188.8 pF of wire capacitance and the stack's 199.2 pF, 5.5% more and 15.7% more on M3. In releases 1.3 to 1.5 the sign-off run, the flow and the SPEF views all extract with the stack's file (199.8 pF of wire capacitance on run 32, 188.0 pF on run 41, 226.9 pF on run 48), while release 1.2's views come from the kit's file; since release 1.4 placement and global route also estimate the wires with the routing layers' resistance and capacitance from that file. Extract the block with it, and only on a database with the seven-layer stack, since the extractor crashes with it on a database with the kit's ten routing layers. If you extract with the kit's file, expect setup at SS up to 26 ps above the block's figures (run 27: +39.2 ps in func mode with the kit's file, +13.6 with the stack's).
* The SRAM models are typical only. They serve every corner with a 10% derate, so every timing and power figure that passes through a macro is an estimate.
