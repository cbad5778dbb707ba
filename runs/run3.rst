===========================================
Run 3: smaller dependency store and tracker
===========================================

The RTL with a row-indexed dependency store (three slots a row at the time) and the 39-bit walk hash was placed at ``TRACKER_DEPTH`` 32.

=================  =========  =========
Figure             Run 1      Run 3
=================  =========  =========
Synthesized cells  87,356     69,443
``pwc_dep``        33,039     28,632
``pwc_tracker``    34,448     20,250
WNS (ps)           -222.7     -64.7
TNS (ps)           -278,648   -6,188
Utilization        61.4%      56.5%
=================  =========  =========

The synthesized count was still far above the 48,000 target, and ``TRACKER_DEPTH`` 16, the smallest legal depth, comes nearest it, so the next run uses 16.
The dependency store was cut to two slots a row at the same time.

.. image:: images/run3_place.png
