========================================================
Run 13: the shootdown mask's found flag, and the ECO
========================================================

Run 13 is ``make signoff SIGNOFF_RECORD=--record`` with the RTL of ``f020e95``, which forms the L5 response's bit of the shootdown mask from registers and gates it last with a found flag that the dependency unit takes from the eight entry matches.
It began as a trial of that change: synthesis to global route ran on 4 threads in a fresh checkout of ``f020e95``, which is run 12's flow at ``292fcc6`` with the RTL change.
Its global route read setup -5.6 ps at SS where run 12's had read -120.5 ps, so the change was taken into the main line (``65f6fec``) and the same checkout, brought to ``c904222``, went on from detailed route on 8 threads.
The commits between ``292fcc6`` and ``c904222`` change the routed-database ECO, its settings, documents and records, which no stage before the filler step reads.

TBD_VERDICT

.. image:: images/run13_final.png
   :width: 600

The picture is drawn by ``make final-image`` from the final database: macros blue, flops green, other cells grey, pins red, filler cells left out.

Flow
====

=======================  ===========  ==================================================================
Stage                    Time         Result
=======================  ===========  ==================================================================
Synthesis                about 2 min  60,546 cells (4 threads)
Floorplan                1 min 13 s   as run 12 (4 threads)
Placement                11 min 25 s  (4 threads)
Clock tree and repair    7 min 43 s   297 gates split into 1,136; chains regrouped by leaf net, 4,473 hops
                                      between clock nets before and 2,174 after; WNS -55.1 ps at SS;
                                      hold +10.0 ps after 4,523 hold buffers on 2,334 endpoints (4 threads)
Global route and repair  26 min 27 s  no overflow, 1,111,084 um; slew repair 769 buffers on 353 nets and
                                      66 on 39; setup -5.9 and -5.6 ps after its two setup repairs; hold
                                      362 and 24 buffers (4 threads)
TBD_STAGES
=======================  ===========  ==================================================================

Global route used 44.7% of M2, 40.8% of M3, 42.1% of M4, 19.8% of M5, 32.7% of M6 and 5.0% of M7, with no overflow.

TBD_BODY
