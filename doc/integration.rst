===============================
Zipaquira-PWC integration notes
===============================

``pwc`` is a hard block with one instance beside each core's MMU, 32 on the die.
It connects to the core's TLB miss queue and L2 TLB on its west edge and to the coherent fabric and the configuration bus on its east edge.
The ports, fields, registers and ordering rules are in the Interface document, and this document lists what you must provide around the block.

Clocks and resets
=================

===========  ==================================  =========================================================
Signal       Requirement                         Notes
===========  ==================================  =========================================================
``clk``      1.176 ns (850 MHz)                  core clock, 10 ns in scan shift
``hclk``     2.5 ns (400 MHz)                    fabric clock, asynchronous to ``clk``, 10 ns in scan shift
``rst_n``    low for at least 4 ``clk`` cycles   asserted at any time, with ``clk`` running while it is low
``hresetn``  low for at least 1 ``hclk`` cycle   synchronous to ``hclk``, timed with the AHB-Lite budget, with ``clk`` running
===========  ==================================  =========================================================

The two resets are independent.
The ``clk`` period must be at most the ``hclk`` period, because the configuration transfer waits a fixed seven ``hclk`` cycles after ``hresetn`` for an acknowledge that may still be on its way back from ``clk`` (the Specification, section Transfer to clk, gives the margins).
You can assert them together, and release them in either order.
The requester, the L2 TLB and the fabric interface on ``clk`` must be reset by the same ``rst_n`` as the block, because ``rst_n`` drops every walk and every outstanding read without a response or a shootdown.
After ``rst_n``, ``req_ready`` rises only when the 64-cycle reset invalidation has run, the registers have arrived from ``hclk`` and, if CTRL.enable is 1, the enable's own invalidation has run.
In test mode (``test_mode`` high), the block's synchronized core reset follows ``rst_n`` directly.

Obligations of the requester and the L2 TLB
============================================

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

On the enable, the block invalidates its tags for 64 cycles, after one shootdown of all 64 set groups if it held any line.
Each write is sent to the core side as soon as no transfer is outstanding, so a change of several registers made while the block is enabled can be applied in parts between walks.
Make such changes only while the block is disabled.
A counter read while the core side is in reset gets an ERROR response, and STATUS.core_reset shows when that is the case.

Physical view
=============

The die is 264.9 um by 178.2 um, around a core of 260.7 um by 173.9 um at 1.5:1 that holds the 11 SRAM macros.
Signals and supplies use M1 to M7 only, and the GDS has no shape on M8, M9, V7 or V8.

==================================================  ===============================  =====
Pins                                                Edge                             Layer
==================================================  ===============================  =====
request, response, shootdown, ``rst_n``             west                             M4
snoop, fill, read request, AHB-Lite, ``hresetn``    east                             M4
``clk``, ``hclk``                                   south, within 4 um of the        M5
                                                    middle
``scan_in``, ``scan_en``                            south, 6 um to 40 um west of     M5
                                                    the middle
``scan_out``, ``test_mode``                         south, 6 um to 40 um east of     M5
                                                    the middle
==================================================  ===============================  =====

The port budgets of the Specification assume an external delay of 470 ps on the request, response and shootdown ports, 590 ps on the snoop, fill and read request ports and 1,125 ps on AHB-Lite, each counted from the mean clock arrival at the block's port registers.
The block's insertion delay on ``clk`` is at most 350 ps, which matches the cap of the L2 TLB and fabric interface trees.

Supply
------

The supply nets are VDD and VSS.
The block's grid ends in straps on M7, and you feed each rail at points on those straps on a 40 um lattice for that rail.
The sign-off configuration lists exactly those points as the power sources of its IR drop analysis, so the drop that it reports holds only when the chip feeds every one of them.
The IR analysis adds 2.4 mW for each data macro, 2.0 mW for each tag macro and 1.2 mW for the dependency macro.

Hand-off views
==============

=======================  ========================================================================
View                     Content
=======================  ========================================================================
GDS                      the block's layout, streamed with the platform's layer map
LEF                      the block's abstract, with its outline, pins and obstructions
Liberty                  timing views of the block
Netlist                  the final Verilog netlist, with the scan chains
SPEF                     parasitics extracted from the final layout
SDC                      the constraints of the ``func`` and ``shift`` modes and of the scan ports
Stack set-up script      derives the seven-layer technology LEF, RC settings, extraction rules
                         and platform settings from the installed ASAP7 kit, adding nothing
Grid and IR figures      the measured share of M6 and M7 tracks taken by the grid, and the static
                         drop on each rail
=======================  ========================================================================

Build the chip on the same derived stack, so that the kit's DRC and LVS decks apply to both.

Building
========

From a clean checkout with the tools installed, ``make`` runs the stack set-up and the flow on the design.
``make signoff`` rebuilds every step from a clean checkout to GDS, runs the ``signoff`` command on the sign-off configuration and then the project's own checks, and fails when any of them fails.
It takes hours, so it is not part of continuous integration.
``make model`` runs the protocol models.
