============================================================================
Run 31: the slew rounds and the held tree cells, tried on run 30's databases
============================================================================

Run 31 is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``77e16e4`` on 8 threads, with an empty build folder.
``77e16e4`` holds run 30's RTL and bench with two changes to the flow, which answer the two failures of run 30 (the design review, rows R37 and R38):

* Global route's legalizations hold the registers, clock gates and tree buffers in place, and global route ends with up to three rounds of halfway buffers on the nets still over the 20% slew margin.
* The ECO buffers halfway each net over its 10% slew margin on the routed parasitics before its ``repair_design``, and its check hook runs one more slew round if its extraction after the ECO still reads a pin over the limit.

The run was in global route when its machine was shut down, and it left no figures.
Its stages were not run again from ``77e16e4``, since the trials below had already led to ``d5fb6d5``, and the next run starts from that flow (run 32).

Three trials of the changed stages on run 30's databases came before it, each on a copy of the database in a build folder of its own.
Their logs were not kept past the machine's shutdown, and the figures below are those read from them during the trials.

Trial 1: global route from run 30's tree stage
==============================================

Global route of ``77e16e4`` on run 30's ``4_cts.odb``, on 8 threads, took 28 min 10 s.

================================  ==========================  ==========================
Figure                            Trial 1                     Run 30
================================  ==========================  ==========================
``repair_design`` passes          497, 77 and 22 violations,  the same first pass
                                  1,016, 141 and 39 buffers
Slew rounds                       4 nets, then 1, then none   none
Cells held in place               13,512                      none
Pins over the slew limit, by      none                        20, worst 675.0 ps at
global route's estimate                                       ``place14272/A``
Setup at SS, hold                 +32.1 ps, +4.4 ps           +32.1 ps, +4.7 ps
Sinks of pair 1's beat gate copy  108.5 to 116.4 um           95.9 to 124.6 um
``u_cell_split_5`` (x)
================================  ==========================  ==========================

The copy of pair 1's beat gate whose register broke the insertion delay limit in run 30 kept its registers on the cluster that the tree stage built for it.
The trial was not taken through detailed routing, so its insertion delay on sign-off's parasitics was not read.

Trial 2: the ECO on run 30's routed database
============================================

The ECO of ``77e16e4`` on run 30's ``5_2_route.odb``, on 6 threads, took 28 min 10 s.

* Its extraction before the ECO read 25 pins over the slew limit, worst 782.4 ps, as run 30's did.
* The halfway buffers, which now go first, took 69 nets. The ``repair_design`` after them and the second halfway round found nothing more.
* It swapped 106 cells to SLVT, as run 30's ECO did, and inserted 63 hold buffers.
* 132 cells were placed and 1,515 nets routed again, with no routing violation left.
* Its extraction after the ECO read no pin over the slew limit, worst slew 291.7 ps against 320 ps, with setup at SS +7.5 ps and hold at FF +6.3 ps.

Trial 3: the check hook's slew round, forced
=============================================

The check hook's slew round was forced, by a margin that made it run, on trial 2's database, on 4 threads, and took 32 min 53 s.

* It buffered 4 nets, among them ``net10840`` with 40 loads, and routed 138 nets again with no routing violation left.
* Its extraction afterwards read no pin over the slew limit, worst 287.7 ps, and setup at SS +6.8 ps.
* Hold at FF read -4.4 ps on one endpoint, since nothing repaired hold after the buffers changed the loads of the nets that they cut.

``d5fb6d5`` therefore has the slew round repair hold before it places and routes its buffers.
That change was not tried alone on a database, and run 32 is its first run.

What is open
============

* Run 31 itself left no figures, and its flow is superseded by ``d5fb6d5``.
* Which step of the legalizer moved pair 1's registers in run 30, in a region 42% full, was not traced. The held cells of trial 1 avoid it rather than explain it.
* The trials read the flow's own estimates and extractions, not sign-off's.
